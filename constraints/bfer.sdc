# ============================================================================
# bfer.sdc : functional constraints with scan_en left free
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The core period in ps comes from CORE_PERIOD_PS where a run sets it, and
# is otherwise that of the 1.5 GHz grade. Synthesis and layout build for
# 666 ps, and the 1.4 GHz sign-off sets 714.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 666
}
set core_half   [expr {$core_period / 2}]
set axi_period  [expr {2 * $core_period}]
set axi_half    [expr {$axi_period / 2}]

create_clock -name core_clk -period $core_period -waveform [list 0 $core_half] [get_ports core_clk]
create_clock -name axi_clk  -period $axi_period  -waveform [list 0 $axi_half]  [get_ports axi_clk]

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
# Ports by clock and interface
# ============================================================================

# The AXI clock registers form the last scan chain.
set axi_chain 15

# core_clk: header port, west edge
set hdr_inputs   [get_ports -filter "direction == input"  hdr_*]
set hdr_outputs  [get_ports -filter "direction == output" hdr_*]

# core_clk: replica lanes and disposition port, east edge
set east_inputs  [get_ports -filter "direction == input"  {rep_* disp_*}]
set east_outputs [get_ports -filter "direction == output" {rep_* disp_*}]

# core_clk: reset, scan enable and core scan chains
set core_last    [expr {$axi_chain - 1}]
set core_inputs  [get_ports [list core_rst_n scan_en scan_in\[0:$core_last\]]]
set core_outputs [get_ports scan_out\[0:$core_last\]]

# axi_clk: AXI4-Lite slave, north edge
set axi_inputs   [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs  [get_ports -filter "direction == output" s_axi_*]

# axi_clk: reset and scan chain
set axi_other_inputs  [get_ports [list axi_rst_n scan_in\[$axi_chain\]]]
set axi_other_outputs [get_ports scan_out\[$axi_chain\]]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $hdr_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $east_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $axi_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [list {*}$core_inputs {*}$axi_other_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk axi_clk}]

set_load  3 $hdr_outputs
set_load 10 $east_outputs
set_load  5 $axi_outputs
set_load  5 [list {*}$core_outputs {*}$axi_other_outputs]

# ============================================================================
# Port budgets against the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# core_clk: header port
set_input_delay  {*}$core_outside -max 285 $hdr_inputs
set_input_delay  {*}$core_outside -min   0 $hdr_inputs
set_output_delay {*}$core_outside -max 285 $hdr_outputs
set_output_delay {*}$core_outside -min   0 $hdr_outputs

# core_clk: replica lanes and disposition port
set_input_delay  {*}$core_outside -max 360 $east_inputs
set_input_delay  {*}$core_outside -min   0 $east_inputs
set_output_delay {*}$core_outside -max 360 $east_outputs
set_output_delay {*}$core_outside -min   0 $east_outputs

# core_clk: reset, scan enable and core scan chains at half the period
set_input_delay  {*}$core_outside -max $core_half $core_inputs
set_input_delay  {*}$core_outside -min 0          $core_inputs
set_output_delay {*}$core_outside -max $core_half $core_outputs
set_output_delay {*}$core_outside -min 0          $core_outputs

# axi_clk: AXI4-Lite slave
set_input_delay  {*}$axi_outside -max 785 $axi_inputs
set_input_delay  {*}$axi_outside -min   0 $axi_inputs
set_output_delay {*}$axi_outside -max 785 $axi_outputs
set_output_delay {*}$axi_outside -min   0 $axi_outputs

# axi_clk: reset and scan chain at half the period
set_input_delay  {*}$axi_outside -max $axi_half $axi_other_inputs
set_input_delay  {*}$axi_outside -min 0         $axi_other_inputs
set_output_delay {*}$axi_outside -max $axi_half $axi_other_outputs
set_output_delay {*}$axi_outside -min 0         $axi_other_outputs
