# power-recovered derivative hpf_ct8_lp: the settings of release 2.0, on the same outline, pins,
# macros and grid, with clock-tree hooks of its own
include $(dir $(lastword $(MAKEFILE_LIST)))config_ct8.mk

# clock tree
# Every memory clock pin is driven by its own clock gate, which takes the place of the buffer copy
# that the shared hooks put beside the pin. The register clock gates are not copied down to the
# leaves, so that each drives a tree of its own.
export PRE_CTS_TCL = $(HPF_ROOT)/flow/cts_ct8_lp.tcl
export POST_CTS_TCL = $(HPF_ROOT)/flow/post_cts_ct8_lp.tcl
