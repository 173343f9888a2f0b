# Final database, netlist, DEF, abstract, parasitics, timing and static drop

set database $::env(FINAL_INPUT)
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set build $::env(TMOB_BUILD)
set reports $build/reports

# Database, DEF and netlist
# All are written ahead of extraction, which drops the router's patches from the database.
# The netlist leaves out taps and fillers, which have no Liberty view.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict set physical_only $master 1
  }
}
write_verilog -remove_cells [dict keys $physical_only] $build/6_final.v
write_abstract_lef -bloat_occupied_layers $build/6_final.lef

# Parasitics
# The kit has one set of extraction rules, so the same SPEF is read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# Constraints
# They are read after the parasitics, as sign-off reads them, so that the port budgets
# count from the mean arrival on the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(TMOB_FUNC_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/6_final.sdc

# Timing and clocks
set stage 6_final
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
source $::env(FLOW_SCRIPTS)/endpoint_slacks.tcl
set clock_report $reports/6_final_clock.rpt
source $::env(TMOB_CLOCK_REPORT)
report_clock_skew > $reports/6_final_clock_skew.rpt

# Static drop
# At the slow corner's 0.63 V, every SRAM counted active at 6 mW (256x64) or 4 mW (128x64)
# and the cells at the timer's default activity. The grid is fed over its M9 pins.
set supply 0.63
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$master eq "fakeram7_128x64" ? 0.004 : 0.006}] \
    -corner slow
}
set summary [open $reports/6_final_summary.rpt a]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file $reports/6_final_ir_$net.csv
  set file [open $reports/6_final_ir_$net.csv]
  gets $file
  set worst 0.0
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  puts $summary [format "IR drop %s %.1f mV, %.2f%% of %.2f V" $net [expr {1000.0 * $worst}] \
    [expr {100.0 * $worst / $supply}] $supply]
}
close $summary

puts [exec cat $reports/6_final_summary.rpt $reports/6_final_clock.rpt]
