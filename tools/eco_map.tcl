# usage: gatesyn tools/eco_map.tcl PATCH.v NETLIST.v
# Maps the patch of a metal-only change onto the cells that the spare groups hold, and no other.
lassign $argv patch netlist
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

foreach group {SIMPLE AO OA} {
  read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

# spare kinds only
set spare_cells {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L
                 AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L AO21x1_ASAP7_75t_L}
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {$name ni $spare_cells} {
    lappend barred $name
  }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top eco_patch $patch
synthesize -goal area
report_cell_usage
write_netlist $netlist
