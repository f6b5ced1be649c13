package require csv

set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS

# libraries of the corner
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set pll_views views/ctrl_pll
if {[info exists ::env(PLL_VIEWS)] && $::env(PLL_VIEWS) ne ""} {
  set pll_views $::env(PLL_VIEWS)
}
read_liberty ${pll_views}_ss.lib

# final layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_lef views/ctrl_pll.lef
read_def $::env(SETTLE_DEF)

# parasitics
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SETTLE_SPEF)] 1]
read_spef $::env(SETTLE_SPEF)
sta::set_path_divider /

# functional clocks on the built tree
set ::clock_tree_built 1
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  source $::env(FUNC_SDC)
} else {
  source constraints/hpf_func.sdc
}
set_propagated_clock [all_clocks]

# The settling time takes plain SS delays, so the sign-off margins come off: the 5% derates
# would count the slow corner twice, and the clock's jitter is taken off later by the rate script
# from its own table.
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate

set table [open $::env(SETTLE_SYNCHRONIZERS)]
set output [open $::env(SETTLE_OUT).new w]
puts $output [join {name first first_cell second second_cell clock period_ps launch_ps capture_ps skew_ps
  clock_to_q_ps wire_ps setup_ps settle_ps clock_slew_ps input_slew_ps load_ff} ,]
set header {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [csv::split $line]
  if {$header eq {}} {
    set header $fields
    continue
  }
  foreach key $header value $fields {
    set row($key) $value
  }

  set first [get_cells -quiet $row(first)]
  set second [get_cells -quiet $row(second)]
  if {$first eq {} || $second eq {}} {
    puts "Error: $row(name): no cell $row(first) or $row(second) in the layout"
    exit 1
  }
  set clock_pin [get_pins $row(first)/CLK]
  set output_pin [get_pins $row(first)/QN]
  set capture_pin [get_pins $row(second)/D]

  # worst path from the first stage into the second, by the edge at QN
  # A path end lives only until the next search, so its figures are taken at once.
  set found 0
  foreach edge {rise fall} {
    set ends [find_timing_paths -from $clock_pin -$edge\_through $output_pin -to $capture_pin \
      -path_delay max -group_path_count 1]
    if {[llength $ends] != 1} {
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    if {$found && $slack >= $worst(slack)} {
      continue
    }
    set found 1
    set worst(slack) $slack
    set worst(clock) [get_full_name [$end target_clk]]
    set start [[$end path] start_path]
    set worst(output) [sta::time_sta_ui [$start arrival]]
    set worst(skew) [sta::time_sta_ui [$end clk_skew]]
    set worst(data) [sta::time_sta_ui [$end data_arrival_time]]
    set worst(setup) [sta::time_sta_ui [$end margin]]
  }
  if {!$found} {
    puts "Error: $row(name): no timed path from $row(first)/CLK through QN to $row(second)/D"
    exit 1
  }
  set clock $worst(clock)
  if {$clock ne $row(clock)} {
    puts "Error: $row(name): captured by $clock, not $row(clock)"
    exit 1
  }
  set period [get_property [get_clocks $clock] period]

  # The launch clock is late and the capture clock early, less their common path, as in the
  # setup check. A capture clock later than the launch is given no credit.
  set launch [get_property $clock_pin arrival_max_rise]
  set skew $worst(skew)
  set capture [expr {$launch - $skew}]
  set clock_to_q [expr {$worst(output) - $launch}]
  set wire [expr {$worst(data) - $worst(output)}]
  set setup $worst(setup)
  set settle [expr {$period - $clock_to_q - $wire - $setup - max($skew, 0.0)}]
  if {$skew >= 0 && abs($settle - $worst(slack)) > 0.01} {
    puts "Error: $row(name): settling time $settle ps differs from the slack $worst(slack) ps"
    exit 1
  }

  # slews at the first stage and the load it drives, for its characterization
  set event_pin [expr {$row(event) eq "reset_release" ? "RESETN" : "D"}]
  set clock_slew [get_property $clock_pin slew_max]
  set input_slew [get_property [get_pins $row(first)/$event_pin] slew_max]
  set net [$output_pin net]
  set load [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]

  puts $output [join [list $row(name) $row(first) [get_property $first ref_name] \
    $row(second) [get_property $second ref_name] $clock [format %.1f $period] \
    [format %.2f $launch] [format %.2f $capture] [format %.2f $skew] [format %.2f $clock_to_q] \
    [format %.2f $wire] [format %.2f $setup] [format %.2f $settle] [format %.2f $clock_slew] \
    [format %.2f $input_slew] [format %.3f $load]] ,]
}
close $table
close $output
file rename -force $::env(SETTLE_OUT).new $::env(SETTLE_OUT)
