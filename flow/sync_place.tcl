# synchronizer pairs side by side
# The pairs of HPF_ADJACENT_CLOCK in the table HPF_ADJACENT_SYNCHRONIZERS are moved once the
# placement is legal: the second stage keeps its place, and the first stage and the cell that
# joins them (the inverter behind QN) abut it on either side in its row, so that nothing stands
# between the stages. The three cells are locked and the cells they displace are legalized again.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# fixed cells and blockages that a move must not touch
# Hooks are sourced inside a procedure, so the list is global for free_span.
set ::obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend ::obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend ::obstacles [$blockage getBBox]
  }
}

proc free_span {row xmin xmax} {
  set box [$row getBBox]
  if {$xmin < [$box xMin] || $xmax > [$box xMax]} {
    return 0
  }
  foreach obstacle $::obstacles {
    if {$xmin < [$obstacle xMax] && $xmax > [$obstacle xMin] &&
        [$box yMin] < [$obstacle yMax] && [$box yMax] > [$obstacle yMin]} {
      return 0
    }
  }
  return 1
}

set table [open $::env(HPF_ADJACENT_SYNCHRONIZERS)]
set header {}
set moved 0
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  if {$header eq {}} {
    set header $fields
    continue
  }
  foreach key $header value $fields {
    set entry($key) $value
  }
  if {$entry(clock) ne $::env(HPF_ADJACENT_CLOCK)} {
    continue
  }

  set first [$block findInst $entry(first)]
  set second [$block findInst $entry(second)]
  if {$first eq "NULL" || $second eq "NULL"} {
    utl::error FLW 701 "$entry(name) has no instance $entry(first) or $entry(second)"
  }

  # the joining cell, if the first stage does not drive D itself
  set joining {}
  set capture [[$second findITerm D] getNet]
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || $load eq $second} {
      continue
    }
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] eq $capture} {
        set joining $load
      }
    }
  }

  # row of the second stage, and the first arrangement that fits there
  set x [[$second getBBox] xMin]
  set y [[$second getBBox] yMin]
  set row {}
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq {}} {
    utl::error FLW 702 "$entry(name): [$second getName] is not on a row"
  }
  set first_width [[$first getMaster] getWidth]
  set second_width [[$second getMaster] getWidth]
  set joining_width [expr {$joining eq {} ? 0 : [[$joining getMaster] getWidth]}]
  set placed 0
  foreach {first_x joining_x} [list \
      [expr {$x - $first_width}] [expr {$x + $second_width}] \
      [expr {$x + $second_width}] [expr {$x - $joining_width}] \
      [expr {$x - $first_width}] [expr {$x - $first_width - $joining_width}] \
      [expr {$x + $second_width}] [expr {$x + $second_width + $first_width}]] {
    set cells [list $first $first_x]
    if {$joining ne {}} {
      lappend cells $joining $joining_x
    }
    set fits 1
    foreach {inst cell_x} $cells {
      if {![free_span $row $cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]]} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    foreach {inst cell_x} $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $y
    }
    set placed 1
    break
  }
  if {!$placed} {
    utl::error FLW 703 "$entry(name): no room beside [$second getName]"
  }
  # The three abut, so they take no padding of their own.
  set_placement_padding -instances [list $first $second {*}$joining] -left 0 -right 0
  foreach inst [list $first $second {*}$joining] {
    $inst setPlacementStatus LOCKED
    lappend ::obstacles [$inst getBBox]
  }
  utl::info FLW 704 "$entry(name): [$first getName] at [[$first getBBox] xMin] $y beside [$second getName] at $x $y[expr {$joining eq {} ? {} : " with [$joining getName] at [[$joining getBBox] xMin] [[$joining getBBox] yMin]"}]"
  incr moved
}
close $table
if {$moved == 0} {
  utl::error FLW 705 "no synchronizer of $::env(HPF_ADJACENT_CLOCK) in $::env(HPF_ADJACENT_SYNCHRONIZERS)"
}

# cells displaced by the moves
detailed_placement
utl::info FLW 706 "Placement violations [check_placement -verbose]."
