# Design, kit views, corners and estimates, shared by every stage
# A stage sets either netlist (a Verilog file) or database (an odb) before sourcing this.

set_thread_count $::env(NUM_CORES)

# Timing groups on output pins in the kit's Liberty, harmless and repeated thousands of times
suppress_message STA 1212

# Technology and cells
if {[info exists netlist]} {
  read_lef $::env(KIT_TECH_LEF)
  foreach vt $::env(KIT_VT) {
    read_lef [string map [list TAG [string map {VT ""} $vt]] $::env(KIT_CELL_LEF)]
  }
  foreach lef $::env(KIT_MACRO_LEFS) {
    read_lef $lef
  }
} else {
  read_db $database
}

# Corners
# Setup is repaired at the slow corner and hold at both. The SRAMs have one typical view,
# which serves at both corners.
define_corners slow fast
foreach corner {slow fast} letters {SS FF} {
  foreach vt $::env(KIT_VT) {
    foreach name $::env(KIT_LIBS) {
      read_liberty -corner $corner $::env(KIT_LIB_DIR)/[string map [list VT $vt CORNER $letters] $name]
    }
  }
  foreach lib $::env(KIT_MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}

if {[info exists netlist]} {
  read_verilog $netlist
  link_design tmob
}

# Cells left to the tools
foreach pattern $::env(KIT_DONT_USE) {
  set_dont_use [get_lib_cells */$pattern]
}

# Layer RC
foreach {layer resistance capacitance} $::env(KIT_LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {layer resistance} $::env(KIT_POWER_LAYER_R) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
foreach {via resistance} $::env(KIT_VIA_RC) {
  set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $::env(KIT_SIGNAL_RC) 0] -capacitance [lindex $::env(KIT_SIGNAL_RC) 1]
set_wire_rc -clock -resistance [lindex $::env(KIT_CLOCK_RC) 0] -capacitance [lindex $::env(KIT_CLOCK_RC) 1]

# Design repair with scan_en free
# The functional SDC holds scan_en low, and repair leaves a constant net alone. Every stage
# releases it for repair, because the tree builder's clock-gate copies join the scan enable
# nets after placement (run full-2: 246 scan enable pins over the slew limit, up to 889 ps).
proc repair_design_with_scan_en {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# Hold repair with scan_en free
# With scan_en held low, the kit's SI hold checks that are conditioned on SE are off, and so
# are the paths from scan_en itself. Hold is repaired with scan_en free, so that every scan
# hop also meets the checks that shift mode applies. The clock tree, edges, uncertainty and
# derates are those of shift mode, and a hold check does not see the period.
proc repair_hold_with_scan_en {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}
