# ==============================================================
# revb_round_1.tcl : rev B round 1, setup and electrical repair
# ==============================================================

# Round 1 repairs what fails on rev A's routed database at 1.000 ns:
# setup endpoints with negative slack, and pins over their slew or
# capacitance limit on the extracted parasitics. Both are found by
# query, so the round changes nothing where nothing fails. A Vt swap to
# the SLVT twin keeps the footprint and the wires, so it is tried
# first; sizing and buffering follow only where it is not enough, and
# only those bring a placement and routing change.

set flow_dir [file normalize flow]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl
source [file normalize eco/queries.tcl]

set rev_a_build    $::env(REV_A_BUILD)
set round          revb_round_1
set CORE_PERIOD_PS $::env(CORE_PERIOD_PS)

read_timing_views {slow fast}
read_db $rev_a_build/6_final.odb
apply_cell_rules
apply_wire_rules
foreach corner {slow fast} {
    read_spef -corner $corner $rev_a_build/6_final.spef
}

# The port reference register is chosen on the arrivals that are loaded,
# so the constraints follow the parasitics
set ::clock_tree_built 1
read_constraints $func_sdc

set report [open $build_dir/reports/$round.txt w]
puts $report "Rev B $round on $rev_a_build/6_final.odb, core_clk period $CORE_PERIOD_PS ps\n"
timing_summary $report "Rev A, extracted"

# ==============================================================
# Cells of this round
# ==============================================================

# Rev B's round leaves flops and hold buffers as built
proc round_changeable {inst} {
    return [expr {[changeable $inst] && ![[$inst getMaster] isSequential] && ![is_hold_cell $inst]}]
}

proc round_cells {path_end} {
    set cells {}
    foreach inst [path_cells [path_data_pins $path_end]] {
        if {[round_changeable $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

# ==============================================================
# Setup: Vt swaps
# ==============================================================

set setup_before [failing_setup]
puts $report [format "  %-26s %10d" "failing setup endpoints" [llength $setup_before]]
foreach path_end $setup_before {
    puts $report [format "    %-60s %8s ps" [endpoint_name $path_end] [sta::format_time [$path_end slack] 1]]
}

# The worst failing endpoint gets its slowest cell swapped, one cell at
# a time, until it passes or has no cell left to swap. The swaps stop at
# the SLVT limit of the specification.
set swapped  {}
set reverted {}
set stuck    {}
proc swap_pass {} {
    while {[slvt_share] < $::slvt_limit} {
        set target ""
        foreach path_end [failing_setup] {
            if {[endpoint_name $path_end] ni $::stuck} {
                set target $path_end
                break
            }
        }
        if {$target eq ""} {
            return
        }
        set target_name [endpoint_name $target]
        set done 0
        foreach inst [round_cells $target] {
            set twin [slvt_twin $inst]
            if {$twin eq "NULL" || [$inst getName] in $::reverted} {
                continue
            }
            dict set ::swapped [$inst getName] [[$inst getMaster] getName]
            $inst swapMaster $twin
            set done 1
            break
        }
        if {!$done} {
            lappend ::stuck $target_name
        }
    }
}

# A swap also speeds the short paths through the cell. Swaps on a path
# that now fails hold at the fast corner go back, and stay LVT in the
# second pass.
proc revert_hold_swaps {} {
    set paths {}
    foreach path_end [failing_hold] {
        lappend paths [[$path_end path] pins]
    }
    foreach pins $paths {
        foreach pin $pins {
            set inst [instance_of $pin]
            if {$inst eq "NULL"} {
                continue
            }
            set name [$inst getName]
            if {[dict exists $::swapped $name]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $::swapped $name]]
                dict unset ::swapped $name
                lappend ::reverted $name
            }
        }
    }
}

foreach pass {1 2} {
    set stuck {}
    swap_pass
    revert_hold_swaps
}
puts $report [format "  %-26s %10d" "Vt swaps kept" [dict size $swapped]]
puts $report [format "  %-26s %10d" "Vt swaps reverted for hold" [llength [lsort -unique $reverted]]]

# ==============================================================
# Electrical: Vt swap, then sizing
# ==============================================================

set violators [electrical_violators]
puts $report [format "  %-26s %10d" "slew or load violators" [dict size $violators]]

set nets {}
foreach pin_name [dict keys $violators] {
    set iterm [db_iterm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
    }
}

# A driver that a swap cannot mend is tried at each larger size, which
# is set back at once: the sizes and buffers that stay are made below,
# once incremental routing is open.
set electrical_swaps {}
set sizes            {}
set to_buffer        {}
foreach net_name [dict keys $nets] {
    set net    [[block] findNet $net_name]
    set driver [net_driver $net]
    puts $report "    net $net_name, [dict size [electrical_violators $net_name]] pins over the limit"
    if {[$net getSigType] eq "CLOCK"} {
        puts $report "      clock net, left as built"
        continue
    }
    if {$driver eq "NULL" || ![round_changeable $driver]} {
        lappend to_buffer $net_name
        continue
    }
    set original [[$driver getMaster] getName]
    set twin [slvt_twin $driver]
    if {$twin ne "NULL" && [slvt_share] < $slvt_limit} {
        $driver swapMaster $twin
        if {[dict size [electrical_violators $net_name]] == 0} {
            dict set electrical_swaps [$driver getName] $original
            puts $report "      driver [$driver getName] swapped to [$twin getName]"
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster $original]
    }
    foreach master [larger_sizes $driver] {
        replace_cell [$driver getName] [$master getName]
        set clean [expr {[dict size [electrical_violators $net_name]] == 0}]
        replace_cell [$driver getName] $original
        if {$clean} {
            dict set sizes [$driver getName] [$master getName]
            break
        }
    }
    if {![dict exists $sizes [$driver getName]]} {
        lappend to_buffer $net_name
    }
}

# ==============================================================
# Sizing and buffering
# ==============================================================

# Loads at or over the limit less the flow's repair margin, or else the
# farther half of the loads, go behind a new buffer at their centre
proc far_loads {net_name} {
    set net    [[block] findNet $net_name]
    set driver [net_driver $net]
    set limits [dict values [electrical_violators $net_name]]
    set limit  [tcl::mathfunc::min {*}$limits]
    set loads  {}
    set far    {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [timing_pin $iterm]
        lassign [$iterm getAvgXY] found x y
        set distance 0
        if {$driver ne "NULL"} {
            lassign [$driver getLocation] driver_x driver_y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        }
        lappend loads [list $pin $distance]
        if {[get_property $pin slew_max] >= (1.0 - $::repair_margin / 100.0) * $limit} {
            lappend far $pin
        }
    }
    if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
        set far {}
        set sorted [lsort -real -decreasing -index 1 $loads]
        foreach entry [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]] {
            lappend far [lindex $entry 0]
        }
    }
    return $far
}

proc centre_of {pins} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [sta::sta_to_db_pin $pin] iterm
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + [microns $pin_x]}]
        set y [expr {$y + [microns $pin_y]}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set split_buffer BUFx4_ASAP7_75t_L
set setup_left   [llength [failing_setup]]
set placed_edit  [expr {$setup_left > 0 || [dict size $sizes] > 0 || [llength $to_buffer] > 0}]
puts $report [format "  %-26s %10d" "setup endpoints to size" $setup_left]
puts $report [format "  %-26s %10d" "drivers to size" [dict size $sizes]]
puts $report [format "  %-26s %10d" "nets to buffer" [llength $to_buffer]]

set masters_before {}
foreach inst [[block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

if {$placed_edit} {
    remove_fillers
    set_global_routing_layer_adjustment M2-M7 $layer_adjustment
    global_route -start_incremental

    # Registers and the clock tree keep their cells
    set_dont_touch [all_registers]
    if {$setup_left > 0} {
        repair_timing -setup -setup_margin 0 -sequence sizeup -skip_pin_swap -skip_gate_cloning \
            -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
    }
    dict for {name master} $sizes {
        replace_cell $name $master
    }
    set index 0
    foreach net_name $to_buffer {
        set pins [far_loads $net_name]
        incr index
        insert_buffer -buffer_cell $split_buffer -net $net_name -load_pins $pins \
            -location [centre_of $pins] -buffer_name eco_revb_r1_buffer_$index -net_name eco_revb_r1_net_$index
        puts $report "      net $net_name: [llength $pins] loads behind eco_revb_r1_buffer_$index"
    }
    unset_dont_touch [all_registers]

    # Only new and resized cells move in the legalization
    set changed {}
    set locked  {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    global_route -end_incremental -congestion_report_file $build_dir/reports/${round}_congestion.rpt

    # Every signal wire is routed again from the updated guides. With the
    # wires of unchanged nets kept, the router still went over the whole
    # block and stopped in its second pass with DRT-1231 on a register
    # pin far from the changes (u_regs.prdata[2]_reg/SI), as in rev A's
    # own repair on extracted parasitics.
    set cleared 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts $report [format "  %-26s %10d" "cells sized or added" [llength $changed]]
    puts $report [format "  %-26s %10d" "nets routed again" $cleared]

    set drc_file $build_dir/reports/${round}_drc.rpt
    detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set markers 0
    if {[file exists $drc_file]} {
        set file [open $drc_file]
        set markers [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    puts $report [format "  %-26s %10d" "router DRC markers" $markers]
    if {$markers > 0 || ![design_is_routed]} {
        close $report
        error "$round left $markers DRC markers or unrouted nets, see $drc_file"
    }
}

write_db $build_dir/$round.odb

# ==============================================================
# Result
# ==============================================================

# A routing change is extracted again before the figures are taken;
# extraction comes after the write, since it drops the router's patches.
if {$placed_edit} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/$round.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/$round.spef
    }
}

timing_summary $report "After $round"
set setup_after [failing_setup]
set hold_after  [failing_hold]
puts $report [format "  %-26s %10d" "failing setup endpoints" [llength $setup_after]]
puts $report [format "  %-26s %10d" "failing hold endpoints" [llength $hold_after]]
puts $report [format "  %-26s %10d" "slew or load violators" [dict size [electrical_violators]]]
puts $report [format "  %-26s %10.2f %%" "SLVT share" [expr {100 * [slvt_share]}]]

set changed_names {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $masters_before $name]} {
        puts $report "    added    $name [[$inst getMaster] getName]"
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        puts $report "    changed  $name [dict get $masters_before $name] -> [[$inst getMaster] getName]"
    }
}
dict for {name master} [dict merge $swapped $electrical_swaps] {
    puts $report "    swapped  $name $master -> [[[block] findInst $name] getMaster] getName]"
}
close $report
