# ==============================================================
# check_eco.tcl : ECO instance counts and frozen structures
# ==============================================================

# Run from the project root in openroad. ECO_START_ODB names the routed
# database that a revision's rounds start from, ECO_BUILD the
# revision's folder, which holds each round's database and the final
# 6_final.odb, and ECO_BUDGET_ODB the database whose instance count sets
# the total limit (rev A's; the start by default). ECO_PATCHES names the
# rounds that are functional patches, which may add and remove cells and
# registers but move no base cell.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set start_odb   [setting ECO_START_ODB  build/tamworth_dde/6_final.odb]
set eco_build   [setting ECO_BUILD      build/tamworth_dde_revb]
set budget_odb  [setting ECO_BUDGET_ODB $start_odb]
set patches     [setting ECO_PATCHES    ""]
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

    # Wiring of every signal net, entry by entry: each opcode of the
    # wire and its data (a coordinate, layer, via or pin)
    set wires {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        set signature {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire count]} {incr index} {
                lappend signature [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set wires [$net getName] $signature
    }

    # Clock group and scan chain of every register: the clock gate or
    # port behind its clock pin, and the scan input port at the head of
    # its chain
    set registers {}
    set ::chain_heads {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            dict set registers [$inst getName] [list [clock_group $inst] [chain_head $block $inst]]
        }
    }

    set count [dict size $cells]
    odb::dbDatabase_destroy $db
    return [dict create path $path count $count cells $cells macros [lsort $macros] \
        pins [lsort $pins] clocks [lsort $clocks] supply [lsort $supply] \
        wires $wires registers $registers]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "none"
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            return [$source getName]
        }
        set net [[$source findITerm A] getNet]
    }
    return "none"
}

# The chain is walked back from SI through flops and any buffers or
# hold cells on the shift path, and each flop's head is kept, so that
# every walk ends at the first flop already known
proc chain_head {block inst} {
    set trail {}
    set head  "none"
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL" && [llength $trail] < 20000} {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set head $port
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        if {[regexp {^SDF[HL]x} [[$source getMaster] getName]]} {
            if {[dict exists $::chain_heads [$source getName]]} {
                set head [dict get $::chain_heads [$source getName]]
                break
            }
            lappend trail [$source getName]
            set net [[$source findITerm SI] getNet]
        } else {
            set net [[$source findITerm A] getNet]
        }
    }
    foreach name $trail {
        dict set ::chain_heads $name $head
    }
    dict set ::chain_heads [$inst getName] $head
    return $head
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
    set wires_a [dict get $before wires]
    set rerouted 0
    dict for {name wire} [dict get $after wires] {
        if {![dict exists $wires_a $name] || [dict get $wires_a $name] ne $wire} {
            incr rerouted
        }
    }
    set registers_a [dict get $before registers]
    set registers {}
    dict for {name entry} [dict get $after registers] {
        if {![dict exists $registers_a $name]} {
            lassign $entry group chain
            dict incr registers "$group, $chain"
        }
    }
    return [dict create resized $resized swapped $swapped moved $moved \
        added $added removed $removed changed $changed rerouted $rerouted registers $registers]
}

proc change_text {counts} {
    return [format "%d resized, %d Vt swapped, %d moved, %d added, %d removed, %d nets rerouted" \
        [dict get $counts resized] [dict get $counts swapped] [dict get $counts moved] \
        [dict get $counts added] [dict get $counts removed] [dict get $counts rerouted]]
}

proc register_text {counts} {
    foreach {key count} [dict get $counts registers] {
        puts [format "        %4d registers added on %s" $count $key]
    }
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
    register_text $counts
    if {$round in $patches} {
        if {[dict get $counts moved] == 0} {
            pass $round "no base cell moved"
        } else {
            fail $round "[dict get $counts moved] base cells moved"
        }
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
register_text $counts

# ==============================================================
# Frozen structures
# ==============================================================

# Differences are listed by entry, the first few of each side. The
# clock pins of registers that a patch added join existing clock nets,
# and are counted apart.
proc compare_frozen {target label before after {added_sinks {}}} {
    set list_a [dict get $before $target]
    set list_b [dict get $after $target]
    if {$list_a eq $list_b} {
        pass $target "[llength $list_a] $label as at the start"
        return
    }
    set only_a {}
    set only_b {}
    set sinks  0
    foreach entry $list_a {
        dict set only_a $entry 1
    }
    foreach entry $list_b {
        if {[dict exists $only_a $entry]} {
            dict unset only_a $entry
        } elseif {[llength [split $entry " "]] == 2 && [lindex [split $entry " "] 1] in $added_sinks} {
            incr sinks
        } else {
            lappend only_b $entry
        }
    }
    if {[dict size $only_a] == 0 && [llength $only_b] == 0} {
        pass $target "[llength $list_a] $label as at the start, and $sinks clock pins of added registers"
        return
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
set added_sinks {}
foreach name [dict keys [dict get $final registers]] {
    if {![dict exists [dict get $start registers] $name]} {
        lappend added_sinks $name/CLK
    }
}
compare_frozen clocks "clock connections and drivers" $start $final $added_sinks
compare_frozen supply "supply wire and via shapes"    $start $final

if {$failures == 0} {
    puts "eco check: PASS, $total of $budget allowed instances changed or added; macros, pins, clock tree and supply wiring as at the start"
} else {
    puts "eco check: FAIL, $failures failures"
    exit 1
}
