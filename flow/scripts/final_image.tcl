# ==============================================================
# final_image.tcl : picture of the routed layout
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl

read_db $build_dir/6_final.odb

set die   [[block] getDieArea]
set area  [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
set width 1600

# Cells, macros and the signal wiring; the supply nets would hide the
# rest
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
save_image -area $area -width $width $build_dir/reports/final.png
exit
