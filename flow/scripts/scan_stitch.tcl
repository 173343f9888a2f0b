# Scan chains and port buffers on the placed database

set database $::env(TMOB_BUILD)/3_place.odb
source $::env(FLOW_SCRIPTS)/load.tcl
read_sdc $::env(TMOB_FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Flops by clock domain
# Each clock is followed from its port through buffers and clock gates to the flops. An
# inverter, a falling-edge flop or a flop that neither clock reaches stops the stage, since
# every chain shifts on rising edges of one clock and has no lockup latch.
proc domain_flops {port} {
  global block
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      switch -glob $master {
        SDFH* {lappend flops $inst}
        ICG* {lappend nets [[$inst findITerm GCLK] getNet]}
        BUF* {lappend nets [[$inst findITerm Y] getNet]}
        fakeram* {}
        default {error "scan_stitch: $port reaches [$inst getName] ($master)"}
      }
    }
  }
  return $flops
}

set domains {}
set reached 0
foreach clock {clk aclk} {
  dict set domains $clock [domain_flops $clock]
  incr reached [llength [dict get $domains $clock]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$reached != $scan_flops} {
  error "scan_stitch: the clocks reach $reached rising-edge scan flops of $scan_flops"
}

# Chains per domain
# aclk flops get chains of their own, and clk takes the rest, so that no chain mixes the
# two trees in shift.
set aclk_count [llength [dict get $domains aclk]]
set aclk_chains [expr {max(1, round($chain_count * double($aclk_count) / $scan_flops))}]
set first_chain [dict create clk 0 aclk [expr {$chain_count - $aclk_chains}]]
set chains_of [dict create clk [expr {$chain_count - $aclk_chains}] aclk $aclk_chains]

# Chain order
# The scan pins sit together on the south edge under the west channel. Each domain is cut
# into wedges of equal flop count around the middle of the pins, and each chain runs out
# along the west half of its wedge and back along the east half. Chains then start and end
# beside their pins. Within a leg the flops snake across the wedge in 5 um steps of radius.
set pin_x 0.0
set pin_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    set box [$bterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr pins
  }
}
set pin_x [expr {$pin_x / $pins}]
set pin_y [expr {$pin_y / $pins}]

proc polar {inst} {
  global dbu pin_x pin_y
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $pin_x}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pin_y}]
  return [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}

proc leg {flops outward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst angle radius
    set band [expr {int($radius / 5.0)}]
    set across [expr {$band % 2 ? -$angle : $angle}]
    lappend keyed [list $inst [expr {$outward ? $band : -$band}] $across]
  }
  return [lmap flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $flop 0}]
}

set chains {}
dict for {clock flops} $domains {
  set count [dict get $chains_of $clock]
  set sorted [lsort -real -decreasing -index 1 [lmap inst $flops {polar $inst}]]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {([llength $sorted] * ($index + 1)) / $count}]
    set wedge [lrange $sorted $start [expr {$end - 1}]]
    set half [expr {[llength $wedge] / 2}]
    set order [concat [leg [lrange $wedge 0 [expr {$half - 1}]] 1] [leg [lrange $wedge $half end] 0]]
    dict set chains [expr {[dict get $first_chain $clock] + $index}] [list $clock $order]
    set start $end
  }
}

# Stitching
# The scan flops come from the scan stage with SI looped back to their own QN. SDFH
# has only QN, so every hop inverts the shifted bit.
proc scan_net {name} {
  global block
  return [[$block findBTerm $name] getNet]
}

file mkdir $::env(TMOB_BUILD)/reports
set chain_file [open $::env(TMOB_BUILD)/reports/scan_chains.txt w]
puts $chain_file "# chain clock flops scan_in scan_out, then the flops from scan_in to scan_out"
set wire_length 0.0
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock order
  set previous [scan_net "scan_in\[$index\]"]
  set previous_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  puts $chain_file "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set box [$inst getBBox]
    set wire_length [expr {$wire_length + (abs([$box xMin] - [$previous_box xMin]) +
      abs([$box yMin] - [$previous_box yMin])) / double($dbu)}]
    set previous [[$inst findITerm QN] getNet]
    set previous_box $box
    puts $chain_file [string map {\\ ""} [$inst getName]]
  }

  # Chain end in place of the tie cell
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {![llength [$old_net getITerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "scan_stitch: chain %2d on %-4s %4d flops" $index $clock [llength $order]]
}
close $chain_file
puts [format "scan_stitch: %d flops on %d chains, %.0f um of scan wire by Manhattan estimate" \
  $scan_flops $chain_count $wire_length]

# Port buffers
# Every switching port meets one buffer, which keeps the outside load and slew off the
# edge registers. The clock ports are left to the tree and scan_en keeps its own tree.
buffer_ports -inputs -outputs
detailed_placement
check_placement -verbose

write_db $::env(TMOB_BUILD)/3_1_stitch.odb
