# SLVT share of standard cells against the specification's limit (openroad -exit scripts/vt_share.tcl)
# The database comes from VT_DATABASE, and VT_LIMIT_PCT can replace the limit of 28%.

read_db $::env(VT_DATABASE)
set limit 28.0
if {[info exists ::env(VT_LIMIT_PCT)]} {
  set limit $::env(VT_LIMIT_PCT)
}

# Standard cells by flavour
# Taps, fill and decap have no logic and the macros no flavour, so none of them counts.
set flavours [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    puts "vt_share: [$inst getName] is a [$master getName], which has no flavour"
    exit 1
  }
  dict incr flavours $flavour
  incr cell_count
}

dict for {flavour count} $flavours {
  puts [format "flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}

set share [expr {100.0 * [dict get $flavours SL] / $cell_count}]
if {$share > $limit} {
  puts [format "vt_share: FAIL, SLVT is %.1f%% of %d standard cells, above %.1f%%" $share $cell_count $limit]
  exit 1
}
puts [format "vt_share: PASS, SLVT is %.1f%% of %d standard cells, limit %.1f%%" $share $cell_count $limit]
exit 0
