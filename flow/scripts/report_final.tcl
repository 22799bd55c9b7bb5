# ==============================================================
# report_final.tcl : extracted timing of the routed block
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl

# One session for each mode, with both corners and the extracted
# parasitics read for each corner
set mode $::env(TIMING_MODE)
set sdc  [dict get [list func $func_sdc shift $shift_sdc] $mode]

read_stage 6_final {slow fast}
apply_wire_rules
set ::clock_tree_built 1
read_constraints $sdc
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final.spef
}

# Rev A's period gives the plain name; another period is named in it
set period $::env(CORE_PERIOD_PS)
set timing $build_dir/reports/final_timing_$mode.txt
if {$period != 1041.6} {
    set timing $build_dir/reports/final_timing_${mode}_[string map {. p} $period].txt
}
set file [open $timing w]
puts $file "Routed timing of $design, mode $mode, core_clk period $::env(CORE_PERIOD_PS) ps, extracted parasitics\n"
foreach corner {slow fast} {
    puts $file [format "%-28s %10.1f ps" "setup WNS, $corner corner" [sta::worst_slack -max -corner $corner]]
    puts $file [format "%-28s %10.1f ps" "setup TNS, $corner corner" [sta::total_negative_slack -max -corner $corner]]
    puts $file [format "%-28s %10.1f ps" "hold WNS, $corner corner"  [sta::worst_slack -min -corner $corner]]
    puts $file [format "%-28s %10.1f ps" "hold TNS, $corner corner"  [sta::total_negative_slack -min -corner $corner]]
}

# Endpoints that the step from 1041.6 ps to 1000 ps would fail
set rev_b_step [expr {$period - 1000.0}]
if {$rev_b_step > 0} {
    set near [sta::find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $rev_b_step]
    puts $file [format "%-28s %10d" "setup slack under [format %.1f $rev_b_step] ps" [llength $near]]
}
close $file

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
