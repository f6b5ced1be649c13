include tools/flow.mk

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place timing equivalence early check-placed check-floorplan test formal ci-flow cts grt route gds clocks picture views models handoff

all: equivalence timing early check-placed check-floorplan

synth: $(NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACE_DB) $(PLACE_DEF)

timing: $(PLACE_TIMING)

equivalence: $(EQUIVALENCE_PASS)

# constraints and taps of the placed design, in every mode and corner
early: $(PLACE_DEF)
	signoff run signoff/hpf.toml --early $(PLACE_DEF) --out $(BUILD_DIR)/signoff/hpf.early

check-placed: $(PLACE_CHECK)

PLACE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_32x46,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
              views/ctrl_pll.lef

# floorplan and scan targets, read from the placed DEF
check-floorplan: $(PLACE_DEF)
	openroad -python -exit scripts/check_floorplan.py --design $(PLACE_DEF) $(addprefix --lef ,$(PLACE_LEFS)) \
	  --settings $(FLOW_CONFIG)

# pictures of the routed layout: the floorplan shown in the README, and the wiring on M5 to M7
# PICTURE_DEF=FILE draws another layout. The final DEF has no rule of its own, so
# the merged GDS, written in the same step, stands for it.
PICTURE_DEF := $(FINAL_DEF)
PICTURE_SOURCE := $(if $(filter $(FINAL_DEF),$(PICTURE_DEF)),$(FINAL_GDS),$(PICTURE_DEF))

doc/hpf_layout.png: $(PICTURE_SOURCE) scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(PICTURE_DEF) $(addprefix --lef ,$(PLACE_LEFS)) --output $@

runs/hpf_routed.png: $(PICTURE_SOURCE) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DEF) $@ M5,M6,M7

picture: doc/hpf_layout.png runs/hpf_routed.png

# function of release 1.0, of release 1.1 on its patched copy, the lock and design of release 1.2,
# whose function is that of release 1.1, the crossing's proofs, and the function and proofs of the
# eight-bank derivative (ct8_test.mk), of its 1.1 GHz grade (ct8_1100.mk) and of its power-recovered
# level (ct8_lp.mk), and the clock muxes in test mode on the latter's copy (clock_mux.mk)
# The parts run side by side, each into a log of its own in $(TEST_LOG_DIR), and a part that fails
# shows the end of its log. The sources are copied first, and the parts take the copies as they are,
# so that no two of them write the same copy. The copies are named by their targets here, because
# their files are defined in the makefiles included below.
TEST_PARTS := test-1.0 test-1.1 test-1.2 formal-crossing test-ct8 test-ct8-1100 test-ct8-lp test-clock-mux test-clock-mux-rejects
TEST_JOBS := 3
TEST_LOG_DIR := $(BUILD_DIR)/test
TEST_SOURCES = $(ECO11_DESIGN) $(CT8_DESIGN) $(G11_DESIGN) $(LP_DESIGN)

.PHONY: test test-1.0 test-1.1 test-1.2 $(addprefix test-log-,$(TEST_PARTS))

test: eco-sources ct8-sources ct8-1100-sources ct8-lp-sources
	rm -rf $(TEST_LOG_DIR)
	mkdir -p $(TEST_LOG_DIR)
	status=0; \
	$(MAKE) --no-print-directory -k -j$(TEST_JOBS) $(addprefix test-log-,$(TEST_PARTS)) || status=1; \
	for part in $(TEST_PARTS); do \
	  echo "test: $$part $$(cat $(TEST_LOG_DIR)/$$part.status 2>/dev/null || echo FAIL, no status), $(TEST_LOG_DIR)/$$part.log"; \
	done; \
	exit $$status

$(addprefix test-log-,$(TEST_PARTS)): test-log-%:
	if $(MAKE) --no-print-directory $(addprefix -o ,$(TEST_SOURCES)) $* > $(TEST_LOG_DIR)/$*.log 2>&1; then \
	  echo PASS > $(TEST_LOG_DIR)/$*.status; \
	else \
	  echo FAIL > $(TEST_LOG_DIR)/$*.status; tail -40 $(TEST_LOG_DIR)/$*.log; exit 1; \
	fi

test-1.0:
	signoff run signoff/hpf.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/hpf.test

test-1.1: eco-sources
	signoff run signoff/hpf_1_1.toml -D build=$(BUILD_DIR) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/hpf_1_1.test

test-1.2:
	signoff run signoff/hpf_1_2.toml -D build=$(BUILD_DIR) --only lock,design --out $(BUILD_DIR)/signoff/hpf_1_2.test

ci-flow: equivalence early check-placed check-floorplan check-floorplan-rejects

# the four flows through placement side by side, as CI runs them beside make test: they leave the
# source copies alone (-o), which the sources targets make first, so that no stamp is read by two
# makes at once; each flow takes three threads, as the release builds do
CI_FLOW_THREADS := 3
.PHONY: ci-flows
ci-flows:
	for design in $(TEST_SOURCES); do test -s $$design || { echo "$$design is missing: make the sources first"; exit 1; }; done
	$(MAKE) --no-print-directory -k -j4 --output-sync=target $(addprefix -o ,$(TEST_SOURCES)) THREADS=$(CI_FLOW_THREADS) \
	  ci-flow ci-flow-ct8 ci-flow-ct8-1100 ci-flow-ct8-lp

cts: $(CTS_DB)

grt: $(GRT_DB)

route: $(ROUTE_DB)

# final DEF, netlist and merged GDS in build/final
gds: $(FINAL_GDS)

# abstract, timing models, netlist, layout, parasitics and constraints in build/views
views: $(VIEWS)

# the views of the current releases and their checks: abstract and models, models against the
# flat timing, constraints; those of release 1.2 (rel12.mk), whose abstract must equal that of
# release 1.0, those of the eight-bank derivative of release 2.0 (ct8.mk) and those of its 1.1 GHz
# grade of release 2.1 (ct8_1100.mk) and those of its power-recovered level of release 2.2 (ct8_lp.mk)
handoff: handoff-rel12 handoff-ct8 handoff-ct8-1100 handoff-ct8-lp

# the views of release 1.0 in build/views and their checks, as the current scripts write them
.PHONY: handoff-1.0
handoff-1.0: views
	$(MAKE) --no-print-directory check-views check-model check-handoff-sdc

# timing models of the block
# One session for each mode and corner measures the arcs of every port on the final layout,
# and the writer takes the scan ports from shift mode and all others from functional mode.
# SHIFT_SDC=FILE times the scan ports against the shift constraints of another release.
MODEL_DIR := $(BUILD_DIR)/models
MODEL_SHIFT_PORTS := scan_in scan_out
SHIFT_SDC := constraints/hpf_shift.sdc
MODEL_INPUTS = scripts/block_timing.tcl $(SDC_INPUTS) $(SHIFT_SDC) \
                $(PLL_VIEWS)_ss.lib $(PLL_VIEWS)_tt.lib $(PLL_VIEWS)_ff.lib
KIT_DRIVER_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(KIT_CORNER_$(1))_nldm_220122.lib.gz
model_mode = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))
model_ports = $(if $(filter shift,$(call model_mode,$(1))),BLOCK_PORTS='$(addsuffix *,$(MODEL_SHIFT_PORTS))')

$(MODEL_DIR)/%.arcs: $(FINAL_GDS) $(VIEWS_DIR)/hpf.spef scripts/block_model.tcl $(MODEL_INPUTS)
	mkdir -p $(@D)
	BLOCK_MODE=$(call model_mode,$*) BLOCK_CORNER=$(KIT_CORNER_$(call model_corner,$*)) $(call model_ports,$*) \
	  BLOCK_DEF=$(FINAL_DEF) BLOCK_SPEF=$(VIEWS_DIR)/hpf.spef BLOCK_OUT=$@.new SHIFT_SDC=$(SHIFT_SDC) \
	  openroad -no_init -threads $(THREADS) -exit scripts/block_model.tcl > $(MODEL_DIR)/$*.log 2>&1 \
	  || { tail -20 $(MODEL_DIR)/$*.log; exit 1; }
	mv $@.new $@

$(VIEWS_DIR)/hpf_%.lib: $(MODEL_DIR)/func_%.arcs $(MODEL_DIR)/shift_%.arcs scripts/write_block_model.py
	mkdir -p $(@D)
	python3 scripts/write_block_model.py --func $< --shift $(word 2,$^) --shift-ports '$(MODEL_SHIFT_PORTS)' \
	  --kit-lib $(call KIT_DRIVER_LIB,$*) --output $@

.SECONDARY: $(foreach mode,func shift,$(foreach corner,ss tt ff,$(MODEL_DIR)/$(mode)_$(corner).arcs))

models: $(foreach corner,ss tt ff,$(VIEWS_DIR)/hpf_$(corner).lib)

# insertion and skew at SS and FF, on the tree or a later database (CLOCK_DB=...)
clocks: clock-report

# proofs of the bank units
.PHONY: formal check-floorplan-rejects

formal: formal-crossing
	$(MAKE) -C formal -j1 BUILD_DIR=$(CURDIR)/$(BUILD_DIR)/formal

# proofs of the crossing of release 1.1, release 1.0 failing them without its rule, the faults
# they must catch, and the restart bound
.PHONY: formal-crossing
formal-crossing: eco-sources
	$(MAKE) -C formal -j4 BUILD_DIR=$(CURDIR)/$(BUILD_DIR)/formal CROSSING_RTL=$(abspath $(ECO11_SRC))/rtl \
	  crossing crossing-bound crossing-release-1-0 crossing-release-1-0-rule crossing-faults

# the floorplan check must fail on a known bad input
check-floorplan-rejects: $(PLACE_DEF)
	tests/check_floorplan_rejects.sh

# own checks and the whole sign-off
include checks.mk
include eco.mk
include sync.mk
include rel12.mk
include ct8.mk
include ct8_test.mk
include ct8_checks.mk
include ct8_pictures.mk
include ct8_1100.mk
include ct8_lp.mk
include clock_mux.mk
include power.mk
