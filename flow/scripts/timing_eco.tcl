# Timing repair on the routed block, on extracted parasitics, with a reroute of the nets it changes

set build $::env(TMOB_BUILD)
set reports $build/reports
set session_start [clock seconds]

# The stage's name, its input and an optional script of edits come from the Makefile, so that
# the kit-update ECO runs the same steps on the frozen block.
# TIMING_ECO_FROM_PLACED=1 starts from the repaired database that the stage writes ahead of its
# detailed route, and so runs the route and the checks after it again without the repair.
set eco_name $::env(ECO_STAGE)
set from_placed [expr {[info exists ::env(TIMING_ECO_FROM_PLACED)] && $::env(TIMING_ECO_FROM_PLACED)}]
set database [expr {$from_placed ? "$build/${eco_name}_placed.odb" : $::env(ECO_INPUT)}]
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
# Register clock pin slew limit at the slow corner
# Sign-off's limit is 60 ps at the typical corner. On run full-4's leaves, whose slew the wire
# sets, the slow corner read 1.09 times the typical one (85.9 against 79.1 ps), so 60 ps at the
# slow corner stands for about 55 ps at the typical one.
set clock_slew_limit $::env(TIMING_ECO_CLOCK_SLEW)

# Parasitics and constraints
# Extraction rewrites the wire of every net in the database and drops the router's patches,
# so each database is extracted in an OpenROAD session of its own and only the SPEF is read
# here. The kit has one set of extraction rules, so the same SPEF serves both corners.
proc read_parasitics {database spef} {
  exec [info nameofexecutable] -no_init -exit << [join [list \
    "set_thread_count $::env(NUM_CORES)" \
    "read_db $database" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)" \
    "write_spef $spef"] "\n"] >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  read_sdc $::env(TMOB_FUNC_SDC)
  set_propagated_clock [all_clocks]
}

proc clock_slew {pin} {
  set keys(-corner) slow
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
    }
  }
  return $worst
}

proc figures {} {
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[clock_slew $pin] > $::clock_slew_limit} {
      incr over
    }
  }
  set failing [find_timing_paths -corner slow -path_delay max -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  return [list \
    "slow setup WNS ps" [format %.1f [worst_slack -corner slow -max]] \
    "slow setup TNS ps" [format %.1f [total_negative_slack -corner slow -max]] \
    "slow setup failing endpoints" [llength $failing] \
    "slow hold WNS ps" [format %.1f [worst_slack -corner slow -min]] \
    "fast hold WNS ps" [format %.1f [worst_slack -corner fast -min]] \
    "max slew violations" [sta::max_slew_violation_count] \
    "max capacitance violations" [sta::max_capacitance_violation_count] \
    "register clock pins over $::clock_slew_limit ps" $over]
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc describe {states name} {
  if {![dict exists $states $name]} {
    return -
  }
  lassign [dict get $states $name] master x y orient
  return [format "%s %.3f %.3f %s" $master [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $orient]
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

set fillers {}
foreach vt $::env(KIT_VT) {
  set flavour [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

if {!$from_placed} {
  # Fillers out
  # The fillers leave room for new and resized cells, and go back after the route.
  remove_fillers

  set before_spef $build/${eco_name}_before.spef
  read_parasitics $database $before_spef
  set before [figures]
  dict for {name value} $before {
    puts "timing_eco: before, $name $value"
  }

  set cells_before [cell_states $block]
  set pins_before [net_pins $block]

  # Global routes
  # The global router takes up the routed block's guides, so that -end_incremental routes only
  # the nets that lose their wires below.
  if {![grt::have_routes]} {
    error "timing_eco: $database has no global route guides"
  }
  global_route -start_incremental

  # Edits ahead of repair
  if {$::env(ECO_EDIT_SCRIPT) ne ""} {
    source $::env(ECO_EDIT_SCRIPT)
  }

  # SRAMs at the sign-off derate
  # The placement budget (1.40) would make repair chase read paths that sign-off passes, and
  # every cell it touches here is a routed cell changed; the read margin stays a plan figure.
  set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
  set_timing_derate -cell_delay -late 1.10 $sram_cells
  set_timing_derate -cell_check -late 1.10 $sram_cells

  # Register clock pins
  # A leaf whose register clock pins are over the limit is split in two: its loads are halved
  # across the longer side of their box, the half nearer the buffer stays, and a copy of the
  # buffer on the same parent net drives the other half from its centre. In run full-4 the
  # three worst leaves each drove nine flops over up to 105 um of wire, whose resistance set
  # the slew; a larger buffer leaves that part as it is. Both halves keep one buffer stage, so
  # the insertion delay stays close to that of the other leaves. A leaf left over the limit
  # after its split is reported.
  set late_leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[clock_slew $pin] <= $clock_slew_limit} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "timing_eco: clock pin [get_full_name $pin] over $clock_slew_limit ps has no single driving pin, left as it is"
      continue
    }
    dict lappend late_leaves $net $pin
  }
  set split_count 0
  dict for {net pins} $late_leaves {
    set leaf [sta::sta_to_db_net $net]
    set driver_pin [get_pins -of_objects $net -filter "direction == output"]
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
      puts "timing_eco: leaf [$leaf getName] is driven by [$driver getName] [$master getName], not a buffer, left as it is"
      continue
    }
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {clock_slew $pin}]]
    set input [$driver findITerm A]
    set parent [$input getNet]
    set loads {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    lassign [$driver getLocation] driver_x driver_y
    set centres {}
    foreach group $groups {
      set cx [expr {round(double([::tcl::mathop::+ 0 {*}[lmap load $group {lindex $load 1}]]) / [llength $group])}]
      set cy [expr {round(double([::tcl::mathop::+ 0 {*}[lmap load $group {lindex $load 2}]]) / [llength $group])}]
      lappend centres [list $cx $cy [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]]
    }
    set moved [expr {[lindex $centres 0 2] <= [lindex $centres 1 2] ? 1 : 0}]
    lassign [lindex $centres $moved] cx cy
    set clone_name [$driver getName]_split
    set clone [odb::dbInst_create $block $master $clone_name]
    set branch [odb::dbNet_create $block [$leaf getName]_split]
    $branch setSigType CLOCK
    if {[$leaf getNonDefaultRule] ne "NULL"} {
      $branch setNonDefaultRule [$leaf getNonDefaultRule]
    }
    $clone setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $parent
    [$clone findITerm Y] connect $branch
    foreach load [lindex $groups $moved] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    incr split_count
    puts [format "timing_eco: leaf %s split, %d of its %d loads to %s at %.2f %.2f um (worst clock pin before %.1f ps)" \
      [$leaf getName] [llength [lindex $groups $moved]] [llength $loads] $clone_name \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $worst]
  }
  puts "timing_eco: $split_count clock leaves split"

  # Parasitics from the global route
  # After an edit script that changes much of the block (ECO_PARASITICS=global_route), every
  # net takes the global router's estimate for the repair, as at the global-route stage, and
  # the resizer routes its own changes. The incremental route starts again for legalization.
  if {$::env(ECO_PARASITICS) eq "global_route"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  }

  # Setup, sizing before buffering
  # The margin covers the step from global-route estimates on the changed nets to their
  # extracted wires.
  set setup_margin $::env(TIMING_ECO_SETUP_MARGIN)
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100

  # Hold at both corners
  set hold_margin $::env(TIMING_ECO_HOLD_MARGIN)
  repair_hold_with_scan_en $hold_margin

  # Slew and capacitance
  repair_design_with_scan_en

  # Legalization of new and changed cells
  if {$::env(ECO_PARASITICS) eq "global_route"} {
    global_route -start_incremental
  }
  # Every cell that repair left as it was is locked, so that only the others move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Changed cells
  set cells_after [cell_states $block]
  set changes {added {} removed {} resized {} moved {}}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $cells_before $name] master x y orient
    lassign $state new_master new_x new_y new_orient
    if {$master ne $new_master} {
      dict lappend changes resized $name
    }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      dict lappend changes removed $name
    }
  }

  set file [open $reports/${eco_name}_changes.rpt w]
  puts $file "# change, instance, then master, place in um and orientation before and after"
  foreach kind {added removed resized moved} {
    foreach name [dict get $changes $kind] {
      puts $file "$kind $name [describe $cells_before $name] -> [describe $cells_after $name]"
    }
  }
  close $file

  # Nets to route again
  # Every net whose pins changed, and every net on a new, resized or moved cell, loses its
  # wires and gets a new global route.
  set pins_after [net_pins $block]
  set nets {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  set changed [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $pins_after [$net getName]]} {
        dict set nets [$net getName] 1
      }
    }
  }

  # Whole detailed route
  # With ECO_ROUTE=all every signal net loses its wires and keeps its global route. On run
  # full-4 the router, given the old wires, routes only the new nets in its first three
  # passes and holds every old wire fixed, so markers beside old wires wait for pass 3. Twice
  # it also stopped with DRT-1231 on the scan enable pin of a flop that no change touched, and
  # each restart cost a 30-minute pass. From the guides alone it routed the block clean in six
  # passes (run full-4).
  if {$::env(ECO_ROUTE) eq "all"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "timing_eco: [dict size $nets] nets lose their wires"

  write_db $build/${eco_name}_placed.odb
  set record $before
  foreach kind {added removed resized moved} {
    dict set record "cells $kind" [llength [dict get $changes $kind]]
  }
  dict set record "repair s" [expr {[clock seconds] - $session_start}]
  set file [open $reports/${eco_name}_repair.rpt w]
  dict for {name value} $record {
    puts $file [list $name $value]
  }
  close $file
}

set file [open $reports/${eco_name}_repair.rpt]
set record [read $file]
close $file
set phase_start [expr {$from_placed ? $session_start : [clock seconds]}]

# Detailed route
# The router can stop with DRT-1231 on a pin whose net kept its wires. That net loses its
# wires too, and the router starts again.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr rerouted
  }
}
puts "timing_eco: routing $rerouted nets"
set route_start [clock seconds]
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Router gcells
# The router's first pass covers every gcell of the die however few nets it routes. On a
# copy of run full-2 (237 nets) it had passed 13.8 GB before a tenth of that pass at the
# global router's gcells. TIMING_ECO_GCELL_SCALE=N makes its gcells N times as wide for
# this route only: at 4 it peaked at 14.2 GB, but each pass took an hour on 4 threads and
# two passes still left 1,509 markers. The global router's grid goes back afterwards.
set gcell_scale [expr {[info exists ::env(TIMING_ECO_GCELL_SCALE)] ? $::env(TIMING_ECO_GCELL_SCALE) : 1}]
set grid [$block getGCellGrid]
set grid_x [$grid getGridPatternX 0]
set grid_y [$grid getGridPatternY 0]
if {$gcell_scale > 1} {
  $grid resetGrid
  foreach axis {X Y} pattern [list $grid_x $grid_y] {
    lassign $pattern origin count step
    $grid addGridPattern$axis $origin [expr {($count + $gcell_scale - 1) / $gcell_scale}] [expr {$step * $gcell_scale}]
  }
}

set attempt 1
while {[catch {tee -variable route_log [list detailed_route -output_drc $reports/${eco_name}_drc.rpt \
                 -droute_end_iter 10 -verbose 1]} message]} {
  set stuck {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend stuck [$net getName]
    }
  }
  if {![llength $stuck] || [incr attempt] > 4} {
    error $message
  }
  incr rerouted [llength $stuck]
  puts "timing_eco: router stopped on pins without access, [llength $stuck] more nets lose their wires: $stuck"
}
if {$gcell_scale > 1} {
  $grid resetGrid
  $grid addGridPatternX {*}$grid_x
  $grid addGridPatternY {*}$grid_y
}
set route_seconds [expr {[clock seconds] - $route_start}]

# Fill
filler_placement $fillers
check_placement -verbose

# Antennas
# The kit's technology LEF has no antenna rules, so this must stay empty.
set antenna_nets [check_antennas -report_file $reports/${eco_name}_antennas.rpt]
if {$antenna_nets} {
  error "timing_eco: $antenna_nets nets break the antenna rules"
}

# Supply connections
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
  error "timing_eco: $floating supply pins are on no net"
}

write_db $build/${eco_name}.odb

# Markers
set markers {}
if {[file exists $reports/${eco_name}_drc.rpt]} {
  set type ""
  set srcs ""
  foreach line [split [exec cat $reports/${eco_name}_drc.rpt] "\n"] {
    if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} continue
    if {[regexp {^\s*srcs:\s*(.*\S)} $line -> srcs]} continue
    if {[regexp {^\s*bbox = (.*\S)} $line -> box]} {
      lappend markers "$type $box $srcs"
    }
  }
}
foreach marker $markers {
  puts "timing_eco: marker left, $marker"
}

# Timing after the route
read_parasitics $build/${eco_name}.odb $build/${eco_name}.spef
set after [figures]
set stage $eco_name
source $::env(FLOW_SCRIPTS)/timing_summary.tcl

set summary [open $reports/${eco_name}_summary.rpt a]
puts $summary [format "%-40s %10s %10s" "timing repair on the routed block" before after]
dict for {name value} $after {
  puts $summary [format "%-40s %10s %10s" $name [dict get $record $name] $value]
}
foreach kind {added removed resized moved} {
  puts $summary "cells $kind [dict get $record "cells $kind"]"
}
puts $summary "nets routed again $rerouted"
puts $summary "router markers left [llength $markers]"
foreach marker $markers {
  puts $summary "  $marker"
}
puts $summary [format "run time %d s: repair %d s, detailed route %d s" \
  [expr {[dict get $record "repair s"] + [clock seconds] - $phase_start}] [dict get $record "repair s"] \
  $route_seconds]
close $summary
puts [exec cat $reports/${eco_name}_summary.rpt]
