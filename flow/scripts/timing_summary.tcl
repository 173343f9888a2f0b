# Timing, SRAM read slack, cell counts and area for a stage, into reports/STAGE_*
# Sourced with stage and reports set, the sign-off derates in place and parasitics loaded.

report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold_slow.rpt

set summary [open $reports/${stage}_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%s setup WNS %.1f ps  TNS %.1f ps  hold WNS %.1f ps  TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
foreach corner {slow fast} {
  foreach side {max min} word {setup hold} {
    set failing [find_timing_paths -corner $corner -path_delay $side -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    puts $summary "$corner $word failing endpoints [llength $failing]"
  }
}

# SRAM read paths
set worst_sram 1e9
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
  set path [find_timing_paths -corner slow -path_delay max \
    -through [get_pins -of_objects $macro -filter "direction == output"]]
  if {$path eq ""} continue
  set worst_sram [expr {min($worst_sram, [get_property $path slack])}]
}
puts $summary [format "SRAM read worst slack %.1f ps" $worst_sram]

# Cells by kind and flavour
set counts [dict create flop 0 buffer 0 inverter 0 clock_gate 0 logic 0]
set flavours [dict create L 0 R 0 SL 0]
set cell_count 0
set cell_area 0.0
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  switch -glob [$master getName] {
    FILLER* - DECAP* continue
    TAPCELL* {set used [expr {$used + $area}]; continue}
  }
  set used [expr {$used + $area}]
  if {[$master isBlock]} continue
  switch -glob [$master getName] {
    SDF* - DFF* {dict incr counts flop}
    BUF* - HB* {dict incr counts buffer}
    INV* - CKINV* {dict incr counts inverter}
    ICG* {dict incr counts clock_gate}
    default {dict incr counts logic}
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
puts $summary [format "cells %d, %.0f um2 (taps, fill and macros apart): %d flops, %d buffers, %d inverters,\
  %d clock gates, %d logic" $cell_count $cell_area [dict get $counts flop] [dict get $counts buffer] \
  [dict get $counts inverter] [dict get $counts clock_gate] [dict get $counts logic]]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $used / ([$core dx] / double($dbu) * [$core dy] / $dbu)}]]
dict for {flavour count} $flavours {
  puts $summary [format "flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}
close $summary
