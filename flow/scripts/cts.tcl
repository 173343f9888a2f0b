# Clock trees for clk and aclk, then timing repair against the built tree

set database $::env(TMOB_BUILD)/3_1_stitch.odb
source $::env(FLOW_SCRIPTS)/load.tcl
read_sdc $::env(TMOB_FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TMOB_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wire estimate
# Fitted to the extracted clock arrivals of run full-2 at its 8,132 registers. M5's own values
# put the estimate 33.0 ps late on average (7.5 ps standard deviation), and these 1.5 ps late
# (6.8 ps standard deviation). The extracted tree has 0.158 fF/um on average, and most of its
# long nets on M5 and M6.
set_wire_rc -clock -resistance 0.012 -capacitance 0.158

# SRAM clock pins
# The tree builder would give the 22 SRAMs a macro tree of their own, clocked well ahead of
# the flops. Their clock pins come off clk here and go onto the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Clock gate copies
# A gate that clocks a large or spread-out group (the spill and drain registers along the
# west edge, the signature banks) would sit above a deep tree of its own, which skews it
# against the rest and takes that depth out of its enable path. Its flops are cut into
# compact groups of at most 48, and at most 40 um across, by halving the longer side, and
# each group gets a copy of the gate at its centre, with the same clock, enable and scan
# enable. The extent matters as much as the count: in run full-2 a few groups of 48 or fewer
# flops spanned up to 145 um, and their leaf wires gave the worst clock-pin slew.
proc split_group {pins} {
  set xs [lmap pin $pins {lindex [centre [$pin getBBox]] 0}]
  set ys [lmap pin $pins {lindex [centre [$pin getBBox]] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= 48 && max($width, $height) <= 40.0} {
    return [list $pins]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [centre [$pin getBBox]] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lmap row [lrange $sorted 0 [expr {$half - 1}]] {lindex $row 0}]] \
                 [split_group [lmap row [lrange $sorted $half end] {lindex $row 0}]]]
}

set gates {}
foreach clock {clk aclk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
      lappend gates $inst
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set pins [lmap iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength [lsearch -all -inline -not -glob [lmap pin $pins {[[$pin getInst] getMaster] getName}] SDF*]]} {
    continue
  }
  set groups [split_group $pins]
  if {[llength $groups] == 1} continue
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_part_$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [lindex $groups $index] {
      $pin disconnect
      $pin connect $net
      lassign [centre [$pin getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [lindex $groups $index]]
    $copy setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "cts: $copies clock gate copies for [llength $gates] gates"
detailed_placement

# Trees
# Buffers come from the first flavour, as the flops do. The tree builder takes clock gates
# for macros and clusters them in fours across up to 84 um by default, which left long
# wires and 50 ps of spread between gates. They are clustered like registers instead.
set flavour [string map {VT ""} [lindex $::env(KIT_VT) 0]]
set clock_buffers [lmap size {4 8 12f} {string cat BUFx $size _ASAP7_75t_ $flavour}]
clock_tree_synthesis -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_size 10 -macro_clustering_max_diameter 40
detailed_placement

# Branch balance
# The tree builder balances the clock gates against each other only coarsely, so the groups
# below them, and the leaves of the ungated tree, arrive over a spread of 150 ps. Each group
# that is early against the 90th percentile of the group means at the slow corner gets a
# chain of small buffers in front of it, in two rounds, the second one with the buffer delay
# that the first one showed. A later clock on a gate also gives its enable path that much
# more time.
#
# A group is the registers below one clock gate, or those on one leaf buffer. Where a buffer
# drives registers and further tree buffers too, its registers form a group of their own
# and the chain goes in front of them alone: put in front of the buffer, it delayed the
# leaves below as well, which then came up to 60 ps late and launched the worst setup paths
# of runs full-2 and full-3. Where one group still sits below another (a gate below a gate),
# its count takes off the buffers already added above it.
proc clock_groups {} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set driver [[[[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet] getFirstOutput] getInst]
    set root $driver
    while {[string match BUF* [[$root getMaster] getName]]} {
      set above [[[$root findITerm A] getNet] getFirstOutput]
      if {$above eq "NULL"} break
      set root [$above getInst]
    }
    if {[string match ICG* [[$root getMaster] getName]]} {
      set head [$root getName]/CLK
    } elseif {[llength [lsearch -all -regexp [lmap iterm [[[$driver findITerm Y] getNet] getITerms] {
                [[$iterm getInst] getMaster] getName
              }] {^(BUF|INV|ICG)}]] > 1} {
      set head [$driver getName]/Y
    } else {
      set head [$driver getName]/A
    }
    dict lappend groups $head $pin
  }
  return $groups
}

proc group_means {groups} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set times {}
  dict for {pin corners} $arrivals {
    dict set times [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return [dict map {head pins} $groups {
    expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $times [get_full_name $pin]}]] / [llength $pins]}
  }]
}

proc heads_above {head heads} {
  global block
  set found {}
  set inst [$block findInst [file dirname $head]]
  while 1 {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    foreach pin {A CLK} {
      if {[dict exists $heads [$inst getName]/$pin]} {
        lappend found [$inst getName]/$pin
      }
    }
  }
  return $found
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_cell BUFx2_ASAP7_75t_$flavour
set groups [clock_groups]
set means [group_means $groups]
set above {}
dict for {head pins} $groups {
  dict set above $head [heads_above $head $groups]
}
set order [lsort -integer -index 1 [lmap head [dict keys $groups] {list $head [llength [dict get $above $head]]}]]
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
set step_delay 15.0
set added 0
foreach round {1 2} {
  set counts {}
  foreach row $order {
    set head [lindex $row 0]
    set shift 0
    foreach upper [dict get $above $head] {
      incr shift [dict get $counts $upper]
    }
    set count [expr {max(0, round(($target - [dict get $means $head]) / $step_delay) - $shift)}]
    dict set counts $head $count
    for {set step 0} {$step < $count} {incr step} {
      set pins [expr {[string match */Y $head] ? [dict get $groups $head] : [get_pins $head]}]
      insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $balance_cell \
        -buffer_name clock_balance
      incr added
    }
  }
  estimate_parasitics -placement
  set before $means
  set means [group_means $groups]
  if {$round == 1} {
    set shifts {}
    dict for {head mean} $means {
      set total [dict get $counts $head]
      foreach upper [dict get $above $head] {
        incr total [dict get $counts $upper]
      }
      if {$total > 0} {
        lappend shifts [expr {($mean - [dict get $before $head]) / $total}]
      }
    }
    set step_delay [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
  }
  set sorted [lsort -real [dict values $means]]
  puts [format "cts: balance round %d, %d buffers, %.1f ps each, group means %.1f to %.1f ps against %.1f" \
    $round $added $step_delay [lindex $sorted 0] [lindex $sorted end] $target]
}
detailed_placement

# SRAMs onto the register tree
# Each SRAM gets a BUFx12f of its own, driven from a net of the ungated tree and placed
# beside the buffer that it shares its input with, so that the wire to the SRAM pin hangs
# on it alone. We take the net whose arrival at the slow corner, plus the new buffer's
# delay, comes nearest the registers' mean less a lead, at a cost of 0.5 ps for each um
# from the SRAM's clock pin. The delay is taken as 30 ps for a first choice, and then as
# measured on it for a second one.
#
# The lead moves time from the SRAM inputs to the read paths. With the SRAMs on the mean,
# the tag reads into P2 kept under 70 ps against the 80 ps margin for slow SRAMs, and their
# inputs over 110 ps against 15. The data SRAMs read with 700 ps to spare, and their inputs
# need hold buffers, so a smaller lead serves them.
estimate_parasitics -placement
set sram_lead {fakeram7_128x64 70.0 fakeram_256x64 40.0}
set register_mean [mean_clock_arrival clk slow]

proc arrival {pin} {
  sta::worst_slack_cmd max
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]]
}

set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    lappend taps [list [$iterm getInst] [arrival [get_pins [[$iterm getInst] getName]/A]]]
    lappend nets [[[$iterm getInst] findITerm Y] getNet]
  }
}

proc best_tap {pin delay} {
  global taps register_mean sram_lead
  set target [expr {$register_mean - [dict get $sram_lead [[[$pin getInst] getMaster] getName]]}]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap inst arrival
    lassign [centre [$inst getBBox]] x y
    set cost [expr {abs($arrival + $delay - $target) + 0.5 * (abs($x - $pin_x) + abs($y - $pin_y))}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

proc hang {buffer tap} {
  lassign $tap inst
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[$inst findITerm A] getNet]
  $buffer setPlacementStatus PLACED
  $buffer setLocation {*}[$inst getLocation]
}

set sram_buffers {}
set index 0
foreach pin $sram_clock_pins {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set tap [best_tap $pin 30.0]
  hang $buffer $tap
  lappend sram_buffers [list $pin $buffer $tap]
  incr index
}
detailed_placement
estimate_parasitics -placement
foreach row $sram_buffers {
  lassign $row pin buffer tap
  set delay [expr {[arrival [get_pins [[$pin getInst] getName]/clk]] - [lindex $tap 1]}]
  hang $buffer [best_tap $pin $delay]
}
detailed_placement
estimate_parasitics -placement
foreach row $sram_buffers {
  lassign $row pin
  puts [format "cts: %s clocked %+.1f ps from the register mean" [[$pin getInst] getName] \
    [expr {[arrival [get_pins [[$pin getInst] getName]/clk]] - $register_mean}]]
}

# Balance aclk to clk
# aclk is timed synchronously with clk, and its tree of about a hundred flops is far
# shallower. A chain of buffers goes in at its root, running north from the port, long
# enough to bring its mean arrival at the slow corner onto that of clk.
set delay_cell BUFx4_ASAP7_75t_$flavour
set port_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
lassign [centre $port_box] port_x port_y
set target [mean_clock_arrival clk slow]
set start [mean_clock_arrival aclk slow]
puts [format "cts: mean arrival of clk %.1f ps, of aclk %.1f ps" $target $start]

# insert_buffer adds a number to the name it is given, so the end of the chain is found by
# walking it from the port.
proc delay_buffer {step} {
  global block delay_cell port_x port_y
  set net [[$block findBTerm aclk] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match aclk_delay_* [$inst getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $delay_cell \
    -location [list $port_x [expr {$port_y + 2.0 + 1.5 * $step}]] -buffer_name aclk_delay_$step
}

delay_buffer 0
estimate_parasitics -placement
set buffer_delay [expr {[mean_clock_arrival aclk slow] - $start}]
set count [expr {max(1, round(($target - $start) / $buffer_delay))}]
for {set step 1} {$step < $count} {incr step} {
  delay_buffer $step
}
estimate_parasitics -placement
puts [format "cts: %d buffers of %.1f ps at the aclk root, aclk now %+.1f ps from clk" $count $buffer_delay \
  [expr {[mean_clock_arrival aclk slow] - $target}]]
detailed_placement

# Scan reorder by clock leaf
# A hop between flops on different branches sees their skew and the derates on both
# branches, and at the stitch order the hold repair put a buffer on most hops. Within each
# chain the flops are now grouped by the buffer or gate that clocks them, the groups kept in
# the order of their mean place along the chain, so that most hops share all of their clock
# path but the last wire. Each chain keeps its flops, its ends and its ports.
proc clock_driver {flop} {
  return [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

set chain_clocks {}
foreach line [split [exec cat $reports/scan_chains.txt] "\n"] {
  if {[regexp {^chain (\d+) (\w+) } $line -> index clock]} {
    dict set chain_clocks $index $clock
  }
}
set chain_file [open $reports/scan_chains.txt w]
puts $chain_file "# chain clock flops scan_in scan_out, then the flops from scan_in to scan_out"
set hops_before 0
set hops_after 0
for {set index 0} {$index < 16} {incr index} {
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffer [[lindex [$head getITerms] 0] getInst]
  set head [[$buffer findITerm Y] getNet]
  set flops {}
  set net $head
  while {[set load [scan_load $net]] ne ""} {
    lappend flops [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }
  set tail ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        [llength [[[$inst findITerm Y] getNet] getBTerms]]} {
      set tail $iterm
    }
  }

  set groups {}
  set position 0
  foreach flop $flops {
    dict lappend groups [clock_driver $flop] [list $position $flop]
    incr position
  }
  set ranked {}
  dict for {driver members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    lappend ranked [list $mean [lmap member $members {lindex $member 1}]]
  }
  set order [concat {*}[lmap group [lsort -real -index 0 $ranked] {lindex $group 1}]]

  set previous $head
  set previous_driver ""
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {[clock_driver $flop] ne $previous_driver} {
      incr hops_after
    }
    set previous_driver [clock_driver $flop]
  }
  $tail disconnect
  $tail connect $previous
  set previous_driver ""
  foreach flop $flops {
    if {[clock_driver $flop] ne $previous_driver} {
      incr hops_before
    }
    set previous_driver [clock_driver $flop]
  }

  puts $chain_file "chain $index [dict get $chain_clocks $index] [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach flop $order {
    puts $chain_file [string map {\\ ""} [$flop getName]]
  }
}
close $chain_file
puts "cts: scan chains regrouped, hops between clock branches $hops_before before and $hops_after after"

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(TMOB_FUNC_SDC)
set_propagated_clock [all_clocks]

# SRAM budget for repair, as at placement
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.40 $sram_cells
set_timing_derate -cell_check -late 1.40 $sram_cells
set_max_fanout 24 [current_design]

# Repair
# Setup is worst at the slow corner and hold at the fast one. The hold margin covers the
# step from placement estimates to extracted wires.
estimate_parasitics -placement
repair_design_with_scan_en
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
repair_hold_with_scan_en $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose

write_db $::env(TMOB_BUILD)/4_cts.odb

# Reports at the sign-off derates
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells
estimate_parasitics -placement
set stage 4_cts
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
set clock_report $reports/4_cts_clock.rpt
source $::env(TMOB_CLOCK_REPORT)
puts [exec cat $reports/4_cts_summary.rpt $reports/4_cts_clock.rpt]
