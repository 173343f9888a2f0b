# Timing of a routed database in one mode at one corner, with only that corner's Liberty loaded
#
# Environment: MODE_DATABASE (odb), MODE_SPEF (its extraction), MODE_NAME (func, shift or
# view), MODE_CORNER (slow or fast), MODE_REPORT (file to write), MODE_SETUP_TARGET and
# MODE_HOLD_TARGET (ps, for the counts of endpoints under them), and optionally MODE_PORTS, a
# file for the worst hold slack of the paths from each input port.
#
# The view mode is the functional one without the ports' driving cells, as the hand-off
# views are written (flow/scripts/views.tcl): ideal input edges.
#
# Shift mode holds scan_en at 1. OpenSTA then passes no clock edge through a clock gate whose
# SE pin is at 1, so every register behind one of the 163 clock gates is left untimed (a
# scratch session on the floorplan database: "No paths found" to or from such a register in
# shift mode, against timed paths in functional mode). The shift mode here therefore holds
# the scan flops' SE pins at 1 in place of the port, and leaves the clock gates' SE pins free,
# which lets the clock through them as in the functional mode. The other loads of scan_en
# (the SRAM enables) are then free too, which adds paths and takes no slack away from the
# ones that the port's case analysis keeps.

set corner $::env(MODE_CORNER)
set mode $::env(MODE_NAME)
set letters [dict get {slow SS fast FF} $corner]
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

read_db $::env(MODE_DATABASE)
foreach vt $::env(KIT_VT) {
  foreach name $::env(KIT_LIBS) {
    read_liberty $::env(KIT_LIB_DIR)/[string map [list VT $vt CORNER $letters] $name]
  }
}
foreach lib $::env(KIT_MACRO_LIBS) {
  read_liberty $lib
}
read_spef $::env(MODE_SPEF)
set ::clock_tree_built 1

switch $mode {
  func {
    read_sdc $::env(TMOB_FUNC_SDC)
  }
  view {
    set source [open $::env(TMOB_FUNC_SDC)]
    set copy [file rootname $::env(MODE_REPORT)].sdc
    set file [open $copy w]
    foreach line [split [read $source] "\n"] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $file $line
      }
    }
    close $source
    close $file
    read_sdc $copy
  }
  shift {
    set source [open $::env(TMOB_SHIFT_SDC)]
    set text [read $source]
    close $source
    set line {set_case_analysis 1 [get_ports scan_en]}
    if {[string first $line $text] < 0} {
      error "mode_timing: the shift constraints no longer hold scan_en by '$line'"
    }
    set copy [file rootname $::env(MODE_REPORT)].sdc
    set file [open $copy w]
    puts $file [string map [list $line \
      {set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SE"]}] $text]
    close $file
    read_sdc $copy
  }
  default {
    error "mode_timing: unknown mode $mode"
  }
}
set_propagated_clock [all_clocks]

set setup_target $::env(MODE_SETUP_TARGET)
set hold_target $::env(MODE_HOLD_TARGET)
set report [open $::env(MODE_REPORT) w]
foreach side {max min} word {setup hold} target [list $setup_target $hold_target] {
  set worst [worst_slack -$side]
  set under [find_timing_paths -path_delay $side -slack_max [expr {$target - 1e-3}] \
    -group_path_count 100000 -endpoint_path_count 1]
  puts $report [format "mode_timing: %s %s %s WNS %.1f ps, %d endpoints under %s ps" $mode $corner $word \
    $worst [llength $under] $target]
  foreach path_end [lrange $under 0 19] {
    puts $report [format "mode_timing:   %s %s %.1f ps from %s" $word [get_full_name [$path_end pin]] \
      [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
  }
}
close $report
if {[info exists ::env(MODE_PORTS)]} {
  source $::env(FLOW_SCRIPTS)/port_report.tcl
  write_port_holds $::env(MODE_PORTS) "input port, worst hold slack in ps of the paths from it,\
    $mode mode at $corner"
}
report_checks -path_delay max -group_path_count 1 -digits 1 >> $::env(MODE_REPORT)
report_checks -path_delay min -group_path_count 1 -digits 1 >> $::env(MODE_REPORT)
puts [exec grep "^mode_timing:" $::env(MODE_REPORT)]
