# Replacement of the banned masters in the loaded block, each new cell at its old cell's place

source $::env(KIT_SWAP_MAP)
set kit_swap_start [clock milliseconds]
set kit_swap_block [ord::get_db_block]
set kit_swap_db [ord::get_db]

# Banned list
# KIT_BANNED_CELLS names the kit update's own list when it is set, so that a map written for
# an older list cannot pass a master it does not know.
set kit_swap_banned [dict create]
if {[info exists ::env(KIT_BANNED_CELLS)] && $::env(KIT_BANNED_CELLS) ne ""} {
  set file [open $::env(KIT_BANNED_CELLS)]
  foreach line [split [read $file] \n] {
    set name [lindex [split [string trim $line] \t] 0]
    if {$name ne "" && ![string match #* $name]} {
      dict set kit_swap_banned $name 0
    }
  }
  close $file
} else {
  foreach name $::kit_swap_banned {
    dict set kit_swap_banned $name 0
  }
}

# Banned instances
set kit_swap_targets {}
foreach inst [$kit_swap_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $kit_swap_banned $master]} {
    lappend kit_swap_targets $inst
    dict incr kit_swap_banned $master
  }
}
set kit_swap_unmapped {}
dict for {master count} $kit_swap_banned {
  if {$count && ![dict exists $::kit_swap_map $master]} {
    lappend kit_swap_unmapped "$master ($count)"
  }
}
if {[llength $kit_swap_unmapped]} {
  error "kit_swap: banned masters in the block without a map entry: [join $kit_swap_unmapped {, }]"
}

# Replacement masters
dict for {master count} $kit_swap_banned {
  if {!$count} continue
  foreach cell [dict get $::kit_swap_map $master cells] {
    set name [lindex $cell 1]
    if {[$kit_swap_db findMaster $name] eq "NULL"} {
      error "kit_swap: $name, which replaces $master, has no LEF view"
    }
    if {[dict exists $kit_swap_banned $name]} {
      error "kit_swap: $name, which replaces $master, is banned itself"
    }
  }
}

# One instance
# Supply pins take the old cell's supply nets, so the block stays connected before the
# caller's global_connect. Routed wires are left on their nets and no longer fit the new
# pins, so the changed nets must be routed again.
proc kit_swap_instance {block db inst entry} {
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  set nets {}
  set supplies {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      if {$net ne "NULL"} {
        dict set supplies $type $net
      }
    } else {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set created {}
  foreach cell [dict get $entry cells] {
    lassign $cell suffix master_name connections
    set new_name $name$suffix
    if {[$block findInst $new_name] ne "NULL"} {
      error "kit_swap: instance $new_name exists already"
    }
    set new [odb::dbInst_create $block [$db findMaster $master_name] $new_name]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED

    foreach {pin connection} $connections {
      if {![dict exists $nets $connection]} {
        set net_name ${name}_kit_$connection
        set net [odb::dbNet_create $block $net_name]
        if {$net eq "NULL"} {
          error "kit_swap: net $net_name exists already"
        }
        dict set nets $connection $net
      }
      set net [dict get $nets $connection]
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    foreach iterm [$new getITerms] {
      set type [$iterm getSigType]
      if {[dict exists $supplies $type]} {
        $iterm connect [dict get $supplies $type]
      }
    }
    lappend created $new_name $master_name
  }
  return $created
}

# Swap
set kit_swap_lines {}
set kit_swap_counts [dict create]
foreach inst $kit_swap_targets {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set created [kit_swap_instance $kit_swap_block $kit_swap_db $inst [dict get $::kit_swap_map $master]]
  lappend kit_swap_lines "$name $master -> $created"
  dict incr kit_swap_counts $master
}
set kit_swap_seconds [expr {([clock milliseconds] - $kit_swap_start) / 1000.0}]

# Report
set file [open $::env(KIT_SWAP_REPORT) w]
puts $file "# old instance, old master -> new instances with their masters"
puts $file [join $kit_swap_lines \n]
puts $file "# replaced instances per master"
foreach master [lsort [dict keys $kit_swap_counts]] {
  puts $file [format "# %-24s %6d" $master [dict get $kit_swap_counts $master]]
  puts [format "kit_swap: %-24s %6d" $master [dict get $kit_swap_counts $master]]
}
puts $file "# total [llength $kit_swap_targets] instances in [format %.1f $kit_swap_seconds] s"
close $file
puts "kit_swap: [llength $kit_swap_targets] instances of [dict size $kit_swap_counts] banned masters replaced in [format %.1f $kit_swap_seconds] s"
