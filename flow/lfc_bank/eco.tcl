# Bank ECO round

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage route {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# Read the routed stage's parasitics, or sign-off's where ECO_SPEF_DIR names a run on the routed stage
# The constraints are read between two loads of the parasitics, as sign-off reads them, so that the port
# budgets count from the mean arrival on these wires and the output loads are timed right.
proc load_parasitics {spef_dir} {
    if {[file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
        foreach {corner name} {slow SS fast FF} {
            read_spef -corner $corner $spef_dir/$name.spef
        }
        return "sign-off's parasitics in $spef_dir"
    }
    read_stage_parasitics $::env(BLOCK_DIR)/route.spef {slow fast}
    return "the extraction of the routed stage"
}
load_parasitics $::env(ECO_SPEF_DIR)
read_sdc $::env(SDC_FUNC)
puts "eco: timed on [load_parasitics $::env(ECO_SPEF_DIR)]"
report_stage eco_start
report_hold eco_start

# Keep the routed block where nothing misses
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    puts "eco: nothing to repair"
    save_stage eco
    write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $::env(BLOCK_DIR)/eco.v
    exit
}

# Note each cell's master and place, to find what the repairs change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the routed block
remove_fillers
global_route -start_incremental
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
}

# Pad hold with SLVT cells alone
# The last misses are port inputs whose setup at SS and hold at FF leave a few ps between them. An SLVT cell
# slows down less from FF to SS than an RVT one, so it buys hold at FF for less setup at SS.
set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells $eco_hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
detailed_placement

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

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage eco
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $::env(BLOCK_DIR)/eco.v

# Time the repaired block on the router's extraction
time_on_router_extraction $::env(BLOCK_DIR)/reports/eco_router.spef {slow fast} $::env(SDC_FUNC)
report_stage eco
report_hold eco
