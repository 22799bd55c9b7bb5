# ==============================================================
# incremental.tcl : routing of changed nets on a routed block
# ==============================================================

# A detailed route of a routed block searches the whole die and moves
# wires of nets that nothing touched, clock trunks among them. So the
# nets to keep are held: each one's wire shapes are copied as special
# wiring, which global and detailed routing treat as fixed, and only
# the nets left without wires are routed. The copies are removed
# afterwards and every held net keeps its wire as it was.

# A net's wiring, entry by entry: each opcode of the wire and its data
# (a coordinate, layer, via or pin)
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set signature {}
    for {set index 0} {$index < [$wire count]} {incr index} {
        lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
    return $signature
}

proc wire_snapshot {} {
    set wires {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set wires [$net getName] [wire_signature $net]
        }
    }
    return $wires
}

# ==============================================================
# Held nets
# ==============================================================

# The shapes of a net's wire on the two lowest metals and the via
# between them, where new pins are reached, are tested against the boxes
# of the cells that the change placed. A net that crosses one is not
# held, since its fixed wire can leave a new pin without access.
proc over_cells {net cells} {
    if {[dict size $cells] == 0} {
        return 0
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
                continue
            }
            set row [expr {[$shape yMin] / $::cell_grid}]
            for {set key [expr {[$shape xMin] / $::cell_grid}]} {$key <= [$shape xMax] / $::cell_grid} {incr key} {
                foreach box [expr {[dict exists $cells $key,$row] ? [dict get $cells $key,$row] : {}}] {
                    lassign $box x1 y1 x2 y2
                    if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# Cell boxes, widened by two M2 pitches, filed by grid square
set cell_grid 2000
proc cell_boxes {insts} {
    set cells {}
    set margin 144
    foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        for {set key [expr {$x1 / $::cell_grid}]} {$key <= $x2 / $::cell_grid} {incr key} {
            for {set row [expr {$y1 / $::cell_grid}]} {$row <= $y2 / $::cell_grid} {incr row} {
                dict lappend cells $key,$row [list $x1 $y1 $x2 $y2]
            }
        }
    }
    return $cells
}

proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set piece  [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    $net setSpecial
    $net clearGuides
}

proc release_net {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

# ==============================================================
# Routing
# ==============================================================

# The router writes pin access back for every cell. With the access
# points of the earlier route still stored and nets held, that crashed
# the session, so the stored ones are cleared and found afresh.
proc clear_pin_access {} {
    set last 0
    foreach inst [[block] getInsts] {
        set last [expr {max($last, [$inst getPinAccessIdx])}]
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            for {set index 0} {$index <= $last} {incr index} {
                $master clearPinAccess $index
            }
        }
    }
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
}

# The router also clears the wires of the held nets, so each one's wire
# is copied into a scratch block first and copied back at the end.
# Nets are freed, and their wires routed again, where a held wire would
# block the change: those over the cells that the change placed, then
# those in a router marker after a first short route, and any whose pin
# has no access point left (DRT-1231). Each freed net is returned with
# its reason, for the report.
proc route_free_nets {drc_file log_file placed} {
    set cells [cell_boxes $placed]
    set store [odb::dbBlock_create [block] held_wires]
    set held  {}
    set freed {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[over_cells $net $cells]} {
            odb::dbWire_destroy [$net getWire]
            lappend freed [list [$net getName] "its wire crossed a placed cell"]
            continue
        }
        set copy [odb::dbNet_create $store "held_[dict size $held]"]
        [odb::dbWire_create $copy] append [$net getWire]
        hold_net $net
        dict set held [$net getName] $copy
    }

    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        clear_pin_access
        global_route -congestion_iterations 30
        set iterations [expr {$attempt < 4 ? 12 : $::route_iterations}]
        utl::teeFileBegin $log_file
        set status [catch {detailed_route -output_drc $drc_file -droute_end_iter $iterations \
            -verbose 1} message]
        utl::teeFileEnd

        # Nets to free and why
        set release {}
        if {$status} {
            set file [open $log_file]
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
            close $file
            if {[llength $pins] == 0} {
                error "detailed routing stopped: $message"
            }
            foreach {- pin} $pins {
                lappend release [list [[db_iterm $pin] getNet] "pin $pin had no access point (DRT-1231)"]
            }
        } elseif {[router_markers $drc_file] > 0} {
            set file [open $drc_file]
            foreach line [split [read $file] \n] {
                if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
                    foreach source $sources {
                        set net [[block] findNet $source]
                        if {$net ne "NULL" && [dict exists $held [$net getName]]} {
                            lappend release [list $net "its held wire was in a router marker"]
                        }
                    }
                }
            }
            close $file
        }
        if {[llength $release] == 0} {
            break
        }
        set seen {}
        foreach entry $release {
            lassign $entry net reason
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            if {[dict exists $held [$net getName]]} {
                release_net $net
                dict unset held [$net getName]
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend freed [list [$net getName] $reason]
        }
    }

    dict for {name copy} $held {
        set net [[block] findNet $name]
        release_net $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [odb::dbWire_create $net] append [$copy getWire]
    }
    odb::dbBlock_destroy $store
    return $freed
}

# Router markers in its report
proc router_markers {drc_file} {
    if {![file exists $drc_file]} {
        return 0
    }
    set file [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $markers
}
