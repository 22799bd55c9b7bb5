# ==============================================================
# report_place.tcl : placed timing, density and Vt reports
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl

# The constraints read CORE_PERIOD_PS, so each period is a session of
# its own. Setup is judged at the slow corner and hold at the fast one.
set period $::env(CORE_PERIOD_PS)
set tag    [string map {. p} $period]

read_stage 3_place {slow fast}
apply_wire_rules
read_constraints $func_sdc
estimate_parasitics -placement

# ==============================================================
# Timing
# ==============================================================

set timing $build_dir/reports/place_timing_$tag.txt
set file [open $timing w]
puts $file "Placed timing of $design, core_clk period $period ps, estimated wires\n"
puts $file [format "%-28s %10.1f ps" "setup WNS, slow corner" [sta::worst_slack -max -corner slow]]
puts $file [format "%-28s %10.1f ps" "setup TNS, slow corner" [sta::total_negative_slack -max -corner slow]]
puts $file [format "%-28s %10.1f ps" "hold WNS, fast corner"  [sta::worst_slack -min -corner fast]]
puts $file [format "%-28s %10.1f ps" "hold TNS, fast corner"  [sta::total_negative_slack -min -corner fast]]
close $file

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $timing

# Endpoint summary: start and end of the twenty worst setup paths
set summary $build_dir/reports/place_paths_$tag.txt
set file [open $summary w]
puts $file [format "%10s  %-60s %s" slack_ps startpoint endpoint]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 19] {
    puts $file [format "%10.1f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file

check_setup -verbose -unconstrained_endpoints > $build_dir/reports/place_check_setup_$tag.txt

if {$period != 1041.6} {
    exit
}

# ==============================================================
# Threshold voltage share
# ==============================================================

set total 0
set slvt  0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set file [open $build_dir/reports/place_vt.txt w]
puts $file [format "%-24s %8d" "standard cells" $total]
puts $file [format "%-24s %8d" "SLVT cells" $slvt]
puts $file [format "%-24s %8.2f %% (limit %.0f %%)" "SLVT share" [expr {100.0 * $slvt / $total}] [expr {100 * $slvt_limit}]]
close $file

# ==============================================================
# Density map
# ==============================================================

# Cell area over free row area in 10 um bins, north row first
set bin       [dbu 10.0]
set core      [[block] getCoreArea]
set columns   [expr {([$core dx] + $bin - 1) / $bin}]
set rows      [expr {([$core dy] + $bin - 1) / $bin}]
set cell_area [dict create]
set free_area [dict create]

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

proc add_box {store x0 y0 x1 y1} {
    upvar $store areas
    global bin core columns rows
    set first_column [expr {max(0, ($x0 - [$core xMin]) / $bin)}]
    set last_column  [expr {min($columns - 1, ($x1 - 1 - [$core xMin]) / $bin)}]
    set first_row    [expr {max(0, ($y0 - [$core yMin]) / $bin)}]
    set last_row     [expr {min($rows - 1, ($y1 - 1 - [$core yMin]) / $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set bx0 [expr {[$core xMin] + $column * $bin}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set by0 [expr {[$core yMin] + $row * $bin}]
            set area [expr {double([overlap $x0 $x1 $bx0 [expr {$bx0 + $bin}]]) * [overlap $y0 $y1 $by0 [expr {$by0 + $bin}]]}]
            dict set areas $column,$row [expr {[dict_or_zero $areas $column,$row] + $area}]
        }
    }
}

proc dict_or_zero {values key} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return 0.0
}

foreach row [[block] getRows] {
    set box [$row getBBox]
    add_box free_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    add_box cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set file [open $build_dir/reports/place_density.txt w]
puts $file "Cell density in percent of free row area, 10 um bins, north at the top ('--' no rows)\n"
set peak 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set free [dict_or_zero $free_area $column,$row]
        if {$free < 0.2 * $bin * $bin} {
            append line "  --"
            continue
        }
        set density [expr {100.0 * [dict_or_zero $cell_area $column,$row] / $free}]
        set peak [expr {max($peak, $density)}]
        append line [format "%4.0f" $density]
    }
    puts $file $line
}
puts $file [format "\npeak bin density %.0f %%" $peak]

# Coefficient column, from its own unit's cells
set coef_cells 0.0
set coef_free  0.0
set x0 [dbu [lindex [dict get [read_unit_columns] $coef_unit] 0]]
set x1 [dbu [lindex [dict get [read_unit_columns] $coef_unit] 1]]
foreach row [[block] getRows] {
    set box [$row getBBox]
    set coef_free [expr {$coef_free + double([overlap [$box xMin] [$box xMax] $x0 $x1]) * [$box dy]}]
}
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set coef_cells [expr {$coef_cells + double([overlap [$box xMin] [$box xMax] $x0 $x1]) * [$box getDY]}]
}
puts $file [format "coefficient column density %.1f %% of free row area" [expr {100.0 * $coef_cells / $coef_free}]]
close $file
