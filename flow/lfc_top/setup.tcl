# Top settings

source [file join [file dirname [info script]] .. common.tcl]
set design lfc_top

# Read the Liberty of each corner with the bank's view of that corner
# The descriptor macros have a typical view only, which stands in at every corner.
proc read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set name [string toupper $corner]
        foreach lib [concat $::env(LIBS_$name) $::env(MACRO_LIBS) $::env(BANK_LIB_$name)] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Floorplan
set row_height 0.270
set site_width 0.054
set port_channel [expr {40 * $row_height}]
set side_channel [expr {8 * $row_height}]
set vertical_arm_target 56.0
set horizontal_arm_target 34.0
set macro_master fakeregfile_128x64
set macro_halo 1.0
set pin_reach 100.0
set delivery_reach 40.0
set stage_width 7.0

# Power grid
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set mesh_offset 2.6
set strap_pitch 5.4

# Placement
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
set port_buffer BUFx2_ASAP7_75t_R
set clock_pin clk

# Scan
set scan_chains 16
set scan_first_port 32

# Clock
set htree_buffer BUFx16f_ASAP7_75t_R
set tap_buffer BUFx12f_ASAP7_75t_R
set clock_layer M5

# Timing repair
set setup_margin 10
set hold_margin 15
set shift_hold_margin 10
set hold_buffers */HB*xp67_ASAP7_75t_*
set flat_input_shift 25

# Take the inputs earlier for hold repair
# The constraints count the ports from the mean clock arrival over the registers. In flat timing that mean
# takes in the partitions' 14,960 flops, clocked about 45 ps ahead of the top's, so there the inputs arrive
# about 30 ps earlier at SS and 18 ps at FF than in the top's own timing on the partitions' views. The top's
# input paths are repaired against the earlier arrival, and the constraints are read again afterwards.
proc shift_input_holds {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input" *] {
        if {[get_full_name $port] ne $::clock_pin} { lappend inputs $port }
    }
    set_input_delay {*}[at_mean_arrival clk] -min -$::flat_input_shift $inputs
}

# Routing
set min_layer M2
set max_layer M7
set route_reserves {M2 0.15 M3 0.15 M4 0.1 M5 0.1 M6 0 M7 0}
set route_iterations 64
set routed_setup_margin 5
set routed_hold_margin 10
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# ECO round
set eco_setup_margin 2
set eco_hold_margin 3
set eco_slew_margin 10
set eco_area_per_period 30
