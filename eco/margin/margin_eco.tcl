# Margin ECO on the routed block, after the flavour-swap stage
#
# Raises setup at SS and hold at SS and FF to their targets on the routed database, and routes
# again only the nets whose pins changed or moved. A round:
#   1. timing on the last extraction (the timing repair stage's SPEF, which the flavour-swap
#      stage leaves valid, then this stage's own);
#   2. setup endpoints under target and guard, with scan_en held at 0 as in the functional
#      mode: on the cells of each one's worst path, a faster flavour of the same footprint
#      first, which keeps every wire, then a larger cell of the same function;
#   3. hold endpoints under target and guard, with scan_en free, so that the scan paths of
#      the shift mode and the registers behind clock gates are timed too: a delay cell in
#      front of the endpoint's pin, up to four in series;
#   4. the new and resized cells legalized with every other cell locked, the wires of each
#      net whose pins changed or moved destroyed, an incremental global route of those nets,
#      and the detailed route, with its markers per pass;
#   5. fill, extraction in a session of its own, and the figures again.
# A change stays only if the figure it was made for improves and no other figure falls below
# its target (or below its own value, where that was already under it). A round starts again
# while a target is missed after extraction, up to MARGIN_ROUNDS rounds. If the router leaves
# markers or stops three times on pins without access, the round's nets are routed from
# their guides with every other signal net (the route of the timing repair stage), and the
# summary says so.
#
# MARGIN_ROUTE=guides skips the route of the round's nets alone and routes every signal net
# from its guides at once.
# MARGIN_FROM_ROUND=N starts from round N's saved routed database and its extraction.
# MARGIN_PLACE_ONLY=1 stops after the first round's legalized database, ahead of its route,
# for a trial of the edits.

set build $::env(TMOB_BUILD)
set reports $build/reports
set stage $::env(MARGIN_STAGE)
set session_start [clock seconds]

set setup_target $::env(MARGIN_SETUP_TARGET)
set hold_target $::env(MARGIN_HOLD_TARGET)
set setup_goal [expr {$setup_target + $::env(MARGIN_SETUP_GUARD)}]
set hold_goal [expr {$hold_target + $::env(MARGIN_HOLD_GUARD)}]
# Input ports keep at least 0 ps of hold with the views' ideal input edges.
set port_goal $::env(MARGIN_HOLD_GUARD)
set sram_margin $::env(FLAVOUR_SWAP_SRAM_MARGIN)
set clock_slew_limit $::env(TIMING_ECO_CLOCK_SLEW)
set max_rounds $::env(MARGIN_ROUNDS)
# The specification allows up to 28% SLVT cells; the swaps stop short of 25%.
set slvt_cap 0.25

set from_round [expr {[info exists ::env(MARGIN_FROM_ROUND)] ? $::env(MARGIN_FROM_ROUND) : 0}]
if {$from_round > 0} {
  set database $build/${stage}_round$from_round.odb
  set spef $build/${stage}_round$from_round.spef
} else {
  set database $build/$::env(SWAP_STAGE).odb
  set spef $build/$::env(ECO_STAGE).spef
  # The flavour-swap stage keeps every wire of the timing repair stage's route, so that stage's
  # extraction holds for its database.
  if {![file exists $spef] || [file mtime $spef] < [file mtime $build/$::env(ECO_STAGE).odb]} {
    error "margin_eco: $spef is missing or older than the routed database"
  }
}
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------------------------------------
# Parasitics, constraints and modes

proc read_timing {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  if {![info exists ::constraints_read]} {
    set ::clock_tree_built 1
    read_sdc $::env(TMOB_FUNC_SDC)
    set_propagated_clock [all_clocks]
    set ::constraints_read 1
    set ::scan_en_held 1
  }
}

# Extraction of a database in a session of its own, since extraction rewrites every net's wire
proc extract {database spef} {
  exec [info nameofexecutable] -no_init -exit << [join [list \
    "set_thread_count $::env(NUM_CORES)" \
    "read_db $database" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)" \
    "write_spef $spef"] "\n"] >@ stdout 2>@ stderr
}

# scan_en at 0 (functional mode, for setup) or free (both modes, for hold)
proc hold_scan_en {held} {
  if {$held && !$::scan_en_held} {
    set_case_analysis 0 [get_ports scan_en]
  } elseif {!$held && $::scan_en_held} {
    unset_case_analysis [get_ports scan_en]
  }
  set ::scan_en_held $held
}

# ---------------------------------------------------------------------------------------------
# Figures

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

proc sram_read_worst {} {
  set worst 1e30
  foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    set path [find_timing_paths -corner slow -path_delay max \
      -through [get_pins -of_objects $macro -filter "direction == output"]]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc ends_under {side corner limit} {
  return [find_timing_paths -corner $corner -path_delay $side -slack_max [expr {$limit - 1e-3}] \
    -group_path_count 100000 -endpoint_path_count 1]
}

proc split_master {name} {
  if {[regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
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

# Setup with scan_en at 0; hold with scan_en free; slew, capacitance and clock pins with
# scan_en at 0
proc figures {} {
  hold_scan_en 1
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[clock_slew $pin] > $::clock_slew_limit} {
      incr over
    }
  }
  set result [list \
    "slow setup WNS ps" [format %.1f [worst_slack -corner slow -max]] \
    "slow setup endpoints under $::setup_target ps" [llength [ends_under max slow $::setup_target]] \
    "SRAM read worst slack ps" [format %.1f [sram_read_worst]] \
    "max slew violations" [sta::max_slew_violation_count] \
    "max capacitance violations" [sta::max_capacitance_violation_count] \
    "register clock pins over $::clock_slew_limit ps" $over]
  hold_scan_en 0
  foreach corner {slow fast} {
    lappend result "$corner hold WNS ps, both modes" [format %.1f [worst_slack -corner $corner -min]]
    lappend result "$corner hold endpoints under $::hold_target ps" \
      [llength [ends_under min $corner $::hold_target]]
  }
  lappend result "SLVT share %" [format %.1f [expr {100 * [slvt_share]}]]
  return $result
}

proc targets_met {figures} {
  return [expr {[dict get $figures "slow setup WNS ps"] >= $::setup_target \
    && [dict get $figures "slow hold WNS ps, both modes"] >= $::hold_target \
    && [dict get $figures "fast hold WNS ps, both modes"] >= $::hold_target \
    && [dict get $figures "SRAM read worst slack ps"] >= $::sram_margin \
    && [dict get $figures "input port hold ps, ideal edges"] >= 0 \
    && [dict get $figures "max slew violations"] == 0 \
    && [dict get $figures "max capacitance violations"] == 0 \
    && [dict get $figures "register clock pins over $::clock_slew_limit ps"] == 0}]
}

# ---------------------------------------------------------------------------------------------
# Cell options

# Pins and obstructions on routing layers, per master: equal shapes keep every wire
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

proc same_footprint {from to} {
  global shape_cache
  foreach name [list $from $to] {
    if {![info exists shape_cache($name)]} {
      set master [$::db findMaster $name]
      set shape_cache($name) [expr {$master eq "NULL" ? "missing" : [routing_shapes $master]}]
    }
  }
  return [expr {$shape_cache($from) ne "missing" && $shape_cache($from) eq $shape_cache($to)}]
}

# A master that the Liberty holds and that no pattern of the kit's dont-use list matches, or
# only a pattern that the master it replaces matches too (the scan flops, which the list
# keeps from synthesis, may change flavour and size)
proc usable {name {from ""}} {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return 0
  }
  foreach pattern $::env(KIT_DONT_USE) {
    if {[string match $pattern $name] && ![string match $pattern $from]} {
      return 0
    }
  }
  return 1
}

# Faster flavours of the same footprint, nearest first
proc faster_flavours {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set parts [split_master [$master getName]]
  if {$parts eq {}} {
    return {}
  }
  lassign $parts base flavour
  set options {}
  foreach other [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
    set name ${base}_$other
    if {[usable $name [$master getName]] && [same_footprint [$master getName] $name]} {
      lappend options $name
    }
  }
  return $options
}

# Larger cells of the same function and flavour, smallest first, up to twice the drive
proc larger_cells {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set parts [split_master [$master getName]]
  if {$parts eq {} || [$master isBlock]} {
    return {}
  }
  set flavour [lindex $parts 1]
  set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
  set area [get_property $lib_cell area]
  if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_} [$master getName] -> family]} {
    return {}
  }
  set options {}
  foreach equiv [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $equiv]
    if {$name eq [$master getName] || ![sta::equiv_cells $lib_cell $equiv]} continue
    set equiv_area [get_property $equiv area]
    if {$equiv_area <= $area || $equiv_area > 2.0 * $area || ![usable $name [$master getName]]} continue
    lappend options [list $name $equiv_area]
  }
  return [lmap option [lsort -real -index 1 -unique $options] {lindex $option 0}]
}

# ---------------------------------------------------------------------------------------------
# Trial changes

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

proc keeps {figure_before figure_after before after} {
  lassign $before setup_before hold_before wns_before whs_before slew_before cap_before
  lassign $after setup_after hold_after wns_after whs_after slew_after cap_after
  return [expr {$figure_after > $figure_before + 0.05 \
    && $setup_after >= min($setup_before, $::setup_goal) \
    && $hold_after >= min($hold_before, $::hold_goal) \
    && $wns_after >= min($wns_before, $::setup_goal) \
    && $whs_after >= min($whs_before, $::hold_goal) \
    && $slew_after <= $slew_before && $cap_after <= $cap_before}]
}

# A cell to another master, kept or undone; returns 1 when kept
set changes {}
proc try_master {inst to gain_script reason} {
  set db_inst [sta::sta_to_db_inst $inst]
  set from [[$db_inst getMaster] getName]
  if {[lindex [split_master $to] 1] eq "SL" && [lindex [split_master $from] 1] ne "SL" \
      && [slvt_share] >= $::slvt_cap} {
    return 0
  }
  set figure_before [uplevel #0 $gain_script]
  set before [concat [cell_slacks $inst] [block_state]]
  replace_cell $inst [lindex [get_lib_cells */$to] 0]
  set figure_after [uplevel #0 $gain_script]
  set after [concat [cell_slacks $inst] [block_state]]
  if {![keeps $figure_before $figure_after $before $after]} {
    replace_cell $inst [lindex [get_lib_cells */$from] 0]
    return 0
  }
  set kind [expr {[same_footprint $from $to] ? "swapped" : "resized"}]
  lappend ::changes [list $::round $kind [get_full_name $inst] $from $to $reason \
    [format %.1f $figure_before] [format %.1f $figure_after]]
  return 1
}

# Cells of an endpoint's worst path: the data-path cells back to and with the launch register
proc path_cells {path_end} {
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
  return $data
}

# Setup: every endpoint under the goal, worst first; the flavours of its path's cells first,
# then their sizes. Three rounds, since a change can bring up another path.
proc repair_setup {} {
  hold_scan_en 1
  for {set pass 0} {$pass < 3} {incr pass} {
    set ends [ends_under max slow $::setup_goal]
    if {![llength $ends]} break
    puts "margin_eco: round $::round setup pass [expr {$pass + 1}], [llength $ends] endpoints under $::setup_goal ps"
    # A change updates the timing and frees the path ends found before it, so the pass keeps
    # only their pins.
    set pins [lmap path_end $ends {$path_end pin}]
    foreach pin $pins {
      set name [get_full_name $pin]
      set gain_script [list get_property $pin slack_max]
      foreach kind {flavour size} {
        if {[uplevel #0 $gain_script] >= $::setup_goal} break
        set worst [find_timing_paths -to $pin -corner slow -path_delay max -endpoint_path_count 1]
        foreach cell [path_cells $worst] {
          set options [expr {$kind eq "flavour" ? [faster_flavours $cell] : [larger_cells $cell]}]
          foreach to $options {
            if {[uplevel #0 $gain_script] >= $::setup_goal} break
            try_master $cell $to $gain_script "setup $name"
          }
        }
      }
    }
  }
  set left [ends_under max slow $::setup_goal]
  foreach path_end $left {
    puts [format "margin_eco: round %d setup endpoint %s left at %.1f ps" $::round \
      [get_full_name [$path_end pin]] [get_property $path_end slack]]
  }
}

# SRAM read paths under design review 10's margin: the cells of each macro's worst read path,
# as for a setup endpoint, with the macro's worst read slack as the figure to raise
proc sram_read_slack {outputs} {
  set path [find_timing_paths -corner slow -path_delay max -through $outputs]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

proc repair_sram_reads {} {
  hold_scan_en 1
  foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set gain_script [list sram_read_slack $outputs]
    if {[uplevel #0 $gain_script] >= $::sram_margin} continue
    set name [get_full_name $macro]
    foreach kind {flavour size} {
      if {[uplevel #0 $gain_script] >= $::sram_margin} break
      set worst [find_timing_paths -corner slow -path_delay max -through $outputs]
      foreach cell [path_cells $worst] {
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        set options [expr {$kind eq "flavour" ? [faster_flavours $cell] : [larger_cells $cell]}]
        foreach to $options {
          if {[uplevel #0 $gain_script] >= $::sram_margin} break
          try_master $cell $to $gain_script "SRAM read $name"
        }
      }
    }
    if {[uplevel #0 $gain_script] < $::sram_margin} {
      puts [format "margin_eco: round %d SRAM read %s left at %.1f ps" $::round $name [uplevel #0 $gain_script]]
    }
  }
}

# Delay cell: the slowest flavour of the smallest buffer that the tools may use
proc delay_cell {} {
  foreach name {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R} {
    if {[usable $name]} {
      return $name
    }
  }
  error "margin_eco: no buffer to use as a delay cell"
}

# Setup that an endpoint must keep when a hold delay cell goes in front of it: the goal, or
# design review 10's margin on an SRAM read path, or its own slack where that is lower
proc setup_floor {pin} {
  set floor $::setup_goal
  set worst [find_timing_paths -to $pin -corner slow -path_delay max -endpoint_path_count 1]
  if {$worst ne ""} {
    set start [get_cells -quiet -of_objects [get_property $worst startpoint]]
    if {$start ne "" && [string match fakeram* [get_property $start ref_name]]} {
      set floor $::sram_margin
    }
  }
  return [expr {min($floor, [get_property $pin slack_max])}]
}

# Delay of the wire from the driver to a pin on the pin's worst path of one side (min or max)
proc pin_wire_delay {pin side} {
  set path_end [find_timing_paths -to $pin -path_delay $side -endpoint_path_count 1]
  if {$path_end eq ""} {
    return 0.0
  }
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    return 0.0
  }
  return [expr {max(0.0, [get_property [lindex $points end] arrival] \
    - [get_property [lindex $points end-1] arrival])}]
}

# A delay cell in front of an endpoint's pin, placed at the pin, up to four in series, until
# the pin's hold slack reaches the goal at both corners. A cell goes in only while the pin has
# 30 ps of setup above its floor (a BUFx2 at SS with its wire takes about 20), and stays only
# if the pin keeps its floor and the block's slew and capacitance counts do not grow. Where
# the timer shows no gain from a cell even so, the cell stays alone this round.
#
# A change of a net's pins drops its extracted parasitics in the timer, so the net that fed the
# pin is left without its wire until the round's own extraction. Its extracted wire
# capacitance stands in as a load on it, which brings back the driver's load but not the
# wire's delay: its other loads then read less hold than they have (one SRAM input 3.7 ps
# against 13.9 in a trial), which can only add delay cells. The block's worst hold is
# therefore not a condition here; the round's extraction judges it. The pin itself gets its
# wire's delay back by hand: the delay from the net's driver to the pin on its worst hold and
# setup paths, read before the change, less what the timer still shows in front of the new
# cell, is added to the pin's hold slack and taken from its setup slack, since the cell stands
# where the pin is and keeps that wire in front of it. On scan_in[15]'s first scan flop of the
# frozen block that wire is 31 ps on the hold path, more than a delay cell adds, so without
# it the timer showed a loss.
set hold_cells 0
set loaded_nets {}
proc delay_endpoint {pin goal reason} {
  set name [get_full_name $pin]
  set floor [setup_floor $pin]
  set cell [delay_cell]
  # Wire delay that the timer has lost at the pin, on the hold side and on the setup side
  set hold_lost 0.0
  set setup_lost 0.0
  for {set count 0} {$count < 4 && [get_property $pin slack_min] + $hold_lost < $goal} {incr count} {
    if {[get_property $pin slack_max] - $setup_lost < $floor + 30} {
      puts [format "margin_eco: round %d %s has %.1f ps of setup against a floor of %.1f, no delay cell" \
        $::round $name [expr {[get_property $pin slack_max] - $setup_lost}] $floor]
      break
    }
    set hold_before [expr {[get_property $pin slack_min] + $hold_lost}]
    lassign [block_state] - - slew_before cap_before
    # At the pin itself: an SRAM's origin lies far from its pins.
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    }
    set net_before [get_nets -of_objects $pin]
    set driver_before [get_pins -of_objects $net_before -filter "direction == output"]
    set wire_cap [expr {1e15 * [$net_before wire_capacitance $::slow_scene max]}]
    set hold_wire [pin_wire_delay $pin min]
    set setup_wire [pin_wire_delay $pin max]
    # insert_buffer appends a number to the names it is given; the new cell is the pin's
    # driver afterwards.
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name margin_hold_r$::round -net_name margin_hold_r${::round}_net
    if {![dict exists $::loaded_nets $net_before]} {
      set_load $wire_cap $net_before
      dict set ::loaded_nets $net_before 1
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set buffer [get_cells -of_objects $driver]
    if {[llength $driver] != 1 || $driver eq $driver_before \
        || ![string match margin_hold_r$::round* [get_full_name $buffer]]} {
      error "margin_eco: no delay cell found in front of $name after insert_buffer"
    }
    set buffer_name [get_full_name $buffer]
    incr ::hold_cells
    # The wire in front of the cell that the timer lost with the change of its net's pins
    set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
    set hold_gone [expr {max(0.0, $hold_wire - [pin_wire_delay $buffer_input min])}]
    set setup_gone [expr {max(0.0, $setup_wire - [pin_wire_delay $buffer_input max])}]
    lassign [block_state] - - slew_after cap_after
    set hold_after [expr {[get_property $pin slack_min] + $hold_lost + $hold_gone}]
    set setup_after [expr {[get_property $pin slack_max] - $setup_lost - $setup_gone}]
    if {$setup_after < $floor || $slew_after > $slew_before || $cap_after > $cap_before} {
      # Undone by hand: remove_buffers also took out a buffer beside it in a trial.
      set net_after [get_nets -of_objects $pin]
      disconnect_pin $net_after $pin
      connect_pin $net_before $pin
      delete_instance $buffer
      delete_net $net_after
      incr ::hold_cells -1
      puts [format "margin_eco: round %d delay cell in front of %s undone (hold %.1f to %.1f ps)" \
        $::round $name $hold_before $hold_after]
      break
    }
    set hold_lost [expr {$hold_lost + $hold_gone}]
    set setup_lost [expr {$setup_lost + $setup_gone}]
    lappend ::changes [list $::round added $buffer_name - $cell $reason \
      [format %.1f $hold_before] [format %.1f $hold_after]]
    if {$hold_gone > 0.05} {
      puts [format "margin_eco: round %d %s, %.1f ps of wire delay in front of the delay cell\
        counted by hand" $::round $name $hold_gone]
    }
    if {$hold_after <= $hold_before + 0.05} {
      puts [format "margin_eco: round %d %s reads %.1f ps before and %.1f ps after a delay cell,\
        one cell this round" $::round $name $hold_before $hold_after]
      break
    }
  }
  return $hold_lost
}

# Hold: every endpoint under the goal at SS or FF, with scan_en free
proc repair_hold {} {
  hold_scan_en 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set ends [ends_under min slow $::hold_goal]
    foreach path_end [ends_under min fast $::hold_goal] {
      lappend ends $path_end
    }
    if {![llength $ends]} break
    set pins [lsort -unique [lmap path_end $ends {$path_end pin}]]
    puts "margin_eco: round $::round hold pass [expr {$pass + 1}], [llength $pins] endpoints under $::hold_goal ps"
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        puts "margin_eco: round $::round hold endpoint [get_full_name $pin] is an output port, left as it is"
        continue
      }
      delay_endpoint $pin $::hold_goal "hold [get_full_name $pin]"
    }
  }
  foreach corner {slow fast} {
    foreach path_end [ends_under min $corner $::hold_goal] {
      puts [format "margin_eco: round %d hold endpoint %s left at %.1f ps at %s" $::round \
        [get_full_name [$path_end pin]] [get_property $path_end slack] $corner]
    }
  }
}

# Hold from each input port with the views' ideal input edges, at SS and FF, each in a session
# of its own on a saved database: the worst over both corners, port by port
proc view_port_slacks {database spef} {
  set slacks {}
  foreach corner {slow fast} {
    set ports $::reports/${::stage}_view_ports_$corner.txt
    exec env MODE_DATABASE=$database MODE_SPEF=$spef MODE_NAME=view MODE_CORNER=$corner \
      MODE_REPORT=$::reports/${::stage}_view_$corner.rpt MODE_PORTS=$ports \
      MODE_SETUP_TARGET=$::setup_target MODE_HOLD_TARGET=$::hold_target \
      [info nameofexecutable] -no_init -exit $::env(FLOW_SCRIPTS)/mode_timing.tcl >@ stdout 2>@ stderr
    set file [open $ports]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^#} $line] || $line eq ""} continue
      if {![regexp {^(\S+) (-?[0-9.]+|no-path)$} $line -> port slack]} {
        error "margin_eco: cannot read '$line' in $ports"
      }
      if {$slack eq "no-path"} continue
      if {![dict exists $slacks $port] || $slack < [dict get $slacks $port]} {
        dict set slacks $port $slack
      }
    }
    close $file
  }
  if {![dict size $slacks]} {
    error "margin_eco: no input port has a timed hold path in the view mode"
  }
  return $slacks
}

proc worst_port {slacks} {
  return [tcl::mathfunc::min {*}[dict values $slacks]]
}

# Input ports under the goal with ideal edges: the hold that each one lacks is added in front
# of the endpoints of its worst paths, timed here with the ports' drivers (sign-off's
# constraints), where the same delay cell adds the same delay.
proc repair_port_holds {view_slacks} {
  hold_scan_en 0
  dict for {name slack} $view_slacks {
    if {$slack >= $::port_goal} continue
    set port [get_ports $name]
    set start [get_property $port slack_min]
    set goal [expr {$start + $::port_goal - $slack}]
    # Wire delay that the timer has lost on the port's path (see delay_endpoint)
    set port_lost 0.0
    for {set count 0} {$count < 3 && [get_property $port slack_min] + $port_lost < $goal} {incr count} {
      set path_end [find_timing_paths -from $port -path_delay min -endpoint_path_count 1]
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} break
      set before [expr {[get_property $port slack_min] + $port_lost}]
      set lost [delay_endpoint $pin [expr {[get_property $pin slack_min] + $goal - $before}] \
        "input port $name hold"]
      set port_lost [expr {$port_lost + $lost}]
      if {[get_property $port slack_min] + $port_lost <= $before + 0.05} break
    }
    if {[get_property $port slack_min] + $port_lost < $goal} {
      puts [format "margin_eco: round %d input port %s left %.1f ps short of its goal with ideal edges" \
        $::round $name [expr {$goal - [get_property $port slack_min] - $port_lost}]]
    }
  }
}

# ---------------------------------------------------------------------------------------------
# Cells and nets before and after a round

proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

proc describe {states name} {
  if {![dict exists $states $name]} {
    return -
  }
  lassign [dict get $states $name] master x y orient
  return [format "%s %.3f %.3f %s" $master [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $orient]
}

# ---------------------------------------------------------------------------------------------
# Detailed route of the nets without wires

proc route_round {label} {
  set start [clock seconds]
  set_thread_count $::env(ROUTE_THREADS)
  set passes {}
  set attempts 0
  set stuck_nets 0
  while 1 {
    incr attempts
    set route_log ""
    set failed [catch {tee -variable route_log [list detailed_route \
      -output_drc $::reports/${::stage}_${label}_drc.rpt -droute_end_iter 10 -verbose 1]} message]
    foreach {- count} [regexp -all -inline {Number of violations = (\d+)} $route_log] {
      lappend passes $count
    }
    if {!$failed} break
    set stuck {}
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
      set net [[[$::block findInst $inst_name] findITerm $term_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend stuck [$net getName]
      }
    }
    if {![llength $stuck] || $attempts >= 3} {
      set_thread_count $::env(NUM_CORES)
      return [list failed $passes [expr {[clock seconds] - $start}] $stuck_nets $message]
    }
    incr stuck_nets [llength $stuck]
    puts "margin_eco: router stopped on pins without access, [llength $stuck] more nets lose their wires: $stuck"
  }
  set_thread_count $::env(NUM_CORES)
  set markers [expr {[llength $passes] ? [lindex $passes end] : -1}]
  return [list [expr {$markers == 0 ? "clean" : "markers"}] $passes [expr {[clock seconds] - $start}] \
    $stuck_nets ""]
}

proc nets_without_wires {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1 \
        && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

set fillers {}
foreach vt $::env(KIT_VT) {
  set flavour [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ---------------------------------------------------------------------------------------------
# Rounds

set register_clock_pins {}
read_timing $spef
set scene_keys(-corner) slow
set slow_scene [sta::parse_scenes_or_all scene_keys]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set view_slacks [view_port_slacks $database $spef]
set figures_now [figures]
dict set figures_now "input port hold ps, ideal edges" [format %.1f [worst_port $view_slacks]]
if {$from_round > 0} {
  # The input's cells and the earlier rounds' records, as that round left them
  source $build/${stage}_input_states.tcl
  source $build/${stage}_round${from_round}_state.tcl
  puts "margin_eco: restarted from round $from_round"
} else {
  set input_states [cell_states]
  set file [open $build/${stage}_input_states.tcl w]
  puts $file [list set input_states $input_states]
  close $file
  set record [list [list "input" $figures_now]]
  set route_records {}
}
dict for {name value} $figures_now {
  puts "margin_eco: before, $name $value"
}

set round $from_round
while {![targets_met $figures_now] && $round < $max_rounds} {
  incr round
  set round_start [clock seconds]
  remove_fillers
  set cells_before [cell_states]
  set pins_before [net_pins]
  set changes_before [llength $changes]

  repair_setup
  repair_sram_reads
  repair_hold
  repair_port_holds $view_slacks
  hold_scan_en 1
  if {[llength $changes] == $changes_before} {
    puts "margin_eco: round $round found no change to make, so the stage stops here"
    filler_placement $fillers
    incr round -1
    break
  }

  # Legalization: cells that existed and kept their width stay locked, so that only new and
  # resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    set old [$db findMaster [lindex [dict get $cells_before $name] 0]]
    if {[$old getWidth] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets to route: pins changed, or on a cell that moved or changed its footprint
  set cells_after [cell_states]
  set pins_after [net_pins]
  set nets {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master x y orient
      lassign $state new_master new_x new_y new_orient
      if {$x == $new_x && $y == $new_y && $orient eq $new_orient && [same_footprint $master $new_master]} continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $pins_after [$net getName]]} {
        dict set nets [$net getName] 1
      }
    }
  }
  # The edits above ran with the global router's incremental mode closed. Inside it, the router
  # destroys the wire of every net that its callbacks mark, and a trial that is undone marks
  # its nets as well: in the first run on the kit-update level, 285 nets beyond the 162 chosen
  # lost their wires that way (76 whose only change was a swap of one footprint, 209 with no
  # change at all, 7 of them clock nets). So only the chosen nets are marked here: each loses
  # its wire, and one load pin, ahead of the incremental mode, since the router counts every
  # wire it finds then as used tracks; the pin goes back inside it, which marks the net with
  # a changed pin set, so that the router gives it a new global route. The router reads the
  # database's guides only after the edits, so that it knows the new nets.
  set unhooked {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        lappend unhooked $iterm $net
        break
      }
    }
  }
  # The global router reads its guides and builds its nets here, after the edits.
  if {![grt::have_routes]} {
    error "margin_eco: the database has no global route guides"
  }
  global_route -start_incremental
  foreach {iterm net} $unhooked {
    $iterm connect $net
  }
  global_route -end_incremental
  set lost_wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1 \
        && [$net getWire] eq "NULL" && ![dict exists $nets [$net getName]]} {
      incr lost_wires
    }
  }
  if {$lost_wires} {
    error "margin_eco: round $round, $lost_wires nets that the stage did not choose have lost their wires"
  }
  set routed [nets_without_wires]
  puts "margin_eco: round $round, [expr {[llength $changes] - $changes_before}] changes,\
    [dict size $nets] nets lose their wires, $routed nets to route"
  write_db $build/${stage}_round${round}_placed.odb
  if {[info exists ::env(MARGIN_PLACE_ONLY)] && $::env(MARGIN_PLACE_ONLY)} {
    set file [open $reports/${stage}_edits.rpt w]
    foreach change $changes {
      puts $file [join $change " | "]
    }
    close $file
    puts "margin_eco: stopped ahead of the route (MARGIN_PLACE_ONLY), [llength $changes] changes"
    exit
  }

  if {$routed == 0} {
    # Swaps of one footprint alone keep every wire, so there is nothing to route.
    set route_record [list round $round nets 0 stuck 0 passes {} seconds 0 result "no route needed" \
      fallback no]
    set result clean
  } elseif {$::env(MARGIN_ROUTE) eq "guides"} {
    set route_record [list round $round nets $routed stuck 0 passes {} seconds 0 \
      result "not tried (MARGIN_ROUTE = guides)" fallback no]
    set result "not tried"
    set message "MARGIN_ROUTE = guides"
  } else {
    lassign [route_round round$round] result passes seconds stuck message
    set route_record [list round $round nets $routed stuck $stuck passes $passes seconds $seconds \
      result $result fallback no]
  }
  if {$result ne "clean"} {
    # Fallback: every signal net from its guides
    puts "margin_eco: round $round route ended '$result' ($message), routing every signal net from its guides"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set all_nets [nets_without_wires]
    lassign [route_round round${round}_guides] result passes seconds stuck message
    dict set route_record fallback [list nets $all_nets stuck $stuck passes $passes seconds $seconds \
      result $result]
    if {$result ne "clean"} {
      error "margin_eco: round $round route from the guides ended '$result' ($message)"
    }
  }
  lappend route_records $route_record

  filler_placement $fillers
  check_placement -verbose
  set antenna_nets [check_antennas -report_file $reports/${stage}_antennas.rpt]
  if {$antenna_nets} {
    error "margin_eco: $antenna_nets nets break the antenna rules"
  }
  global_connect
  set open_nets [nets_without_wires]
  if {$open_nets} {
    error "margin_eco: $open_nets nets with pins have no wires after the route"
  }
  write_db $build/${stage}_round$round.odb
  extract $build/${stage}_round$round.odb $build/${stage}_round$round.spef
  # The stand-in loads go, since every net now has its extraction.
  foreach net [dict keys $loaded_nets] {
    set_load 0 $net
  }
  set loaded_nets {}
  read_timing $build/${stage}_round$round.spef
  set view_slacks [view_port_slacks $build/${stage}_round$round.odb $build/${stage}_round$round.spef]
  set figures_now [figures]
  dict set figures_now "input port hold ps, ideal edges" [format %.1f [worst_port $view_slacks]]
  lappend record [list "round $round" $figures_now]
  dict for {name value} $figures_now {
    puts "margin_eco: after round $round, $name $value"
  }
  set file [open $build/${stage}_round${round}_state.tcl w]
  foreach name {record route_records changes hold_cells} {
    puts $file [list set $name [set $name]]
  }
  close $file
  puts "margin_eco: round $round took [expr {[clock seconds] - $round_start}] s"
}

# ---------------------------------------------------------------------------------------------
# Database and reports

write_db $build/${stage}.odb
if {$round > 0} {
  file copy -force $build/${stage}_round$round.spef $build/${stage}.spef
} else {
  file copy -force $spef $build/${stage}.spef
}

# Instances changed against the input database (the flavour-swap stage's)
set final_states [cell_states]
set file [open $reports/${stage}_changes.rpt w]
puts $file "# Written by flow/scripts/margin_eco.tcl: instances of $stage.odb changed against\
  [file tail $database]."
puts $file "# change, instance, then master, place in um and orientation before and after"
set change_counts [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
dict for {name state} $final_states {
  if {![dict exists $input_states $name]} {
    if {![regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
      puts $file "added $name - -> [describe $final_states $name]"
      dict incr change_counts added
    }
    continue
  }
  lassign [dict get $input_states $name] master x y orient
  lassign $state new_master new_x new_y new_orient
  if {$master ne $new_master} {
    set kind [expr {[same_footprint $master $new_master] ? "swapped" : "resized"}]
    puts $file "$kind $name [describe $input_states $name] -> [describe $final_states $name]"
    dict incr change_counts $kind
  }
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    puts $file "moved $name [describe $input_states $name] -> [describe $final_states $name]"
    dict incr change_counts moved
  }
}
dict for {name state} $input_states {
  if {![dict exists $final_states $name] && ![regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
    puts $file "removed $name [describe $input_states $name] -> -"
    dict incr change_counts removed
  }
}
close $file

set file [open $reports/${stage}_edits.rpt w]
puts $file "# Written by flow/scripts/margin_eco.tcl: round | kind | instance | master before | after |\
  what for | its figure before and after in ps"
foreach change $changes {
  puts $file [join $change " | "]
}
close $file

# Both modes at SS and FF, each in a session of its own with one corner loaded
set mode_lines {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set report $reports/${stage}_${mode}_$corner.rpt
    exec env MODE_DATABASE=$build/${stage}.odb MODE_SPEF=$build/${stage}.spef MODE_NAME=$mode \
      MODE_CORNER=$corner MODE_REPORT=$report MODE_SETUP_TARGET=$setup_target MODE_HOLD_TARGET=$hold_target \
      [info nameofexecutable] -no_init -exit $::env(FLOW_SCRIPTS)/mode_timing.tcl >@ stdout 2>@ stderr
    foreach line [split [exec grep {^mode_timing: [a-z]* [a-z]* [a-z]* WNS} $report] "\n"] {
      lappend mode_lines [string range $line 13 end]
    }
  }
}

hold_scan_en 1
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
set summary [open $reports/${stage}_summary.rpt a]
puts $summary ""
puts $summary "margin ECO, targets: setup $setup_target ps at SS, hold $hold_target ps at SS and FF\
  (stage goals $setup_goal and $hold_goal ps), SRAM read $sram_margin ps"
set names [dict keys [lindex $record 0 1]]
puts $summary [format "%-44s %s" "" [join [lmap entry $record {format %10s [lindex $entry 0]}] ""]]
foreach name $names {
  puts $summary [format "%-44s %s" $name [join [lmap entry $record {format %10s [dict get [lindex $entry 1] $name]}] ""]]
}
foreach route $route_records {
  puts $summary [format "round %d route: %d nets, %d more on pins without access, markers per pass %s, %d s, %s" \
    [dict get $route round] [dict get $route nets] [dict get $route stuck] [join [dict get $route passes] ", "] \
    [dict get $route seconds] [dict get $route result]]
  if {[dict get $route fallback] ne "no"} {
    set fallback [dict get $route fallback]
    puts $summary [format "round %d fallback, every signal net from its guides: %d nets, markers per pass %s, %d s, %s" \
      [dict get $route round] [dict get $fallback nets] [join [dict get $fallback passes] ", "] \
      [dict get $fallback seconds] [dict get $fallback result]]
  }
}
puts $summary "instances changed against the input: [join [lmap {kind count} $change_counts {string cat $kind " " $count}] {, }]"
foreach line $mode_lines {
  puts $summary $line
}
puts $summary "targets [expr {[targets_met $figures_now] ? "met" : "missed"}] after $round rounds"
puts $summary "run time [expr {[clock seconds] - $session_start}] s"
close $summary
puts [exec cat $reports/${stage}_summary.rpt]
