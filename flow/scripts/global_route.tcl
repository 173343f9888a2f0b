# Global route, then repair on its parasitics

set database $::env(TMOB_BUILD)/4_cts.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(TMOB_FUNC_SDC)
set_propagated_clock [all_clocks]

set reports $::env(TMOB_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# With a quarter of every layer's tracks held back (run full-1), global route put 42% of M3's
# and 29% of M2's tracks to use against 17 to 21% on M4 to M6 and 4% on M7, and the detailed
# route's first pass left 21,078 markers, nearly all shorts, end-of-line and spacing on M2
# and M3 around the cell pins; its first three passes took 2 h 8 min on 12 threads. Holding
# back more of M2 and M3, and less above, moves the longer nets up before the router starts.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.20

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
repair_design_with_scan_en
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100
repair_hold_with_scan_en $::env(GRT_HOLD_MARGIN)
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
source $::env(FLOW_SCRIPTS)/endpoint_slacks.tcl
puts [exec cat $reports/5_1_grt_summary.rpt]
