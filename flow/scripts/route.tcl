# Detailed route, fill, antenna check and supply connections

set database $::env(TMOB_BUILD)/5_1_grt.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set reports $::env(TMOB_BUILD)/reports
set_thread_count $::env(ROUTE_THREADS)

# Detailed route
# Signals stay below the M8 and M9 supply mesh. The passes are capped at 10: in run full-1
# the router was down to 18 M4 spacing markers after pass 6 and then spent 15 minutes on
# each further stubborn-tiles pass without clearing them, with its report and wires still
# unwritten. Markers left at the cap are in the report, for the repair stage after it.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $::env(TMOB_BUILD)/logs/5_route_maze.log \
  -droute_end_iter 10 -verbose 1
write_db $::env(TMOB_BUILD)/5_route_wires.odb

# Fill
# Every gap in every row gets a filler so that each n-well run reaches a tap. Each gap takes
# the flavour of its neighbours, so fillers of every flavour are offered. They go in after
# the router, and only the plain fillers, whose metal is the two rails: the decap cells
# carry M1 inside them, and placed ahead of the router they left 16,000 violations after
# its first pass, which then cleared at about 7,000 an hour.
set fillers {}
foreach vt $::env(KIT_VT) {
  set flavour [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# Antennas
# The kit's technology LEF has no antenna rules, so this must stay empty. A violation stops
# the stage, since the kit has no diode cell to repair it with.
set antenna_nets [check_antennas -report_file $reports/5_route_antennas.rpt]
if {$antenna_nets} {
  error "route: $antenna_nets nets break the antenna rules"
}

# Supply connections
# Cells added since the power grid (repair and tree buffers, fillers) get their VDD and VSS
# pins joined here, and any pin still without a supply net stops the stage.
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "route: $floating supply pins are on no net"
}

write_db $::env(TMOB_BUILD)/5_route.odb

set drc_count [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/5_route_drc.rpt]]]
set summary [open $reports/5_route_summary.rpt w]
puts $summary "router violations $drc_count"
puts $summary "antenna nets $antenna_nets"
close $summary
report_design_area
puts "route: $drc_count router violations, $antenna_nets antenna nets"
