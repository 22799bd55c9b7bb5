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

# ==============================================================
# Tie cells
# ==============================================================

# Synthesis leaves one tie cell of each kind in a module, and the repair
# leaves constant nets alone, so each load gets a tie cell of its own.
# One TIELO drove 102 pins across the first box sum at 3.8 ns of slew.
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# ==============================================================
# Port buffers
# ==============================================================

# The functional constraints hold the scan enable at 0, and the repair
# leaves constant nets alone. It is freed here so that its port buffer
# and the buffers of its 9,000 loads are built like any other net's, and
# held again before timing repair, which would otherwise chase paths
# that no mode times.
unset_case_analysis [get_ports $scan_enable_port]

# buffer_ports skips inputs that the constraints hold constant, so
# scan_mode, and any other port left alone, gets its buffer by name
# just inside the north edge.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set core_top [microns [[[block] getCoreArea] yMax]]
foreach port {scan_en scan_mode} {
    set bterm [[block] findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer} {
        continue
    }
    set pin_x [microns [[$bterm getBBox] xCenter]]
    insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
        -location [list $pin_x [expr {$core_top - 1.0}]] -buffer_name ${port}_port_buffer
}
detailed_placement
estimate_parasitics -placement

# ==============================================================
# Electrical repair
# ==============================================================

# Buffers and resized drivers stay LVT; SLVT is kept for setup repair.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports $scan_enable_port]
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
