# Scan flops in place of plain ones, before the floorplan sizes the core

set netlist $::env(TMOB_BUILD)/1_synth.v
source $::env(FLOW_SCRIPTS)/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
array set twin $::env(KIT_SCAN_TWINS)

# Swap every flop for its scan twin
# odb can't swap masters whose pins differ, so each flop is rebuilt under its own name.
# SI is looped back to the flop's own QN until the chains are stitched after placement,
# so that no input floats and the stitch has only to move SI.
set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} continue
  if {![info exists twin($base)]} {
    if {[regexp {^(DFF|DHL|DLL)} $base]} {
      error "scan: $master_name ([$flop getName]) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster $twin($base)_ASAP7_75t_$flavour]
  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "scan: $name has nothing on $pin"
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped for scan twins"

write_db $::env(TMOB_BUILD)/2_1_scan.odb
