set corner $::env(SHIFT_CORNER)
set sdc $::env(SHIFT_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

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
read_liberty ${pll_views}_[string tolower $corner].lib

# layout and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_lef views/ctrl_pll.lef
read_def $::env(SHIFT_DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SHIFT_SPEF)] 1]
read_spef $::env(SHIFT_SPEF)
sta::set_path_divider /

# the delivered shift constraints as they are
# A file of extra constraints can stand in for a fault in them, to see the check fail.
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(SHIFT_EXTRA)] && $::env(SHIFT_EXTRA) ne ""} {
  source $::env(SHIFT_EXTRA)
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
puts "shift timing: $sdc at $corner on $::env(SHIFT_DEF)"
set failures 0

proc is_infinite {value} {
  return [expr {![string is double -strict $value] || abs($value) > 1e20}]
}

# register and memory clock pins
# A pin counts as clocked only where a clock edge arrives, since a clock gate
# whose SE is held at 1 leaves its registers in the clock network without one.
# The macro views give the FIFO's write clock no check of its own, so memory
# clock pins are taken by name as well. A spare cell's clock pin is tied off
# until a metal change uses it, so tied spares are counted apart. The PLL's
# reference input stays on ref_clk.
set clock_pins [all_registers -clock_pins]
foreach macro [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "name =~ *clk"] {
    if {[lsearch -exact $clock_pins $pin] < 0} {
      lappend clock_pins $pin
    }
  }
}
set memory_pins 0
set tied_spares 0
set no_clock {}
set other_clock {}
foreach pin $clock_pins {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    incr memory_pins
  }
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  set edges 0
  foreach property {arrival_max_rise arrival_max_fall} {
    if {![is_infinite [get_property $pin $property]]} {
      incr edges
    }
  }
  if {[llength $names] == 0 || $edges == 0} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[string match spare_* [get_full_name $cell]] && $driver ne ""
        && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr tied_spares
    } else {
      lappend no_clock [get_full_name $pin]
    }
  } elseif {[lsearch -exact $names test_clk] < 0 && $master ne "ctrl_pll"} {
    lappend other_clock "[get_full_name $pin] ([join $names {, }])"
  }
}
puts [format "clock pins: %d, %d of them on memories; %d without a clock, %d on another clock than test_clk, %d tied spares" \
        [llength $clock_pins] $memory_pins [llength $no_clock] [llength $other_clock] $tied_spares]
foreach name [lrange $no_clock 0 19] {
  puts "  no clock: $name"
}
foreach name [lrange $other_clock 0 19] {
  puts "  other clock: $name"
}
if {[llength $no_clock] > 0 || [llength $other_clock] > 0 || [llength $clock_pins] == 0} {
  incr failures
}

# endpoints
# The timer lists an endpoint as unconstrained when no arrival at it has a
# clock, which includes one reached only from a port under set_max_delay. Such
# an endpoint has a setup bound and is counted apart. An endpoint with neither
# fails, and so does an output port unless a clock is defined on it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set listed {}
set reading 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (is|are) ([0-9]+) unconstrained endpoint} $line -> - count]} {
    set reading 1
  } elseif {$reading && [regexp {^  (\S.*)$} $line -> name]} {
    lappend listed $name
  } elseif {[string trim $line] ne ""} {
    set reading 0
  }
}
if {[info exists count] && $count != [llength $listed]} {
  puts "FAIL  the timer counted $count unconstrained endpoints and listed [llength $listed]"
  incr failures
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bounded 0
set clock_outputs 0
set unconstrained {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
    if {$pin ne "" && [lsearch -exact $clock_ports $name] >= 0} {
      incr clock_outputs
      continue
    }
  }
  if {$pin eq ""} {
    puts "FAIL  the timer listed $name, which the design does not hold"
    incr failures
  } elseif {![is_infinite [get_property $pin slack_max]]} {
    incr bounded
  } else {
    lappend unconstrained $name
  }
}
puts [format "endpoints the timer lists as unconstrained: %d; %d of them bounded by set_max_delay alone, %d clock outputs, %d unconstrained" \
        [llength $listed] $bounded $clock_outputs [llength $unconstrained]]
foreach name [lrange $unconstrained 0 19] {
  puts "  unconstrained: $name"
}
if {[llength $unconstrained] > 0} {
  incr failures
}

if {$failures == 0} {
  puts "PASS  shift timing: every register and memory clock pin on test_clk, every endpoint constrained"
} else {
  puts "FAIL  shift timing: $failures of the checks above failed"
  exit 1
}
