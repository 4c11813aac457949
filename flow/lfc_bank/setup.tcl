# Bank settings

source [file join [file dirname [info script]] .. common.tcl]
set design lfc_bank

# Floorplan
set utilization 0.54
set row_height 0.270
set site_width 0.054
set die_margin 1.080
set placement_growth 0.04
set macro_master fakeregfile_64x64
set north_macros 5
set west_channel 10.0
set channel 8.0
set south_exit 13.0
set macro_halo 1.0
set macro_gap 0.0
set strap_grid 0.54

# Pins by edge, in order along the edge (south to north, west to east)
set east_pins {out_* done_* rq_* in_*}
set south_west_pins {scan_in* scan_en rst_n sq_*}
set south_east_pins {sr_* ev_* scan_out*}
set clock_pin clk
set east_layer M4
set south_layer M5
set pin_corner 2.0

# Routing
set min_layer M2
set max_layer M5

# Scan
set scan_chains 8

# Taps and fill
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}

# Clock tree
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root BUFx16f_ASAP7_75t_L
set clock_skew 0
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set clock_slew 50

# Timing repair
# Hold is repaired 15 ps past the limit, since flat timing at the top reads hold in the bank 4 to 6 ps worse.
set setup_margin 10
set hold_margin 15
set shift_hold_margin 10
set hold_buffers */HB*xp67_ASAP7_75t_*

# Routing
set route_adjustment 0.25
set route_iterations 64
set routed_setup_margin 5
set routed_hold_margin 15

# ECO round
# The margins are small, because the round repairs the last misses that sign-off's parasitics show, on ends
# where setup and hold leave each other little room.
set eco_setup_margin 0
set eco_hold_margin 3
set eco_hold_cells {*/BUFx2_ASAP7_75t_SL */HB*xp67_ASAP7_75t_SL}
