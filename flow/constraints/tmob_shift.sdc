# TMOB scan shift mode, in ps and fF

# Clocks
# The tester drives one scan clock into both clock ports during shift. It is written as one
# clock on each port with the same waveform, which times every path between them as before,
# so that each port's budget counts from the registers of its own interface as in
# functional mode. With one clock on both ports the reference register came from both trees
# and sat 17 ps earlier at FF than the functional one (tree database, run full-5).
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_aclk -period 10000 [get_ports aclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Shift holds scan_en high, which selects the scan input of every flop and keeps the SRAM
# chip enables off. The constant is set on the scan flops' SE pins and not on the port:
# scan_en also drives the SE pin of every clock gate, and OpenSTA passes no clock edge
# through a gate whose SE pin is held at 1, which would leave every register behind a gate,
# and every scan hop into or out of one, untimed. With the port free the gates pass the
# clock, and the paths from scan_en to the gates and to the SRAM enables are timed as well.
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SE"]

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

# Port budgets against the scan clock of each port's interface
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set scan_aclk_outside [at_mean_arrival scan_aclk]

# L2, snoop and scan ports, with the core reset
set clk_inputs [get_ports {l2_* snoop_* scan_* rst_n} -filter "direction == input"]
set clk_outputs [get_ports {l2_* snoop_* scan_*} -filter "direction == output"]
set_input_delay {*}$scan_outside -max 1176 $clk_inputs
set_input_delay {*}$scan_outside -min 0 $clk_inputs
set_output_delay {*}$scan_outside -max 1176 $clk_outputs
set_output_delay {*}$scan_outside -min 0 $clk_outputs

# AXI4-Lite
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$scan_aclk_outside -max 1176 $axi_inputs
set_input_delay {*}$scan_aclk_outside -min 0 $axi_inputs
set_output_delay {*}$scan_aclk_outside -max 1176 $axi_outputs
set_output_delay {*}$scan_aclk_outside -min 0 $axi_outputs
