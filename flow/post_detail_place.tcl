# setup repair on the legal placement
# A speed grade repairs setup once with wires estimated from the placement, so that the tree stage
# starts from drivers sized for the shorter period.
if {[info exists ::env(HPF_PLACE_REPAIR)] && $::env(HPF_PLACE_REPAIR)} {
  estimate_parasitics -placement
  repair_timing -setup -verbose
  detailed_placement
  utl::info FLW 707 "Placement violations [check_placement -verbose]."
}

# synchronizer pairs
if {[info exists ::env(HPF_ADJACENT_SYNCHRONIZERS)] && $::env(HPF_ADJACENT_SYNCHRONIZERS) ne ""} {
  source [file join [file dirname [info script]] sync_place.tcl]
}
