# ==============================================================
# setup.tcl : tamworth_dde implementation settings
# ==============================================================

# ==============================================================
# Clocks and constraints
# ==============================================================

set core_clock         core_clk
set apb_clock          apb_pclk
set func_sdc           $::env(FUNC_SDC)
set shift_sdc          $::env(SHIFT_SDC)

# ==============================================================
# Floorplan
# ==============================================================

set core_utilization   0.52
set core_aspect        0.5
set core_margin        2.16

# Units west to east, each with the macros of its instance and how many
# of them stand in the north row
set unit_order         {u_frontend u_boxsum1 u_coef u_boxsum2 u_tone u_outpack}
set macro_units {
    u_boxsum1   4
    u_boxsum2   4
    u_tone      2
}
set coef_unit          u_coef
set coef_density       0.60

set channel_min        15.0
set channel_max        20.0
set macro_halo         1.0
set mouth_depth        3.0
set tap_distance       25

# Pins by edge; every port not named here goes north above the
# coefficient unit
set west_ports         {s_axis_*}
set east_ports         {m_axis_*}
set pin_layer_hor      M4
set pin_layer_ver      M5

# ==============================================================
# Power grid
# ==============================================================

set supply_net         VDD
set ground_net         VSS
set m7_pitch           10.8
set m8_pitch           21.6
set m9_pitch           21.6
set strap_width_m7     0.544
set strap_width_top    1.6

# ==============================================================
# Scan
# ==============================================================

set scan_chains        16
set apb_chain          15
set scan_enable_port   scan_en

# ==============================================================
# Placement and repair
# ==============================================================

set place_density      0.62
set slvt_limit         0.25
