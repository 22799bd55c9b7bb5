# ==============================================================
# tamworth_dde_func.sdc : functional mode constraints
# ==============================================================

# Units are ps and fF, as in the ASAP7 Liberty.

# ==============================================================
# Clocks
# ==============================================================

# core_clk runs at 960 MHz for rev A. A later revision gives its own
# period in CORE_PERIOD_PS, as a Tcl or an environment variable: 1000
# for rev B and 909.1 for rev C. No other value is taken.
set core_period 1041.6
if {[info exists ::CORE_PERIOD_PS]} {
    set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
    set core_period $::env(CORE_PERIOD_PS)
}
set revision_periods {1041.6 1000 909.1}
if {![string is double -strict $core_period]
    || [lsearch -exact -real $revision_periods $core_period] < 0} {
    error "CORE_PERIOD_PS must be a revision's period ($revision_periods), not '$core_period'"
}
set apb_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================
# Mode
# ==============================================================

# Functional operation holds the scan controls low, so every clock gate
# follows its enable and the reset synchronizers drive both domains.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ==============================================================
# Variation
# ==============================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the
# derate of the standard cells at every corner.
set typical_only_macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late  1.10 -cell_delay $typical_only_macros

# ==============================================================
# Port environment
# ==============================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set apb_reference  [at_mean_arrival apb_pclk]

# ==============================================================
# Input stream (core_clk, west edge)
# ==============================================================

set stream_in_ports  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set stream_in_budget [expr {0.45 * $core_period}]

set_input_delay  {*}$core_reference -max $stream_in_budget $stream_in_ports
set_input_delay  {*}$core_reference -min 0                 $stream_in_ports
set_output_delay {*}$core_reference -max $stream_in_budget [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0                 [get_ports s_axis_tready]

# ==============================================================
# Output stream (core_clk, east edge)
# ==============================================================

set stream_out_ports  [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set stream_out_budget [expr {0.40 * $core_period}]

set_output_delay {*}$core_reference -max $stream_out_budget $stream_out_ports
set_output_delay {*}$core_reference -min 0                  $stream_out_ports
set_input_delay  {*}$core_reference -max $stream_out_budget [get_ports m_axis_tready]
set_input_delay  {*}$core_reference -min 0                  [get_ports m_axis_tready]

# ==============================================================
# APB and interrupt (apb_pclk, north edge)
# ==============================================================

set apb_in_ports  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out_ports [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set apb_budget    4500

set_input_delay  {*}$apb_reference -max $apb_budget $apb_in_ports
set_input_delay  {*}$apb_reference -min 0           $apb_in_ports
set_output_delay {*}$apb_reference -max $apb_budget $apb_out_ports
set_output_delay {*}$apb_reference -min 0           $apb_out_ports

# ==============================================================
# Scan ports (north edge)
# ==============================================================

# Chains 0 to 14 shift on core_clk and chain 15 on apb_pclk
set core_test_inputs  [get_ports {scan_en scan_mode}]
set core_test_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_test_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_reference -max [expr {0.45 * $core_period}] $core_test_inputs
set_input_delay  {*}$core_reference -min 0                            $core_test_inputs
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $core_test_outputs
set_output_delay {*}$core_reference -min 0                            $core_test_outputs
set_input_delay  {*}$apb_reference  -max [expr {0.45 * $apb_period}]  [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_reference  -min 0                            [get_ports {scan_in[15]}]
set_output_delay {*}$apb_reference  -max [expr {0.40 * $apb_period}]  [get_ports {scan_out[15]}]
set_output_delay {*}$apb_reference  -min 0                            [get_ports {scan_out[15]}]

# ==============================================================
# Resets (north edge)
# ==============================================================

set core_reset_budget [expr {0.45 * $core_period}]
set apb_reset_budget  [expr {0.45 * $apb_period}]
set core_reset_stages [get_cells {u_core_reset.stage*_reg}]
set apb_reset_stages  [get_cells {u_apb_reset.stage*_reg}]

set_input_delay {*}$core_reference -max $core_reset_budget [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0                  [get_ports core_rst_n]
set_input_delay {*}$apb_reference  -max $apb_reset_budget  [get_ports apb_presetn]
set_input_delay {*}$apb_reference  -min 0                  [get_ports apb_presetn]

# Each reset port clears its own reset synchronizer asynchronously, and
# the release is resynchronized there. Recovery is therefore bounded as
# a plain delay of one core period after the port budget, and removal
# is not checked.
set_max_delay -ignore_clock_latency [expr {$core_reset_budget + $core_period}] -from [get_ports core_rst_n] -to $core_reset_stages
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stages
set_max_delay -ignore_clock_latency [expr {$apb_reset_budget + $core_period}] -from [get_ports apb_presetn] -to $apb_reset_stages
set_false_path -hold -from [get_ports apb_presetn] -to $apb_reset_stages

# ==============================================================
# Clock domain crossings
# ==============================================================

# Every path between core_clk and apb_pclk ends at the first stage of a
# synchronizer in the receiving domain, or at the shadow banks.
set core_sync_stages [get_cells {
    u_regs.copy.acknowledge_sync.stage1*_reg
    u_regs.events.return_sync.stage1*_reg
    u_regs.enable_sync.stage1*_reg
    u_regs.link.link_sync.stage1*_reg
}]
set apb_sync_stages [get_cells {
    u_regs.copy.request_sync.stage1*_reg
    u_regs.events.toggle_sync.stage1*_reg
    u_regs.status_sync.stage1*_reg
    u_regs.link.core_up_sync.stage1*_reg
}]
set holding_register [get_cells {u_regs.copy.holding*_reg}]
set shadow_banks     [get_cells {u_regs.copy.shadow*_reg}]

# The clocks have no phase relation, so a path into a synchronizer is
# bounded by one core period of wire and logic delay, and its hold is
# not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $apb_sync_stages
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync_stages
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to $core_sync_stages
set_false_path -hold -from [get_clocks apb_pclk] -to $core_sync_stages

# The holding register is stable while the copy acknowledge is high,
# and the shadow banks load only after the acknowledge has passed its
# synchronizer, so the copy needs the same bound and no hold check.
set_max_delay -ignore_clock_latency $core_period -from $holding_register -to $shadow_banks
set_false_path -hold -from $holding_register -to $shadow_banks
