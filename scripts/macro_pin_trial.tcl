# Descriptor macro pin trial

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : "$platform_dir/lef/asap7_tech_1x_201209.lef"}]
set cell_lefs [expr {[info exists ::env(CELL_LEFS)] ? $::env(CELL_LEFS) : "$platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef"}]
source [file join [file dirname [info script]] .. flow lfc_top setup.tcl]
set macro_lef [expr {[info exists ::env(TRIAL_MACRO_LEF)] ? $::env(TRIAL_MACRO_LEF) : "$platform_dir/lef/$macro_master.lef"}]
set trial_dir $::env(TRIAL_DIR)
set attempt [expr {[info exists ::env(TRIAL_ATTEMPT)] ? $::env(TRIAL_ATTEMPT) : "baseline"}]
set comb [expr {[info exists ::env(TRIAL_COMB)] ? $::env(TRIAL_COMB) : 0}]
set run_name [expr {$comb ? "${attempt}_comb" : $attempt}]
set run_dir $trial_dir/$run_name
file mkdir $run_dir
puts "trial: attempt $attempt, macro comb [expr {$comb ? "on" : "off"}], results in $run_dir"

# Read the technology, the site and the macro
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $macro_master]

# Create the block with one macro
# The macro keeps the top's offset from the track grid: its origin lies on a multiple of 0.432 um in x
# and 2.16 um in y, as in the vertical arm, so that its pins sit on the same M4 tracks.
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip macro_pin_trial]
set dbu [$block getDbUnitsPerMicron]
set macro_x 10.368
set macro_y 4.32
set die_width 22.032
set die_height 42.12
set macro [odb::dbInst_create $block $master u_macro]
$macro setOrient R0
$macro setOrigin [expr {round($macro_x * $dbu)}] [expr {round($macro_y * $dbu)}]
$macro setPlacementStatus FIRM

# Make the rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
cut_rows -endcap_master $tap_cell -halo_width_x [expr {$macro_halo + 0.08}] -halo_width_y 0.54

# Give every signal pin its own port
# Alternate pins get an M6 port on the west edge, on the M6 track nearest the pin, and the others an M3
# port on the south edge, so that the router comes down to M4 from above for some and up from below for
# the rest, as the top's wires do in the arm.
set m6 [$tech findLayer M6]
set m3 [$tech findLayer M3]
set port_depth [expr {round(0.2 * $dbu)}]
set m6_half [expr {[$m6 getWidth] / 2}]
set m3_half [expr {[$m3 getWidth] / 2}]
set m6_offset [expr {round(0.016 * $dbu)}]
set m6_pitch [expr {round(0.064 * $dbu)}]
set m3_offset [expr {round(0.009 * $dbu)}]
set m3_pitch [expr {round(0.036 * $dbu)}]
set used_tracks {}
set next_x [expr {$m3_offset + 12 * $m3_pitch}]
set signal_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set name [$mterm getName]
    set net [odb::dbNet_create $block $name]
    odb::dbITerm_connect [$macro findITerm $name] $net
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [expr {[$mterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    if {$signal_pins % 2 == 0} {
        set pin_box [$mterm getBBox]
        set pin_y [expr {round($macro_y * $dbu) + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set track [expr {round(double($pin_y - $m6_offset) / $m6_pitch)}]
        while {[dict exists $used_tracks $track]} { incr track }
        dict set used_tracks $track 1
        set y [expr {$m6_offset + $track * $m6_pitch}]
        odb::dbBox_create $bpin $m6 0 [expr {$y - $m6_half}] $port_depth [expr {$y + $m6_half}]
    } else {
        # Step past the grid's M5 straps, whose stacks to the rails stand at the die edge.
        set x [expr {$next_x + 2 * $m3_pitch}]
        set strap_dbu [expr {$strap_pitch * $dbu}]
        while {abs(fmod($x - 0.3 * $dbu + $strap_dbu / 2, $strap_dbu) - $strap_dbu / 2) < 0.25 * $dbu} {
            incr x $m3_pitch
        }
        set next_x $x
        odb::dbBox_create $bpin $m3 [expr {$x - $m3_half}] 0 [expr {$x + $m3_half}] $port_depth
    }
    $bpin setPlacementStatus PLACED
    incr signal_pins
}
write_verilog $trial_dir/macro_pin_trial.v
puts "trial: $signal_pins signal pins, each with its own port"

# Tie the macro's supply pins
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Build the top's supply grid around the macro
# These are the core rails, straps and M8 mesh of the top and its descriptor macro comb, so that the
# comb's M5 fingers and their stacks stand where they do in the vertical arm.
if {$comb} {
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name top -voltage_domains CORE
    add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
    add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
    add_pdn_connect -grid top -layers {M1 M2}
    add_pdn_connect -grid top -layers {M2 M5}
    add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4
    define_pdn_grid -name descriptor_macros -macro -cells $macro_master -voltage_domains CORE \
        -halo [list $macro_halo 0.27 $macro_halo 0.27] -grid_over_boundary
    add_pdn_stripe -grid descriptor_macros -layer M5 -width 0.408 -spacing 0.672 -pitch 2.16 -offset 0.78
    add_pdn_connect -grid descriptor_macros -layers {M4 M5}
    add_pdn_connect -grid descriptor_macros -layers {M5 M8} -cut_pitch {0.078 0.078}
    pdngen
}

# Note the pin edge and the pins
set macro_box [$macro getBBox]
set edge_x [$macro_box xMin]
set macro_y0 [$macro_box yMin]
set macro_y1 [$macro_box yMax]
set m5 [$tech findLayer M5]
set v4 [$tech findLayer V4]
set v3 [$tech findLayer V3]

# Apply the attempt
switch $attempt {
    baseline {}
    via_in_pin {
        set route_options [list -via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4]
    }
    no_v4 {
        # Bar V4 cuts over the pins and for 0.1 um west of them.
        odb::dbObstruction_create $block $v4 [expr {$edge_x - round(0.1 * $dbu)}] $macro_y0 \
            [expr {$edge_x + round(0.1 * $dbu)}] $macro_y1
    }
    planar {
        # Bar V3 and V4 cuts over the pins and for 0.1 um west of them, so that each pin is entered on M4
        # from the west, and the M4 between the nearest cut and the pin meets the minimum area alone.
        foreach layer [list $v3 $v4] {
            odb::dbObstruction_create $block $layer [expr {$edge_x - round(0.1 * $dbu)}] $macro_y0 \
                [expr {$edge_x + round(0.1 * $dbu)}] $macro_y1
        }
    }
    pins_only {
        # Bar V4 cuts over the pins alone, up to the macro's M4 obstruction.
        odb::dbObstruction_create $block $v4 $edge_x $macro_y0 [expr {$edge_x + round(0.1 * $dbu)}] $macro_y1
    }
    m5_bar {
        # Bar M5 over the pins and for 0.1 um west of them, so that no V4 can land on a pin from above.
        odb::dbObstruction_create $block $m5 [expr {$edge_x - round(0.1 * $dbu)}] $macro_y0 \
            [expr {$edge_x + round(0.1 * $dbu)}] $macro_y1
    }
    default {
        error "trial: unknown attempt $attempt"
    }
}

write_db $run_dir/floorplan.odb
puts "trial: saved $run_dir/floorplan.odb"

# Route with the top's settings
# The reserves per layer are those of the top's settings where they are given, else every layer keeps
# its full capacity.
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
if {[info exists route_reserves]} {
    foreach {layer reserve} $route_reserves {
        set_global_routing_layer_adjustment $layer $reserve
    }
} else {
    set_global_routing_layer_adjustment $min_layer-$max_layer 0.0
}
global_route -allow_congestion -congestion_report_file $run_dir/route_congestion.rpt
if {![info exists route_options]} { set route_options {} }
# End the router's passes by iteration count, not wall-clock time, so that the trial repeats
detailed_route -output_drc $run_dir/route_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -droute_end_iter $route_iterations {*}$route_options
write_db $run_dir/route.odb
write_def $run_dir/route.def
puts "trial: saved $run_dir/route.odb"

# Check the routed block again
detailed_route -check_only -output_drc $run_dir/route_drc.rpt

# Read the supply strips and the pins in the macro's frame
proc box_in_microns {box dbu} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}
set strips {}
set pins {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M4"} continue
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend strips [list [$mterm getName] [box_in_microns $box $dbu]]
            } else {
                lappend pins [list [$mterm getName] [box_in_microns $box $dbu]]
            }
        }
    }
}

# Sort each pin by its gap to the nearest strip
# A negative gap means that the pin lies level with the strip, facing its west end across 0.024 um.
set gap_class {}
set pin_gap {}
foreach pin $pins {
    lassign [lindex $pin 1] px0 py0 px1 py1
    set best 1e9
    foreach strip $strips {
        lassign [lindex $strip 1] sx0 sy0 sx1 sy1
        set gap [expr {max($sy0 - $py1, $py0 - $sy1)}]
        if {$gap < $best} { set best $gap; set nearest $strip }
    }
    set best [format %.3f $best]
    dict incr gap_class $best
    dict set pin_gap [lindex $pin 0] [list $best $nearest [lindex $pin 1]]
}
foreach gap [lsort -real [dict keys $gap_class]] {
    puts "trial: [dict get $gap_class $gap] pins at $gap um from a strip in y"
}

# Count the router's markers by rule, layer and place
set counts {}
set pin_markers {}
set total 0
set origin_x [expr {double($edge_x) / $dbu}]
set origin_y [expr {double($macro_y0) / $dbu}]
if {[file exists $run_dir/route_drc.rpt]} {
    set channel [open $run_dir/route_drc.rpt]
    set rule ""
    set sources ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> rule]} {
            incr total
            continue
        }
        regexp {srcs: (.*)$} $line -> sources
        if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} continue
        set rx0 [expr {$x0 - $origin_x}]
        set rx1 [expr {$x1 - $origin_x}]
        if {$rx1 >= -0.2 && $rx0 <= 0.2} {
            set place "pin edge"
        } elseif {$rx0 > 0.2 && $rx1 < 8.36} {
            set place "over macro"
        } else {
            set place "elsewhere"
        }
        set party [expr {[regexp {net:VDD|net:VSS} $sources] ? "supply" : "signal"}]
        dict incr counts [list $rule $layer $place $party]
        if {$place eq "pin edge"} {
            lappend pin_markers [list $rule $layer $party $sources $rx0 [expr {$y0 - $origin_y}] $rx1 \
                [expr {$y1 - $origin_y}]]
        }
    }
    close $channel
} else {
    error "trial: the router wrote no marker report"
}
set placed [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$placed != $total} {
    error "trial: $total markers in the report, but only $placed with a readable place"
}
set summary [open $run_dir/markers.rpt w]
puts $summary "markers of $run_name: $total"
foreach key [lsort [dict keys $counts]] {
    set line [format "%5d  %-24s %-4s %-11s %s" [dict get $counts $key] {*}$key]
    puts $summary $line
    puts "trial: $line"
}
puts "trial: $total router markers"

# Show the geometry of the markers at the pin edge
# Each marker is matched to the pin whose track it lies on, and shown with that pin's nearest strip.
puts $summary "\nmarkers at the pin edge, in um from the macro origin"
foreach marker $pin_markers {
    lassign $marker rule layer party sources rx0 ry0 rx1 ry1
    set match "no pin"
    dict for {name info} $pin_gap {
        lassign $info gap strip pin_box
        lassign $pin_box px0 py0 px1 py1
        if {$ry1 >= $py0 - 0.05 && $ry0 <= $py1 + 0.05} {
            set match [format "pin %s (%.3f %.3f %.3f %.3f) gap %s to %s (%.3f %.3f %.3f %.3f)" \
                $name {*}$pin_box $gap [lindex $strip 0] {*}[lindex $strip 1]]
            break
        }
    }
    puts $summary [format "%-22s %-3s %-6s (%.3f %.3f)-(%.3f %.3f)  %s  %s" $rule $layer $party \
        $rx0 $ry0 $rx1 $ry1 $sources $match]
}

# Measure every signal shape near the pin edge against the strips
# Wires, via enclosures, cuts and patches of the signal nets are taken from the routed database, and each
# one on M4, V3 or V4 that lies within 0.2 um of the pin edge is compared with the strips. A shape touches a
# strip where it overlaps or abuts it, and reaches past a pin where it ends east of the pin's east end.
set strip_boxes {}
foreach strip $strips {
    lassign [lindex $strip 1] sx0 sy0 sx1 sy1
    lappend strip_boxes [list [expr {$origin_x + $sx0}] [expr {$origin_y + $sy0}] \
        [expr {$origin_x + $sx1}] [expr {$origin_y + $sy1}]]
}
set pin_east [expr {$origin_x + 0.024}]
proc overlaps {box other} {
    lassign $box layer x0 y0 x1 y1
    lassign $other other_layer ox0 oy0 ox1 oy1
    expr {$layer eq $other_layer && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1}
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set unreached {}
set near_shapes 0
set touching {}
set past_pin {}
set min_clearance 1e9
set nearest_cut -1e9
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set boxes {}
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] vx vy
            foreach box [[$shape getTechVia] getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$vx + [$box xMin]}] \
                    [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
        } else {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax]]
        }
    }
    set name [$net getName]
    lassign [lindex [dict get $pin_gap $name] 2] px0 py0 px1 py1
    set pin_rect [lmap value [list [expr {$origin_x + $px0}] [expr {$origin_y + $py0}] \
        [expr {$origin_x + $px1}] [expr {$origin_y + $py1}]] { expr {round($value * $dbu)} }]
    set port_box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set port_rect [list [[$port_box getTechLayer] getName] [$port_box xMin] [$port_box yMin] [$port_box xMax] \
        [$port_box yMax]]
    set at_pin 0
    set at_port 0
    foreach box $boxes {
        if {[overlaps $box [list M4 {*}$pin_rect]]} { set at_pin 1 }
        if {[overlaps $box $port_rect]} { set at_port 1 }
    }
    if {!$at_pin || !$at_port} { lappend unreached $name }
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ni {M4 V3 V4}} continue
        lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {double($value) / $dbu} }] x0 y0 x1 y1
        if {$x1 < $origin_x - 0.2 || $x0 > $origin_x + 0.2 || $y1 < $origin_y || $y0 > $origin_y + 33.6} continue
        incr near_shapes
        if {$layer in {V3 V4} && $x1 - $origin_x > $nearest_cut} {
            set nearest_cut [expr {$x1 - $origin_x}]
        }
        if {$x1 > $pin_east + 1e-6} {
            lappend past_pin [list [$net getName] $layer [expr {$x1 - $origin_x}]]
        }
        foreach strip $strip_boxes {
            lassign $strip sx0 sy0 sx1 sy1
            set dx [expr {max($sx0 - $x1, $x0 - $sx1, 0.0)}]
            set dy [expr {max($sy0 - $y1, $y0 - $sy1, 0.0)}]
            set clearance [expr {hypot($dx, $dy)}]
            if {$layer eq "M4" && $clearance < $min_clearance} { set min_clearance $clearance }
            if {$clearance < 1e-6 && ($layer eq "M4" || ($x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1))} {
                lappend touching [list [$net getName] $layer]
            }
        }
    }
}
if {$near_shapes == 0} {
    error "trial: no signal shape found at the pin edge"
}
set cut_text [expr {$nearest_cut > -1e8 ? [format "easternmost cut edge at x = %.3f um" $nearest_cut] : "no cut"}]
set line [format "%d signal shapes on M4, V3 and V4 at the pin edge, %d touch a strip, %d reach past a pin's east end, nearest M4 %.3f um from a strip, %s" \
    $near_shapes [llength $touching] [llength $past_pin] $min_clearance $cut_text]
puts $summary "\n$line"
puts "trial: $line"
foreach item [lrange $touching 0 9] {
    puts $summary "touches a strip: $item"
}
foreach item [lrange $past_pin 0 9] {
    puts $summary "reaches past its pin to x = [format %.3f [lindex $item 2]] um: [lrange $item 0 1]"
}

# Report the pins that no wire reaches
# A net counts as reached where its metal overlaps both the macro pin on M4 and its port.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} { incr unrouted }
}
set line "[llength $unreached] routed nets miss the macro pin or the port, $unrouted signal nets have no wire"
puts $summary $line
puts "trial: $line"
foreach name [lrange $unreached 0 9] {
    puts $summary "misses a pin or port: $name"
}
close $summary
puts "trial: wrote $run_dir/markers.rpt"
