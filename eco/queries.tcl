# ==============================================================
# queries.tcl : timing and cell queries shared by ECO rounds
# ==============================================================

# ==============================================================
# Failing endpoints
# ==============================================================

# Setup endpoints under a slack, at the corners loaded, worst first
proc failing_setup {{slack_max 0}} {
    return [sta::find_timing_paths -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
}

proc failing_hold {{slack_max 0}} {
    return [sta::find_timing_paths -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
}

proc path_slack {path_end} {
    return [expr {1e12 * [$path_end slack]}]
}

proc endpoint_name {path_end} {
    return [get_full_name [[$path_end path] pin]]
}

proc startpoint_name {path_end} {
    return [get_full_name [lindex [path_data_pins $path_end] 0]]
}

# Worst slack of one endpoint pin at one corner, in ps. The query
# frees the path ends of any earlier one.
proc endpoint_slack {pin_name kind corner} {
    set paths [sta::find_timing_paths -to [get_pins $pin_name] -path_delay $kind \
        -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return 1e6
    }
    return [path_slack [lindex $paths 0]]
}

# Pins over a slew or capacitance limit, read from the checker's report
proc electrical_violators {{net ""}} {
    set options {-max_slew -max_capacitance -violators}
    if {$net ne ""} {
        lappend options -net $net
    }
    set check $::build_dir/reports/electrical_check.txt
    report_check_types {*}$options > $check
    set file [open $check]
    set text [read $file]
    close $file
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit]} {
            dict set pins $pin $limit
        }
    }
    return $pins
}

# ==============================================================
# Cells
# ==============================================================

proc instance_of {pin} {
    lassign [sta::sta_to_db_pin $pin] iterm
    if {$iterm eq "" || $iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getInst]
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

# Cells a round may change: placed logic and registers off the clock
# tree. Clock buffers and gates drive a clock net and stay as built;
# registers only take a clock pin from one.
proc changeable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[string match ICG* [$master getName]] || [on_clock_net $inst]} {
        return 0
    }
    return 1
}

proc is_hold_cell {inst} {
    return [string match HB* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

proc lvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

# Logic cells and SLVT cells as the share counts them
proc logic_cell_counts {} {
    set cells 0
    set slvt  0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

proc slvt_share {} {
    lassign [logic_cell_counts] cells slvt
    return [expr {double($slvt) / max($cells, 1)}]
}

proc pin_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Data pins of a path in order from its start. The path lists its pins
# from the endpoint back through the launching clock tree, so the pins
# on clock nets ahead of the first data pin are dropped, all but the
# launching clock pin.
proc path_data_pins {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    for {set index 0} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        lassign [sta::sta_to_db_pin $pin] iterm
        if {$iterm ne "" && $iterm ne "NULL"} {
            set net [$iterm getNet]
        } else {
            set net [[[block] findBTerm [get_full_name $pin]] getNet]
        }
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            break
        }
    }
    return [lrange $pins [expr {max($index - 1, 0)}] end]
}

# Cells of a path's data pins with their delay, in path order: {inst
# delay} pairs, the launching register or macro first, timed from the
# rising edge at its clock pin. Arrival queries free every path end, so
# the pins are read out of a path end first.
proc path_stages {pins} {
    set stages {}
    for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
        set input  [lindex $pins $index]
        set output [lindex $pins [expr {$index + 1}]]
        set inst   [instance_of $output]
        if {$inst eq "NULL" || [instance_of $input] ne $inst} {
            continue
        }
        set start [pin_arrival $input]
        if {$index == 0 && [[$inst getMaster] isSequential]} {
            set start [get_property $input arrival_max_rise]
        }
        lappend stages [list $inst [expr {[pin_arrival $output] - $start}]]
    }
    return $stages
}

# Changeable cells of a path's data pins, the slowest first
proc path_cells {pins} {
    set cells {}
    foreach entry [lsort -real -decreasing -index 1 [path_stages $pins]] {
        set inst [lindex $entry 0]
        if {[changeable $inst] && $inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}

# Instance pin of a name as the timing reports print it, where the
# database escapes the brackets of an instance name
proc db_iterm {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        return NULL
    }
    set inst_name [string map [list {[} {\[} {]} {\]}] [string range $name 0 [expr {$slash - 1}]]]
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc timing_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Larger cells of the same function and Vt, by the kit's naming
proc larger_sizes {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*?)x(\d+p?\d*)(f?)_ASAP7_75t_(L|SL)$} $name -> family size flavour vt]} {
        return {}
    }
    set width [[$inst getMaster] getWidth]
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set candidate [get_name $lib_cell]
        set master [[ord::get_db] findMaster $candidate]
        if {$master eq "NULL" || [get_property $lib_cell dont_use]
            || ![regexp "^${family}x\\d+p?\\d*f?_ASAP7_75t_$vt\$" $candidate]} {
            continue
        }
        if {[$master getWidth] > $width} {
            lappend sizes [list $master [$master getWidth]]
        }
    }
    set masters {}
    foreach entry [lsort -unique -integer -index 1 $sizes] {
        lappend masters [lindex $entry 0]
    }
    return $masters
}

# ==============================================================
# Instance snapshot
# ==============================================================

# Master and place of every counted instance, to list a round's changes
proc instance_snapshot {} {
    set snapshot {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

# Changes between two snapshots by kind. A master that differs only in
# its threshold voltage suffix is a Vt swap.
proc snapshot_changes {before after} {
    set changes [dict create resized {} swapped {} moved {} added {} removed {}]
    dict for {name entry} $after {
        lassign $entry master place
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $before $name] master_before place_before
        if {$master ne $master_before} {
            regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
            regsub {_ASAP7_75t_(L|SL|R)$} $master_before {} base_before
            if {$base eq $base_before} {
                dict lappend changes swapped $name
            } else {
                dict lappend changes resized $name
            }
        }
        if {$place ne $place_before} {
            dict lappend changes moved $name
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

proc changed_instances {changes} {
    set names {}
    foreach kind {resized swapped moved added removed} {
        foreach name [dict get $changes $kind] {
            dict set names $name 1
        }
    }
    return [dict size $names]
}

# Drivers of nets with a pin over its slew or load limit, each sized up
# within its own cell and threshold voltage until the net is clean. A
# driver that no size cleans keeps its cell and stays in the violators.
proc size_slew_drivers {} {
    set sized {}
    set nets {}
    dict for {pin limit} [electrical_violators] {
        set iterm [lindex [sta::sta_to_db_pin [get_pins $pin]] 0]
        if {$iterm eq "" || $iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ni $nets} {
            lappend nets [$net getName]
        }
    }
    foreach name $nets {
        set driver [net_driver [[block] findNet $name]]
        if {$driver eq "NULL" || ![changeable $driver]} {
            continue
        }
        set original [[$driver getMaster] getName]
        if {![regexp {^(.*)x(p?[0-9]+)_ASAP7_75t_([A-Z]+)$} $original -> function size flavour]} {
            continue
        }
        set candidates {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp "^${function}x(p?\[0-9\]+)_ASAP7_75t_${flavour}\$" [$master getName] -> other]
                    && [drive_size $other] > [drive_size $size]} {
                    lappend candidates [list [drive_size $other] [$master getName]]
                }
            }
        }
        set best $original
        foreach candidate [lsort -real -index 0 $candidates] {
            $driver swapMaster [[ord::get_db] findMaster [lindex $candidate 1]]
            if {[dict size [electrical_violators $name]] == 0} {
                set best [lindex $candidate 1]
                break
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $best]
        if {$best ne $original} {
            lappend sized [list [$driver getName] $original $best]
        }
    }
    return $sized
}

# A drive size of the kit's names, xp33 being 0.33 and x2 being 2
proc drive_size {code} {
    if {[string index $code 0] eq "p"} {
        return [expr {double("0.[string range $code 1 end]")}]
    }
    return [expr {double($code)}]
}
