# ==============================================================
# revb1_patch.tcl : rev B1 coring patch on rev B's database
# ==============================================================

set eco_round revb1_patch
source [file normalize eco/rounds.tcl]
source [file normalize eco/incremental.tcl]
source $flow_dir/lib/scan.tcl

set edit_file  $::env(ECO_EDITS)
set chain_file $::env(ECO_CHAINS)
set limit_ends {u_tone.lanes*.detail.limited_stage5*_reg}

# ==============================================================
# Names
# ==============================================================

# The database keeps the brackets of bus bits in instance and net
# names escaped, as synthesis wrote them
proc db_name {name} {
    return [string map [list {[} {\[} {]} {\]}] $name]
}

proc find_inst {name} {
    set inst [[block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[block] findInst $name]
    }
    return $inst
}

proc find_net {name} {
    set net [[block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [[block] findNet $name]
    }
    return $net
}

# Worst setup slack at SS over registers whose names match, in ps
proc worst_register_slack {pattern} {
    set worst 1e6
    set count 0
    foreach inst [[block] getInsts] {
        if {![string match $pattern [plain_name [$inst getName]]]} {
            continue
        }
        set slack [endpoint_slack "[$inst getName]/D" max slow]
        set worst [expr {min($worst, $slack)}]
        incr count
    }
    return [list $worst $count]
}

lassign [worst_register_slack $limit_ends] limit_before limit_count
puts $eco_report [format "  %-26s %10.1f ps over %d registers" "limit stage slack" $limit_before $limit_count]
flush $eco_report

# ==============================================================
# Wires at the start
# ==============================================================

set wires_before [wire_snapshot]

# ==============================================================
# Edits
# ==============================================================

remove_fillers

set touched   {}
set new_cells {}
set units     {}
set groups    {}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc edit_net {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
    }
    return $net
}

# Constants come from tie cells of their own next to the load
proc constant_net {value} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set index [llength $::new_cells]
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] "revb1_tie_$index"]
    lappend ::new_cells $inst
    set net [odb::dbNet_create [block] "revb1_tie_net_$index"]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    return $net
}

proc target_net {kind value} {
    if {$kind eq "const"} {
        return [constant_net $value]
    }
    return [edit_net $value]
}

proc scan_twin {master_name} {
    foreach {pattern format} $::scan_twins {
        if {[regexp $pattern $master_name -> size flavour]} {
            return [format $format $size $flavour]
        }
    }
    error "no scan twin for $master_name"
}

set rewired {}
set file [open $edit_file]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        register {
            lassign $line - name master group unit
            set scan [[ord::get_db] findMaster [scan_twin $master]]
            set inst [odb::dbInst_create [block] $scan [db_name $name]]
            lappend new_cells $inst
            dict set units [$inst getName] $unit
            dict set groups [$inst getName] $group
        }
        cell {
            lassign $line - name master unit
            set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "cell $name of $master could not be made"
            }
            lappend new_cells $inst
            dict set units $name $unit
        }
        connect {
            lassign $line - name pin kind value
            set net [target_net $kind $value]
            [[find_inst $name] findITerm $pin] connect $net
            touch $net
        }
        rewire {
            lassign $line - name pin kind value
            set iterm [[find_inst $name] findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            touch $old
            lappend rewired $old
            set net [target_net $kind $value]
            $iterm connect $net
            touch $net
        }
        default {
            error "unknown edit: $line"
        }
    }
}
close $file

# ==============================================================
# Cells left without a load
# ==============================================================

# Only logic behind a rewired input can lose its last load. Registers,
# macros and the clock tree are never removed here.
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set work $rewired
while {[llength $work] > 0} {
    set net  [lindex $work 0]
    set work [lrange $work 1 end]
    if {[has_load $net]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![changeable $driver] || [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
            lappend work $input
            touch $input
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# ==============================================================
# Placement of the new cells
# ==============================================================

# Each new cell starts at the mean place of the cells that it connects,
# new ones included, which settles in a few passes. Base cells are
# locked, so the legalizer moves only new cells into free sites.
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$net getName] eq [[find_net $::scan_enable_port] getName]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set core [[block] getCoreArea]
foreach inst $new_cells {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
}
set is_new {}
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_cells {
        set x 0
        set y 0
        set count 0
        foreach other [neighbours $inst] {
            if {$pass == 0 && [dict exists $is_new [$other getName]]} {
                continue
            }
            lassign [center_of $other] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count - [[$inst getMaster] getWidth] / 2}] \
                [expr {$y / $count - [[$inst getMaster] getHeight] / 2}]
        }
    }
}

set locked {}
foreach inst [[block] getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==============================================================
# Clock and scan of the new registers
# ==============================================================

# A new register joins the clock net of its group, the leaf of that
# group's tree nearest to it. The tree is walked from the gate's
# output, or from the clock port, through buffers and inverters. A leaf
# net that gains a register has changed pins and is routed again; the
# tree's cells and every other clock net keep their places and wires.
proc clock_leaves {group} {
    set gate [find_inst $group]
    if {$gate ne "NULL"} {
        set start [[$gate findITerm GCLK] getNet]
    } else {
        set start [bterm_net $group]
    }
    set leaves {}
    set work [list $start]
    while {[llength $work] > 0} {
        set net  [lindex $work 0]
        set work [lrange $work 1 end]
        if {$net eq "NULL"} {
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend work [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc sink_center {net pin} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
            lassign [center_of [$iterm getInst]] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            incr count
        }
    }
    return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

proc nearest_net {nets pin inst} {
    lassign [center_of $inst] x y
    set best NULL
    set best_distance 0
    foreach net $nets {
        lassign [sink_center $net $pin] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# The scan enable reaches the flops through a buffer tree, walked the
# same way from its port
proc enable_leaves {} {
    set leaves {}
    set work [list [bterm_net $::scan_enable_port]]
    while {[llength $work] > 0} {
        set net  [lindex $work 0]
        set work [lrange $work 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend work [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SE" && [regexp {^SDF} [[$inst getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

set leaf_cache {}
set enable_nets [enable_leaves]
set clock_joins {}
dict for {name group} $groups {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "new register $name is missing"
    }
    if {![dict exists $leaf_cache $group]} {
        dict set leaf_cache $group [clock_leaves $group]
    }
    set leaf [nearest_net [dict get $leaf_cache $group] CLK $inst]
    if {$leaf eq "NULL"} {
        error "clock group $group of $name has no leaf"
    }
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    lappend clock_joins [list [plain_name $name] $group [$leaf getName]]
    set enable [nearest_net $enable_nets SE $inst]
    if {$enable eq "NULL"} {
        error "no scan enable leaf for $name, [llength $enable_nets] leaves"
    }
    [$inst findITerm SE] connect $enable
    touch $enable
}

# Chains as stitched at placement, "chain instance" in order
set chains {}
set file [open $chain_file]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
        dict lappend chains [lindex $line 0] [lindex $line 1]
    }
}
close $file

# A new register goes into the chain of its own clock port that has a
# flop nearest to it, just ahead of that flop's successor, so that any
# hold cells on the shift path stay where they are
set chain_domains {}
set chain_places  {}
dict for {chain members} $chains {
    dict set chain_domains $chain [clock_source [[find_inst [lindex $members 0]] findITerm CLK]]
    foreach member $members {
        dict set chain_places $member [center_of [find_inst $member]]
    }
}

set chain_joins {}
dict for {name group} $groups {
    set inst   [find_inst $name]
    set domain [clock_source [$inst findITerm CLK]]
    lassign [center_of $inst] x y
    set best ""
    set best_distance 0
    dict for {chain members} $chains {
        if {[dict get $chain_domains $chain] ne $domain} {
            continue
        }
        set index 0
        foreach member $members {
            lassign [dict get $chain_places $member] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $index]
                set best_distance $distance
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no chain of $domain for $name"
    }
    lassign $best chain index
    set members [dict get $chains $chain]
    set output [output_net $inst QN]
    if {$index + 1 < [llength $members]} {
        set successor [[find_inst [lindex $members [expr {$index + 1}]]] findITerm SI]
        set shift_net [$successor getNet]
        $successor disconnect
        $successor connect $output
    } else {
        set port [[block] findBTerm "scan_out\[$chain\]"]
        set shift_net [$port getNet]
        $port disconnect
        $port connect $output
    }
    [$inst findITerm SI] connect $shift_net
    touch $shift_net
    touch $output
    dict set chains $chain [linsert $members [expr {$index + 1}] [plain_name $name]]
    dict set chain_places [plain_name $name] [list $x $y]
    lappend chain_joins [list [plain_name $name] $chain $domain]
}

set file [open $build_dir/reports/scan_chains.txt w]
dict for {chain members} $chains {
    foreach member $members {
        puts $file "$chain $member"
    }
}
close $file

# ==============================================================
# Routing of the changed nets
# ==============================================================

# Placed timing of the patch on global-route estimates of every net,
# ahead of detailed routing
global_connect
set_global_routing_layer_adjustment M2-M7 $::layer_adjustment
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/${eco_round}_congestion.rpt
estimate_parasitics -global_routing
timing_summary $eco_report "Patch placed, global-route estimates"
lassign [worst_register_slack $limit_ends] limit_placed
puts $eco_report [format "  %-26s %10.1f ps" "limit stage slack" $limit_placed]
flush $eco_report

set changed_nets 0
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed_nets
}
puts $eco_report [format "  %-26s %10d" "nets with changed pins" $changed_nets]
flush $eco_report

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
filler_placement $fill_cells
global_connect
check_placement -verbose
set markers [router_markers $drc_file]
puts $eco_report [format "  %-26s %10d" "router DRC markers" $markers]

# Nets whose wiring differs from the start, by cause
set rerouted_changed 0
set rerouted_access  0
set rerouted_other   {}
set access_nets {}
foreach entry $freed {
    dict set access_nets [lindex $entry 0] 1
}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : "new"}]
    if {$before eq [wire_signature $net]} {
        continue
    }
    if {[dict exists $touched $name]} {
        incr rerouted_changed
    } elseif {[dict exists $access_nets $name]} {
        incr rerouted_access
    } else {
        lappend rerouted_other $name
    }
}
puts $eco_report [format "  %-26s %10d" "nets rerouted, pins changed" $rerouted_changed]
puts $eco_report [format "  %-26s %10d" "nets rerouted, freed" $rerouted_access]
puts $eco_report [format "  %-26s %10d" "nets rerouted, others" [llength $rerouted_other]]
foreach name [lrange $rerouted_other 0 49] {
    puts $eco_report "    $name"
}
if {$markers > 0 || ![design_is_routed]} {
    close $eco_report
    error "$eco_round left $markers DRC markers or unrouted nets, see $drc_file"
}

# ==============================================================
# Report
# ==============================================================

puts $eco_report "\nNew registers, clock group and leaf"
foreach entry $clock_joins {
    puts $eco_report [format "  %-48s %-32s %s" {*}$entry]
}
puts $eco_report "\nNew registers, scan chain and domain"
foreach entry $chain_joins {
    puts $eco_report [format "  %-48s %4s %s" {*}$entry]
}
set by_unit {}
dict for {name unit} $units {
    dict incr by_unit $unit
}
puts $eco_report "\nCells added by unit"
dict for {unit count} $by_unit {
    puts $eco_report [format "  %-26s %10d" $unit $count]
}
puts $eco_report [format "\n  %-26s %10d" "cells removed" [llength $removed]]
foreach name $removed {
    puts $eco_report "    $name"
}
flush $eco_report

close_round

# The limit stage's slack on the round's own parasitics
set eco_report [open $build_dir/reports/$eco_round.txt a]
lassign [worst_register_slack $limit_ends] limit_after limit_count
puts $eco_report [format "\nLimit stage, slow corner setup slack over %d registers" $limit_count]
puts $eco_report [format "  %-26s %10.1f ps" "rev B, extracted" $limit_before]
puts $eco_report [format "  %-26s %10.1f ps" "placed, estimates" $limit_placed]
puts $eco_report [format "  %-26s %10.1f ps" "routed, extracted" $limit_after]
close $eco_report
