# Top hand-off views of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set tag [dict get {slow ss typical tt fast ff} $corner]
set view_dir $::env(BLOCK_DIR)/views
file mkdir $view_dir

# Read the routed top with this corner's libraries alone
# With several corners loaded, every view gets the slow corner's clock-to-output.
read_libraries $corner
read_db $::env(BLOCK_DIR)/$::env(VIEW_STAGE).odb

# Write the constraints without the input drivers
# The model would count the clock port's driving cell into every arc, and the chip drives the pins itself.
set channel [open $::env(SDC_FUNC)]
set text [read $channel]
close $channel
set channel [open $view_dir/${design}_views_$tag.sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $channel $line }
}
close $channel

# Extract, read the constraints and extract again, as sign-off does
# The flow's extraction refuses a route with shorts. Sign-off's parasitics of the same routed top then stand
# in, where VIEW_SPEF_DIR names the folder of a sign-off run.
set spef $::env(VIEW_SPEF_DIR)/[string toupper $tag].spef
set ::clock_tree_built 1
if {$::env(VIEW_SPEF_DIR) ne "" && [file exists $spef]} {
    read_sdc $view_dir/${design}_views_$tag.sdc
    read_spef $spef
    file copy -force $spef $view_dir/${design}_$tag.spef
    puts "views: timed on $spef"
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    read_sdc $view_dir/${design}_views_$tag.sdc
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $view_dir/${design}_$tag.spef
}

# Write the view and the constraints as timed
report_clock_latency -clock clk
write_timing_model -library_name ${design}_$tag -cell_name $design $view_dir/${design}_$tag.lib
write_sdc $view_dir/${design}_$tag.sdc
puts "views: wrote $view_dir/${design}_$tag.lib, .spef and .sdc"
