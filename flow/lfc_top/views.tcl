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

# Read the stage's parasitics, the constraints and the parasitics again, as sign-off does
set spef $::env(BLOCK_DIR)/$::env(VIEW_STAGE).spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $view_dir/${design}_views_$tag.sdc
read_spef $spef
file copy -force $spef $view_dir/${design}_$tag.spef
puts "views: timed on $spef"

# Write the view and the constraints as timed
report_clock_latency -clock clk
write_timing_model -library_name ${design}_$tag -cell_name $design $view_dir/${design}_$tag.lib
write_sdc $view_dir/${design}_$tag.sdc
puts "views: wrote $view_dir/${design}_$tag.lib, .spef and .sdc"
