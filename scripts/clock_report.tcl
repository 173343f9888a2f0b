# Clock insertion, skew and port-register spread at each corner
# Sourced by a layout stage after the tree, with clock_report naming the report file, or run
# alone on a database (CLOCK_DATABASE, with the flow's environment), when it exits 1 on a miss.

set standalone [expr {![info exists clock_report]}]
if {$standalone} {
  set database $::env(CLOCK_DATABASE)
  source $::env(FLOW_SCRIPTS)/load.tcl
  set ::clock_tree_built 1
  read_sdc $::env(TMOB_FUNC_SDC)
  estimate_parasitics -placement
  set clock_report ""
}

# Register and SRAM arrivals
# Latencies are the mean of early and late at each register's active edge, as the port
# budgets take them. The SRAMs count toward no mean, so they are listed apart.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set sram_arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict set sram_arrivals $clock [get_full_name $pin] $corners
  }
}

# Port registers
# These capture from an input port or launch to an output port, as the sign-off finds them.
set port_pins {}
set inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] eq "scan_en"} continue
  set port
}]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_pins [[$end target_clk_path] pin] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  dict set port_pins $pin 1
}

set report [expr {$clock_report eq "" ? "stdout" : [open $clock_report w]}]
set misses 0
set clock_means {}
puts $report [format "%-5s %-5s %6s %9s %9s %9s %9s %12s %9s %9s" clock corner sinks "mean ps" "min ps" \
  "max ps" "skew ps" "port regs" "off ps" "limit ps"]
dict for {clock pins} $arrivals {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set by_corner {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend by_corner $corner [list $pin [sta::time_sta_ui $seconds]]
    }
  }
  dict for {corner rows} $by_corner {
    set times [lmap row $rows {lindex $row 1}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_pin ""
    set at_ports 0
    foreach row $rows {
      lassign $row pin time
      if {![dict exists $port_pins $pin]} continue
      incr at_ports
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin [get_full_name $pin]
      }
    }
    puts $report [format "%-5s %-5s %6d %9.1f %9.1f %9.1f %9.1f %12d %9.1f %9.1f" $clock $corner \
      [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $at_ports $worst $limit]
    if {$worst > $limit} {
      puts $report "MISS $clock $corner: port register $worst_pin is [format %.1f $worst] ps from the mean"
      incr misses
    }
    dict set clock_means $clock $corner $mean
  }
}

dict for {clock pins} $sram_arrivals {
  set by_corner {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict lappend by_corner $corner [sta::time_sta_ui $seconds]
    }
  }
  dict for {corner times} $by_corner {
    set mean [dict get $clock_means $clock $corner]
    puts $report [format "SRAM clock pins on %s at %s: %.1f to %.1f ps, %+.1f to %+.1f ps from the register mean" \
      $clock $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  }
}

if {[dict exists $clock_means clk] && [dict exists $clock_means aclk]} {
  dict for {corner mean} [dict get $clock_means clk] {
    puts $report [format "aclk against clk at %s: %+.1f ps" $corner [expr {[dict get $clock_means aclk $corner] - $mean}]]
  }
}
puts $report [expr {$misses ? "clock_report: FAIL, $misses misses" : "clock_report: PASS"}]
if {$report ne "stdout"} {
  close $report
}
if {$standalone} {
  exit [expr {$misses ? 1 : 0}]
}
