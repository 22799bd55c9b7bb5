# ==============================================================
# finish.tcl : final database, views, parasitics and GDS of a revision
# ==============================================================

set flow_dir [file normalize flow]
source $flow_dir/lib/openroad.tcl
source $flow_dir/$design/setup.tcl

set last_round     $::env(ECO_LAST_ROUND)
set CORE_PERIOD_PS $::env(CORE_PERIOD_PS)

read_timing_views {slow fast}
read_db $build_dir/$last_round.odb
apply_wire_rules
set ::clock_tree_built 1
read_constraints $func_sdc

# ==============================================================
# Views of the routed block
# ==============================================================

global_connect
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc

# ==============================================================
# Parasitics
# ==============================================================

# Extraction comes after every write, since it drops the router's
# patches from the database in memory.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef

# ==============================================================
# GDS
# ==============================================================

set lef_files [concat [list $tech_lef] $cell_lefs $macro_lefs]
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
    -rd out_file=$build_dir/6_final.gds -rd tech_file=$klayout_tech \
    -rd lef_files=$lef_files -rd gds_files=$gds_files \
    -r $flow_dir/scripts/stream_gds.py >@ stdout 2>@ stderr
