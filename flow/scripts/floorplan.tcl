# ==============================================================
# floorplan.tcl : floorplan stage, from netlist to power grid
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl

read_layout_views
read_timing_views slow
read_verilog $build_dir/1_synth.v
link_design $design

source $flow_dir/$design/floorplan.tcl

write_stage 2_floorplan

# ==============================================================
# Area report
# ==============================================================

set tap_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set tap_area [expr {$tap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core_box    [[block] getCoreArea]
set core_um2    [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set coef_um2    [expr {$coef_width * $core_height}]

set report [open $build_dir/reports/floorplan_area.txt w]
puts $report [format "%-34s %10.2f x %.2f um" "core"             $core_width $core_height]
puts $report [format "%-34s %10.1f um2" "core area"              $core_um2]
puts $report [format "%-34s %10.1f um2" "standard cells"         $cell_area]
puts $report [format "%-34s %10.1f um2" "macros"                 $memory_area]
puts $report [format "%-34s %10.1f um2" "taps"                   $tap_area]
puts $report [format "%-34s %10.1f %%" "utilization, cells and macros" \
    [expr {100.0 * ($cell_area + $memory_area) / $core_um2}]]
puts $report [format "%-34s %10.1f %%" "utilization, with taps" \
    [expr {100.0 * ($cell_area + $memory_area + $tap_area) / $core_um2}]]
puts $report ""
puts $report [format "%-34s %10.1f um2" "coefficient unit cells" $coef_area]
puts $report [format "%-34s %10.2f um"  "coefficient column width" $coef_width]
puts $report [format "%-34s %10.1f %%" "coefficient column density" [expr {100.0 * $coef_area / $coef_um2}]]
puts $report [format "%-34s %10.2f um"  "channel widening" $channel_extra]
puts $report [format "%-34s %10.2f um"  "front end and output columns" $edge_width]
puts $report [format "%-34s %10.2f to %.2f um" "central band" $south_top $north_bottom]
puts $report ""
puts $report "Unit columns (x in um)"
foreach unit $unit_order {
    lassign [dict get $unit_extent $unit] x0 x1
    puts $report [format "  %-14s %8.2f %8.2f  cells %8.1f um2" $unit $x0 $x1 [std_cell_area $unit]]
}
puts $report ""
puts $report "Channels (row, x0, x1, width in um)"
foreach channel $channels {
    lassign $channel row start end
    puts $report [format "  %-6s %8.2f %8.2f %6.2f" $row $start $end [expr {$end - $start}]]
}
puts $report ""
puts $report "Macros (name, master, orientation, x, y in um)"
foreach inst [macro_instances] {
    set location [$inst getLocation]
    puts $report [format "  %-50s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns [lindex $location 0]] [microns [lindex $location 1]]]
}
close $report

# M9 strap ends on the north and south die edges, where the chip grid
# feeds the block
set die [[block] getDieArea]
set sources [open $build_dir/reports/power_sources.txt w]
foreach net_name [list $supply_net $ground_net] {
    foreach swire [[[block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            foreach y [list [microns [$wire yMin]] [microns [$wire yMax]]] {
                puts $sources [format "%s M9 %.3f %.3f" $net_name $x $y]
            }
        }
    }
}
close $sources
