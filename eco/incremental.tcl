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
# is copied into a scratch block first and copied back at the end. A
# held wire can block a new pin, so the first routes are short, and a
# held net in a router marker after one is freed and routed again with
# the changed nets, as is a net whose pin has no access point left
# (DRT-1231). Each freed net is returned with its reason, for the report.
proc route_free_nets {drc_file log_file {free {}}} {
    set store [odb::dbBlock_create [block] held_wires]
    set held  {}
    set freed {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[$net getName] in $free} {
            odb::dbWire_destroy [$net getWire]
            lappend freed [list [$net getName] "named to be freed ahead of routing"]
            continue
        }
        set copy [odb::dbNet_create $store "held_[dict size $held]"]
        [odb::dbWire_create $copy] append [$net getWire]
        hold_net $net
        dict set held [$net getName] $copy
    }

    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        clear_pin_access
        grt::clear_route_guides
        global_route -congestion_iterations 30
        set iterations $::route_iterations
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
                    foreach source [split [string trim $sources] " "] {
                        if {![regsub {^net:} $source {} source]} {
                            continue
                        }
                        set net [[block] findNet $source]
                        if {$net ne "NULL" && [dict exists $held [$net getName]]} {
                            lappend release [list $net "its held wire was in a router marker"]
                        }
                    }
                }
            }
            close $file
        }
        if {!$status && [router_markers $drc_file] == 0} {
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
