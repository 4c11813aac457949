# Bank routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

# Route globally
file delete $::env(BLOCK_DIR)/reports/route_congestion.rpt
global_route -congestion_report_file $::env(BLOCK_DIR)/reports/route_congestion.rpt
report_congestion route $::env(BLOCK_DIR)/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# Repair on the global routes
# Hold buffers for the new wires come from the kit's hold cells, as in the clock tree stage.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $hold_buffers]

# Buffer the ports that the repairs left facing logic
buffer_logic_ports $port_buffer $clock_pin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(BLOCK_DIR)/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage repaired_route
report_hold repaired_route

# Route in detail
# The router's passes end on the iteration count and never on a wall-clock limit, which cut some of them
# short and let the same inputs route differently from run to run.
detailed_route -output_drc $::env(BLOCK_DIR)/reports/route_drc.rpt -bottom_routing_layer $min_layer \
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
detailed_route -check_only -output_drc $::env(BLOCK_DIR)/reports/route_drc.rpt
set drc_count 0
if {[file exists $::env(BLOCK_DIR)/reports/route_drc.rpt]} {
    set channel [open $::env(BLOCK_DIR)/reports/route_drc.rpt]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} { incr drc_count }
    }
    close $channel
}
puts "route: $drc_count router violations"

# Save the routed block before extraction, which drops the router's patches
save_stage route
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $::env(BLOCK_DIR)/route.v
puts "route: wrote $::env(BLOCK_DIR)/route.v"

# Write the abstract for the top
file mkdir $::env(BLOCK_DIR)/views
write_abstract_lef -bloat_occupied_layers $::env(BLOCK_DIR)/views/$design.lef
puts "route: wrote $::env(BLOCK_DIR)/views/$design.lef"

# Time the routed block on the router's extraction
time_on_router_extraction $::env(BLOCK_DIR)/reports/route_router.spef {slow fast} $::env(SDC_FUNC)
report_stage route
report_hold route
