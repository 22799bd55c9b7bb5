# ==============================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==============================================================

# ASAP7 scan flops have only QN, as the DFFHQN cells that synthesis
# maps to, so the swap keeps every functional connection and the
# chains run from QN to SI, inverting at each stage.
set scan_twins {
    {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} SDFHx%s_ASAP7_75t_%s
    {^DFFLQNx([0-9])_ASAP7_75t_(L|SL)$} SDFLx%s_ASAP7_75t_%s
}

# Synchronizer flops stay plain and off the chains. Synthesis lists the
# synchronizer instances by path.
proc read_sync_instances {file_name} {
    if {![file exists $file_name]} {
        error "synchronizer list $file_name is missing"
    }
    set file [open $file_name]
    set paths {}
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line ne ""} {
            lappend paths $line
        }
    }
    close $file
    return $paths
}

proc in_synchronizer {name paths} {
    set name [plain_name $name]
    foreach path $paths {
        if {[string first "$path." $name] == 0} {
            return 1
        }
    }
    return 0
}

proc bterm_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[plain_name [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ==============================================================
# Swap
# ==============================================================

proc scan_swap {sync_paths enable_port} {
    set enable [bterm_net $enable_port]
    set swapped 0
    set kept    0
    foreach inst [[block] getInsts] {
        set master_name [[$inst getMaster] getName]
        set twin ""
        foreach {pattern format} $::scan_twins {
            if {[regexp $pattern $master_name -> size flavour]} {
                set twin [format $format $size $flavour]
            }
        }
        if {$twin eq ""} {
            continue
        }
        if {[in_synchronizer [$inst getName] $sync_paths]} {
            incr kept
            continue
        }
        set master [[ord::get_db] findMaster $twin]
        if {$master eq "NULL"} {
            error "scan twin $twin of [$inst getName] is missing"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create [block] $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan swap: $swapped flops to scan flops, $kept synchronizer flops kept"
    return $swapped
}

# ==============================================================
# Clock domains
# ==============================================================

# The port behind a clock pin, through buffers, inverters and clock
# gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ==============================================================
# Stitching
# ==============================================================

proc location_of {inst} {
    return [$inst getLocation]
}

# One chain runs down the west half of its column of flops and back up
# the east half, so that both ends lie near the north edge.
proc chain_order {insts} {
    if {[llength $insts] < 2} {
        return $insts
    }
    set keyed {}
    foreach inst $insts {
        lassign [location_of $inst] x y
        lappend keyed [list $x $y $inst]
    }
    set by_x [lsort -integer -index 0 $keyed]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 1 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order [lindex $entry 2]
    }
    return $order
}

proc stitch_chain {index insts} {
    set previous [bterm_net "scan_in\[$index\]"]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The last QN replaces the tie-off that the RTL gives scan_out
    set port [[block] findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        error "port scan_out\[$index\] is missing"
    }
    set tie [$port getNet]
    if {$tie ne "NULL"} {
        $port disconnect
        remove_dead_tie $tie
    }
    $port connect $previous
}

proc remove_dead_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

proc scan_stitch {chains apb_chain core_clock apb_clock report_file} {
    set core_flops {}
    set apb_flops  {}
    foreach inst [[block] getInsts] {
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            continue
        }
        set source [clock_source [$inst findITerm CLK]]
        if {$source eq $core_clock} {
            lappend core_flops $inst
        } elseif {$source eq $apb_clock} {
            lappend apb_flops $inst
        } else {
            error "scan flop [$inst getName] has no clock port behind it ('$source')"
        }
    }

    # Core flops split into columns of equal count, west to east
    set core_chains [expr {$chains - 1}]
    set keyed {}
    foreach inst $core_flops {
        lassign [location_of $inst] x y
        lappend keyed [list $x $inst]
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set total [llength $sorted]
    set lengths {}
    set report [open $report_file w]
    set chain 0
    for {set index 0} {$index < $chains} {incr index} {
        if {$index == $apb_chain} {
            set members $apb_flops
        } else {
            set first [expr {($chain * $total) / $core_chains}]
            set last  [expr {(($chain + 1) * $total) / $core_chains - 1}]
            set members [lrange $sorted $first $last]
            incr chain
        }
        if {[llength $members] == 0} {
            error "scan chain $index would be empty"
        }
        set order [chain_order $members]
        stitch_chain $index $order
        lappend lengths [llength $order]
        foreach inst $order {
            puts $report "$index [plain_name [$inst getName]]"
        }
    }
    close $report
    puts "scan chains: [llength $core_flops] core flops, [llength $apb_flops] APB flops, lengths $lengths"
    return $lengths
}
