# Damaged copy of the clock-tree database for the clock report's own test

set database $::env(DAMAGE_FROM)
source $::env(FLOW_SCRIPTS)/load.tcl
read_sdc $::env(TMOB_FUNC_SDC)

# Spill valid register clocked late
# Four buffers go in front of the clock pin of the register that captures l2_spill_valid,
# about 80 ps at the slow corner, past the 58.8 ps that a port register may stray.
set block [ord::get_db_block]
foreach endpoint [get_fanout -from [get_ports l2_spill_valid] -endpoints_only -flat] {
  set register [get_cells -of_objects $endpoint]
  if {[string match SDF* [get_property $register ref_name]]} break
}
set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
set flavour [string map {VT ""} [lindex $::env(KIT_VT) 0]]
for {set step 0} {$step < 4} {incr step} {
  insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
    -buffer_cell BUFx4_ASAP7_75t_$flavour -buffer_name skew_test_$step
}
puts "damaged: [get_full_name $register] clocked through four more buffers"

write_db $::env(DAMAGE_TO)
