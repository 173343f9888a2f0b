# Worst hold slack of the paths from each input port but the clocks, one line a port
# ("PORT SLACK" in ps, or "PORT no-path"), for the views and the margin ECO.
# Sourced with timing, constraints and parasitics loaded.

proc write_port_holds {path header} {
  set file [open $path w]
  puts $file "# $header"
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
      [all_inputs -no_clocks]] {
    set slack [get_property $port slack_min]
    if {$slack eq "INF" || $slack > 1e29} {
      puts $file "[get_full_name $port] no-path"
    } else {
      puts $file [format "%s %.1f" [get_full_name $port] $slack]
    }
  }
  close $file
}
