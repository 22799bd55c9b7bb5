# ==============================================================
# revb1_round_1.tcl : rev B1 round 1, hold after the patch
# ==============================================================

set eco_round revb1_round_1
source [file normalize eco/rounds.tcl]
source [file normalize eco/incremental.tcl]

set wires_before [wire_snapshot]
set hold_before  [llength [failing_hold]]
puts $eco_report [format "  %-26s %10d" "failing hold endpoints" $hold_before]
flush $eco_report

# ==============================================================
# Hold repair
# ==============================================================

# The patch joins new registers to short paths (the holding and shadow
# bits of the copy, the bank fields, scan hops) that fail hold at the
# fast corner. The resizer puts hold cells on them from global-route
# estimates, with setup held at its margin. Nothing else changes.
remove_fillers
set_global_routing_layer_adjustment M2-M7 $::layer_adjustment
global_route -congestion_iterations 30
estimate_parasitics -global_routing
timing_summary $eco_report "Global route estimates"

unset_dont_use [get_lib_cells $::hold_cells]
repair_timing -hold -hold_margin 5 -setup_margin 20
set_dont_use [get_lib_cells $::hold_cells]
timing_summary $eco_report "After hold repair, estimates"

set hold_left [llength [failing_hold]]
set electrical_left [dict size [electrical_violators]]
puts $eco_report [format "  %-26s %10d" "failing hold endpoints" $hold_left]
puts $eco_report [format "  %-26s %10d" "slew or load violators" $electrical_left]
flush $eco_report
if {$hold_left > 0 || $electrical_left > 0} {
    close $eco_report
    error "$eco_round left $hold_left hold endpoints and $electrical_left slew or load violators"
}

# ==============================================================
# Legal placement and routing of the changed nets
# ==============================================================

# Only new and resized cells move in the legalization. Every net that
# reaches one of them is routed again, and every other net keeps its
# wires.
set changes [snapshot_changes $eco_before [instance_snapshot]]
set moving  {}
foreach name [concat [dict get $changes resized] [dict get $changes swapped] [dict get $changes added]] {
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

set touched {}
foreach name [dict keys $moving] {
    foreach iterm [[[block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name -} $touched {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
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
