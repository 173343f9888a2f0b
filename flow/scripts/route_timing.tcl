# Timing repair on the routed block
# Repair reads parasitics extracted from the routed wires, since global-route estimates
# were 33 ps optimistic in run full-2. Only the nets of moved, resized or added cells are
# routed again, around the wires that stay.

set database $::env(TMOB_BUILD)/5_2_route_repair.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set build $::env(TMOB_BUILD)
set reports $build/reports

# Global routes
# Repair takes the extracted values for the nets as routed and global-route estimates for
# the nets that it changes, so the global router's state is built again first.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 50

# Parasitics and constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/5_3_route_timing_in.spef
read_spef -corner slow $build/5_3_route_timing_in.spef
read_spef -corner fast $build/5_3_route_timing_in.spef
set ::clock_tree_built 1
read_sdc $::env(TMOB_FUNC_SDC)
set_propagated_clock [all_clocks]

set stage 5_3_route_timing_before
source $::env(FLOW_SCRIPTS)/timing_summary.tcl

# Cells before repair
# Fillers come out first, so that new and resized cells can be legalized, and go back after.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Electrical repair
global_route -start_incremental
repair_design_with_scan_en

# Clock pin slew
# Sign-off allows 60 ps at a register's clock pin at the typical corner, which came to
# about 65 ps at the slow corner in run full-2, where one leaf wire gave 73 ps. A buffer
# beside the far pins of such a leaf takes them off the long wire.
set clock_slew_limit 58.0
set clock_buffer BUFx12f_ASAP7_75t_[string map {VT ""} [lindex $::env(KIT_VT) 0]]
set late_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $clock_slew_limit} {
    set net [get_nets -of_objects $pin]
    dict lappend late_pins [get_full_name $net] $pin
  }
}
dict for {name pins} $late_pins {
  insert_buffer -net [get_nets $name] -load_pins $pins -buffer_cell $clock_buffer \
    -buffer_name clock_slew
}
puts "route_timing: [dict size $late_pins] clock nets over $clock_slew_limit ps at a register pin"

# Setup and hold
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Nets to route again: every net on a cell that is new, moved, turned or resized
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_timing: $changed cells changed, [dict size $nets] nets to route again"
global_route -end_incremental

# Detailed route of the changed nets
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/5_3_route_timing_drc.rpt -droute_end_iter 10 -verbose 1

# Fill and supplies, as after the first route
set fillers {}
foreach vt $::env(KIT_VT) {
  set flavour [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

set antenna_nets [check_antennas -report_file $reports/5_3_route_timing_antennas.rpt]
if {$antenna_nets} {
  error "route_timing: $antenna_nets nets break the antenna rules"
}

write_db $build/5_3_route_timing.odb

set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/5_3_route_timing_drc.rpt]]]
set summary [open $reports/5_3_route_timing_summary.rpt w]
puts $summary "cells changed $changed"
puts $summary "nets routed again [dict size $nets]"
puts $summary "router violations $drc_count"
close $summary
puts "route_timing: $changed cells changed, $drc_count router violations"
