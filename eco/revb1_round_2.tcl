# ==============================================================
# revb1_round_2.tcl : rev B1 round 2, scan hops on extracted timing
# ==============================================================

set eco_round revb1_round_2
source [file normalize eco/rounds.tcl]
source [file normalize eco/incremental.tcl]

set wires_before [wire_snapshot]
set pins_before  [net_pin_snapshot]

# ==============================================================
# Scan hops that miss hold at FF
# ==============================================================

# Round 1 put its hold cells in on global-route estimates, which route
# the clock nets afresh as well, so its clock arrivals differ from the
# routed tree's. After its routing, one scan hop from a new register
# into a base flop, with no logic between the two, misses hold at FF on
# extracted parasitics. Each failing hop takes a hold cell just in
# front of its scan input, on that pin alone, so the register's other
# loads keep their net. The smallest cell of the ladder that brings the
# endpoint to the margin at FF, with setup met at SS and its output
# slew under the repair bound, is kept, and the largest if none does.
# The new cell's nets carry no wire until they are routed, which makes
# its hold figure the lower one. Any other failing hold endpoint stops
# the round, since its cause is not this one.
set hold_margin 10.0
set ladder      $::hold_cells
set slew_bound  [expr {(1.0 - $::repair_margin / 100.0) * 320.0}]

set hops {}
set other_failing {}
foreach path_end [failing_hold] {
    set endpoint [endpoint_name $path_end]
    if {[[[db_iterm $endpoint] getMTerm] getName] eq "SI"} {
        lappend hops [list $endpoint [startpoint_name $path_end] [path_slack $path_end]]
    } else {
        lappend other_failing [list $endpoint [path_slack $path_end]]
    }
}
puts $eco_report [format "  %-26s %10d" "failing scan hops, FF" [llength $hops]]
foreach entry $hops {
    puts $eco_report [format "    %-40s from %s, %.1f ps" {*}$entry]
}
puts $eco_report [format "  %-26s %10d" "other failing hold" [llength $other_failing]]
foreach entry $other_failing {
    puts $eco_report [format "    %-40s %.1f ps" {*}$entry]
}
flush $eco_report
if {[llength $other_failing] > 0} {
    close $eco_report
    error "$eco_round: [llength $other_failing] failing hold endpoints are not scan hops"
}

remove_fillers
set dbu   [[block] getDbUnitsPerMicron]
set added {}
set index 0
foreach entry $hops {
    lassign $entry endpoint
    set iterm [db_iterm $endpoint]
    set flop  [$iterm getInst]
    lassign [$flop getLocation] x y
    set source [$iterm getNet]
    insert_buffer -buffer_cell [lindex $ladder 0] -load_pins [get_pins $endpoint] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name "revb1_hold_[incr index]" -net_name "revb1_hold_net_$index"
    set cell   [net_driver [[db_iterm $endpoint] getNet]]
    if {$cell eq "NULL" || [[$iterm getNet] getName] eq [$source getName]} {
        close $eco_report
        error "$eco_round: no hold cell went in front of $endpoint"
    }
    set name   [$cell getName]
    set output [get_pins $name/Y]
    set chosen ""
    foreach candidate $ladder {
        $cell swapMaster [[ord::get_db] findMaster $candidate]
        set hold  [endpoint_slack $endpoint min fast]
        set setup [endpoint_slack $endpoint max slow]
        set slew  [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
        if {$hold >= $hold_margin && $setup >= 0 && $slew <= $slew_bound} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} {
        set chosen [lindex $ladder end]
        $cell swapMaster [[ord::get_db] findMaster $chosen]
    }
    lappend added [list $name $chosen $endpoint [endpoint_slack $endpoint min fast] \
        [endpoint_slack $endpoint max slow]]
}
puts $eco_report [format "  %-26s %10d" "hold cells on scan hops" [llength $added]]
foreach entry $added {
    puts $eco_report [format "    %-16s %-22s %-40s hold %.1f ps FF, setup %.1f ps SS, unrouted" {*}$entry]
}
set hold_left [llength [failing_hold]]
set electrical [electrical_violators]
puts $eco_report [format "  %-26s %10d" "failing hold endpoints" $hold_left]
puts $eco_report [format "  %-26s %10d" "slew or load violators" [dict size $electrical]]
flush $eco_report
if {$hold_left > 0 || [dict size $electrical] > 0} {
    close $eco_report
    error "$eco_round left $hold_left hold endpoints and [dict size $electrical] slew or load violators"
}

# ==============================================================
# Legal placement and routing of the changed nets
# ==============================================================

# Only the new cells move in the legalization, into free sites. The
# nets whose pins changed lose their wires and are routed again with
# any held net that the sessions free; every other net keeps its wires.
set moving {}
foreach entry $added {
    dict set moving [lindex $entry 0] 1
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
dict for {name -} $touched {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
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

# The hold endpoints under 5 ps at FF after the round, extracted; the
# round fails if any misses
set eco_report [open $build_dir/reports/$eco_round.txt a]
set near [failing_hold 5]
puts $eco_report "\nHold endpoints under 5 ps after the round, extracted"
foreach path_end $near {
    puts $eco_report [format "  %-66s %8.1f  from %s" [endpoint_name $path_end] [path_slack $path_end] \
        [startpoint_name $path_end]]
}
close $eco_report
set missing [llength [failing_hold]]
if {$missing > 0} {
    error "$eco_round: $missing hold endpoints miss after extraction"
}
