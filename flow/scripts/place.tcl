# ==============================================================
# place.tcl : electrical repair, legal placement and setup repair
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl

read_stage 3_1_place_gp slow
apply_cell_rules
apply_wire_rules
read_constraints $func_sdc
estimate_parasitics -placement

# ==============================================================
# Electrical repair
# ==============================================================

# Buffers and resized drivers stay LVT; SLVT is kept for setup repair.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_design
global_connect
detailed_placement
estimate_parasitics -placement

# ==============================================================
# Setup repair
# ==============================================================

unset_dont_use $slvt_cells
apply_cell_rules
repair_timing -setup -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 3_place
