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
