# Outline, rows, macros, pins and taps

set database $::env(TMOB_BUILD)/2_1_scan.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die is 1.6 times as tall as it is wide, with its long side on the west edge facing
# the L2. The core sits 2.16 um inside it, a whole number of rows and of M4 tracks, so that
# macros stacked from the core's south edge keep their pins on track.
# The width is fixed at RTL freeze. It came from the frozen netlist's 7,474 um2 of cells
# and 14,085 um2 of macros at 52%: W from (W - 2 margin)(1.6 W - 2 margin) = core area,
# rounded up to 5 nm so that the height stays on the manufacturing grid.
set margin 2.16
set die_width 164.490
set die_height [expr {1.6 * $die_width}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + floor(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set core_uy [expr {$margin + floor(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2 for %.0f%% utilization" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# Macro columns and rows
# Columns A and C are mirrored so that every macro's pins, on its west edge as drawn,
# face the channel beside it. In rows 0 to 3, A and B hold word 2r of banks 0 and 1 and
# C and D word 2r+1, so each word's bank mux sits in the channel between its two macros.
# Row 4 holds the check macros in A and B and two tags each in C and D.
set column_x [dict create A 28.0 B 68.0 C 87.0 D 127.0]
set column_orient [dict create A MY B R0 C MY D R0]
# Stacked macros stand two M4 tracks apart. Abutted, the router met each upper macro's
# rd_out[0] pin, 48 nm above its edge, against the obstruction of the macro below, which
# as a wide shape needs 72 nm on M4 (run full-2, 18 markers).
set macro_gap 0.096
set row_pitch [expr {42.0 + $macro_gap}]
set row4_y [expr {4 * $row_pitch}]
set row4_height 44.0
set tag_pitch [expr {21.6 + $macro_gap}]

proc place_in_column {inst column y} {
  global column_x column_orient core_lx core_ly site_width
  set x [expr {round(($core_lx + [dict get $column_x $column]) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_ly + $y}]] \
    -orientation [dict get $column_orient $column]
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" &&
      [regexp {^u_data_array\.g_bank\[(\d)\]\.g_word\[(\d)\]\.u_data_sram\.u_macro$} $name -> bank word]} {
    set column [lindex {A B C D} [expr {2 * ($word % 2) + $bank}]]
    place_in_column $inst $column [expr {($word / 2) * $row_pitch}]
  } elseif {$master eq "fakeram_256x64" &&
      [regexp {^u_data_array\.g_bank\[(\d)\]\.u_check_sram\.u_macro$} $name -> bank]} {
    place_in_column $inst [lindex {A B} $bank] $row4_y
  } elseif {$master eq "fakeram7_128x64" &&
      [regexp {^u_tag_array\.g_way\[(\d)\]\.u_tag_sram\.u_macro$} $name -> way]} {
    place_in_column $inst [lindex {C C D D} $way] [expr {$row4_y + ($way % 2) * $tag_pitch}]
  } else {
    error "floorplan: no place for macro $name ($master)"
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 22} {
  error "floorplan: found $placed macros, expected 22"
}
set east_strip [expr {$core_ux - $core_lx - [dict get $column_x D] - 16.72}]
set north_band [expr {$core_uy - $core_ly - $row4_y - $row4_height}]
puts [format "floorplan: 22 macros placed, east strip %.1f um, north band %.1f um" $east_strip $north_band]
if {$east_strip < 10.0 || $north_band < 30.0} {
  error "floorplan: the core is too small for the macro columns"
}

# Keep-outs and taps
# Rows are cut 2 um around every macro, which keeps cells off the macro pins and leaves
# no short row in the 2.3 um gap between columns B and C.
tapcell -distance $::env(KIT_TAP_DISTANCE) \
  -tapcell_master $::env(KIT_TAP_CELL) \
  -endcap_master $::env(KIT_TAP_CELL) \
  -halo_width_x 2.0 -halo_width_y 2.0

# Pins
# Each group is spread evenly over its stretch of edge, in bit order, so that a bus
# enters beside the logic that serves it.
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

proc bus_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# place_pin reports each pin that it snaps to a track, which is every one of them.
suppress_message PPL 70

proc spread_pins {names side low high layers} {
  global die_width die_height
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
    switch $side {
      west {set location [list 0 $along]; set size [list 0.4 $width]}
      north {set location [list $along $die_height]; set size [list $width 0.4]}
      south {set location [list $along 0]; set size [list $width 0.4]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# West: each row's span carries the data and check bytes of the two words stored in it.
# The control and address pins of the L2 port sit above the data rows.
for {set row 0} {$row < 4} {incr row} {
  set names {}
  foreach word [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    foreach {bus width} {l2_spill_data 64 l2_spill_ecc 8 l2_drain_data 64 l2_drain_ecc 8} {
      lappend names {*}[bus_bits $bus [expr {$width * $word}] [expr {$width * $word + $width - 1}]]
    }
  }
  set low [expr {$core_ly + $row * $row_pitch}]
  spread_pins $names west $low [expr {$low + $row_pitch}] M4
}

set l2_control {}
foreach name [port_names {l2_* rst_n}] {
  if {![regexp {^l2_(spill|drain)_(data|ecc)\[} $name]} {
    lappend l2_control $name
  }
}
spread_pins $l2_control west [expr {$core_ly + $row4_y}] [expr {$core_uy - 2.0}] M4

# North: the snoop port over the north band
spread_pins [port_names snoop_*] north [expr {$core_lx + 28.0}] [expr {$core_lx + 144.0}] {M5 M7}

# South: AXI under the east strip, where the slave sits, and scan under the west channel
set east_lx [expr {$core_lx + [dict get $column_x D] + 16.72 + 2.0}]
spread_pins [port_names axi_*] south $east_lx [expr {$core_ux - 1.0}] {M5 M7}
spread_pins [port_names scan_*] south [expr {$core_lx + 1.0}] [expr {$core_lx + 26.0}] {M5 M7}

# Clocks
# clk enters the north edge above the gap between columns B and C, the way into the
# middle of the block past the signature flops. aclk enters beside the AXI pins.
set gap_x [expr {$core_lx + [dict get $column_x C] - 1.0}]
place_pin -pin_name clk -layer M5 -location [list $gap_x $die_height] -pin_size {0.024 0.4} \
  -force_to_die_boundary
place_pin -pin_name aclk -layer M5 -location [list [expr {$east_lx - 1.0}] 0] -pin_size {0.024 0.4} \
  -force_to_die_boundary

write_db $::env(TMOB_BUILD)/2_2_floorplan.odb
