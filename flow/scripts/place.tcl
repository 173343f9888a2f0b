# Global placement, repair and detailed placement, with reports

set database $::env(TMOB_BUILD)/2_floorplan.odb
source $::env(FLOW_SCRIPTS)/load.tcl
read_sdc $::env(TMOB_FUNC_SDC)

set reports $::env(TMOB_BUILD)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM budget for repair
# The SDC derates the typical-only SRAM views by 10%, but the kit's own slow to typical
# ratio is about 1.4. Repair works to 1.4 times typical on the SRAM arcs, so that their
# paths come out with the 80 ps of extra slack that the reports below look for.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.40 $sram_cells
set_timing_derate -cell_check -late 1.40 $sram_cells

# Fanout limit
# repair_design splits a high-fanout net into a long chain when only slew limits it. A
# fanout limit makes it build trees instead, for the control nets into the 512-bit
# datapaths and for scan_en.
set_max_fanout 24 [current_design]

# Synthesis buffers
remove_buffers

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Electrical repair
estimate_parasitics -placement
repair_design_with_scan_en

# Setup repair
# Both corners are loaded, so setup is repaired where it is worst, at the slow one.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(TMOB_BUILD)/3_place.odb

# Back to the sign-off constraints for the reports
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells
estimate_parasitics -placement

# Timing reports
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -digits 1 > $reports/3_place_hold_slow.rpt
set summary [open $reports/3_place_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}

# SRAM read paths
# Every path from an SRAM output is listed with its slack at the slow corner; each must
# keep 80 ps because the SRAM views are typical only.
set worst_sram 1e9
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
  set path [find_timing_paths -corner slow -path_delay max -through [get_pins -of_objects $macro -filter "direction == output"]]
  if {$path eq ""} continue
  set slack [get_property $path slack]
  set worst_sram [expr {min($worst_sram, $slack)}]
  puts $summary [format "SRAM read %-60s %7.1f ps  to %s" [get_full_name $macro] $slack \
    [get_full_name [get_property $path endpoint]]]
}
puts $summary [format "SRAM read worst slack %.1f ps" $worst_sram]

# Cells by kind and flavour, and utilization of the core
set used 0.0
set counts [dict create flop 0 buffer 0 inverter 0 clock_gate 0 logic 0 tap 0 macro 0]
set flavours [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set used [expr {$used + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macro
    continue
  }
  switch -glob $master {
    TAPCELL* {dict incr counts tap; continue}
    SDF* - DFF* {dict incr counts flop}
    BUF* - HB* {dict incr counts buffer}
    INV* {dict incr counts inverter}
    ICG* {dict incr counts clock_gate}
    default {dict incr counts logic}
  }
  incr cell_count
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  dict incr flavours $flavour
}
puts $summary "cells $cell_count (taps and macros apart): [dict get $counts flop] flops,\
  [dict get $counts buffer] buffers, [dict get $counts inverter] inverters,\
  [dict get $counts clock_gate] clock gates, [dict get $counts logic] logic"
set core [[ord::get_db_block] getCoreArea]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
dict for {flavour count} $flavours {
  puts $summary [format "flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}
close $summary

report_design_area

# Congestion estimate
# A global route of the placed cells shows where the channels run short of tracks. It is
# not kept, since the tree and repair will move cells first.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/3_place_congestion.rpt

# Static drop estimate
# Every SRAM is counted active at 6 mW (256x64) or 4 mW (128x64), the cells at the
# timer's default activity. The grid is fed over its M9 pins, as the block will be.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  set power [expr {$master eq "fakeram7_128x64" ? 0.004 : 0.006}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -source_type FULL \
    -voltage_file $reports/3_place_ir_$net.csv
}

puts [exec cat $reports/3_place_summary.rpt]
