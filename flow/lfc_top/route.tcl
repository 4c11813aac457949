# Top routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Enter the descriptor macros' pins on M4 from the west
# A V4 cut on one of these pins leaves 0.046 um of M4 where the minimum area needs 0.0833 um, and the
# router's patch then runs east across the 0.024 um gap into the macro's M4 supply strips. V3 and V4 cuts
# are barred from 0.1 um west of the pin edge to the macro's M4 obstruction, so that each pin is reached
# by an M4 wire from the west that meets the minimum area alone (lfc_top_macro_pins_1). This holds only
# while the macros are R0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    foreach layer {V3 V4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - round(0.1 * $dbu)}] \
            [$box yMin] [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]
    }
}
puts "route: V3 and V4 barred along the descriptor macros' pin edges"

# Keep a reserve on the layers of the cross alone
# Over the partitions M6 and M7 are the only routing layers, and about 5,800 nets cross the edges of the
# vertical arm beside each descriptor macro. With a 25% reserve on every layer the global route failed.
# With none, it filled M2 to M5 where the vertical arm meets the horizontal one: read at a 20% reserve,
# each 10 um square along the horizontal arm's north edge was about 1,000 tracks short. With these reserves
# on the low layers, routing run 13's database routed globally with 9 gcell edges over by one track each.
foreach {layer reserve} $route_reserves {
    set_global_routing_layer_adjustment $layer $reserve
}
set report_dir $::env(BLOCK_DIR)/reports

# Route globally
# The partitions' abstracts block M1 to M5, so over them the top's wires take M6 and M7 alone.
file delete $report_dir/route_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt
report_congestion route $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route
report_hold global_route

# Repair on the global routes
repair_timing -setup -setup_margin $setup_margin
shift_input_holds
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $shift_hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $hold_buffers]
read_sdc $::env(SDC_FUNC)

# Buffer the ports that the repairs left facing logic
buffer_logic_ports $port_buffer $clock_pin

# Buffer the reset pin
# rst_n meets only the synchronizer's first flop, which the port rule above takes for a buffer, and no hold
# repair reaches it, since its hold check is dropped.
set reset_net [[[ord::get_db_block] findBTerm rst_n] getNet]
set reset_buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$reset_net getName]] -buffer_name port_buffer]
set_dont_touch $reset_buffer

# Split the scan enable's long nets
# The clock gates' copies hang on leaves of the enable's tree that reach up to 200 um, and on routing run 5
# those pins slewed to 597 ps at sign-off, where the placement's estimate had met the limit. Each net of the
# tree whose pins spread over more than 100 um gets a buffer for each run of loads within 40 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_nets {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend scan_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend frontier [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
set split_buffers 0
set scan_enable_buffer BUFx4f_ASAP7_75t_R
foreach net $scan_nets {
    set loads {}
    set box [$net getTermBBox]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y [$iterm getName /]]
        }
    }
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
    if {[llength $loads] < 2 || ($width <= 100 && $height <= 100)} continue
    set axis [expr {$width >= $height ? 0 : 1}]
    set group {}
    foreach load [concat [lsort -integer -index $axis $loads] [list {}]] {
        if {[llength $group] && ([llength $load] == 0 || [llength $group] == 24 ||
            [lindex $load $axis] - [lindex $group 0 $axis] > 40 * $dbu)} {
            set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 0 }]] / double([llength $group] * $dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / double([llength $group] * $dbu)}]
            insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins [lmap member $group { lindex $member 2 }]] \
                -location [list $x $y] -buffer_name scan_enable
            incr split_buffers
            set group {}
        }
        if {[llength $load]} { lappend group $load }
    }
}
puts "route: [llength $scan_nets] scan enable nets, $split_buffers buffers added on the long ones"
detailed_placement
check_placement -verbose
file delete $report_dir/route_congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt
report_congestion repaired_route $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage repaired_route
report_hold repaired_route

# Route in detail
# The router's passes end on the iteration count and never on a wall-clock limit, which cut some of them
# short and let the same inputs route differently from run to run.
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -droute_end_iter $route_iterations

# Repair on extracted wires
unset_dont_use [get_lib_cells $hold_buffers]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer -droute_end_iter $route_iterations]
set_dont_use [get_lib_cells $hold_buffers]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the wiring
detailed_route -check_only -output_drc $report_dir/route_drc.rpt
set drc_count 0
if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} { incr drc_count }
    }
    close $channel
}
puts "route: $drc_count router violations"

# Save the routed top before extraction, which drops the router's patches
save_stage route
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $::env(BLOCK_DIR)/route.v
puts "route: wrote $::env(BLOCK_DIR)/route.v"

# Stop where the router left shorts
# The extraction refuses a layout with shorts, so such a top is saved untimed here, and sign-off's own
# extraction of the routed top is then the only timing on its wires.
if {$drc_count > 0} {
    puts "route: not timed on extracted wires, since the router left $drc_count violations"
    exit
}

# Time the routed top on extracted wires
# The constraints are read between two extractions, so that the port budgets count from the mean arrival on
# these wires and the output loads are timed right.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FUNC)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage route
report_hold route
read_sdc $::env(SDC_SHIFT)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_hold route_shift
