# Flavour swaps on the routed block, after the timing repair stage
#
# The kit draws each cell in three flavours (SLVT, LVT and RVT) on one footprint: their LEF
# macros differ only in the threshold-implant obstruction layers, and pins and obstructions on
# every routing layer are the same. A swap between flavours therefore keeps every wire and via
# as it is, and the extraction of the routed block still holds. This stage closes what the
# timing repair stage's route left, by such swaps alone and with no route:
#   setup endpoints at SS, by a faster flavour on a cell of the path;
#   hold endpoints at SS and FF, by a slower flavour on the launch flop or a data-path cell;
#   SRAM read paths under design review 10's margin, by a faster flavour on a cell of the path;
#   pins over the slew limit, by a faster flavour on their driver;
#   register clock pins over the limit, by a faster flavour on their leaf buffer.
# A swap stays only if the figure it was made for improves, no other pin of the cell falls
# below the margins (or below its own slack, where that was already under them), the block's
# worst setup and hold slack stay as they were or reach the margins, and the counts of slew and
# capacitance violations do not grow. Each swap is checked for equal pin and routing-layer
# geometry before it is made.

set build $::env(TMOB_BUILD)
set reports $build/reports
set eco_name $::env(ECO_STAGE)
set stage_name $::env(SWAP_STAGE)
set session_start [clock seconds]
set database $build/${eco_name}.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]

# Parasitics and constraints
# The timing repair stage extracted its routed database into its SPEF in a session of its own;
# the swaps leave every wire as it is, so that SPEF serves here at both corners.
set spef $build/${eco_name}.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
  error "flavour_swap: $spef is missing or older than $database"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(TMOB_FUNC_SDC)
set_propagated_clock [all_clocks]

set setup_margin $::env(FLAVOUR_SWAP_SETUP_MARGIN)
set hold_margin $::env(FLAVOUR_SWAP_HOLD_MARGIN)
set sram_margin $::env(FLAVOUR_SWAP_SRAM_MARGIN)
set clock_slew_limit $::env(TIMING_ECO_CLOCK_SLEW)
# The specification allows up to 28% SLVT cells; the swaps stop short of 25%.
set slvt_cap 0.25

# Flavours, slowest first
set flavours {R L SL}

proc split_master {name} {
  if {[regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# Pins and obstructions on routing layers, per master
proc routing_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

set db [ord::get_db]
proc same_footprint {from to} {
  global db shape_cache
  foreach name [list $from $to] {
    if {![info exists shape_cache($name)]} {
      set master [$db findMaster $name]
      set shape_cache($name) [expr {$master eq "NULL" ? "missing" : [routing_shapes $master]}]
    }
  }
  return [expr {$shape_cache($from) ne "missing" && $shape_cache($from) eq $shape_cache($to)}]
}

# Masters of another flavour that the kit's Liberty holds, with the same footprint
# direction: faster, slower or any
proc flavour_options {inst direction} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set parts [split_master [$master getName]]
  if {$parts eq {}} {
    return {}
  }
  lassign $parts base flavour
  set here [lsearch $::flavours $flavour]
  set options {}
  # nearest flavour first
  foreach other [lsort -command [list apply {{here a b} {
      expr {abs([lsearch $::flavours $a] - $here) - abs([lsearch $::flavours $b] - $here)}}} $here] $::flavours] {
    set there [lsearch $::flavours $other]
    if {$there == $here} continue
    if {$direction eq "faster" && $there < $here} continue
    if {$direction eq "slower" && $there > $here} continue
    set name ${base}_$other
    if {[llength [get_lib_cells -quiet */$name]] == 0} continue
    if {![same_footprint [$master getName] $name]} continue
    lappend options $name
  }
  return $options
}

proc slvt_share {} {
  set slvt 0
  set all 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    set parts [split_master $master]
    if {$parts eq {} || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr all
    if {[lindex $parts 1] eq "SL"} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $all}]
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

proc clock_pins_over {} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[clock_slew $pin] > $::clock_slew_limit} {
      lappend over $pin
    }
  }
  return $over
}

proc figures {} {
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
    "register clock pins over $::clock_slew_limit ps" [llength [clock_pins_over]]]
}

# Worst setup and hold slack on a cell's pins
proc cell_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $inst] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

proc block_state {} {
  return [list [worst_slack -max] [worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# One trial swap: made, judged by gain (a script returning the figure to raise), and kept
# or undone. Returns the gain, or "" when undone.
set swaps {}
proc try_swap {inst to gain_script reason} {
  set db_inst [sta::sta_to_db_inst $inst]
  set from [[$db_inst getMaster] getName]
  if {[lindex [split_master $to] 1] eq "SL" && [slvt_share] >= $::slvt_cap} {
    return ""
  }
  set figure_before [uplevel #0 $gain_script]
  lassign [cell_slacks $inst] setup_before hold_before
  lassign [block_state] wns_before whs_before slew_before cap_before
  replace_cell $inst [lindex [get_lib_cells */$to] 0]
  set figure_after [uplevel #0 $gain_script]
  lassign [cell_slacks $inst] setup_after hold_after
  lassign [block_state] wns_after whs_after slew_after cap_after
  set keep [expr {$figure_after > $figure_before + 0.05 \
    && $setup_after >= min($setup_before, $::setup_margin) \
    && $hold_after >= min($hold_before, $::hold_margin) \
    && $wns_after >= min($wns_before, $::setup_margin) \
    && $whs_after >= min($whs_before, $::hold_margin) \
    && $slew_after <= $slew_before && $cap_after <= $cap_before}]
  if {!$keep} {
    replace_cell $inst [lindex [get_lib_cells */$from] 0]
    return ""
  }
  lappend ::swaps [list [get_full_name $inst] $from $to $reason \
    [format %.1f $figure_before] [format %.1f $figure_after]]
  return [expr {$figure_after - $figure_before}]
}

# Cells of a path: the data-path cells back to and with the launch register, and the capture
# register
proc path_cells {path_end} {
  set capture [get_cells -of_objects [$path_end pin]]
  set data {}
  set first 1
  foreach pin [[$path_end path] pins] {
    if {$first} {
      set first 0
      continue
    }
    if {[$pin is_top_level_port]} break
    if {[dict exists $::register_clock_pins [get_full_name $pin]]} break
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $data $cell] < 0} {
      lappend data $cell
    }
  }
  return [list $data $capture]
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

# Endpoints under a margin
# For each endpoint, the cells of its worst path are tried in path order, each flavour nearest
# first, until the endpoint reaches the margin; the data-path cells only in one direction
# (faster for setup, slower for hold) and the capture register either way. Three rounds, since
# a swap can bring up another path.
proc repair_endpoints {side margin direction reason} {
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  for {set round 0} {$round < 3} {incr round} {
    set ends [find_timing_paths -path_delay $side -slack_max [expr {$margin - 1e-3}] \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} break
    puts "flavour_swap: $reason round [expr {$round + 1}], [llength $ends] endpoints under $margin ps"
    # A swap updates the timing and frees the path ends found before it, so the round keeps
    # only their pins' names.
    set names [lmap path_end $ends {get_full_name [$path_end pin]}]
    foreach name $names {
      set pin [get_pins $name]
      set gain_script [list get_property $pin $property]
      if {[uplevel #0 $gain_script] >= $margin} continue
      set worst [find_timing_paths -to $pin -path_delay $side -endpoint_path_count 1]
      lassign [path_cells $worst] data capture
      set trials {}
      foreach cell $data {
        foreach to [flavour_options $cell $direction] {
          lappend trials [list $cell $to]
        }
      }
      foreach to [flavour_options $capture any] {
        lappend trials [list $capture $to]
      }
      foreach trial $trials {
        if {[uplevel #0 $gain_script] >= $margin} break
        try_swap {*}$trial $gain_script "$reason [get_full_name $pin]"
      }
    }
  }
  set left [find_timing_paths -path_delay $side -slack_max [expr {$margin - 1e-3}] \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $left {
    puts [format "flavour_swap: %s endpoint %s left at %.1f ps" $reason [get_full_name [$path_end pin]] \
      [get_property [$path_end pin] $property]]
  }
  return [llength $left]
}

# SRAM read paths under their margin
# Design review 10 keeps at least 80 ps of setup slack at SS on every SRAM read path, for the
# SRAMs' typical-only model. For each macro whose worst path through its outputs is under the
# margin, that path's cells are tried as for a setup endpoint, with the macro's worst read
# slack as the figure to raise.
proc sram_read_slack {outputs} {
  set path [find_timing_paths -corner slow -path_delay max -through $outputs]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

proc repair_sram_reads {margin} {
  set left 0
  foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set gain_script [list sram_read_slack $outputs]
    if {[uplevel #0 $gain_script] >= $margin} continue
    set name [get_full_name $macro]
    for {set round 0} {$round < 3 && [uplevel #0 $gain_script] < $margin} {incr round} {
      set worst [find_timing_paths -corner slow -path_delay max -through $outputs]
      lassign [path_cells $worst] data capture
      set trials {}
      foreach cell $data {
        foreach to [flavour_options $cell faster] {
          lappend trials [list $cell $to]
        }
      }
      foreach to [flavour_options $capture any] {
        lappend trials [list $capture $to]
      }
      foreach trial $trials {
        if {[uplevel #0 $gain_script] >= $margin} break
        try_swap {*}$trial $gain_script "SRAM read $name"
      }
    }
    if {[uplevel #0 $gain_script] < $margin} {
      puts [format "flavour_swap: SRAM read %s left at %.1f ps" $name [uplevel #0 $gain_script]]
      incr left
    }
  }
  return $left
}

# Pins over the slew limit: their drivers, faster
proc slew_pins {} {
  tee -quiet -variable report {report_check_types -max_slew -violators -digits 3}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name limit]} {
      dict set pins $name $limit
    }
  }
  return $pins
}

proc repair_slew {} {
  dict for {name limit} [slew_pins] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "flavour_swap: slew pin $name has no single driving pin, left as it is"
      continue
    }
    # The figure to raise is the slew slack at the pin: limit less its slew.
    set gain_script [list apply {{pin limit} {expr {$limit - [get_property $pin slew_max]}}} $pin $limit]
    foreach to [flavour_options [get_cells -of_objects $driver] faster] {
      if {[uplevel #0 $gain_script] >= 0} break
      try_swap [get_cells -of_objects $driver] $to $gain_script "slew $name"
    }
    if {[uplevel #0 $gain_script] < 0} {
      puts [format "flavour_swap: slew pin %s left at %.1f ps over" $name [expr {-[uplevel #0 $gain_script]}]]
    }
  }
}

# Register clock pins over the limit: their leaf buffers, faster
proc repair_clock_pins {} {
  foreach pin [clock_pins_over] {
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set gain_script [list apply {{pin} {expr {$::clock_slew_limit - [clock_slew $pin]}}} $pin]
    foreach to [flavour_options [get_cells -of_objects $driver] faster] {
      if {[uplevel #0 $gain_script] >= 0} break
      try_swap [get_cells -of_objects $driver] $to $gain_script "clock pin $name"
    }
  }
}

# Before
set wires_before 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wires_before
  }
}
set before [figures]
dict for {name value} $before {
  puts "flavour_swap: before, $name $value"
}

# Swaps
repair_endpoints max $setup_margin faster setup
repair_endpoints min $hold_margin slower hold
repair_sram_reads $sram_margin
repair_slew
repair_clock_pins
# Setup once more, since hold and slew swaps can take from it within the margin
set setup_left [repair_endpoints max $setup_margin faster setup]
set hold_left [repair_endpoints min $hold_margin slower hold]

# Wires must be as they were.
set wires_after 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wires_after
  }
}
if {$wires_after != $wires_before} {
  error "flavour_swap: $wires_before nets had wires before the swaps and $wires_after after"
}

write_db $build/${stage_name}.odb

# Reports
set file [open $reports/${stage_name}_changes.rpt w]
puts $file "# flavour swaps: instance, master before and after, what for, its figure before and after in ps"
foreach swap $swaps {
  puts $file [join $swap " | "]
}
close $file

set after [figures]
set stage $stage_name
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
set summary [open $reports/${stage_name}_summary.rpt a]
puts $summary [format "%-40s %10s %10s" "flavour swaps on the routed block" before after]
dict for {name value} $after {
  puts $summary [format "%-40s %10s %10s" $name [dict get $before $name] $value]
}
puts $summary "cells swapped [llength $swaps], nets routed again 0"
puts $summary "SLVT share [format %.1f [expr {100 * [slvt_share]}]]%"
puts $summary "run time [expr {[clock seconds] - $session_start}] s"
close $summary
puts [exec cat $reports/${stage_name}_summary.rpt]
