# ============================================================================
# bp_top_shift.sdc   Top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The chip makes clk_cfg from clk, and its rising edge may reach the port
# from 20 ps before to 20 ps after that of clk, at either corner (Baroque-BP
# Integration Notes, section 3). Every transfer between the two clocks is
# timed across that range.
set_clock_latency -source -early -20 [get_clocks clk_cfg]
set_clock_latency -source -late   20 [get_clocks clk_cfg]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# AXI4 master and scan, clk
# ----------------------------------------------------------------------------

set outside      [at_mean_arrival clk]
set main_inputs  [get_ports -filter "direction == input"  {m_axi_* scan_en scan_in*}]
set main_outputs [get_ports -filter "direction == output" {m_axi_* scan_out*}]

set_input_delay  {*}$outside -max 2500 $main_inputs
set_input_delay  {*}$outside -min 0    $main_inputs
set_output_delay {*}$outside -max 2500 $main_outputs
set_output_delay {*}$outside -min 0    $main_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite slave and interrupt, clk_cfg
# ----------------------------------------------------------------------------

set outside        [at_mean_arrival clk_cfg]
set config_inputs  [get_ports -filter "direction == input"  s_axil_*]
set config_outputs [get_ports -filter "direction == output" {s_axil_* irq}]

set_input_delay  {*}$outside -max 2500 $config_inputs
set_input_delay  {*}$outside -min 0    $config_inputs
set_output_delay {*}$outside -max 2500 $config_outputs
set_output_delay {*}$outside -min 0    $config_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through synchronizers,
# so only their wires to the synchronizers are bounded, and not held.
set_max_delay -ignore_clock_latency 937.5 -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]
