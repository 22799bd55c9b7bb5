# ==============================================================
# place_image.tcl : layout and density pictures of the placement
# ==============================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/openroad.tcl

read_db $build_dir/3_place.odb

set die   [[block] getDieArea]
set area  [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
set width 1600

# Cells, macros and the M9 straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
save_image -area $area -width $width $build_dir/reports/place.png

gui::set_display_controls "Layers/*" visible false
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width $width $build_dir/reports/place_density.png
exit
