# ==============================================================
# place_global.tcl : scan swap, global placement and stitching
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$design/setup.tcl

read_stage 2_floorplan slow
apply_cell_rules
apply_wire_rules

# ==============================================================
# Scan swap
# ==============================================================

# Flops become scan flops before placement, so that the placer sees
# their final size.
set sync_paths [read_sync_instances $build_dir/synth/sync_instances.txt]
scan_swap $sync_paths $scan_enable_port

read_constraints $func_sdc

# ==============================================================
# Global placement
# ==============================================================

global_placement -timing_driven -routability_driven -density $place_density
global_connect

# ==============================================================
# Scan stitching
# ==============================================================

scan_stitch $scan_chains $apb_chain $core_clock $apb_clock $build_dir/reports/scan_chains.txt
global_connect

write_stage 3_1_place_gp
