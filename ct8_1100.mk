# release 2.1: the speed grade 1.1 GHz of the eight-bank derivative, hpf_ct8_1100
# Its sources are those of release 2.0 in a copy of their own, so that a change for the grade
# never reaches the older releases. The copy's design file gives ref_clk 9.09 ns, because the
# bench clocks the core at a tenth of the reference. The layout is built by the same rules as
# release 2.0, in its own build folder, under the constraints and pll views of 909 ps.
G11_DIR := $(BUILD_DIR)/ct8_1100
G11_SRC := $(G11_DIR)/src
G11_DESIGN := $(G11_SRC)/design.json
G11_FLOW_CONFIG := flow/config_ct8_1100.mk
G11_FUNC_SDC := constraints/hpf_ct8_1100_func.sdc
G11_SHIFT_SDC := constraints/hpf_ct8_1100_shift.sdc
G11_FLOW_SDC := constraints/hpf_ct8_1100_flow.sdc
G11_PLL_VIEWS := views/ctrl_pll_110mhz
G11_SYNCHRONIZERS := characterization/synchronizers_ct8_1100.csv
G11_CONFIG := signoff/hpf_ct8_1100.toml
G11_SIGNOFF_DIR := $(BUILD_DIR)/signoff/hpf_ct8_1100
G11_REFERENCE_NS := 9.09
# the first build at medium effort missed 909 ps by 52 ps by its own estimate
G11_SYNTH_EFFORT := high
G11_PATCHES := $(sort $(wildcard eco/ct8_1100/*.patch))

$(STAMP_DIR)/ct8_1100_sources: FORCE
	$(call content_stamp,$(ECO11_SOURCES) $(G11_PATCHES),'$(CT8_BANKS)' '$(G11_FLOW_CONFIG)' '$(G11_REFERENCE_NS)')

# copy of the derivative's sources, with the grade's own changes, and its design file
$(G11_DESIGN): $(STAMP_DIR)/ct8_1100_sources
	rm -rf $(G11_SRC)
	mkdir -p $(G11_SRC)
	cp -r rtl tb $(G11_SRC)/
	for patch in $(ECO11_PATCHES) $(G11_PATCHES); do patch -p1 -s -d $(G11_SRC) --no-backup-if-mismatch < $$patch; done
	python3 scripts/design_json.py --source $(G11_SRC) --out $(G11_DESIGN) --banks $(CT8_BANKS) \
	  --flow-config $(G11_FLOW_CONFIG) --sdc $(G11_FUNC_SDC) --reference-period-ns $(G11_REFERENCE_NS)

.PHONY: ct8-1100-sources
ct8-1100-sources: $(G11_DESIGN)

# a target of the flow's rules, run in the grade's build folder
# make ct8-1100 G11_TARGET=place builds the grade up to its placement.
G11_TARGET := gds
G11_EXTRA :=
G11_VARS = BUILD_DIR=$(G11_DIR) FLOW_CONFIG=$(G11_FLOW_CONFIG) FUNC_SDC=$(G11_FUNC_SDC) FLOW_SDC=$(G11_FLOW_SDC) \
           ECO_SHIFT_SDC=$(G11_SHIFT_SDC) SHIFT_SDC=$(G11_SHIFT_SDC) PLL_VIEWS=$(G11_PLL_VIEWS) \
           PLACE_TABLES=$(G11_SYNCHRONIZERS) SYNTH_EFFORT=$(G11_SYNTH_EFFORT) THREADS=$(THREADS) $(G11_EXTRA) \
           RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(G11_DESIGN))"

.PHONY: ct8-1100
ct8-1100: $(G11_DESIGN)
	$(MAKE) --no-print-directory $(G11_TARGET) $(G11_VARS)

# worst setup paths by class at SS, on the placed layout with estimated wires and on the routed
# layout with the sign-off run's extraction, under the grade's constraints
G11_TIMING_ENV = FUNC_SDC=$(G11_FUNC_SDC) SHIFT_SDC=$(G11_SHIFT_SDC) PLL_VIEWS=$(G11_PLL_VIEWS)

.PHONY: ct8-1100-path-classes ct8-1100-placed-classes
ct8-1100-placed-classes:
	mkdir -p $(G11_DIR)/classes
	$(G11_TIMING_ENV) BLOCK_CORNER=SS BLOCK_DEF=$(G11_DIR)/place/hpf.def BLOCK_OUT=$(G11_DIR)/classes/placed.txt \
	  openroad -no_init -threads $(THREADS) -exit scripts/path_classes.tcl > $(G11_DIR)/classes/placed.log 2>&1 \
	  || { tail -5 $(G11_DIR)/classes/placed.log; exit 1; }
	cat $(G11_DIR)/classes/placed.txt

ct8-1100-path-classes: ct8-1100-placed-classes
	$(G11_TIMING_ENV) BLOCK_CORNER=SS BLOCK_DEF=$(G11_DIR)/final/hpf.def BLOCK_SPEF=$(G11_SIGNOFF_DIR)/parasitics/SS.spef \
	  BLOCK_OUT=$(G11_DIR)/classes/routed.txt \
	  openroad -no_init -threads $(THREADS) -exit scripts/path_classes.tcl > $(G11_DIR)/classes/routed.log 2>&1 \
	  || { tail -5 $(G11_DIR)/classes/routed.log; exit 1; }
	cat $(G11_DIR)/classes/routed.txt
