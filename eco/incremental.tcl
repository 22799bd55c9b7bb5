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

# Each signal net's pins, instance and terminal, for finding the nets
# that an edit or a repair changed
proc net_pin_snapshot {} {
    set pins {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc changed_pin_nets {before after} {
    set changed {}
    dict for {name names} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $names} {
            dict set changed $name 1
        }
    }
    return $changed
}

# The global router routes only nets without wires, so a round that
# repairs on global-route estimates first moves every signal wire into a
# scratch block and puts back those of the nets that it did not change
proc stash_wires {} {
    set store [odb::dbBlock_create [block] stashed_wires]
    set stash [dict create store $store]
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set copy [odb::dbNet_create $store "stashed_[dict size $stash]"]
        [odb::dbWire_create $copy] append [$net getWire]
        odb::dbWire_destroy [$net getWire]
        dict set stash [$net getName] $copy
    }
    return $stash
}

proc restore_wires {stash changed} {
    set store [dict get $stash store]
    dict unset stash store
    dict for {name copy} $stash {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [dict exists $changed $name]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [odb::dbWire_create $net] append [$copy getWire]
    }
    odb::dbBlock_destroy $store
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
# held wire can block a new pin, and a second global route in one
# session gives freed nets guides that miss their pins (DRT-0218), so a
# session routes once. The nets in free, a dict of name and reason, are
# routed with the changed ones. The result holds the nets freed and the
# nets that the next session must free: held nets in a router marker,
# the nets of pins without an access point (DRT-1231), or, when the
# markers name no held net, the held nets beside them.
proc route_free_nets {drc_file log_file {free {}}} {
    set store [odb::dbBlock_create [block] held_wires]
    set held  {}
    set freed {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[dict exists $free [$net getName]]} {
            odb::dbWire_destroy [$net getWire]
            lappend freed [list [$net getName] [dict get $free [$net getName]]]
            continue
        }
        set copy [odb::dbNet_create $store "held_[dict size $held]"]
        [odb::dbWire_create $copy] append [$net getWire]
        hold_net $net
        dict set held [$net getName] $copy
    }

    clear_pin_access
    grt::clear_route_guides
    global_route -congestion_iterations 30
    utl::teeFileBegin $log_file
    set iterations $::route_iterations
    if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
        set iterations $::env(ECO_ROUTE_ITERATIONS)
    }
    set status [catch {detailed_route -output_drc $drc_file -droute_end_iter $iterations \
        -verbose 1} message]
    utl::teeFileEnd

    set routed {}
    foreach net [[block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $held [$net getName]]} {
            lappend routed [$net getName]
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

    set wanted {}
    set checked 0
    if {$status} {
        set file [open $log_file]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
        close $file
        if {[llength $pins] == 0} {
            error "detailed routing stopped: $message"
        }
        foreach {- pin} $pins {
            set net [[db_iterm $pin] getNet]
            dict set wanted [$net getName] "pin $pin had no access point (DRT-1231)"
        }
    } else {
        foreach source [marker_nets $drc_file] {
            set net [[block] findNet $source]
            if {$net ne "NULL" && [dict exists $held [$net getName]]} {
                dict set wanted [$net getName] "its held wire was in a router marker"
            }
        }
        set checked [check_routed_tiles $routed $drc_file]
        foreach source [marker_nets $drc_file.check] {
            set net [[block] findNet $source]
            if {$net ne "NULL" && [dict exists $held [$net getName]] && ![dict exists $wanted $source]} {
                dict set wanted [$net getName] "its held wire was in a marker of the check after routing"
            }
        }
        if {[dict size $wanted] == 0} {
            set wanted [marker_neighbours $drc_file [dict keys $held]]
        }
    }
    return [dict create freed $freed wanted $wanted status $status checked $checked]
}

# The router sees the held wires as fixed special wiring, against which
# it does not apply every rule (corner spacing and end-of-line rules
# among them), and it reports no conflict between two fixed shapes, such
# as a held wire across a new cell's pins. So once the held nets have
# their wires back, the router's own checker runs over each tile of
# ECO_CHECK_TILE (40 um) that a routed net's wire reaches, and its
# markers are added to the router's report. Returns their number.
proc check_routed_tiles {routed drc_file} {
    set size 40.0
    if {[info exists ::env(ECO_CHECK_TILE)] && $::env(ECO_CHECK_TILE) ne ""} {
        set size $::env(ECO_CHECK_TILE)
    }
    set dbu  [[block] getDbUnitsPerMicron]
    set die  [[block] getDieArea]
    set step [expr {round($size * $dbu)}]
    set tiles {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach name $routed {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                set x0 [expr {([$shape xMin] - [$die xMin] - $dbu) / $step}]
                set x1 [expr {([$shape xMax] - [$die xMin] + $dbu) / $step}]
                set y0 [expr {([$shape yMin] - [$die yMin] - $dbu) / $step}]
                set y1 [expr {([$shape yMax] - [$die yMin] + $dbu) / $step}]
                for {set x [expr {max($x0, 0)}]} {$x <= $x1} {incr x} {
                    for {set y [expr {max($y0, 0)}]} {$y <= $y1} {incr y} {
                        dict set tiles "$x $y" 1
                    }
                }
            }
        }
    }
    set out [open $drc_file.check w]
    set markers 0
    foreach tile [lsort -dictionary [dict keys $tiles]] {
        lassign $tile x y
        set box [list [expr {[$die xMin] + $x * $step}] [expr {[$die yMin] + $y * $step}] \
            [expr {min([$die xMin] + ($x + 1) * $step, [$die xMax])}] \
            [expr {min([$die yMin] + ($y + 1) * $step, [$die yMax])}]]
        set report $drc_file.tile
        file delete $report
        drt::check_drc -box $box -output_file $report -marker_name eco_check
        if {![file exists $report]} {
            close $out
            error "the router's checker wrote no report for tile $box"
        }
        set file [open $report]
        set text [read $file]
        close $file
        puts -nonewline $out $text
        incr markers [regexp -all -line {^\s*violation type:} $text]
    }
    close $out
    file delete $drc_file.tile
    puts "check_routed_tiles: [dict size $tiles] tiles of $size um, $markers markers"
    set file [open $drc_file a]
    set check [open $drc_file.check]
    puts -nonewline $file [read $check]
    close $check
    close $file
    return $markers
}

# A marker that names no held net lies between routed nets and fixed
# shapes such as a supply via, and the router found no way round it
# with the held wires beside it fixed. The next session frees the held
# nets with a wire shape within ECO_MARKER_MARGIN (0.3 um, about eight
# tracks of M2 or M3) of such a marker, so that the router can move
# them aside as well.
proc marker_neighbours {drc_file held} {
    set margin 0.3
    if {[info exists ::env(ECO_MARKER_MARGIN)] && $::env(ECO_MARKER_MARGIN) ne ""} {
        set margin $::env(ECO_MARKER_MARGIN)
    }
    set dbu    [[block] getDbUnitsPerMicron]
    set reach  [expr {round($margin * $dbu)}]
    set boxes  {}
    foreach marker [router_marker_list $drc_file] {
        lassign $marker sources layer x0 y0 x1 y1
        set named 0
        foreach source $sources {
            if {$source in $held} {
                set named 1
            }
        }
        if {$named} {
            continue
        }
        lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
            [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}] \
            "[join $sources {, }] on $layer"]
    }
    set wanted {}
    if {[llength $boxes] == 0} {
        return $wanted
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach name $held {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        $paths begin [$net getWire]
        set near ""
        while {$near eq "" && [$paths getNextPath $path]} {
            while {$near eq "" && [$paths getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                foreach box $boxes {
                    lassign $box bx0 by0 bx1 by1 what
                    if {[$shape xMax] >= $bx0 && [$shape xMin] <= $bx1 \
                            && [$shape yMax] >= $by0 && [$shape yMin] <= $by1} {
                        set near $what
                        break
                    }
                }
            }
        }
        if {$near ne ""} {
            dict set wanted $name "its held wire was within $margin um of a router marker between $near"
        }
    }
    return $wanted
}

# The free list of a session, "net reason" a line, and the next one,
# which adds the nets that this session wants freed
proc read_free_nets {} {
    set free {}
    if {![info exists ::env(ECO_FREE_NETS)] || $::env(ECO_FREE_NETS) eq ""} {
        return $free
    }
    set file [open $::env(ECO_FREE_NETS)]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> net reason]} {
            dict set free $net $reason
        }
    }
    close $file
    return $free
}

proc write_free_nets {path free wanted session} {
    set file [open $path w]
    dict for {net reason} $free {
        puts $file "$net $reason"
    }
    dict for {net reason} $wanted {
        if {![dict exists $free $net]} {
            puts $file "$net $reason, routing session $session"
        }
    }
    close $file
}

# A session that leaves markers or pins without access writes the next
# session's free list to ECO_FREE_NEXT and stops, and make starts the
# next session while the list grows
proc stop_for_next_session {route free drc_file session} {
    set wanted  [dict get $route wanted]
    set markers [router_markers $drc_file]
    if {![dict get $route status] && $markers == 0} {
        return
    }
    if {[info exists ::env(ECO_FREE_NEXT)] && [dict size $wanted] > 0} {
        write_free_nets $::env(ECO_FREE_NEXT) $free $wanted $session
    }
    puts $::eco_report [format "  %-26s %10d" "router DRC markers" $markers]
    puts $::eco_report [format "  %-26s %10d" "nets to free next" [dict size $wanted]]
    close $::eco_report
    error "$::eco_round routing session $session left $markers markers and [dict size $wanted] held nets to free"
}

# Nets named in the router's markers
proc marker_nets {drc_file} {
    set nets {}
    if {![file exists $drc_file]} {
        return $nets
    }
    set file [open $drc_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[regsub {^net:} $source {} source] && $source ni $nets} {
                    lappend nets $source
                }
            }
        }
    }
    close $file
    return $nets
}

# Each router marker as its sources (net names, the supply nets among
# them), layer and box in microns
proc router_marker_list {drc_file} {
    set markers {}
    if {![file exists $drc_file]} {
        return $markers
    }
    set file [open $drc_file]
    set sources {}
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> list]} {
            set sources {}
            foreach source [split [string trim $list] " "] {
                if {[regsub {^net:} $source {} source]} {
                    lappend sources $source
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $sources $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp {^\s*bbox} $line]} {
            close $file
            error "router report $drc_file: unparsed marker line: $line"
        }
    }
    close $file
    return $markers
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
