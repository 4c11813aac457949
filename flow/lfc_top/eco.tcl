# Top ECO round

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# Time the top's side of every partition port against its budget
# A third corner reads the slow libraries with the bank's budget view, in which each port arc takes the
# partition's whole share of the cycle. The real views leave the top whatever the partition does not use, so
# without it the flow spends that on its own wires, and the flat budget check misses.
set eco_corners {slow fast budget}
open_stage route $eco_corners
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# Widen the M8 straps to the deck's widest
# The drop on VSS read 2.06% with the 1.6 um straps of the power stage, and about 1.97% with 20% less
# resistance on M8 (lfc_top_ir_1). Drawn 2 um wide from the power stage, the straps moved the stacks under
# them, and the router no longer converged where the arms meet (routing run 16). Here each strap grows
# away from its neighbour of the other rail, over the stacks already in place, so no wire or cut moves.
set dbu [$block getDbUnitsPerMicron]
set grow [expr {round(($mesh_width - 1.6) * $dbu)}]
set die_top [[$block getDieArea] yMax]
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend straps [list $name $swire $box [$box yMin] [$box yMax]]
        }
    }
}
set widened 0
foreach strap $straps {
    lassign $strap name swire box y0 y1
    if {$y1 - $y0 >= $mesh_width * $dbu} continue
    set below 0
    foreach other $straps {
        if {[lindex $other 0] ne $name && [lindex $other 4] <= $y0 && $y0 - [lindex $other 4] < 2 * $dbu} { set below 1 }
    }
    if {$below} { set y1 [expr {min($y1 + $grow, $die_top)}] } else { set y0 [expr {max($y0 - $grow, 0)}] }
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    incr widened
}
puts "eco: [llength $straps] M8 straps, $widened widened to [format %.1f [expr {$mesh_width}]] um"

# Read the routed stage's parasitics, or sign-off's where ECO_SPEF_DIR names a run on the routed stage
# The constraints are read between two loads of the parasitics, as sign-off reads them, so that the port
# budgets count from the mean arrival on these wires and the output loads are timed right.
proc load_parasitics {spef_dir} {
    if {[file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
        foreach {corner name} {slow SS fast FF budget SS} {
            read_spef -corner $corner $spef_dir/$name.spef
        }
        return "sign-off's parasitics in $spef_dir"
    }
    read_stage_parasitics $::env(BLOCK_DIR)/route.spef $::eco_corners
    return "the extraction of the routed stage"
}
# Report the worst setup slack of each corner and the worst hold slack, and count the budget misses
proc report_corners {stage} {
    foreach corner {slow budget} {
        set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        puts "eco: $stage $corner setup WNS [format %.1f $slack] ps"
    }
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack]
    puts "eco: $stage fast hold WNS [format %.1f [get_property [lindex $ends 0] slack]] ps"
    set misses [find_timing_paths -path_delay max -corner budget -slack_max 0 -group_path_count 100000 \
        -endpoint_path_count 1]
    puts "eco: $stage [llength $misses] endpoints miss setup on the budget view"
    return $misses
}
# Save the round with its netlist and the top's abstract
proc save_round {} {
    global fill_cells tap_cell design
    save_stage eco
    write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $::env(BLOCK_DIR)/eco.v
    file mkdir $::env(BLOCK_DIR)/views
    write_abstract_lef -bloat_occupied_layers $::env(BLOCK_DIR)/views/$design.lef
    puts "eco: wrote $::env(BLOCK_DIR)/eco.v and $::env(BLOCK_DIR)/views/$design.lef"
}

# Keep the routed top as it is where it cannot be timed
# The flow's extraction refuses a layout with shorts, and with no sign-off parasitics there is then nothing
# to repair on.
if {[catch {load_parasitics $::env(ECO_SPEF_DIR)} message]} {
    puts "eco: no repair, since the routed top could not be extracted ($message)"
    save_round
    exit
}
read_sdc $::env(SDC_FUNC)
puts "eco: timed on [load_parasitics $::env(ECO_SPEF_DIR)]"
report_stage eco_start
report_hold eco_start
set budget_misses [report_corners eco_start]

# Find the scan enable's leaves that spread too far for one buffer
# On routing run 15 two leaves of the enable's tree, each with about 45 clock gate and flop pins over up to
# 82 um, slewed to 374 ps at SS (lfc_top_signoff_7). The route stage splits only nets over 100 um.
proc scan_enable_nets {block} {
    set nets {}
    set frontier [list [[$block findBTerm scan_en] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend frontier [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}
set scan_nets [scan_enable_nets $block]
set dbu [$block getDbUnitsPerMicron]
set wide_nets {}
foreach net $scan_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    set box [$net getTermBBox]
    set span [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
    if {$loads > 16 && $span > 30} { lappend wide_nets $net }
}
puts "eco: [llength $wide_nets] of [llength $scan_nets] scan enable nets to split"

# Keep the routed top where nothing misses
set slew_misses [sta::max_slew_violation_count]
unset_case_analysis [get_ports scan_en]
set scan_slew_misses [expr {[sta::max_slew_violation_count] - $slew_misses}]
set_case_analysis 0 [get_ports scan_en]
puts "eco: $slew_misses pins over the slew limit, and $scan_slew_misses more with scan_en free"
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && [llength $wide_nets] == 0 &&
    $slew_misses + $scan_slew_misses == 0} {
    puts "eco: nothing to repair"
    save_round
    exit
}

# Note each cell's master and place, to find what the repairs change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the routed top
remove_fillers
global_route -start_incremental
# Buffer the nets over the slew limit, and no other
# At the ends of long nets with weak drivers, six pins slewed to 371 ps at SS in sign-off (lfc_top_signoff_8).
# Let loose on the whole routed top, the repair resized 8,780 cells and buffered 9,142 nets in a trial, so
# every other net is held while it runs.
if {$slew_misses > 0} {
    set report $::env(BLOCK_DIR)/reports/eco_slew.rpt
    tee -file $report -quiet {report_check_types -max_slew -violators}
    set channel [open $report]
    set slew_nets {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(\S+)\s.*VIOLATED} $line -> pin]} {
            lappend slew_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
        }
    }
    close $channel
    set slew_nets [lsort -unique $slew_nets]
    puts "eco: slew repair on [join $slew_nets {, }]"
    # Free the held port buffers that drive those nets, so that they can be sized up
    # On routing run 17 the port buffer of scan_out[35] stood 181 um from its pin and slewed to 375 ps.
    set held_drivers {}
    foreach name $slew_nets {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} { lappend held_drivers [$iterm getInst] }
        }
    }
    foreach inst $held_drivers { $inst setDoNotTouch 0 }
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $slew_nets]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    unset_dont_touch [get_nets *]
    foreach inst $held_drivers { $inst setDoNotTouch 1 }
    puts "eco: [sta::max_slew_violation_count] pins over the slew limit after repair, [llength $held_drivers] held drivers freed for it"
}
# Size up the port buffers of output ports that drive long wires
# A port buffer joins its register's fence, so on a scan output it can stand far from its pin. On release 1.0
# the port buffer of scan_out[33], a BUFx2, took 155.8 ps to the pin, and flat timing missed setup there by 1.5 ps.
set port_buffer_span 100.0
set port_upsized 0
foreach inst [$block getInsts] {
    if {![string match port_buffer* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![string match BUFx2_* $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
        set box [$net getTermBBox]
        set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
        if {$span > $port_buffer_span} {
            $inst setDoNotTouch 0
            replace_cell $inst [string map {BUFx2_ BUFx4f_} $master]
            $inst setDoNotTouch 1
            incr port_upsized
        }
    }
}
puts "eco: $port_upsized output port buffers over $port_buffer_span um of wire sized up"
# Take the hold buffers off the ends of boundary paths that miss their budget
# A hold buffer at a register's D pin delays every path into it, also the long one from a far partition
# (63 ps on u_bank3/out_port[1] to delivery port 0 in release 1.1). Hold repair below puts delay back only
# where a short path needs it and setup leaves room, on the budget view too.
set hold_freed {}
foreach end $budget_misses {
    set pin [get_property $end endpoint]
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        if {![string match HB* [get_property [get_lib_cells -of_objects $inst] name]]} break
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} break
        if {[get_full_name $inst] ni $hold_freed} { lappend hold_freed [get_full_name $inst] }
        set pin [get_pins -of_objects $inst -filter "direction == input"]
    }
}
if {[llength $hold_freed]} {
    remove_buffers [get_cells $hold_freed]
}
puts "eco: [llength $hold_freed] hold buffers taken off the ends of [llength $budget_misses] budget misses"
# Repair setup only where it misses, by upsizing and buffering
# Left to itself the setup repair also sizes cells down and swaps their threshold on paths that meet: for a
# single failing endpoint it changed 30,838 cells of routing run 15, and their nets had to be routed again.
# The boundary paths that miss their budget are few and far apart, so area is priced low while they are repaired.
if {[sta::worst_slack -max] < $eco_setup_margin} {
    set_opt_config -area_per_period $eco_area_per_period
    repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down -skip_buffer_removal \
        -skip_pin_swap -skip_gate_cloning
}
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_dont_use [get_lib_cells $hold_buffers]
read_sdc $::env(SDC_FUNC)

# Split the wide scan enable nets
# Each run of at most 12 loads within 15 um along the net's longer side gets a buffer of its own.
set split_buffers 0
foreach net $wide_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y [$iterm getName /]]
        }
    }
    set box [$net getTermBBox]
    set axis [expr {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin] ? 0 : 1}]
    set group {}
    foreach load [concat [lsort -integer -index $axis $loads] [list {}]] {
        if {[llength $group] && ([llength $load] == 0 || [llength $group] == 12 ||
            [lindex $load $axis] - [lindex $group 0 $axis] > 15 * $dbu)} {
            set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 0 }]] / double([llength $group] * $dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / double([llength $group] * $dbu)}]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins [lmap member $group { lindex $member 2 }]] \
                -location [list $x $y] -buffer_name scan_enable
            incr split_buffers
            set group {}
        }
        if {[llength $load]} { lappend group $load }
    }
}
puts "eco: $split_buffers buffers added on the wide scan enable nets"

# Buffer the scan enable's nets over the slew limit
# Both modes hold scan_en constant, so the timer gives its tree no slew until the case is taken off. After the
# split, the nets from the tree's buffers to the new ones still reach across the leaves they served, and in
# sign-off of routing run 17 one of them slewed to 454 ps at SS (scan_enable60278/A).
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [lmap net [scan_enable_nets $block] { $net getName }]]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
unset_dont_touch [get_nets *]
puts "eco: [sta::max_slew_violation_count] pins over the slew limit with scan_en free, on placement estimates"
set_case_analysis 0 [get_ports scan_en]

# Legalize the new and resized cells alone
# Unchanged cells are locked while it runs, so that only the repair's own cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] unchanged cells held in place"

# Unroute the nets of every new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"

# Route the changes
global_route -end_incremental
# End the router's passes by iteration count, not wall-clock time, so that the route repeats
detailed_route -output_drc $::env(BLOCK_DIR)/reports/eco_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -droute_end_iter $route_iterations

# Route the nets of any violation left again from scratch
# A first trial of the budget repair left two shorts where the delivery ports' wires crowd north of the arm, and
# a call that goes on from the same wires did not open them.
proc violation_nets {report} {
    set nets {}
    if {![file exists $report]} { return $nets }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} { lappend nets $name }
            }
        }
    }
    close $channel
    return [lsort -unique $nets]
}
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set nets {}
    foreach name [violation_nets $::env(BLOCK_DIR)/reports/eco_drc.rpt] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    if {![llength $nets]} break
    puts "eco: route attempt [expr {$attempt + 1}] on the [llength $nets] nets of the violations left"
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(BLOCK_DIR)/reports/eco_drc.rpt -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer -droute_end_iter $route_iterations
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the wiring
detailed_route -check_only -output_drc $::env(BLOCK_DIR)/reports/eco_drc.rpt
set drc_count 0
if {[file exists $::env(BLOCK_DIR)/reports/eco_drc.rpt]} {
    set channel [open $::env(BLOCK_DIR)/reports/eco_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} { incr drc_count }
    }
    close $channel
}
puts "eco: $drc_count router violations"

save_round

# Time the repaired top on the router's extraction
time_on_router_extraction $::env(BLOCK_DIR)/reports/eco_router.spef $eco_corners $::env(SDC_FUNC)

# Swap thresholds on the routed top where the new wires broke a limit or a budget
# A cell of another threshold has the same footprint and pins, so no cell moves and no wire is routed again.
# In release 1.2's first run the routed round left rebuffer11665/A at 324.6 ps in sign-off, over the 320 ps
# limit, behind a BUFx3 whose net the round had routed again, and 73 ends over their budget on the budget
# view. The drivers of pins over the slew limit, with scan_en held and with it free, go to the fastest
# threshold, and the setup repair then swaps thresholds alone on the paths that still miss.
proc swap_slew_drivers {block} {
    set swapped 0
    with_output_to_variable report {report_check_types -max_slew -violators}
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} continue
            replace_cell $inst ${stem}SL
            incr swapped
        }
    }
    return $swapped
}
set slew_swaps [swap_slew_drivers $block]
unset_case_analysis [get_ports scan_en]
incr slew_swaps [swap_slew_drivers $block]
set_case_analysis 0 [get_ports scan_en]
puts "eco: $slew_swaps drivers of pins over the slew limit swapped to the fastest threshold"
set budget_misses [report_corners eco_routed]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
if {[llength $budget_misses]} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -match_cell_footprint -skip_cell_moves
}
set budget_swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { incr budget_swaps }
}
puts "eco: $budget_swaps cells swapped to a faster threshold on paths over their budget"
if {$slew_swaps + $budget_swaps} { save_round }
report_stage eco
report_hold eco
set budget_misses [report_corners eco]
set file [open $::env(BLOCK_DIR)/reports/eco_budget.rpt w]
foreach end $budget_misses {
    puts $file [format "%8.1f  %s <- %s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]]]
}
close $file
read_sdc $::env(SDC_SHIFT)
read_stage_parasitics $::env(BLOCK_DIR)/reports/eco_router.spef $eco_corners
report_hold eco_shift
unset_case_analysis [get_ports scan_en]
puts "eco: [sta::max_slew_violation_count] pins over the slew limit with scan_en free"
