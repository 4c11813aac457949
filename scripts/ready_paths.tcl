# Routed timing of the delivery ready paths (review finding R1)
# Each cluster's clC_dlv_ready drives the hold select of its delivery output registers through a buffer
# tree, with no register at the pin. This times the worst path from each pin at one corner in the
# functional mode, on the top's netlist and parasitics with the partitions' views, as sign-off times
# the top, and prints its slack, its cells and the share of its delay in hold buffers.

set corner $::env(READY_CORNER)
set failures 0
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC) $::env(BANK_LIB)] {
    if {![file exists $file]} {
        puts "ready: FAIL input $file is missing"
        exit 1
    }
}
foreach lib [concat $::env(READY_LIBS) $::env(MACRO_LIBS) $::env(BANK_LIB)] {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design lfc_top
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $::env(TOP_SPEF)
puts "ready: lfc_top at $corner on $::env(TOP_SPEF)"

foreach cluster {0 1 2 3} {
    set port cl${cluster}_dlv_ready
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        puts "ready: FAIL no timed path from $port"
        incr failures
        continue
    }
    set end [lindex $ends 0]
    set slack [expr {[get_property $end slack]}]
    # Each cell on the path adds its output pin to the points; the delay from the point before it is
    # the cell's delay with the wire into it.
    set cells 0
    set hold_ps 0.0
    set logic 0
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set instance [get_property $pin instance]
            set master [get_property $instance ref_name]
            incr cells
            if {[string match hold* [get_full_name $instance]]} {
                set hold_ps [expr {$hold_ps + $time - $previous}]
            } elseif {![regexp {^(BUF|INV|HB)} $master]} {
                incr logic
            }
        }
        set previous $time
    }
    set arrival [get_property $end arrival]
    set endpoint [get_full_name [get_property $end endpoint]]
    puts [format "ready: %s slack %.1f ps, %d cells (%d logic), %.1f ps of hold buffers, arrival %.1f ps at %s" \
        $port $slack $cells $logic $hold_ps $arrival $endpoint]
}
if {$failures} {
    puts "ready: FAIL, $failures clusters not timed"
    exit 1
}
