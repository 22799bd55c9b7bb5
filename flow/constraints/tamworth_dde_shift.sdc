# ==============================================================
# tamworth_dde_shift.sdc : scan shift mode constraints
# ==============================================================

# Units are ps and fF, as in the ASAP7 Liberty.

# ==============================================================
# Clocks
# ==============================================================

set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================
# Mode
# ==============================================================

# Test mode holds scan_mode high, so each domain's reset comes from its
# port. scan_en is left free and timed as a core_clk port, so the shift
# paths, the capture paths at the tester's 100 MHz and the scan enable
# net to every SE pin and clock gate are all checked here. The tester
# shifts with both clocks in phase and pulses one domain's clock at a
# time in capture (Specification, section 13.2). The APB domain's SE
# pins therefore see scan_en as a path from core_clk.
set_case_analysis 1 [get_ports scan_mode]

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

set port_budget [expr {0.45 * $shift_period}]

# ==============================================================
# Core domain ports (core_clk)
# ==============================================================

set core_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready core_rst_n scan_en scan_mode}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

# Chains 0 to 14 shift on core_clk
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_reference -max $port_budget $core_inputs
set_input_delay  {*}$core_reference -min 0            $core_inputs
set_output_delay {*}$core_reference -max $port_budget $core_outputs
set_output_delay {*}$core_reference -min 0            $core_outputs

# ==============================================================
# APB domain ports (apb_pclk)
# ==============================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] apb_presetn scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[15]}]
set apb_budget  4500

set_input_delay  {*}$apb_reference -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_reference -min 0           $apb_inputs
set_output_delay {*}$apb_reference -max $apb_budget $apb_outputs
set_output_delay {*}$apb_reference -min 0           $apb_outputs

# ==============================================================
# Resets
# ==============================================================

# Crossings keep the functional bound of one rev A core period
set crossing_bound 1041.6

set core_reset_stages [get_cells {u_core_reset.stage*_reg}]
set apb_reset_stages  [get_cells {u_apb_reset.stage*_reg}]

# Each reset port still clears its own reset synchronizer
# asynchronously, while scan_mode passes it straight to the domain.
# Recovery at the synchronizer is bounded as a plain delay after the
# port budget, and removal is not checked.
set_max_delay -ignore_clock_latency [expr {$port_budget + $crossing_bound}] -from [get_ports core_rst_n] -to $core_reset_stages
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stages
set_max_delay -ignore_clock_latency [expr {$apb_budget + $crossing_bound}] -from [get_ports apb_presetn] -to $apb_reset_stages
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

# A path between the domains is bounded by the crossing bound of wire
# and logic delay, and its hold is not checked. In shift the scan flops
# take SI, and the synchronizer flops are on no chain. In capture only
# one domain's clock pulses, so no edge of one domain launches data that
# a capture edge of the other takes.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $apb_sync_stages
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync_stages
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to $core_sync_stages
set_false_path -hold -from [get_clocks apb_pclk] -to $core_sync_stages

# The copy from the holding register to the shadow banks is bounded the
# same way, and its hold is not checked for the same reason.
set_max_delay -ignore_clock_latency $crossing_bound -from $holding_register -to $shadow_banks
set_false_path -hold -from $holding_register -to $shadow_banks
