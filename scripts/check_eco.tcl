# ==============================================================
# check_eco.tcl : ECO instance counts and frozen structures
# ==============================================================

# Run from the project root in openroad. ECO_START_ODB names the routed
# database that a revision's rounds start from, ECO_BUILD the
# revision's folder, which holds each round's database and the final
# 6_final.odb, and ECO_BUDGET_ODB the database whose instance count sets
# the total limit (rev A's; the start by default).

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set start_odb   [setting ECO_START_ODB  build/tamworth_dde/6_final.odb]
set eco_build   [setting ECO_BUILD      build/tamworth_dde_revb]
set budget_odb  [setting ECO_BUDGET_ODB $start_odb]
set eco_limit   0.03

set failures 0

proc pass {target message} {
    puts [format "pass  %-14s %s" $target $message]
}

proc fail {target message} {
    puts [format "FAIL  %-14s %s" $target $message]
    incr ::failures
}

# ==============================================================
# Database snapshots
# ==============================================================

# Each database is read once and reduced to what is compared, so that
# no more than one is held at a time.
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
    return $db
}

# Counted instances are every standard cell, tie cell and macro, that
# is every instance but taps and fill, as the specification counts
# them. Taps never move, and fill is removed and placed afresh by
# each routing round, so its names carry no meaning.
proc counted {inst} {
    return [expr {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}}]
}

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc snapshot {path} {
    set db    [load_block $path]
    set block [[$db getChip] getBlock]
    set cells  {}
    set macros {}
    set pins   {}
    set clocks {}
    set supply {}
    foreach inst [$block getInsts] {
        if {![counted $inst]} {
            continue
        }
        set place [concat [$inst getLocation] [$inst getOrient]]
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $place]
        if {[[$inst getMaster] isBlock]} {
            lappend macros "[$inst getName] [[$inst getMaster] getName] $place [$inst getPlacementStatus]"
        }
    }

    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins "[$bterm getName] [[$box getTechLayer] getName] [box_text $box] [$bpin getPlacementStatus]"
            }
        }
    }

    # The clock tree: every connection of a clock net, and the cell,
    # place and orientation of each instance that drives one
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend clocks "[$net getName] [$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend clocks "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend clocks "[$net getName] [$bterm getName]"
        }
    }

    # Special wiring of the supply nets, shape by shape, with its layer
    # or via
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set layer [$via getName]
                } else {
                    set layer [[$sbox getTechLayer] getName]
                }
                lappend supply "[$net getName] $layer [box_text $sbox] [$sbox getWireShapeType]"
            }
        }
    }

    set count [dict size $cells]
    odb::dbDatabase_destroy $db
    return [dict create path $path count $count cells $cells macros [lsort $macros] \
        pins [lsort $pins] clocks [lsort $clocks] supply [lsort $supply]]
}

# ==============================================================
# Instance changes
# ==============================================================

# A master that differs only in its threshold voltage suffix is a Vt
# swap; any other master change is a resize.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}

proc compare_cells {before after} {
    set cells_a [dict get $before cells]
    set cells_b [dict get $after cells]
    set resized 0
    set swapped 0
    set moved   0
    set added   0
    set removed 0
    set changed 0
    dict for {name entry} $cells_b {
        lassign $entry master place
        if {![dict exists $cells_a $name]} {
            incr added
            incr changed
            continue
        }
        lassign [dict get $cells_a $name] master_a place_a
        set touched 0
        if {$master ne $master_a} {
            if {[footprint $master] eq [footprint $master_a]} {
                incr swapped
            } else {
                incr resized
            }
            set touched 1
        }
        if {$place ne $place_a} {
            incr moved
            set touched 1
        }
        incr changed $touched
    }
    dict for {name entry} $cells_a {
        if {![dict exists $cells_b $name]} {
            incr removed
            incr changed
        }
    }
    return [dict create resized $resized swapped $swapped moved $moved \
        added $added removed $removed changed $changed]
}

proc change_text {counts} {
    return [format "%d resized, %d Vt swapped, %d moved, %d added, %d removed" \
        [dict get $counts resized] [dict get $counts swapped] [dict get $counts moved] \
        [dict get $counts added] [dict get $counts removed]]
}

# ==============================================================
# Rounds and total
# ==============================================================

set start  [snapshot $start_odb]
set budget [expr {int(floor($eco_limit * [dict get [snapshot $budget_odb] count]))}]

# ECO_ROUNDS names the rounds in order; by default every *round_N.odb.
# Each round may change or add 3% of the instances it starts from.
set rounds {}
foreach round [setting ECO_ROUNDS ""] {
    lappend rounds $eco_build/$round.odb
}
if {[llength $rounds] == 0} {
    set rounds [lsort -dictionary [glob -nocomplain $eco_build/*round_*.odb]]
}
set previous $start
foreach round_odb $rounds {
    set current [snapshot $round_odb]
    set counts  [compare_cells $previous $current]
    set round   [file rootname [file tail $round_odb]]
    set allowed [expr {int(floor($eco_limit * [dict get $previous count]))}]
    set message "[dict get $counts changed] of $allowed allowed instances changed or added: [change_text $counts]"
    if {[dict get $counts changed] <= $allowed} {
        pass $round $message
    } else {
        fail $round $message
    }
    set previous $current
}

set final  [snapshot $eco_build/6_final.odb]
set counts [compare_cells $start $final]
set total  [dict get $counts changed]
set message [format "%d of %d instances changed or added (%.2f%%, at most %d): %s" \
    $total [dict get $start count] [expr {100.0 * $total / [dict get $start count]}] $budget [change_text $counts]]
if {$total <= $budget} {
    pass total $message
} else {
    fail total $message
}

# ==============================================================
# Frozen structures
# ==============================================================

# Differences are listed by entry, the first few of each side
proc compare_frozen {target label before after} {
    set list_a [dict get $before $target]
    set list_b [dict get $after $target]
    if {$list_a eq $list_b} {
        pass $target "[llength $list_a] $label as at the start"
        return
    }
    set only_a {}
    set only_b {}
    foreach entry $list_a {
        dict set only_a $entry 1
    }
    foreach entry $list_b {
        if {[dict exists $only_a $entry]} {
            dict unset only_a $entry
        } else {
            lappend only_b $entry
        }
    }
    fail $target "[dict size $only_a] $label of the start missing or changed, [llength $only_b] new"
    foreach entry [lrange [dict keys $only_a] 0 4] {
        puts "        start: $entry"
    }
    foreach entry [lrange $only_b 0 4] {
        puts "        final: $entry"
    }
}

compare_frozen macros "macro places and orientations" $start $final
compare_frozen pins   "pin shapes"                    $start $final
compare_frozen clocks "clock connections and drivers" $start $final
compare_frozen supply "supply wire and via shapes"    $start $final

if {$failures == 0} {
    puts "eco check: PASS, $total of $budget allowed instances changed or added; macros, pins, clock tree and supply wiring as at the start"
} else {
    puts "eco check: FAIL, $failures failures"
    exit 1
}
