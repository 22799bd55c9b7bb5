# ==============================================================
# revb1_round_1.tcl : rev B1 round 1, timing after the patch
# ==============================================================

set eco_round revb1_round_1
source [file normalize eco/rounds.tcl]
source [file normalize eco/incremental.tcl]

set wires_before [wire_snapshot]
set pins_before  [net_pin_snapshot]
set hold_before  [llength [failing_hold]]
puts $eco_report [format "  %-26s %10d" "failing hold endpoints" $hold_before]
flush $eco_report

# ==============================================================
# Histogram writes
# ==============================================================

# The write data of the lane 0 histogram macro, rev B's worst endpoint,
# passes hold cells put in at rev A's hold repair. As in rev C, they
# give back their delay down to 10 ps of hold slack at the fast corner.
set traded [trade_hold_cells 10]
puts $eco_report [format "  %-26s %10d" "hold cells traded" [llength $traded]]
foreach entry $traded {
    puts $eco_report [format "    %-40s %s -> %s" {*}$entry]
}
flush $eco_report

# ==============================================================
# Coring thresholds and scan hops
# ==============================================================

# The patch's cells keep the reference netlist's sizes, which were
# never repaired for the layout. The stream select of the threshold
# registers drives 24 loads from an INVx1 and misses setup at SS. The
# new registers also sit in front of base flops in their chains, and
# those scan hops miss hold at FF. Sizing and Vt swaps take the first,
# hold cells the second, on global-route estimates.
#
# The bank write merge of the CORING fields adds loads to base decode
# nets of the register file, and one of them reaches 47 loads from an
# OR4x1 at 431 ps of slew. Each such driver takes the smallest larger
# size of its own cell that brings every pin of its net under the limit.
set sized [size_slew_drivers]
puts $eco_report [format "  %-26s %10d" "drivers sized for slew" [llength $sized]]
foreach entry $sized {
    puts $eco_report [format "    %-40s %s -> %s" {*}$entry]
}
flush $eco_report

# Repair on global-route estimates
set stash [stash_wires]
remove_fillers
set_global_routing_layer_adjustment M2-M7 $::layer_adjustment
global_route -congestion_iterations 30
estimate_parasitics -global_routing
timing_summary $eco_report "Global route estimates"

global_route -start_incremental

set hold_instances [get_cells -quiet -filter "ref_name =~ HB*" *]
set_dont_touch $hold_instances
repair_timing -setup -setup_margin 20 -sequence "unbuffer,vt_swap,sizeup" \
    -skip_pin_swap -skip_gate_cloning
unset_dont_touch $hold_instances
timing_summary $eco_report "After setup repair, estimates"

unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin 5 -setup_margin 20
set_dont_use [get_lib_cells $::hold_cells]
timing_summary $eco_report "After hold repair, estimates"

set hold_left [llength [failing_hold]]
set electrical [electrical_violators]
puts $eco_report [format "  %-26s %10d" "failing hold endpoints" $hold_left]
puts $eco_report [format "  %-26s %10d" "slew or load violators" [dict size $electrical]]
dict for {pin limit} $electrical {
    puts $eco_report "    $pin"
}
flush $eco_report
if {$hold_left > 0 || [dict size $electrical] > 0} {
    close $eco_report
    error "$eco_round left $hold_left hold endpoints and [dict size $electrical] slew or load violators"
}

# ==============================================================
# Legal placement and routing of the changed nets
# ==============================================================

# Only new and resized cells move in the legalization. Every net whose
# pins changed or moved is routed again, and every other net keeps its
# wires.
set changes [snapshot_changes $eco_before [instance_snapshot]]
set moving  {}
foreach name [concat [dict get $changes resized] [dict get $changes added]] {
    dict set moving $name 1
}
set placed_before [instance_snapshot]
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
global_route -end_incremental

set touched [changed_pin_nets $pins_before [net_pin_snapshot]]
dict for {name entry} [instance_snapshot] {
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne $entry} {
        foreach iterm [[[block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
restore_wires $stash $touched
puts $eco_report [format "  %-26s %10d" "nets with changed pins" [dict size $touched]]

set drc_file $build_dir/reports/${eco_round}_drc.rpt
set session  [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : 1}]
set free     [read_free_nets]
set route    [route_free_nets $drc_file $build_dir/logs/${eco_round}_route.log $free]
set freed    [dict get $route freed]
puts $eco_report [format "  %-26s %10d" "routing session" $session]
puts $eco_report [format "  %-26s %10d" "nets freed" [llength $freed]]
foreach entry $freed {
    puts $eco_report [format "    %-40s %s" {*}$entry]
}
flush $eco_report
stop_for_next_session $route $free $drc_file $session
foreach entry $freed {
    dict set touched [lindex $entry 0] 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set markers [router_markers $drc_file]
puts $eco_report [format "  %-26s %10d" "router DRC markers" $markers]

set rerouted 0
set others   {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : "new"}]
    if {$before ne [wire_signature $net]} {
        incr rerouted
        if {![dict exists $touched $name]} {
            lappend others $name
        }
    }
}
puts $eco_report [format "  %-26s %10d" "nets rerouted" $rerouted]
puts $eco_report [format "  %-26s %10d" "of them, neither changed nor freed" [llength $others]]
foreach name $others {
    puts $eco_report "    $name"
}
if {$markers > 0 || ![design_is_routed]} {
    close $eco_report
    error "$eco_round left $markers DRC markers or unrouted nets, see $drc_file"
}

close_round
