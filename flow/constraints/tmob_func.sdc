# TMOB functional mode, in ps and fF

# Clocks
create_clock -name clk -period 1176 [get_ports clk]

# aclk is clk divided by two in the clock controller outside the block, with its rising
# edges on every other clk edge, so we make it a generated clock of clk and time every
# clk to aclk path as a synchronous one.
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is off in functional mode, so scan_en is held low. This also keeps the
# scan path into every flop out of the functional timing.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays take 10% each way and their
# setup and hold checks grow by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# L2 spill, drain and transaction, with the core reset
set l2_inputs [get_ports {l2_* rst_n} -filter "direction == input"]
set l2_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 470 $l2_inputs
set_input_delay {*}$clk_outside -min 0 $l2_inputs
set_output_delay {*}$clk_outside -max 530 $l2_outputs
set_output_delay {*}$clk_outside -min 0 $l2_outputs

# Snoop
set snoop_inputs [get_ports snoop_* -filter "direction == input"]
set snoop_outputs [get_ports snoop_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 765 $snoop_inputs
set_input_delay {*}$clk_outside -min 0 $snoop_inputs
set_output_delay {*}$clk_outside -max 765 $snoop_outputs
set_output_delay {*}$clk_outside -min 0 $snoop_outputs

# AXI4-Lite, against aclk
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$aclk_outside -max 1176 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 1176 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# Scan ports, against clk so that the chains start and end near the south edge
set scan_inputs [get_ports scan_* -filter "direction == input"]
set scan_outputs [get_ports scan_* -filter "direction == output"]
set_input_delay {*}$clk_outside -max 470 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 530 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
