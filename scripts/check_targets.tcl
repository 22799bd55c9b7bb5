# ==============================================================
# check_targets.tcl : floorplan, pin, layer and scan targets
# ==============================================================

# Run from the project root in openroad. The databases and files come
# from the environment, with the flow's names as defaults.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set floorplan_odb  [setting FLOORPLAN_ODB  build/tamworth_dde/2_floorplan.odb]
set placed_odb     [setting PLACED_ODB     build/tamworth_dde/3_1_place_gp.odb]
set setup_tcl      [setting FLOW_SETUP     flow/tamworth_dde/setup.tcl]
set flow_dir       [setting FLOW_DIR       flow]
set signoff_config [setting SIGNOFF_CONFIG signoff/tamworth_dde.toml]
set sync_list      [setting SYNC_LIST      build/tamworth_dde/synth/sync_instances.txt]

# ==============================================================
# Targets
# ==============================================================

set target_utilization  0.52
set utilization_margin  0.015
set west_ports          {s_axis_*}
set east_ports          {m_axis_*}
set macro_orientations  {R0 MY}
set flush_margin_um     0.05
set macro_counts        {fakeregfile_64x64 7 fakeregfile_128x64 13 fakeram7_256x32 2}
set signal_top_layer    M7
set supply_layers       {M8 M9}
set scan_chain_count    16
set apb_chain           15
set core_clock_port     core_clk
set apb_clock_port      apb_pclk

# ==============================================================
# Reporting
# ==============================================================

set failures 0

proc pass {target message} {
    puts [format "pass  %-14s %s" $target $message]
}

proc fail {target message} {
    puts [format "FAIL  %-14s %s" $target $message]
    incr ::failures
}

# ==============================================================
# Databases and settings
# ==============================================================

proc load_block {path} {
    if {![file exists $path]} {
        error "database $path is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "database $path holds no block"
    }
    return [$chip getBlock]
}

proc microns {block dbu} {
    return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc is_physical_only {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}}]
}

# The flow settings are read in a child interpreter, so that nothing
# they set or source reaches this script.
proc read_settings {path} {
    if {![file exists $path]} {
        error "flow settings $path are missing"
    }
    set reader [interp create]
    foreach name {FUNC_SDC SHIFT_SDC} {
        if {![info exists ::env($name)]} {
            $reader eval [list set ::env($name) ""]
        }
    }
    # The settings name kit files relative to the platform folder
    $reader eval [list source [file join [file dirname [file dirname $path]] lib platform.tcl]]
    $reader eval [list source $path]
    set values [dict create]
    foreach name [$reader eval {info globals}] {
        if {[$reader eval [list array exists ::$name]]} {
            continue
        }
        dict set values $name [$reader eval [list set ::$name]]
    }
    interp delete $reader
    return $values
}

set floorplan [load_block $floorplan_odb]
set placed    [load_block $placed_odb]
set settings  [read_settings $setup_tcl]

# ==============================================================
# Utilization at the floorplan
# ==============================================================

set core [$floorplan getCoreArea]
set core_area [expr {[microns $floorplan [$core dx]] * [microns $floorplan [$core dy]]}]
set used_area 0.0
foreach inst [$floorplan getInsts] {
    if {[is_physical_only $inst]} {
        continue
    }
    set master [$inst getMaster]
    set used_area [expr {$used_area + [microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
}
set utilization [expr {$used_area / $core_area}]
set message [format "%.1f%% of %.0f um2 (target %.0f%%, margin %.1f points)" \
    [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_margin}]]
if {abs($utilization - $target_utilization) <= $utilization_margin} {
    pass utilization $message
} else {
    fail utilization $message
}

# ==============================================================
# Macros
# ==============================================================

set core     [$placed getCoreArea]
set core_x0  [microns $placed [$core xMin]]
set core_y0  [microns $placed [$core yMin]]
set core_x1  [microns $placed [$core xMax]]
set core_y1  [microns $placed [$core yMax]]
set halo_min [dict get $settings macro_halo]

set macros [dict create]
foreach inst [$placed getInsts] {
    if {[is_macro $inst]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}

# Count by master
dict for {master count} $macro_counts {
    set found 0
    if {[dict exists $macros $master]} {
        set found [llength [dict get $macros $master]]
    }
    if {$found == $count} {
        pass macro_count "$found $master"
    } else {
        fail macro_count "$found $master, expected $count"
    }
}
foreach master [dict keys $macros] {
    if {![dict exists $macro_counts $master]} {
        fail macro_count "unexpected master $master"
    }
}

# Keep-outs that the database holds: a halo on the instance, or a
# placement blockage tied to it
set blocked [dict create]
foreach blockage [$placed getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        dict set blocked [[$blockage getInstance] getName] 1
    }
}

set macro_faults 0
set keepout_faults 0
foreach inst [concat {*}[dict values $macros]] {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    set bottom [microns $placed [$box yMin]]
    set top    [microns $placed [$box yMax]]

    if {$orient ni $macro_orientations} {
        fail macro_orient "$name is $orient, not one of $macro_orientations"
        incr macro_faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macro_fixed "$name is [$inst getPlacementStatus]"
        incr macro_faults
    }
    set north_gap [expr {$core_y1 - $top}]
    set south_gap [expr {$bottom - $core_y0}]
    if {!(($north_gap >= 0 && $north_gap <= $flush_margin_um) || ($south_gap >= 0 && $south_gap <= $flush_margin_um))} {
        fail macro_flush [format "%s lies %.3f um from the north and %.3f um from the south core edge" $name $north_gap $south_gap]
        incr macro_faults
    }
    if {[microns $placed [$box xMin]] < $core_x0 || [microns $placed [$box xMax]] > $core_x1} {
        fail macro_flush "$name reaches outside the core"
        incr macro_faults
    }

    set halo [$inst getHalo]
    set halo_ok 0
    if {$halo ne "NULL"} {
        set smallest [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        set halo_ok [expr {[microns $placed $smallest] >= $halo_min - 1e-6}]
    }
    if {!$halo_ok && ![dict exists $blocked $name]} {
        fail keepout "$name has no halo of $halo_min um and no placement blockage of its own"
        incr keepout_faults
    }
}
if {$macro_faults == 0} {
    pass macros "[llength [concat {*}[dict values $macros]]] macros are [join $macro_orientations " or "] and flush with the north or south core edge"
}

set soft_blockages 0
foreach blockage [$placed getBlockages] {
    if {[$blockage isSoft]} {
        incr soft_blockages
    }
}
if {$soft_blockages == 0} {
    fail keepout "no soft placement blockage in the channel mouths"
    incr keepout_faults
}
if {$keepout_faults == 0} {
    pass keepout "every macro has a keep-out of $halo_min um, and $soft_blockages soft blockages guard the channel mouths"
}

# ==============================================================
# Pin sides
# ==============================================================

proc pin_edge {block bterm} {
    set die [$block getDieArea]
    set best ""
    set best_distance ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            foreach {edge distance} [list \
                west  [expr {[$box xMin] - [$die xMin]}] \
                east  [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] \
                north [expr {[$die yMax] - [$box yMax]}]] {
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $edge
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set pin_faults 0
set pin_count 0
set edge_count [dict create west 0 east 0 north 0]
foreach bterm [$placed getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[matches_any $name $west_ports]} {
        set expected west
    } elseif {[matches_any $name $east_ports]} {
        set expected east
    } else {
        set expected north
    }
    set edge [pin_edge $placed $bterm]
    incr pin_count
    if {$edge eq ""} {
        fail pins "$name is not placed"
        incr pin_faults
    } elseif {$edge ne $expected} {
        fail pins "$name is on the $edge edge, expected $expected"
        incr pin_faults
    } else {
        dict incr edge_count $edge
    }
}
if {$pin_faults == 0} {
    pass pins "$pin_count pins: [dict get $edge_count west] west, [dict get $edge_count east] east, [dict get $edge_count north] north"
}

# ==============================================================
# Routing layers
# ==============================================================

set tech [[$placed getDataBase] getTech]
set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]

# The flow's router settings
set layer_settings {}
foreach script [glob -nocomplain -directory $flow_dir -- */*.tcl *.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach {line} [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
        lappend layer_settings [list $script [string trim $line]]
    }
}
set layer_faults 0
if {![llength $layer_settings]} {
    fail layers "no set_routing_layers in $flow_dir, so the signal layers are not set"
    incr layer_faults
}
foreach entry $layer_settings {
    lassign $entry script line
    foreach {option range} [lrange $line 1 end] {
        if {$option ni {-signal -clock}} {
            continue
        }
        if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $range -> low high]} {
            fail layers "$script: $option $range is not a layer range"
            incr layer_faults
        } elseif {$high ne $signal_top_layer} {
            fail layers "$script: $option $range does not end at $signal_top_layer"
            incr layer_faults
        }
    }
}

# Only supply straps above the signal layers, and straps on both
# supply layers
set supply_shapes [dict create]
foreach net [$placed getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_level} {
                continue
            }
            if {!$supply} {
                fail layers "signal net [$net getName] has a special wire on [$layer getName]"
                incr layer_faults
            } else {
                dict incr supply_shapes [$layer getName]
            }
        }
    }
}
foreach layer $supply_layers {
    if {![dict exists $supply_shapes $layer]} {
        fail layers "no supply strap on $layer"
        incr layer_faults
    }
}
foreach bterm [$placed getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
                fail layers "pin [$bterm getName] is on [$layer getName]"
                incr layer_faults
            }
        }
    }
}
if {$layer_faults == 0} {
    pass layers "signals on M1 to $signal_top_layer, straps alone on $supply_layers"
}

# ==============================================================
# Supply feed points
# ==============================================================

# The sign-off configuration feeds each supply at the ends of its M9
# straps on the north and south edges, and must follow the floorplan.
proc strap_ends {block net_name layer_name} {
    set die [$block getDieArea]
    set net [$block findNet $net_name]
    set ends {}
    if {$net eq "NULL"} {
        return $ends
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
                continue
            }
            set half [expr {[$box getDX] / 2}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMax] >= [$die yMax]} {
                lappend ends [list $x [expr {[$box yMax] - $half}]]
            }
            if {[$box yMin] <= [$die yMin]} {
                lappend ends [list $x [expr {[$box yMin] + $half}]]
            }
        }
    }
    return [lsort -unique $ends]
}

proc configured_sources {path net_name} {
    if {![file exists $path]} {
        error "sign-off configuration $path is missing"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set points {}
    if {![regexp -indices -line "^\\s*sources\\.$net_name\\s*=\\s*\\\[" $text match]} {
        return $points
    }
    set start [lindex $match 1]
    set depth 0
    for {set index $start} {$index < [string length $text]} {incr index} {
        set character [string index $text $index]
        if {$character eq "\["} {
            incr depth
        } elseif {$character eq "\]"} {
            incr depth -1
            if {$depth == 0} {
                break
            }
        }
    }
    set body [string range $text $start $index]
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(M[0-9]+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
        lappend points [list $layer $x $y]
    }
    return $points
}

set feed_faults 0
set dbu_per_micron [$placed getDbUnitsPerMicron]
foreach net_name [list [dict get $settings supply_net] [dict get $settings ground_net]] {
    set expected [strap_ends $placed $net_name M9]
    set configured [configured_sources $signoff_config $net_name]
    set wanted {}
    foreach end [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $expected]] {
        lappend wanted [format {["M9", %.3f, %.3f]} \
            [expr {double([lindex $end 0]) / $dbu_per_micron}] [expr {double([lindex $end 1]) / $dbu_per_micron}]]
    }
    set found {}
    foreach point $configured {
        lassign $point layer x y
        lappend found [format {["%s", %.3f, %.3f]} $layer $x $y]
    }
    if {![llength $expected]} {
        fail feeds "$net_name has no M9 strap that reaches the north or south die edge"
        incr feed_faults
    } elseif {[lsort $wanted] ne [lsort $found]} {
        fail feeds "$signoff_config lists [llength $found] feed points of $net_name, the floorplan has [llength $wanted] M9 strap ends:"
        puts "sources.$net_name = \[\n    [join $wanted ",\n    "],\n\]"
        incr feed_faults
    }
}
if {$feed_faults == 0} {
    pass feeds "the supply sources are the M9 strap ends on the north and south edges"
}

# ==============================================================
# Scan chains
# ==============================================================

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            return [expr {![string match ICG* [$master getName]] && ![$master isBlock]}]
        }
    }
    return 0
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# The port whose clock reaches a register, traced back through the
# clock gates, buffers and inverters of the tree
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set iterm [$source findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs [single_input $source]
            if {[llength $inputs] != 1} {
                return ""
            }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

# The scan inputs and scan_out ports that a net reaches, through
# buffers and inverters that repair may have put on it
proc scan_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

set scan_faults 0
set scan_flops [dict create]
foreach inst [$placed getInsts] {
    if {[is_scan_flop $inst]} {
        dict set scan_flops [$inst getName] 0
    }
}

# Synchronizer flops are never scan flops
set sync_paths {}
if {![file exists $sync_list]} {
    fail scan "the synchronizer list $sync_list is missing"
    incr scan_faults
} else {
    set file [open $sync_list]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne ""} {
            lappend sync_paths [string trim $line]
        }
    }
    close $file
}
set sync_flops 0
foreach inst [$placed getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach path $sync_paths {
        if {[string first "$path." $name] == 0 && [is_register $inst]} {
            incr sync_flops
            if {[is_scan_flop $inst]} {
                fail scan "synchronizer flop [$inst getName] is a scan flop"
                incr scan_faults
            }
        }
    }
}
if {[llength $sync_paths] && $sync_flops == 0} {
    fail scan "no flop lies in the synchronizers $sync_paths"
    incr scan_faults
}

set chain_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port "scan_in\[$chain\]"
    set bterm [$placed findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail scan "$port is not connected"
        incr scan_faults
        continue
    }
    set expected_clock [expr {$chain == $apb_chain ? $apb_clock_port : $core_clock_port}]
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            fail scan "chain $chain forks or breaks after $length flops ([llength $sinks] scan loads)"
            incr scan_faults
            break
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            set ended $object
            break
        }
        set name [$object getName]
        if {[dict get $scan_flops $name] != 0} {
            fail scan "chain $chain passes $name twice or after chain [expr {[dict get $scan_flops $name] - 1}]"
            incr scan_faults
            break
        }
        dict set scan_flops $name [expr {$chain + 1}]
        incr length
        set clock [clock_source $object]
        if {$clock ne $expected_clock} {
            fail scan "chain $chain holds $name, clocked from '$clock' instead of $expected_clock"
            incr scan_faults
        }
        set output [$object findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            fail scan "chain $chain ends at $name, whose QN is unconnected"
            incr scan_faults
            break
        }
        set net [$output getNet]
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        fail scan "chain $chain ends at $ended"
        incr scan_faults
    }
    lappend chain_lengths $length
}
set unchained 0
dict for {name chain} $scan_flops {
    if {$chain == 0} {
        incr unchained
    }
}
if {$unchained > 0} {
    fail scan "$unchained of [dict size $scan_flops] scan flops are on no chain"
    incr scan_faults
}
if {[dict size $scan_flops] == 0} {
    fail scan "the placed database holds no scan flop"
    incr scan_faults
}
if {$scan_faults == 0} {
    pass scan "$scan_chain_count chains of $chain_lengths flops, chain $apb_chain on $apb_clock_port alone, $sync_flops synchronizer flops off the chains"
}

# ==============================================================
# Verdict
# ==============================================================

if {$failures > 0} {
    puts "TARGETS FAIL: $failures"
    exit 1
}
puts "TARGETS PASS"
exit 0
