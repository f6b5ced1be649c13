# worst setup paths of the functional mode by class, on a placed or a routed layout
set corner $::env(BLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
  read_lef $platform/lef/$macro.lef
}
set pll_views views/ctrl_pll
if {[info exists ::env(PLL_VIEWS)] && $::env(PLL_VIEWS) ne ""} {
  set pll_views $::env(PLL_VIEWS)
}
read_liberty ${pll_views}_[string tolower $corner].lib
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef views/ctrl_pll.lef
read_def $::env(BLOCK_DEF)
set_operating_conditions -analysis_type on_chip_variation

# A placed layout has ideal clocks and wires estimated from the placement, as the flow times it.
set routed [expr {[info exists ::env(BLOCK_SPEF)] && $::env(BLOCK_SPEF) ne ""}]
set ::clock_tree_built $routed
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  source $::env(FUNC_SDC)
} else {
  source constraints/hpf_func.sdc
}
if {$routed} {
  set_propagated_clock [all_clocks]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BLOCK_SPEF)] 1]
  read_spef $::env(BLOCK_SPEF)
  sta::set_path_divider /
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# classes, first match wins; gates are the clock gate enables
set classes {
  gates   {/ENA$}
  bus     {^(u_rbus_s|rbus_)}
  ports   {^$}
  fanout  {^u_core\.(request_page_q|bloom_page_q|ct_page_q|ct_fan_page_q|ct_set_q|ct_tag_q|ct_request_q)}
  ct      {^u_core\.u_ct_b}
  bloom   {^u_core\.u_bloom_s}
  other   {}
}

proc end_name {pin} {
  return [regsub {/[^/]*$} [get_full_name $pin] ""]
}

set paths [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 1000]
set worst [dict create]
set counts [dict create]
foreach path $paths {
  set start [end_name [get_property $path startpoint]]
  set end [end_name [get_property $path endpoint]]
  set class other
  foreach {name pattern} $classes {
    if {$name eq "other"} {
      break
    }
    if {$name eq "gates"} {
      set matched [regexp $pattern [get_full_name [get_property $path endpoint]]]
    } elseif {$name eq "ports"} {
      set matched [expr {[llength [get_ports -quiet [list $start $end]]] > 0}]
    } else {
      set matched [expr {[regexp $pattern $start] || [regexp $pattern $end]}]
    }
    if {$matched} {
      set class $name
      break
    }
  }
  dict incr counts $class
  set slack [get_property $path slack]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    set startpoint [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set worst $class [list $slack $startpoint $endpoint]
  }
}

set out [open $::env(BLOCK_OUT) w]
puts $out [format "%-7s %10s %9s  %s" class "slack_ps" endpoints "worst path"]
foreach {class pattern} $classes {
  if {![dict exists $worst $class]} {
    puts $out [format "%-7s %10s %9d  none within 1000 ps" $class - 0]
    continue
  }
  lassign [dict get $worst $class] slack startpoint endpoint
  puts $out [format "%-7s %10.1f %9d  %s -> %s" $class $slack [dict get $counts $class] \
    $startpoint $endpoint]
}
close $out
