# speed grade 1.1 GHz of the eight-bank derivative (hpf_ct8_1100): the settings of release 2.0 at a
# core period of 909 ps, on the same outline, pins, macros and grid
include $(dir $(lastword $(MAKEFILE_LIST)))config_ct8.mk

# constraints at 909 ps
export SDC_FILE = $(HPF_ROOT)/constraints/hpf_ct8_1100_flow.sdc

# pll views with a 110 MHz reference
PLL_LIBS_SS = $(HPF_ROOT)/views/ctrl_pll_110mhz_ss.lib
PLL_LIBS_FF = $(HPF_ROOT)/views/ctrl_pll_110mhz_ff.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PLL_LIBS_SS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PLL_LIBS_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(PLL_LIBS_FF)

# placement
# Setup is repaired once on the legal placement, ahead of the tree (flow/post_detail_place.tcl).
export HPF_PLACE_REPAIR = 1

# At 909 ps the core reset's asserting pair would keep about 560 ps to settle where the placer
# leaves its stages apart, so every synchronizer pair of core_clk is placed side by side.
export HPF_ADJACENT_SYNCHRONIZERS = $(HPF_ROOT)/characterization/synchronizers_ct8_1100.csv
export HPF_ADJACENT_CLOCK = core_clk
export POST_DETAIL_PLACE_TCL = $(HPF_ROOT)/flow/post_detail_place.tcl
