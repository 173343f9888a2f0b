# Banned cells out, ahead of the repair in the timing repair stage

source $::env(FLOW_SCRIPTS)/kit_swap.tcl

# Legalization of the new cells
# Every cell that the swap left is locked, so that only the new ones move.
set kit_eco_locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend kit_eco_locked $inst
  }
}
detailed_placement
foreach inst $kit_eco_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Slew repair on placement estimates
# On route-timing-4's final database, with every net's global route as the parasitics,
# repair_design stopped with RSZ-0074 ("found route to 1 pins, expected 3") on net9318, a net
# that the swap does not touch; on the same database without the swap it ran through, and a
# fresh global route of every net after the swap did not help. Until the cause is found, the
# kit-update ECO repairs slew and capacitance on the placement estimate with the updated
# kit's layer RC, and goes back to the global-route parasitics afterwards. The flavour-swap
# stage and sign-off judge slew on the extracted block.
# The global router's incremental mode stays open around the repair, so that the nets of the
# buffers it inserts get global routes. Without it (run kit-eco-3) eight of them got none, and
# the detailed route, which routes nets from their guides, left them without wires.
proc repair_design_with_scan_en {} {
  estimate_parasitics -placement
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  global_route -end_incremental
  estimate_parasitics -global_routing
}
