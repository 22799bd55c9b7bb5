# ==============================================================
# rounds.tcl : opening, repair, routing and close of a round
# ==============================================================

# A round script sets eco_round and sources this file, which reads the
# database that ECO_START names with its parasitics at both corners and
# the functional constraints at CORE_PERIOD_PS.

set flow_dir [file normalize flow]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl
source [file normalize eco/queries.tcl]

set eco_start      $::env(ECO_START)
set eco_revision   $::env(ECO_REVISION)
set CORE_PERIOD_PS $::env(CORE_PERIOD_PS)

read_timing_views {slow fast}
read_db $eco_start.odb
apply_cell_rules
apply_wire_rules
foreach corner {slow fast} {
    read_spef -corner $corner $eco_start.spef
}

# The port reference register is chosen on the arrivals that are
# loaded, so the constraints follow the parasitics
set ::clock_tree_built 1
read_constraints $func_sdc

set eco_report [open $build_dir/reports/$eco_round.txt w]
puts $eco_report "Rev $eco_revision $eco_round on $eco_start.odb, core_clk $CORE_PERIOD_PS ps\n"
timing_summary $eco_report "Start, extracted"

set eco_before       [instance_snapshot]
set eco_setup_before {}
foreach path_end [failing_setup] {
    lappend eco_setup_before [list [endpoint_name $path_end] [path_slack $path_end]]
}
puts $eco_report [format "  %-26s %10d" "failing setup endpoints" [llength $eco_setup_before]]
flush $eco_report

# ==============================================================
# Hold cells on failing paths
# ==============================================================

# A hold cell on a failing setup path takes the delay cell that gives
# the most setup slack through it while its hold slack, on every path
# through it at the fast corner, stays at the margin or above. A cell
# of fewer stages is not always faster: into a macro pin's load the
# smallest one was slower, so every step is timed, and a step that
# takes the cell's output slew past the repair margin of the limit is
# refused. Each step reads the cell's own pin, so the timer updates
# locally.
proc trade_hold_cells {margin} {
    set slew_bound [expr {(1.0 - $::repair_margin / 100.0) * 320.0}]
    set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set cells {}
    set ends  {}
    foreach path_end [failing_setup] {
        lappend ends [path_data_pins $path_end]
    }
    foreach pins $ends {
        foreach stage [path_stages $pins] {
            set inst [lindex $stage 0]
            if {[is_hold_cell $inst] && $inst ni $cells} {
                lappend cells $inst
            }
        }
    }
    set traded {}
    foreach inst $cells {
        set original [[$inst getMaster] getName]
        set output   [get_pins [$inst getName]/Y]
        set best     $original
        set best_setup [get_property $output slack_max]
        foreach candidate $ladder {
            if {$candidate eq $original} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster $candidate]
            set setup [get_property $output slack_max]
            set hold  [get_property $output slack_min]
            set slew  [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
            if {$hold >= $margin && $slew <= $slew_bound && $setup > $best_setup + 1.0} {
                set best       $candidate
                set best_setup $setup
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        if {$best ne $original} {
            lappend traded [list [$inst getName] $original $best]
        }
    }
    return $traded
}

# ==============================================================
# Setup repair
# ==============================================================

# The resizer builds its nets from global routes, so the block is
# routed globally afresh and repaired on those estimates, which read
# 20 ps worse than extraction on rev B's database. Only Vt swaps,
# sizing and buffer removal are used: buffering from the global routes
# of a routed block stops on RSZ-0074, and pin swaps and cloning would
# change the logic.
proc repair_on_global_routes {setup_margin hold_margin} {
    remove_fillers
    set_global_routing_layer_adjustment M2-M7 $::layer_adjustment
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    timing_summary $::eco_report "Global route estimates"
    global_route -start_incremental

    set hold_instances [get_cells -quiet -filter "ref_name =~ HB*" *]
    set_dont_touch $hold_instances
    repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,vt_swap,sizeup" \
        -skip_pin_swap -skip_gate_cloning
    unset_dont_touch $hold_instances
    timing_summary $::eco_report "After setup repair, estimates"

    # Hold cells are freed for hold repair only
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    set_dont_use [get_lib_cells $::hold_cells]
    timing_summary $::eco_report "After hold repair, estimates"

    # The round goes on to routing only with hold met at the fast corner
    # and no pin over its slew or load limit
    set hold_left [llength [failing_hold]]
    set electrical_left [dict size [electrical_violators]]
    puts $::eco_report [format "  %-26s %10d" "failing hold endpoints" $hold_left]
    puts $::eco_report [format "  %-26s %10d" "slew or load violators" $electrical_left]
    flush $::eco_report
    if {$hold_left > 0 || $electrical_left > 0} {
        close $::eco_report
        error "$::eco_round left $hold_left hold endpoints and $electrical_left slew or load violators"
    }
}

# ==============================================================
# Legal placement and routing
# ==============================================================

# Only new and resized cells move in the legalization. Every signal
# wire but the clock tree's is then routed again from the new guides,
# since routing kept wires around a patch stopped on DRT-1231 in rev A's
# repair stage. A clock net keeps its wires, because the tree is frozen
# in an ECO, unless it reaches a cell that was sized and so moves its pin.
proc route_changes {} {
    set changes [snapshot_changes $::eco_before [instance_snapshot]]
    set moving  {}
    foreach name [concat [dict get $changes resized] [dict get $changes added]] {
        dict set moving $name 1
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file $::build_dir/reports/${::eco_round}_congestion.rpt

    set cleared 0
    set kept    0
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            set touched 0
            foreach iterm [$net getITerms] {
                if {[dict exists $moving [[$iterm getInst] getName]]} {
                    set touched 1
                }
            }
            if {!$touched} {
                incr kept
                continue
            }
        }
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts $::eco_report [format "  %-26s %10d" "nets routed again" $cleared]
    puts $::eco_report [format "  %-26s %10d" "clock nets kept" $kept]

    set drc_file $::build_dir/reports/${::eco_round}_drc.rpt
    detailed_route -output_drc $drc_file -droute_end_iter $::route_iterations -verbose 1
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose

    set markers 0
    if {[file exists $drc_file]} {
        set file [open $drc_file]
        set markers [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    puts $::eco_report [format "  %-26s %10d" "router DRC markers" $markers]
    if {$markers > 0 || ![design_is_routed]} {
        close $::eco_report
        error "$::eco_round left $markers DRC markers or unrouted nets, see $drc_file"
    }
}

# ==============================================================
# Close
# ==============================================================

# The database is written before extraction, which drops the router's
# patches. The figures after the round come from its own parasitics.
proc close_round {} {
    set report $::eco_report
    write_db $::build_dir/$::eco_round.odb
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::build_dir/$::eco_round.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$::eco_round.spef
    }
    read_constraints $::func_sdc
    timing_summary $report "After $::eco_round, extracted"

    # Changes by kind, against the 3% of the start's instances
    set changes [snapshot_changes $::eco_before [instance_snapshot]]
    set total   [changed_instances $changes]
    set limit   [expr {int(floor(0.03 * [dict size $::eco_before]))}]
    puts $report "\nInstances changed or added"
    foreach kind {resized swapped moved added removed} {
        puts $report [format "  %-26s %10d" $kind [llength [dict get $changes $kind]]]
    }
    puts $report [format "  %-26s %10d of %d allowed" total $total $limit]

    # Endpoints that failed at the start, with their slack now
    puts $report "\nEndpoints failing at the start, slow corner setup slack in ps"
    puts $report [format "  %-66s %8s %8s" Endpoint Before After]
    foreach entry $::eco_setup_before {
        lassign $entry endpoint slack
        set after [endpoint_slack $endpoint max slow]
        puts $report [format "  %-66s %8.1f %8.1f" $endpoint $slack $after]
    }

    set setup_after {}
    foreach path_end [failing_setup 10] {
        lappend setup_after [list [endpoint_name $path_end] [path_slack $path_end] [startpoint_name $path_end]]
    }
    set hold_after [llength [failing_hold]]
    puts $report [format "\n  %-26s %10d" "failing hold endpoints" $hold_after]
    puts $report [format "  %-26s %10d" "slew or load violators" [dict size [electrical_violators]]]
    puts $report [format "  %-26s %10.2f %%" "SLVT share" [expr {100 * [slvt_share]}]]
    puts $report "\nEndpoints under 10 ps of setup slack, worst first"
    foreach entry $setup_after {
        puts $report [format "  %-66s %8.1f  from %s" {*}$entry]
    }

    puts $report "\nChanged instances"
    foreach kind {resized swapped added} {
        foreach name [dict get $changes $kind] {
            set before --
            if {[dict exists $::eco_before $name]} {
                lassign [dict get $::eco_before $name] before
            }
            set inst [[block] findInst $name]
            puts $report [format "  %-8s %-56s %s -> %s" $kind $name $before [[$inst getMaster] getName]]
        }
    }
    foreach name [dict get $changes removed] {
        puts $report [format "  %-8s %-56s %s" removed $name [lindex [dict get $::eco_before $name] 0]]
    }
    close $report
}
