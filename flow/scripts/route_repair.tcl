# Repair of the markers that the detailed route leaves at its pass cap
# The nets named in the router's report lose their wires and are routed again around the
# rest, which stays as it is. A database with no marker passes through unchanged.

set database $::env(TMOB_BUILD)/5_route.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set reports $::env(TMOB_BUILD)/reports
set_thread_count $::env(ROUTE_THREADS)

# Markers
# Each entry of the router's report is a type, a list of sources (net:, inst:, obs: and so
# on) and a box on one layer. An entry that does not read so stops the stage.
proc read_markers {path} {
  set markers {}
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set marker {}
  foreach line $lines {
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> type]} {
      set marker [dict create type $type srcs {} box {} layer {}]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
      dict set marker srcs [string trim $srcs]
    } elseif {[regexp {^\s*comment:} $line]} {
      continue
    } elseif {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      if {$marker eq {}} {
        error "route_repair: box without a violation type in $path: $line"
      }
      dict set marker box [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } elseif {[string trim $line] ne ""} {
      error "route_repair: unread line in $path: $line"
    }
  }
  return $markers
}

proc write_markers {path markers} {
  set file [open $path w]
  puts $file "markers [llength $markers]"
  foreach marker $markers {
    puts $file [format "%-16s %-4s %s  %s" [dict get $marker type] [dict get $marker layer] \
      [dict get $marker box] [dict get $marker srcs]]
  }
  close $file
}

set markers [read_markers $reports/5_route_drc.rpt]
write_markers $reports/5_2_route_repair_before.rpt $markers
puts "route_repair: [llength $markers] markers from the detailed route"
set nets {}

if {[llength $markers]} {
  # Nets to route again: every signal net that a marker names. Supply nets are special
  # wires of the grid and stay; so do markers that name no signal net, which are listed.
  # A marker against a macro's abstract is left too, because in run full-2 each of them lay
  # between a pin of one macro and the obstruction of the macro abutting it, which no
  # route can move.
  foreach marker $markers {
    set against_macro 0
    foreach src [regexp -all -inline {\S+} [dict get $marker srcs]] {
      if {[regexp {^inst:(.+)$} $src -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
          set against_macro 1
        }
      }
    }
    if {$against_macro} {
      puts "route_repair: left, against a macro: [dict get $marker layer] [dict get $marker box] \
        [dict get $marker srcs]"
      continue
    }
    set named 0
    # Split on blanks, not as a Tcl list, so that escaped brackets in names stay.
    foreach src [regexp -all -inline {\S+} [dict get $marker srcs]] {
      if {![regexp {^net:(.+)$} $src -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_repair: the report names net $name, which the database lacks"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set nets $name $net
      set named 1
    }
    if {!$named} {
      puts "route_repair: no signal net in marker [dict get $marker type] [dict get $marker layer] \
        [dict get $marker box] [dict get $marker srcs]"
    }
  }
  puts "route_repair: routing [dict size $nets] nets again: [dict keys $nets]"
}

if {[dict size $nets]} {
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $reports/5_2_route_repair_drc.rpt -droute_end_iter 10 -verbose 1
  set after [read_markers $reports/5_2_route_repair_drc.rpt]

  # The wires changed, so the antenna check runs again.
  set antenna_nets [check_antennas -report_file $reports/5_2_route_repair_antennas.rpt]
  if {$antenna_nets} {
    error "route_repair: $antenna_nets nets break the antenna rules"
  }
} else {
  set after $markers
}

write_markers $reports/5_2_route_repair_after.rpt $after
write_db $::env(TMOB_BUILD)/5_2_route_repair.odb
set summary [open $reports/5_2_route_repair_summary.rpt w]
puts $summary "router violations before repair [llength $markers]"
puts $summary "router violations after repair [llength $after]"
close $summary
puts "route_repair: [llength $markers] markers before, [llength $after] after"
