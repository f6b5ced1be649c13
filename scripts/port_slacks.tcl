# Worst setup and hold slack of each port, by edge, one line a port. A side is timed only if
# some path is found there, because a port that case analysis holds constant reads zero slack
# and one that reaches nothing reads its own arrival.
proc write_port_slacks {out ports} {
  foreach port $ports {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set direction [get_property $port direction]
    set slacks {}
    foreach side {max min} {
      if {$direction eq "input"} {
        set found [llength [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
      } else {
        set found [llength [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
      }
      foreach edge {rise fall} {
        lappend slacks [expr {$found ? [get_property $port slack_${side}_$edge] : "-"}]
      }
    }
    puts $out "slack [get_name $port] $direction $slacks"
  }
}
