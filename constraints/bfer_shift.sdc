# ============================================================================
# bfer_shift.sdc : scan shift mode for sign-off
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000
set shift_half   [expr {$shift_period / 2}]

create_clock -name core_clk -period $shift_period -waveform [list 0 $shift_half] [get_ports core_clk]
create_clock -name axi_clk  -period $shift_period -waveform [list 0 $shift_half] [get_ports axi_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# Chip integration keeps the two clock pins within 10 ps of each other, so
# every path between the clocks takes those 10 ps on top of its uncertainty.
set_clock_uncertainty -setup 30 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold  18 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 30 -from [get_clocks axi_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  18 -from [get_clocks axi_clk]  -to [get_clocks core_clk]

# ============================================================================
# Derates and slew limits
# ============================================================================

# Written by the kit set-up script. Paths count from the project root.
source build/kit/derates.tcl

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds scan_en high, so every register shifts and the SRAM chip
# enables are forced low.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Ports by clock
# ============================================================================

# The AXI clock registers form the last scan chain.
set axi_chain 15

set core_last    [expr {$axi_chain - 1}]
set core_inputs  [concat [get_ports -filter "direction == input"  {hdr_* rep_* disp_*}] [get_ports [list core_rst_n scan_en scan_in\[0:$core_last\]]]]
set core_outputs [concat [get_ports -filter "direction == output" {hdr_* rep_* disp_*}] [get_ports scan_out\[0:$core_last\]]]
set axi_inputs   [concat [get_ports -filter "direction == input"  s_axi_*] [get_ports [list axi_rst_n scan_in\[$axi_chain\]]]]
set axi_outputs  [concat [get_ports -filter "direction == output" s_axi_*] [get_ports scan_out\[$axi_chain\]]]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets against the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]
set budget       [expr {4 * $shift_period / 10}]

# core_clk
set_input_delay  {*}$core_outside -max $budget $core_inputs
set_input_delay  {*}$core_outside -min 0       $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0       $core_outputs

# axi_clk
set_input_delay  {*}$axi_outside  -max $budget $axi_inputs
set_input_delay  {*}$axi_outside  -min 0       $axi_inputs
set_output_delay {*}$axi_outside  -max $budget $axi_outputs
set_output_delay {*}$axi_outside  -min 0       $axi_outputs
