# Floorplan and scan targets on a placed database (openroad -exit scripts/check_floorplan.tcl)
# The database comes from CHECK_DATABASE, the flow scripts from CHECK_FLOW_SCRIPTS.

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
# The die is 1.6 times as tall as it is wide, within 1%, so its long sides face west and east.
set aspect [expr {$die_height / $die_width}]
puts [format "outline %.3f x %.3f um, height over width %.4f" $die_width $die_height $aspect]
if {abs($aspect - 1.6) > 0.016} {
  miss [format "outline: height over width is %.4f, not 1.6" $aspect]
}

# Utilization
# Cells, taps and macros over the core, at 52% with 3 points either way for repair growth.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
if {abs($utilization - 52.0) > 3.0} {
  miss [format "utilization: %.1f%% is outside 52%% +- 3" $utilization]
}

# Macros
# Data word w of bank b sits in row w/2, in column A or B for even words and C or D for
# odd ones. Row 4 holds the check macros in A and B and the tags in C and D. Columns A
# and C are mirrored (MY) so that the pins on the macro's drawn west edge face east.
# A row is one 42 um macro and a gap of two M4 tracks.
set row_pitch 42.096
set column_orient [dict create A MY B R0 C MY D R0]
set expected {}
for {set bank 0} {$bank < 2} {incr bank} {
  for {set word 0} {$word < 8} {incr word} {
    dict set expected "u_data_array.g_bank\[$bank\].g_word\[$word\].u_data_sram.u_macro" \
      [list [lindex {A B C D} [expr {2 * ($word % 2) + $bank}]] [expr {$word / 2}]]
  }
  dict set expected "u_data_array.g_bank\[$bank\].u_check_sram.u_macro" [list [lindex {A B} $bank] 4]
}
for {set way 0} {$way < 4} {incr way} {
  dict set expected "u_tag_array.g_way\[$way\].u_tag_sram.u_macro" [list [lindex {C C D D} $way] 4]
}

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set column_left {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $expected $name]} {
    miss "macros: $name is not in the plan"
    continue
  }
  lassign [dict get $expected $name] column row
  dict unset expected $name
  set box [$inst getBBox]
  if {[$inst getOrient] ne [dict get $column_orient $column]} {
    miss "macros: $name in column $column is [$inst getOrient], not [dict get $column_orient $column]"
  }
  dict lappend column_left $column [um [$box xMin]]
  set row_bottom [expr {$core_ly + $row_pitch * $row}]
  set row_top [expr {$row == 4 ? $row_bottom + 44.0 : $row_bottom + $row_pitch}]
  if {[um [$box yMin]] < $row_bottom - 0.001 || [um [$box yMax]] > $row_top + 0.001} {
    miss [format "macros: %s lies at y %.3f to %.3f, outside row %d (%.3f to %.3f)" \
      $name [um [$box yMin]] [um [$box yMax]] $row $row_bottom $row_top]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macros: $name is not inside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "macros: $name is off the manufacturing grid"
  }
}
dict for {name place} $expected {
  miss "macros: $name is missing"
}
dict for {column lefts} $column_left {
  if {[tcl::mathfunc::max {*}$lefts] - [tcl::mathfunc::min {*}$lefts] > 0.001} {
    miss "macros: column $column is not aligned ($lefts)"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      miss "macros: [[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

# Keep-outs
# No standard cell lies within 2 um of a macro, left and right, above and below.
set halo [expr {2.0 * $dbu - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      if {[incr intruders] <= 5} {
        miss "keep-out: [$inst getName] lies within 2 um of [$macro getName]"
      }
    }
  }
}
puts "keep-outs: $intruders cells inside the 2 um macro halo"

# Pin sides
# l2_* and rst_n on the west edge, snoop_* on the north, axi_* and scan_* on the south.
# Data and check bytes of words 2r and 2r+1 enter within row r's span.
set side_rules {{^l2_|^rst_n$} west {^snoop_} north {^axi_} south {^scan_} south}
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss "pins: $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > 7} {
    miss "pins: $name is on $layer, above M7"
  }
  set side interior
  if {[$box xMin] <= [$die xMin]} {set side west}
  if {[$box xMax] >= [$die xMax]} {set side east}
  if {[$box yMin] <= [$die yMin]} {set side south}
  if {[$box yMax] >= [$die yMax]} {set side north}
  foreach {pattern wanted} $side_rules {
    if {[regexp $pattern $name] && $side ne $wanted} {
      if {[incr wrong_side] <= 10} {
        miss "pins: $name is on the $side edge, not $wanted"
      }
    }
  }
  if {[regexp {^l2_(spill|drain)_(data|ecc)\[(\d+)\]$} $name -> direction kind bit]} {
    set word [expr {$kind eq "data" ? $bit / 64 : $bit / 8}]
    set row [expr {$word / 2}]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y < $core_ly + $row_pitch * $row || $y > $core_ly + $row_pitch * ($row + 1)} {
      miss [format "pins: %s (word %d) at y %.2f is outside row %d" $name $word $y $row]
    }
  }
}
puts "pins: $wrong_side on the wrong edge"

# Scan flops
# Every flop is a scan flop whose SE is driven from scan_en, through buffers at most.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set scan 0
set unconnected 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    if {[incr plain] <= 5} {
      miss "scan: [$inst getName] is a plain $master"
    }
  } elseif {[string match SDF* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    for {set depth 0} {$net ne "NULL" && $net ne $scan_enable && $depth < 32} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable && [incr unconnected] <= 5} {
      miss "scan: SE of [$inst getName] is not driven from scan_en"
    }
  }
}
puts "scan: $scan scan flops, $plain plain flops, $unconnected with SE off scan_en"
if {$scan == 0} {
  miss "scan: no scan flops"
}

# Routing layers
# Signals route on M1 to M7, by the database's layer range and every set_routing_layers in
# the flow. M8 and M9 carry only the supply mesh, whose pins are on M9.
set top_signal [$block getMaxRoutingLayer]
if {$top_signal < 0} {
  miss "routing: the database holds no signal layer range"
} elseif {$top_signal > 7} {
  miss "routing: signals may use layer [$top_signal], above M7"
}
foreach script [glob $::env(CHECK_FLOW_SCRIPTS)/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*set_routing_layers\s} $line]} continue
    foreach {all option range} [regexp -all -inline {(-signal|-clock)\s+(\S+)} $line] {
      if {![regexp {^M\d+-M(\d+)$} $range -> top] || $top > 7} {
        miss "routing: [file tail $script] sets $option $range, beyond M7"
      }
    }
  }
  close $file
}
foreach supply {VDD VSS} {
  set pin_layers {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $pin_layers] ne "M9"} {
    miss "routing: $supply pins are on [lsort -unique $pin_layers], not M9 alone"
  }
}

if {[llength $misses]} {
  puts "check_floorplan: FAIL, [llength $misses] misses"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
