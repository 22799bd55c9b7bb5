# ==============================================================
# survey.tcl : failing endpoints by class before a revision's rounds
# ==============================================================

set flow_dir [file normalize flow]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl
source [file normalize eco/queries.tcl]

set start_build    $::env(ECO_START_BUILD)
set revision       $::env(ECO_REVISION)
set CORE_PERIOD_PS $::env(CORE_PERIOD_PS)

read_timing_views {slow fast}
read_db $start_build/6_final.odb
apply_wire_rules
foreach corner {slow fast} {
    read_spef -corner $corner $start_build/6_final.spef
}
set ::clock_tree_built 1
read_constraints $func_sdc

set report [open $build_dir/reports/survey.txt w]
puts $report "Rev $revision survey of $start_build/6_final.odb at core_clk $CORE_PERIOD_PS ps, extracted\n"
timing_summary $report "Start database"
lassign [logic_cell_counts] cells slvt
puts $report [format "  %-26s %10d" "SLVT cells free to 25 %" [expr {int(0.25 * $cells) - $slvt}]]

# ==============================================================
# Classes
# ==============================================================

# An endpoint's class is its register or macro pin with bit indices
# taken out, so the bits of one word fall together
proc class_of {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} class
    regsub {/[A-Za-z_]+$} $class {} class
    regsub {_reg$} $class {} class
    return $class
}

# Path ends are read out before any arrival or path query, which free
# them
set ends {}
foreach path_end [failing_setup] {
    lappend ends [list [endpoint_name $path_end] [path_slack $path_end] \
        [startpoint_name $path_end] [path_data_pins $path_end]]
}

set failing {}
foreach end $ends {
    lassign $end endpoint slack start pins
    set hold_delay   0.0
    set hold_count   0
    set buffer_delay 0.0
    set buffer_count 0
    set swappable    0
    set cells        {}
    set names        {}
    foreach stage [path_stages $pins] {
        lassign $stage inst delay
        set master [[$inst getMaster] getName]
        lappend cells [format "%s %s %.1f" [$inst getName] $master $delay]
        if {[changeable $inst]} {
            lappend names [$inst getName]
        }
        if {[is_hold_cell $inst]} {
            set hold_delay [expr {$hold_delay + $delay}]
            incr hold_count
        } elseif {[is_buffer $inst]} {
            set buffer_delay [expr {$buffer_delay + $delay}]
            incr buffer_count
        }
        if {[changeable $inst] && [slvt_twin $inst] ne "NULL"} {
            incr swappable
        }
    }
    lappend failing [list $endpoint $slack $start \
        $hold_count $hold_delay $buffer_count $buffer_delay $swappable $cells $names]
}

set classes {}
foreach entry $failing {
    set endpoint [lindex $entry 0]
    set hold [endpoint_slack $endpoint min fast]
    dict lappend classes [class_of $endpoint] [linsert $entry 2 $hold]
}

# ==============================================================
# Report
# ==============================================================

puts $report "\nClasses of failing setup endpoints, slow corner, with hold at the fast corner\n"
puts $report [format "%-58s %5s %9s %9s %9s %6s %9s %6s %9s %5s %6s" \
    Class Ends "Worst" "TNS" "Hold min" "Holds" "Hold ps" "Bufs" "Buf ps" "LVT" "Cells"]
set rows {}
set all_cells {}
dict for {class entries} $classes {
    set worst 0.0
    set total 0.0
    set hold_min 1e6
    set hold_cells 0
    set hold_delay 0.0
    set buffers 0
    set buffer_delay 0.0
    set swappable 0
    set class_cells {}
    foreach entry $entries {
        lassign $entry endpoint slack hold start hold_count path_hold buffer_count path_buffer path_swappable
        foreach name [lindex $entry 10] {
            dict set class_cells $name 1
            dict set all_cells $name 1
        }
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        set hold_min [expr {min($hold_min, $hold)}]
        set hold_cells [expr {max($hold_cells, $hold_count)}]
        set hold_delay [expr {max($hold_delay, $path_hold)}]
        set buffers [expr {max($buffers, $buffer_count)}]
        set buffer_delay [expr {max($buffer_delay, $path_buffer)}]
        set swappable [expr {max($swappable, $path_swappable)}]
    }
    lappend rows [list $class [llength $entries] $worst $total $hold_min $hold_cells $hold_delay \
        $buffers $buffer_delay $swappable [dict size $class_cells]]
}
foreach row [lsort -real -index 2 $rows] {
    puts $report [format "%-58s %5d %9.1f %9.1f %9.1f %6d %9.1f %6d %9.1f %5d %6d" {*}$row]
}
puts $report "\nHold min is the worst hold slack of the class's endpoints at the fast corner. Holds, Hold ps,"
puts $report "Bufs, Buf ps and LVT are the most on one path: hold cells, buffers and cells with an SLVT twin."
puts $report "Cells counts the distinct cells that a round may change on all of the class's failing paths."
puts $report [format "Distinct cells on every failing path: %d" [dict size $all_cells]]

puts $report "\nWorst path of each class, cells with their delay at the slow corner\n"
foreach row [lsort -real -index 2 $rows] {
    set class [lindex $row 0]
    set worst_entry [lindex [lsort -real -index 1 [dict get $classes $class]] 0]
    lassign $worst_entry endpoint slack hold start
    puts $report [format "%s  (%.1f ps, hold %.1f ps at FF)\n  from %s" $endpoint $slack $hold $start]
    foreach cell [lindex $worst_entry 9] {
        puts $report "    $cell"
    }
    puts $report ""
}

# The changeable cells of each path follow their endpoint, so that a
# round's changes can be set against the classes
puts $report "Every failing endpoint, with the cells of its path that a round may change\n"
foreach entry $failing {
    puts $report [format "  %-70s %8.1f  from %s" {*}[lrange $entry 0 2]]
    puts $report "    [join [lindex $entry 9] { }]"
}
close $report
