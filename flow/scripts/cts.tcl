# ==============================================================
# cts.tcl : clock trees, timing repair and legal placement
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl

read_stage 3_place {slow fast}
apply_cell_rules
apply_wire_rules
read_constraints $func_sdc

set report [open $build_dir/reports/cts.txt w]
puts $report "Clock tree stage of $design, core_clk period $::env(CORE_PERIOD_PS) ps\n"

# ==============================================================
# Clock trees
# ==============================================================

source $flow_dir/$design/clock.tcl

estimate_parasitics -placement
detailed_placement
global_connect

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

timing_summary $report "Built tree, before repair"
report_clock_skew -setup -corner slow -digits 1 >  $build_dir/reports/cts_skew.txt
report_clock_skew -hold  -corner fast -digits 1 >> $build_dir/reports/cts_skew.txt

# ==============================================================
# Setup repair
# ==============================================================

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement
timing_summary $report "After setup repair"

# ==============================================================
# Hold repair
# ==============================================================

# The delay cells are freed for hold only. Hold is judged at the fast
# corner, with a margin for extraction and the flat top.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

timing_summary $report "After hold repair"
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $build_dir/reports/cts_hold_paths.txt

write_stage 4_cts
