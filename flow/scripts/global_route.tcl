# Global route, then repair on its parasitics

set database $::env(TMOB_BUILD)/4_cts.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TMOB_FUNC_SDC)
set_propagated_clock [all_clocks]

set reports $::env(TMOB_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# The placement estimate took a quarter of every layer's tracks away and still found no
# overflow, with 17% of the rest in use, so the same adjustment serves here.
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
# With no -allow_congestion the stage stops on any overflow that remains.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# SRAM budget for repair, as at placement
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.40 $sram_cells
set_timing_derate -cell_check -late 1.40 $sram_cells
set_max_fanout 24 [current_design]

# Repair on global-route parasitics
# Each repair is followed by legalization, and the global route follows the nets that moved.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_timing.rpt
check_placement -verbose

write_db $::env(TMOB_BUILD)/5_1_grt.odb

# Reports at the sign-off derates
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells
estimate_parasitics -global_routing
set stage 5_1_grt
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
puts [exec cat $reports/5_1_grt_summary.rpt]
