# Liberty view of the routed block at one corner (VIEW_CORNER)
# Only that corner's Liberty is loaded, so the view takes its own clock-to-output times.

set corner $::env(VIEW_CORNER)
set letters [dict get {slow SS fast FF} $corner]
set views $::env(TMOB_BUILD)/views
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

read_db $::env(TMOB_BUILD)/6_final.odb
foreach vt $::env(KIT_VT) {
  foreach name $::env(KIT_LIBS) {
    read_liberty $::env(KIT_LIB_DIR)/[string map [list VT $vt CORNER $letters] $name]
  }
}
foreach lib $::env(KIT_MACRO_LIBS) {
  read_liberty $lib
}

# Constraints without port drivers
# write_timing_model folds a port's driving cell into every arc from it, the clock ports
# included, which would hide about 25 ps of hold from the level above. The drivers are left
# out of a run-time copy of the functional SDC.
set source [open $::env(TMOB_FUNC_SDC)]
set copy [open $views/tmob_func_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

read_spef $::env(TMOB_BUILD)/6_final.spef
set ::clock_tree_built 1
read_sdc $views/tmob_func_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name tmob_$corner -cell_name tmob $views/tmob_$corner.lib
report_checks -path_delay min_max -digits 1 > $views/tmob_$corner.paths.rpt

# Hold at every input port, with the view's ideal input edges: the worst hold slack of the
# paths that start at each port, for the level above, whose driver must bring what is missing.
# A port with no timed path is written as such.
source $::env(FLOW_SCRIPTS)/port_report.tcl
write_port_holds $views/tmob_$corner.ports.rpt "Written by flow/scripts/views.tcl: input port, worst hold\
  slack in ps of the paths from it at the $corner corner, ideal input edges"
