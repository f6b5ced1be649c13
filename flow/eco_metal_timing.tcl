set mode $::env(ECO_METAL_MODE)
set corners $::env(ECO_METAL_CORNERS)

# libraries of each corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_METAL_DB)

# The kit has one set of extraction rules, so the same SPEF is read for each corner by name.
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_METAL_SPEF)
}

# constraints of the mode, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/hpf_$mode.sdc
set_propagated_clock [all_clocks]

# worst slack and misses at each corner
foreach corner $corners {
  set line [format "timing: %-5s %-7s" $mode $corner]
  foreach side {max min} check {setup hold} {
    set misses [llength [sta::find_timing_paths -path_delay $side -slack_max 0 -scenes $corner \
                           -group_path_count 100000 -endpoint_path_count 1]]
    append line [format "  %s %7.2f ps, %d endpoints below 0" $check [worst_slack -$side -scene $corner] $misses]
  }
  puts $line
}

# paths through the changed pins
# The released layout has no path into a spare flop, which it leaves unclocked.
foreach name $::env(ECO_METAL_PINS) {
  set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
  if {[llength $pin] != 1} {
    utl::error FLW 811 "timing: no pin $name"
  }
  foreach corner $corners {
    set line [format "timing: %-5s %-7s %s" $mode $corner $name]
    foreach side {max min} check {setup hold} {
      set path [lindex [sta::find_timing_paths -through $pin -path_delay $side -scenes $corner] 0]
      if {$path eq ""} {
        append line "  $check none"
      } else {
        append line [format "  %s %.2f ps" $check [sta::time_sta_ui [$path slack]]]
      }
    }
    puts $line
  }
}
