# Damaged copy of a placed database for the floorplan check's own test

read_db $::env(DAMAGE_FROM)
set block [ord::get_db_block]

# Column A macro turned back to R0, so its pins face the west channel's edge
set macro [$block findInst {u_data_array.g_bank\[0\].g_word\[0\].u_data_sram.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# Spill valid moved from the west edge to the north edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm l2_spill_valid] getBPins] {
  odb::dbBPin_destroy $bpin
}
place_pin -pin_name l2_spill_valid -layer M5 \
  -location [list [expr {[$die xCenter] / 1000.0}] [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.024 0.4} -force_to_die_boundary

write_db $::env(DAMAGE_TO)
