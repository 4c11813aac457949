# Flow procedures

# Read the technology, cell and macro LEFs
proc read_physical {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

# Read the Liberty of each corner (slow, typical, fast)
# The macros have a typical view only, which stands in at every corner.
proc read_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libs [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)]
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Read a stage's SPEF for each corner
proc read_stage_parasitics {spef corners} {
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# Time a routed stage on the router's extraction
# Extracted wires reach the timer only through a SPEF file. The constraints are read between two loads, as
# sign-off reads them, so that the port budgets count from the mean arrival on these wires.
proc time_on_router_extraction {spef corners sdc} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_stage_parasitics $spef $corners
    read_sdc $sdc
    read_stage_parasitics $spef $corners
}

# Open the database of an earlier stage, with its libraries and constraints where corners are given
proc open_stage {stage corners} {
    if {[llength $corners]} {
        read_libraries $corners
    }
    read_db $::env(BLOCK_DIR)/$stage.odb
    if {[llength $corners]} {
        read_sdc $::env(SDC_FUNC)
        source $::env(PLATFORM_DIR)/setRC.tcl
    }
    puts "flow: opened $stage"
}

# Save a stage as a database and as DEF
proc save_stage {stage} {
    write_db $::env(BLOCK_DIR)/$stage.odb
    write_def $::env(BLOCK_DIR)/$stage.def
    puts "flow: saved $stage"
}

# Report setup slack and utilization of a stage into its report file
proc report_stage {stage} {
    set file $::env(BLOCK_DIR)/reports/$stage.rpt
    file mkdir [file dirname $file]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    puts "flow: $stage setup WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
    tee -file $file -quiet {report_design_area}
    tee -file $file -append -quiet {report_worst_slack -max}
    tee -file $file -append -quiet {report_tns -max}
    tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded}
}

# Report hold slack of a stage into its own report file
proc report_hold {stage} {
    set file $::env(BLOCK_DIR)/reports/$stage.hold.rpt
    set wns [sta::worst_slack -min]
    set tns [sta::total_negative_slack -min]
    puts "flow: $stage hold WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
    tee -file $file -quiet {report_worst_slack -min}
    tee -file $file -append -quiet {report_tns -min}
    tee -file $file -append -quiet {report_checks -path_delay min -group_path_count 10 -format full_clock_expanded}
}

# Count the gcell edges over capacity in a congestion report, and the tracks by which they miss, by region
# The router reports only edges that are short of tracks, each with its capacity, usage and excess, and
# writes no report when there are none.
proc report_congestion {stage file} {
    set edges 0
    set tracks 0
    set regions {}
    set excess 0
    if {![file exists $file]} {
        puts "flow: $stage global route 0 gcell edges over capacity"
        return 0
    }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        regexp {congestion:(\d+)} $line -> excess
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> x y]} {
            incr edges
            incr tracks $excess
            dict incr regions "[expr {int($x / 10) * 10}],[expr {int($y / 10) * 10}]" $excess
        }
    }
    close $channel
    puts "flow: $stage global route $edges gcell edges over capacity by $tracks tracks"
    foreach {region count} [lsort -stride 2 -index 1 -integer -decreasing $regions] {
        puts "flow: $stage congestion $count tracks in the 10 um square at $region um"
    }
    return $tracks
}

# Put a buffer between each port and the logic that it meets, and keep the buffers through later repairs
# A port may face buffers, inverters and registers alone. An output also needs its net to itself.
proc buffer_logic_ports {master clock} {
    set buffered 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq $clock} continue
        set net [$bterm getNet]
        set plain 1
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB|INV|SDFH)} [[[$iterm getInst] getMaster] getName]]} { set plain 0 }
        }
        if {[$bterm getIoType] eq "INPUT" && !$plain} {
            set buffer [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -buffer_name port_buffer]
        } elseif {[$bterm getIoType] eq "OUTPUT" && (!$plain || [llength [$net getITerms]] > 1)} {
            set buffer [insert_buffer -buffer_cell $master -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer]
        } else {
            continue
        }
        set_dont_touch $buffer
        incr buffered
    }
    puts "flow: $buffered ports buffered"
    return $buffered
}
