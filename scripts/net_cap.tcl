# Extracted capacitance of single nets before and after the kit update
# Reads one routed database and two SPEF files extracted from it, one with the installed
# extraction rules and one with the updated rules, and writes for each chosen net its routed
# length by layer and its total capacitance in both files. Nets are chosen on their own:
# the longest net whose wires lie only on M2 to M5, and the longest net with more than
# half of its length on M6 and M7. Run with openroad -no_init -exit; environment:
#   NET_CAP_DATABASE  the routed database
#   NET_CAP_BEFORE    SPEF extracted with the installed rules
#   NET_CAP_AFTER     SPEF extracted with the updated rules
#   NET_CAP_REPORT    the report to write

proc fail {text} {
  puts "net_cap: FAIL, $text"
  exit 1
}

foreach name {NET_CAP_DATABASE NET_CAP_BEFORE NET_CAP_AFTER NET_CAP_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

read_db $::env(NET_CAP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed length by layer, from the wire's path segments
proc layer_lengths {net} {
  set wire [$net getWire]
  set lengths [dict create]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$last ne "" && [lindex $last 0] eq $layer} {
        set step [expr {abs([lindex $point 0] - [lindex $last 1]) + abs([lindex $point 1] - [lindex $last 2])}]
        dict incr lengths $layer $step
      }
      set last [list $layer {*}[lrange $point 0 1]]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      # The path goes on from the via's place on the layer that the via leads to.
      if {$last ne ""} {
        set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]]
      }
    }
  }
  return $lengths
}

set low {M2 M3 M4 M5}
set high {M6 M7}
set best_low {}
set best_high {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} {
    continue
  }
  set lengths [layer_lengths $net]
  set total 0
  set on_low 0
  set on_high 0
  dict for {layer length} $lengths {
    incr total $length
    if {$layer in $low} { incr on_low $length }
    if {$layer in $high} { incr on_high $length }
  }
  if {$total == 0} {
    continue
  }
  if {$on_low == $total && ($best_low eq "" || $total > [lindex $best_low 1])} {
    set best_low [list [$net getName] $total $lengths]
  }
  if {2 * $on_high > $total && ($best_high eq "" || $total > [lindex $best_high 1])} {
    set best_high [list [$net getName] $total $lengths]
  }
}
if {$best_low eq "" || $best_high eq ""} {
  fail "no net of each kind was found"
}

# Total capacitance of named nets in one SPEF file, in fF
proc spef_caps {file names} {
  set channel [open $file]
  set map [dict create]
  set caps [dict create]
  set unit 1.0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value scale]} {
      set unit [expr {$value * [dict get {FF 1.0 PF 1000.0} [string toupper $scale]]}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      set name [string map {\\ {}} $name]
      if {$name in $names} {
        dict set map "*$index" $name
      }
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key cap]} {
      if {[dict exists $map $key]} {
        dict set caps [dict get $map $key] [expr {$cap * $unit}]
      }
    }
  }
  close $channel
  foreach name $names {
    if {![dict exists $caps $name]} {
      fail "net $name is not in $file"
    }
  }
  return $caps
}

set names [list [lindex $best_low 0] [lindex $best_high 0]]
set before [spef_caps $::env(NET_CAP_BEFORE) $names]
set after [spef_caps $::env(NET_CAP_AFTER) $names]

set report [open $::env(NET_CAP_REPORT) w]
puts $report "# Written by scripts/net_cap.tcl from $::env(NET_CAP_DATABASE)"
puts $report "# before: $::env(NET_CAP_BEFORE)"
puts $report "# after:  $::env(NET_CAP_AFTER)"
foreach {kind pick} [list "only on M2 to M5" $best_low "mostly on M6 and M7" $best_high] {
  lassign $pick name total lengths
  set cap_before [dict get $before $name]
  set cap_after [dict get $after $name]
  puts $report ""
  puts $report "net $name ($kind)"
  puts $report [format "  routed length %.3f um" [expr {double($total) / $dbu}]]
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    puts $report [format "    %-3s %9.3f um" $layer [expr {double([dict get $lengths $layer]) / $dbu}]]
  }
  puts $report [format "  capacitance before %.4f fF" $cap_before]
  puts $report [format "  capacitance after  %.4f fF" $cap_after]
  puts $report [format "  ratio %.4f" [expr {$cap_after / $cap_before}]]
}
close $report
puts "net_cap: wrote $::env(NET_CAP_REPORT)"
