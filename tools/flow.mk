SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
EQCHECK := eqcheck
THREADS := 8

BUILD_DIR := build

# constraints and pll views of the level; a speed grade names its own
FUNC_SDC := constraints/hpf_func.sdc
FLOW_SDC := constraints/hpf_flow.sdc
PLL_VIEWS := views/ctrl_pll
export FUNC_SDC PLL_VIEWS
SYNTH_EFFORT :=
export SYNTH_EFFORT
SDC_INPUTS = $(sort constraints/hpf_func.sdc constraints/hpf_common.sdc $(FUNC_SDC))
# The stock flow's design settings; a derivative names its own, which include these.
FLOW_CONFIG := flow/config.mk
FLOW_CONFIG_FILES := $(sort flow/config.mk $(FLOW_CONFIG))
STAMP_DIR := $(BUILD_DIR)/stamps
SYNTH_DIR := $(BUILD_DIR)/synth
PLACE_DIR := $(BUILD_DIR)/place
EQCHECK_DIR := $(BUILD_DIR)/eqcheck
ORFS_WORK := $(CURDIR)/$(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/hpf/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/hpf/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/hpf/base

ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
NETLIST := $(SYNTH_DIR)/hpf.v
FLOORPLAN_DB := $(ORFS_RESULTS)/2_floorplan.odb
PLACE_DB := $(ORFS_RESULTS)/3_place.odb
PLACE_DEF := $(PLACE_DIR)/hpf.def
PLACE_TIMING := $(PLACE_DIR)/timing_func_ss.txt
PLACE_CHECK := $(PLACE_DIR)/check.txt
EQUIVALENCE_PASS := $(EQCHECK_DIR)/pass

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY := $(foreach vt,LVT RVT SLVT,\
                  $(foreach group,SIMPLE AO OA,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_32x46,$(KIT_LIB_DIR)/$(macro).lib) \
                $(CURDIR)/$(PLL_VIEWS)_ss.lib

# The platform sets its own dont-use list, so the whole list goes on the command line.
# DFFHQx4 has no scan twin, and flops and latches stay LVT.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
                  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL

comma := ,
space := $() $()

# The stock flow gets no flags or jobs of this make, since its stages must run in order.
ORFS := MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
        OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
        SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
        DONT_USE_CELLS='$(DONT_USE_CELLS)'

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)

# A stage is redone when the content of its inputs changes. Each stage keeps the sums of its
# inputs in a stamp, which is rewritten only when a sum differs, so the stamp's date follows content.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_INPUTS = design.json $(RTL_FILES) tools/synth.tcl tools/flow.mk \
               $(SDC_INPUTS) $(PLL_VIEWS)_ss.lib views/ctrl_pll.lef

$(STAMP_DIR)/synth: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),'$(TOOL_VERSIONS)' '$(SYNTH_EFFORT)')

$(NETLIST): $(STAMP_DIR)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^registers|^area|^worst slack' $(SYNTH_DIR)/synth.log

# floorplan, through the layout tool in the stock flow
# The flow's constraints read the shift constraints of release 1.2 as well.
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_CONFIG_FILES) tools/flow.mk $(sort constraints/hpf_flow.sdc $(FLOW_SDC)) $(SDC_INPUTS) \
                   constraints/hpf_common.sdc constraints/hpf_shift_1_2.sdc flow/post_floorplan.tcl flow/macros.tcl flow/pdn.tcl \
                   views/ctrl_pll.lef $(PLL_VIEWS)_ss.lib $(PLL_VIEWS)_ff.lib

$(STAMP_DIR)/floorplan: $(NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),'$(TOOL_VERSIONS)' '$(DONT_USE_CELLS)')

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan
	rm -rf $(ORFS_WORK)
	$(ORFS) do-yosys do-1_synth do-floorplan

# global and detailed placement, with the scan chains stitched after global placement
# PLACE_TABLES names the tables that a level's placement hooks read.
PLACE_TABLES :=
PLACE_INPUTS = $(STAMP_DIR)/floorplan flow/pins.tcl flow/scan_stitch.tcl flow/spares.tcl flow/sync_place.tcl \
               flow/post_detail_place.tcl $(PLACE_TABLES)

$(STAMP_DIR)/place: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(PLACE_DB): $(STAMP_DIR)/place
	rm -f $(ORFS_RESULTS)/3_* $(ORFS_LOGS)/3_*
	$(ORFS) do-place

$(PLACE_DEF): $(PLACE_DB)
	mkdir -p $(PLACE_DIR)
	DB=$(PLACE_DB) DEF=$@ $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(PLACE_DIR)/write_def.log 2>&1

$(PLACE_CHECK): $(PLACE_DB) flow/check_placed.tcl
	mkdir -p $(PLACE_DIR)
	DB=$(PLACE_DB) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/check_placed.tcl > $@.log 2>&1
	mv $@.log $@

$(PLACE_TIMING): $(PLACE_DB) flow/report_timing.tcl
	mkdir -p $(PLACE_DIR)
	TIMING_DB=$(PLACE_DB) TIMING_SDC=$(FUNC_SDC) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_func_ss > $@.log 2>&1
	sed -n '/^report_wns/,$$p' $@.log > $@
	head -8 $@

# the same in shift mode
PLACE_TIMING_SHIFT := $(PLACE_DIR)/timing_shift_ss.txt
$(PLACE_TIMING_SHIFT): $(PLACE_DB) flow/report_timing.tcl
	mkdir -p $(PLACE_DIR)
	TIMING_DB=$(PLACE_DB) TIMING_SDC=$(SHIFT_SDC) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_shift_ss > $@.log 2>&1
	sed -n '/^report_wns/,$$p' $@.log > $@
	head -8 $@

# equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. scan_out is taken off both sides and scan_en held at 0.
# The core clock leaves the pll, which the checker cuts at its pins, so only clock ports are named.
$(EQUIVALENCE_PASS): $(PLACE_DB) $(STAMP_DIR)/synth flow/write_netlist.tcl
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	DB=$(PLACE_DB) NETLIST=$(EQCHECK_DIR)/in/net.v REMOVE_PORTS=scan_out $(LAYPNR) -exit -no_init -threads $(THREADS) \
	  flow/write_netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1
	$(GATESYN) ref --top hpf --blackbox ctrl_pll --remove-port scan_out --threads $(THREADS) \
	  $(addprefix --lib ,$(SLOW_LIBERTY)) -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'hpf'"; \
	  echo "verilog_design2_top: 'hpf'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [ring_clk, test_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; } > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	tail -3 $(EQCHECK_DIR)/eqcheck.log
	touch $@

# clock tree
# The tree builder bounds skew and clock-pin slew by options of its own, which the stock
# flow passes on in CTS_ARGS. The skew bound leaves room for the memories' clock pins, which
# join the tree after it is built, and for routing. Left to itself it also copies the ring
# clock mux, whose copies then take test_clk at different times in shift.
CTS_DB := $(ORFS_RESULTS)/4_cts.odb
CTS_TOOL_ARGS := -max_skew 50 -max_slew 60 -no_gate_clones
CTS_INPUTS = $(STAMP_DIR)/place flow/cts.tcl flow/post_cts.tcl $(FLOW_CONFIG_FILES) tools/flow.mk

$(STAMP_DIR)/cts: $(PLACE_DB) FORCE
	$(call content_stamp,$(CTS_INPUTS),'$(CTS_TOOL_ARGS)')

$(CTS_DB): $(STAMP_DIR)/cts
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_LOGS)/4_* $(ORFS_REPORTS)/4_*
	$(ORFS) do-cts CTS_ARGS='$(CTS_TOOL_ARGS)'

# global route, with repair on its wires
GRT_DB := $(ORFS_RESULTS)/5_1_grt.odb

$(STAMP_DIR)/grt: $(CTS_DB) FORCE
	$(call content_stamp,$(STAMP_DIR)/cts)

$(GRT_DB): $(STAMP_DIR)/grt
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_LOGS)/5_* $(ORFS_REPORTS)/5_* $(ORFS_REPORTS)/congestion*
	$(ORFS) do-5_1_grt

# detailed route and filler cells
# 5_route.odb, which the final step reads, is written by the post-route repair below.
ROUTE_DB := $(ORFS_RESULTS)/5_route.odb
FILL_DB := $(ORFS_RESULTS)/5_3_fillcell.odb

$(FILL_DB): $(GRT_DB)
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_LOGS)/5_2_* $(ORFS_LOGS)/5_3_*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# post-route repair
# Each mode is timed on the extracted layout in a session of its own, at both corners. A session
# that finds a setup or hold miss repairs it, legalizes the new and resized cells and routes the
# touched nets again. Rounds go on, three at most, until one changes nothing, so the last round
# has timed every mode on the final wires, and a layout that meets timing passes through as it is.
ECO_DIR := $(BUILD_DIR)/eco
ECO_MODES := func shift
ECO_ROUNDS := 3
ECO_SHIFT_SDC := constraints/hpf_shift.sdc
ECO_INPUTS = flow/eco.tcl $(SDC_INPUTS) $(ECO_SHIFT_SDC) \
             $(PLL_VIEWS)_ss.lib $(PLL_VIEWS)_ff.lib

$(STAMP_DIR)/eco: $(FILL_DB) FORCE
	$(call content_stamp,$(ECO_INPUTS),'$(ECO_MODES)' '$(ECO_ROUNDS)')

# $(1) routed database, $(2) work folder, $(3) database written, $(4) extra constraints, or none
define eco_rounds
	rm -rf $(2)
	mkdir -p $(2)
	cp $(1) $(2)/current.odb
	for round in $$(seq $(ECO_ROUNDS)); do \
	  changed=0; \
	  for mode in $(ECO_MODES); do \
	    tag=$${round}_$$mode; \
	    ECO_MODE=$$mode ECO_TAG=$$tag ECO_DIR=$(abspath $(2)) ECO_INPUT=$(abspath $(2))/current.odb \
	      ECO_OUTPUT=$(abspath $(2))/repaired.odb ECO_EXTRA_SDC=$(4) ECO_SHIFT_SDC=$(ECO_SHIFT_SDC) \
	      $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(notdir $(2))_$$tag \
	      > $(2)/$$tag.log 2>&1 || { tail -20 $(2)/$$tag.log; exit 1; }; \
	    grep '^eco:' $(2)/$$tag.log; \
	    if test -f $(2)/repaired.odb; then mv $(2)/repaired.odb $(2)/current.odb; changed=1; fi; \
	  done; \
	  test $$changed = 1 || break; \
	done; \
	if cat $(2)/$${round}_*.txt | grep -q -v ' before 0 '; then \
	  echo "eco: violations remain after round $$round, see $(2)"; \
	elif test $$round = 1; then \
	  echo "eco: no setup or hold violation in any mode and corner, database unchanged"; \
	else \
	  echo "eco: repaired, and round $$round found no violation in any mode and corner"; \
	fi
	mv $(2)/current.odb $(3)
endef

$(ROUTE_DB): $(FILL_DB) $(STAMP_DIR)/eco
	$(call eco_rounds,$(FILL_DB),$(ECO_DIR),$@,)

# the repair on a copy of a routed database, with the extra constraints of a test case
ECO_CASE_DB := $(FILL_DB)
ECO_CASE_DIR := $(BUILD_DIR)/eco_case
ECO_CASE_SDC :=

.PHONY: eco-case
eco-case: $(ECO_CASE_DB)
	$(call eco_rounds,$(ECO_CASE_DB),$(ECO_CASE_DIR),$(ECO_CASE_DIR)/repaired.odb,$(abspath $(ECO_CASE_SDC)))

# final database, reports and the merged layout
# The stock step's final DEF leaves out the routing blockages of the PLL keep-out,
# so the DEF is written again from the final database.
# The layout is streamed by the stock step from the results folder, whose layer
# file finds the LEFs from there, so the vias stay in the GDS.
FINAL_DIR := $(BUILD_DIR)/final
FINAL_DEF := $(FINAL_DIR)/hpf.def
FINAL_GDS := $(FINAL_DIR)/hpf.gds
FINAL_NETLIST := $(FINAL_DIR)/hpf.v

$(FINAL_GDS): $(ROUTE_DB)
	rm -f $(ORFS_RESULTS)/6_* $(ORFS_LOGS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds
	mkdir -p $(FINAL_DIR)
	DB=$(ORFS_RESULTS)/6_final.odb DEF=$(FINAL_DEF) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_def.tcl \
	  > $(FINAL_DIR)/write_def.log 2>&1
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(ORFS_RESULTS)/6_final.gds $@

# clock insertion and skew at each corner, one corner a session
CLOCK_DB ?= $(CTS_DB)
CLOCK_DIR := $(BUILD_DIR)/clocks

.PHONY: clock-report
clock-report: $(CLOCK_DB) flow/report_clocks.tcl
	mkdir -p $(CLOCK_DIR)
	for corner in slow fast; do \
	  TIMING_DB=$(CLOCK_DB) TIMING_SDC=$(FUNC_SDC) CLOCK_CORNER=$$corner \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=clocks_$$corner \
	    > $(CLOCK_DIR)/$$corner.log 2>&1; \
	  sed -n '/^clock report/,$$p' $(CLOCK_DIR)/$$corner.log > $(CLOCK_DIR)/$$corner.txt; \
	done
	cat $(CLOCK_DIR)/slow.txt $(CLOCK_DIR)/fast.txt

# hand-off views of the routed block
# The abstract comes from the stock flow's abstract step in a session of the slow corner. The
# session reads the final SDC without its set_driving_cell lines, which name the slow library.
# The pll derates name each corner's library, so they are widened to any. The step's own timing
# model is not used: it relates ports to clock inputs only and leaves every core_clk port
# untimed, so the Makefile writes the models from the block's timing reports instead.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_WORK := $(ORFS_WORK)/results/asap7/hpf
VIEW_CORNER_ss := slow

KIT_CORNER_ss := SS
KIT_CORNER_tt := TT
KIT_CORNER_ff := FF
HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(VIEWS_DIR)/hpf_$(mode)_$(corner).sdc))

VIEWS := $(addprefix $(VIEWS_DIR)/,hpf.lef hpf.v hpf.gds hpf.spef hpf_analog_supply_ir.rst \
           hpf_ss.lib hpf_ff.lib hpf_tt.lib) $(HANDOFF_SDC)

$(VIEW_WORK)/views_%/hpf.lef: $(FINAL_GDS)
	rm -rf $(@D) $(ORFS_WORK)/logs/asap7/hpf/views_$*
	mkdir -p $(@D) $(VIEWS_DIR)
	ln -s $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.spef $(@D)/
	sed -e '/^set_driving_cell /d' -e 's|{ctrl_pll_[a-z0-9_]*/ctrl_pll}|{*/ctrl_pll}|' \
	  $(ORFS_RESULTS)/6_final.sdc > $(@D)/6_final.sdc
	$(ORFS) do-generate_abstract FLOW_VARIANT=views_$* CORNERS=$(VIEW_CORNER_$*) \
	  > $(VIEWS_DIR)/abstract_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract_$*.log; exit 1; }
	test -s $@ || { echo "views: the $* session wrote no abstract, see $(VIEWS_DIR)/abstract_$*.log"; exit 1; }

.SECONDARY: $(VIEW_WORK)/views_ss/hpf.lef

$(VIEWS_DIR)/hpf.lef: $(VIEW_WORK)/views_ss/hpf.lef
	cp $< $@

$(VIEWS_DIR)/hpf.v: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_NETLIST) $@

$(VIEWS_DIR)/hpf.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The kit's extraction rules hold one RC set, so the flow's one extraction serves every corner.
$(VIEWS_DIR)/hpf.spef: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $(ORFS_RESULTS)/6_final.spef $@

# Each mode's SDC is timed on the final layout and written out with its port budgets resolved,
# so the files need nothing of this machine. The register that the budgets refer to is the one
# nearest the mean clock arrival at the session's corner, so every corner has a file of its own.
$(HANDOFF_SDC): $(VIEWS_DIR)/hpf_%.sdc: $(FINAL_GDS) $(VIEWS_DIR)/hpf.spef scripts/handoff_timing.tcl \
                $(SDC_INPUTS) constraints/hpf_shift.sdc $(SHIFT_SDC) \
                $(PLL_VIEWS)_ss.lib $(PLL_VIEWS)_tt.lib $(PLL_VIEWS)_ff.lib
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(KIT_CORNER_$(word 2,$(subst _, ,$*))) \
	  HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$(VIEWS_DIR)/hpf.spef HANDOFF_WRITE=$@ \
	  openroad -no_init -threads $(THREADS) -exit scripts/handoff_timing.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	test -s $@
	grep -H '^slack' $(VIEWS_DIR)/sdc_$*.log

# The drop report of the sign-off run in SIGNOFF_DIR, which fails when that run has no drop analysis.
$(VIEWS_DIR)/hpf_analog_supply_ir.rst: FORCE
	mkdir -p $(VIEWS_DIR)
	python3 scripts/analog_supply_ir.py --run $(SIGNOFF_DIR) --output $@

# metal-only change on the spare cells of a released layout
# The changed RTL is synthesized as the release was, the logic that differs from the released
# netlist is mapped onto the spare kinds and placed on the nearest free spares, and only the
# nets whose pins changed are routed again. No cell is added, moved or resized. A new register
# takes a spare flop, whose clock joins the nearest leaf net of its register's tree.
ECO_RTL_DIR :=
ECO_DESIGN :=
ECO_BASE := $(BUILD_DIR)
ECO_METAL_DIR := $(BUILD_DIR)/eco_metal
ECO_SPARE_REACH := 40
ECO_RTL_FILES = $(if $(ECO_DESIGN),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)),$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES)))
ECO_BASE_RESULTS = $(abspath $(ECO_BASE))/orfs/results/asap7/hpf/base
ECO_METAL_WORK = $(abspath $(ECO_METAL_DIR))/orfs
ECO_METAL_RESULTS = $(ECO_METAL_WORK)/results/asap7/hpf/eco_metal
ECO_METAL_FLOW = $(ORFS) WORK_HOME=$(ECO_METAL_WORK) FLOW_VARIANT=eco_metal
CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The stock flow names the slow and fast libraries, and the typical ones are given here.
ECO_METAL_CORNERS := slow typical fast
TYPICAL_LIBERTY := $(foreach vt,LVT RVT SLVT,\
                     $(foreach group,SIMPLE AO OA,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
                     $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                     $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
                   $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_32x46,$(KIT_LIB_DIR)/$(macro).lib) \
                   $(CURDIR)/views/ctrl_pll_tt.lib

# $(1) database, $(2) parasitics, $(3) name of the run
define eco_metal_timing
	for mode in func shift; do \
	  ECO_METAL_MODE=$$mode ECO_METAL_DB=$(1) ECO_METAL_SPEF=$(2) ECO_METAL_PINS='$(ECO_METAL_PINS)' \
	    ECO_METAL_CORNERS='$(ECO_METAL_CORNERS)' TYPICAL_LIB_FILES='$(strip $(TYPICAL_LIBERTY))' \
	    $(ECO_METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal_timing.tcl RUN_LOG_NAME_STEM=timing_$(3)_$$mode \
	    > $(ECO_METAL_DIR)/timing/$(3)_$$mode.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/timing/$(3)_$$mode.log; exit 1; }; \
	  grep '^timing:' $(ECO_METAL_DIR)/timing/$(3)_$$mode.log | sed 's/^timing:/timing: $(3)/'; \
	done
endef

# the patch alone: synthesis, the logic that differs, its mapping and the spares it takes
# The patch is checked against the placed netlist of the release as well, on which the
# equivalence check makes it.
ECO_METAL_SPARES = python3 scripts/eco_patch.py spares --liberty $(SLOW_LIBERTY) --released $(ECO_BASE)/final/hpf.v \
  --placed $(ECO_METAL_DIR)/patch/placed.v --changed $(ECO_METAL_DIR)/synth/hpf.v \
  --def $(ECO_BASE)/final/hpf.def --lef $(CELL_LEFS) --mapped $(ECO_METAL_DIR)/patch/mapped.v \
  --ports $(ECO_METAL_DIR)/patch/ports.json --patch $(ECO_METAL_DIR)/patch/patch.tsv \
  --summary $(ECO_METAL_DIR)/patch/spares.json --names $(ECO_METAL_DIR)/patch/names.tsv --reach $(ECO_SPARE_REACH)

.PHONY: eco-metal-patch
eco-metal-patch:
	test -n "$(ECO_RTL_DIR)$(ECO_DESIGN)" || { echo "eco: name the changed RTL in ECO_RTL_DIR or ECO_DESIGN"; exit 1; }
	rm -rf $(addprefix $(ECO_METAL_DIR)/,synth patch final orfs timing eqcheck route.log route.txt route.drc route.antenna \
	  touched.txt finish.log)
	mkdir -p $(ECO_METAL_DIR)/synth $(ECO_METAL_DIR)/patch
	$(GATESYN) tools/synth.tcl $(ECO_METAL_DIR)/synth constraints/hpf_func.sdc $(ECO_RTL_FILES) \
	  > $(ECO_METAL_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/synth/synth.log; exit 1; }
	DB=$(ECO_BASE_RESULTS)/3_place.odb NETLIST=$(ECO_METAL_DIR)/patch/placed.v REMOVE_PORTS= \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_netlist.tcl > $(ECO_METAL_DIR)/patch/placed.log 2>&1
	python3 scripts/eco_patch.py cone --liberty $(SLOW_LIBERTY) --released $(ECO_BASE)/final/hpf.v \
	  --placed $(ECO_METAL_DIR)/patch/placed.v --changed $(ECO_METAL_DIR)/synth/hpf.v \
	  --cone $(ECO_METAL_DIR)/patch/cone.v --ports $(ECO_METAL_DIR)/patch/ports.json \
	  | tee $(ECO_METAL_DIR)/patch/cone.log
	$(GATESYN) tools/eco_map.tcl $(ECO_METAL_DIR)/patch/cone.v $(ECO_METAL_DIR)/patch/mapped.v \
	  > $(ECO_METAL_DIR)/patch/map.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/patch/map.log; exit 1; }
	$(ECO_METAL_SPARES) | tee $(ECO_METAL_DIR)/patch/spares.log
	touch $(ECO_METAL_DIR)/patch/pads.txt

ECO_METAL_VARS = ECO_RTL_DIR=$(ECO_RTL_DIR) ECO_DESIGN=$(ECO_DESIGN) ECO_BASE=$(ECO_BASE) ECO_METAL_DIR=$(ECO_METAL_DIR) \
                 ECO_SPARE_REACH=$(ECO_SPARE_REACH) THREADS=$(THREADS)

.PHONY: eco-metal
eco-metal: eco-metal-patch
	$(MAKE) --no-print-directory eco-metal-layout eco-metal-timing $(ECO_METAL_VARS)
	for round in $$(seq $(ECO_PAD_ROUNDS)); do \
	  pads=$$(cat $(ECO_METAL_DIR)/patch/pads.txt); \
	  $(MAKE) --no-print-directory eco-metal-pad $(ECO_METAL_VARS) || exit 1; \
	  test "$$(cat $(ECO_METAL_DIR)/patch/pads.txt)" != "$$pads" || break; \
	done
	$(MAKE) --no-print-directory eco-metal-equivalence $(ECO_METAL_VARS)

# connections and routing on the released final database, then the stock final and GDS steps
.PHONY: eco-metal-layout
eco-metal-layout:
	rm -rf $(ECO_METAL_WORK) $(ECO_METAL_DIR)/final
	mkdir -p $(ECO_METAL_DIR)/final $(ECO_METAL_RESULTS) $(ECO_METAL_WORK)/logs/asap7/hpf/eco_metal
	ECO_METAL_INPUT=$(ECO_BASE_RESULTS)/6_final.odb ECO_METAL_PATCH=$(abspath $(ECO_METAL_DIR))/patch/patch.tsv \
	  ECO_METAL_DIR=$(abspath $(ECO_METAL_DIR)) ECO_METAL_OUTPUT=$(ECO_METAL_RESULTS)/5_route.odb \
	  $(ECO_METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=eco_metal \
	  > $(ECO_METAL_DIR)/route.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/route.log; exit 1; }
	grep '^eco:' $(ECO_METAL_DIR)/route.log
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_METAL_RESULTS)/5_route.sdc
	$(ECO_METAL_FLOW) do-finish do-gds > $(ECO_METAL_DIR)/finish.log 2>&1 || { tail -20 $(ECO_METAL_DIR)/finish.log; exit 1; }
	DB=$(ECO_METAL_RESULTS)/6_final.odb DEF=$(ECO_METAL_DIR)/final/hpf.def $(LAYPNR) -exit -no_init -threads $(THREADS) \
	  flow/write_def.tcl > $(ECO_METAL_DIR)/final/write_def.log 2>&1
	for kind in odb v gds spef; do cp $(ECO_METAL_RESULTS)/6_final.$$kind $(ECO_METAL_DIR)/final/hpf.$$kind; done

# hold pads of the spare flops
# A spare flop whose data pin keeps less hold slack than ECO_HOLD_MARGIN in the stage's own timing
# gets one more spare buffer in front of it, and the layout and its timing are done again. In shift
# both trees run from test_clk, so a new flop on a crossing has a hold check as the released
# crossings have, which the post-route repair padded with buffers of its own.
ECO_HOLD_MARGIN := 5
ECO_PAD_ROUNDS := 2

.PHONY: eco-metal-pad
eco-metal-pad:
	awk -v margin=$(ECO_HOLD_MARGIN) ' \
	  FILENAME ~ /pads.txt$$/ { split($$0, pad, "="); count[pad[1]] = pad[2]; next } \
	  $$4 ~ /^spare_.*_flop\/D$$/ && $$NF == "ps" && $$(NF - 1) + 0 < margin { split($$4, pin, "/"); low[pin[1]] = 1 } \
	  END { for (flop in count) if (!(flop in low)) print flop "=" count[flop]; \
	        for (flop in low) print flop "=" count[flop] + 1 }' \
	  $(ECO_METAL_DIR)/patch/pads.txt $(ECO_METAL_DIR)/timing/changed_*.log | sort > $(ECO_METAL_DIR)/patch/pads.new
	if cmp -s $(ECO_METAL_DIR)/patch/pads.new $(ECO_METAL_DIR)/patch/pads.txt; then \
	  rm $(ECO_METAL_DIR)/patch/pads.new; \
	  pads=$$(tr '\n' ' ' < $(ECO_METAL_DIR)/patch/pads.txt); \
	  echo "eco: no spare flop keeps less than $(ECO_HOLD_MARGIN) ps of hold, pads $${pads:-none}"; \
	else \
	  mv $(ECO_METAL_DIR)/patch/pads.new $(ECO_METAL_DIR)/patch/pads.txt; \
	  echo "eco: hold pads $$(cat $(ECO_METAL_DIR)/patch/pads.txt | tr '\n' ' ')"; \
	  $(ECO_METAL_SPARES) --pad $$(cat $(ECO_METAL_DIR)/patch/pads.txt) > $(ECO_METAL_DIR)/patch/spares.log \
	    || { cat $(ECO_METAL_DIR)/patch/spares.log; exit 1; }; \
	  grep 'hold pad' $(ECO_METAL_DIR)/patch/spares.log; \
	  $(MAKE) --no-print-directory eco-metal-layout eco-metal-timing $(ECO_METAL_VARS); \
	fi

# timing of the released and the changed layout, both modes at SS, TT and FF, with the paths
# through every moved pin and into the data pin of every spare flop taken
ECO_METAL_PINS = $(shell awk -F'\t' '!/^\#/ && ($$1 !~ /^spare_/ || ($$1 ~ /_flop$$/ && $$2 == "D")) {print $$1 "/" $$2}' \
                   $(ECO_METAL_DIR)/patch/patch.tsv 2>/dev/null)

.PHONY: eco-metal-timing
eco-metal-timing:
	mkdir -p $(ECO_METAL_DIR)/timing
	$(call eco_metal_timing,$(ECO_BASE_RESULTS)/6_final.odb,$(ECO_BASE_RESULTS)/6_final.spef,released)
	$(call eco_metal_timing,$(ECO_METAL_RESULTS)/6_final.odb,$(ECO_METAL_RESULTS)/6_final.spef,changed)

# equivalence of the patch with the changed RTL, as for the release
# The checker finds no relation between the registers of a netlist after the clock tree, whose
# clock gates have copies, and that of the release fails alike. So the patch is made on the
# released placed database, connections only, and that netlist is proved as the release's was.
# There a spare flop's clock goes onto the root net of its tree, which has no leaves yet, and the
# spare flops and renamed registers take the changed netlist's names.
.PHONY: eco-metal-equivalence
eco-metal-equivalence:
	rm -rf $(ECO_METAL_DIR)/eqcheck
	mkdir -p $(ECO_METAL_DIR)/eqcheck/in
	ECO_METAL_INPUT=$(ECO_BASE_RESULTS)/3_place.odb ECO_METAL_PATCH=$(ECO_METAL_DIR)/patch/patch.tsv \
	  ECO_METAL_DIR=$(ECO_METAL_DIR)/eqcheck ECO_METAL_OUTPUT=$(ECO_METAL_DIR)/eqcheck/placed.odb ECO_METAL_ROUTE=0 \
	  ECO_METAL_NAMES=$(ECO_METAL_DIR)/patch/names.tsv \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_metal.tcl > $(ECO_METAL_DIR)/eqcheck/patch.log 2>&1 \
	  || { tail -20 $(ECO_METAL_DIR)/eqcheck/patch.log; exit 1; }
	DB=$(ECO_METAL_DIR)/eqcheck/placed.odb NETLIST=$(ECO_METAL_DIR)/eqcheck/in/net.v REMOVE_PORTS=scan_out \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_netlist.tcl > $(ECO_METAL_DIR)/eqcheck/netlist.log 2>&1
	rm $(ECO_METAL_DIR)/eqcheck/placed.odb
	$(GATESYN) ref --top hpf --blackbox ctrl_pll --remove-port scan_out --threads $(THREADS) \
	  $(addprefix --lib ,$(SLOW_LIBERTY)) -o $(ECO_METAL_DIR)/eqcheck/in/ref.v $(ECO_RTL_FILES) \
	  > $(ECO_METAL_DIR)/eqcheck/ref.log 2>&1
	cp -r $(ECO_METAL_DIR)/synth/stages $(ECO_METAL_DIR)/eqcheck/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'hpf'"; \
	  echo "verilog_design2_top: 'hpf'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [ring_clk, test_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: report.json"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; } > $(ECO_METAL_DIR)/eqcheck/job.yaml
	cd $$(realpath $(ECO_METAL_DIR)/eqcheck) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -20 eqcheck.log; exit 1; }
	tail -3 $(ECO_METAL_DIR)/eqcheck/eqcheck.log
	touch $(ECO_METAL_DIR)/eqcheck/pass

# release 1.1: the crossing's reset as a metal-only change of the released layout
# The patched RTL of eco.mk is carried onto the spare cells of the layout in BUILD_DIR, and every
# result lands in the change's own folder. The inputs are summed into a stamp, so that a second
# call with nothing changed does nothing.
ECO11_LAYOUT_DIR := $(BUILD_DIR)/eco_1_1
ECO11_SUMMARY := $(ECO11_LAYOUT_DIR)/summary.txt
ECO11_LAYOUT_INPUTS = $(ECO11_DESIGN) $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO11_DESIGN)) \
                      scripts/eco_patch.py tools/eco_map.tcl tools/synth.tcl tools/flow.mk flow/eco_metal.tcl \
                      flow/eco_metal_timing.tcl flow/write_def.tcl flow/write_netlist.tcl flow/config.mk \
                      constraints/hpf_func.sdc constraints/hpf_shift.sdc constraints/hpf_common.sdc \
                      views/ctrl_pll_ss.lib views/ctrl_pll_tt.lib views/ctrl_pll_ff.lib \
                      $(FINAL_DEF) $(FINAL_NETLIST) $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.spef \
                      $(ORFS_RESULTS)/6_final.sdc $(ORFS_RESULTS)/3_place.odb

.PHONY: eco11-layout
eco11-layout: $(ECO11_SUMMARY)

$(STAMP_DIR)/eco11_layout: eco-sources FORCE
	$(call content_stamp,$(ECO11_LAYOUT_INPUTS),'$(TOOL_VERSIONS)' '$(ECO_SPARE_REACH)')

$(ECO11_SUMMARY): $(STAMP_DIR)/eco11_layout
	rm -f $@
	$(MAKE) --no-print-directory eco-metal ECO_DESIGN=$(ECO11_DESIGN) ECO_BASE=$(BUILD_DIR) \
	  ECO_METAL_DIR=$(ECO11_LAYOUT_DIR) THREADS=$(THREADS) > $(ECO11_LAYOUT_DIR)/eco_metal.log 2>&1 \
	  || { tail -20 $(ECO11_LAYOUT_DIR)/eco_metal.log; exit 1; }
	{ echo "release 1.1 on the layout of $(FINAL_DEF), sha256 $$(sha256sum $(FINAL_DEF) | cut -c1-16)"; \
	  echo "final DEF $(ECO11_LAYOUT_DIR)/final/hpf.def, sha256 $$(sha256sum $(ECO11_LAYOUT_DIR)/final/hpf.def | cut -c1-16)"; \
	  grep -h '^eco:' $(ECO11_LAYOUT_DIR)/patch/cone.log $(ECO11_LAYOUT_DIR)/patch/spares.log $(ECO11_LAYOUT_DIR)/route.log; \
	  echo "nets routed again:"; sed 's/^/  /' $(ECO11_LAYOUT_DIR)/touched.txt; \
	  grep -h '^timing:' $(ECO11_LAYOUT_DIR)/timing/released_*.log | sed 's/^timing:/timing: released/'; \
	  grep -h '^timing:' $(ECO11_LAYOUT_DIR)/timing/changed_*.log | sed 's/^timing:/timing: changed/'; \
	  awk '/^timing:/ { for (i = 2; i <= NF; i++) if ($$i == "endpoints") misses += $$(i - 1) } \
	    END { print "timing: " misses + 0 " endpoints below 0 in the changed layout, both modes at SS, TT and FF" }' \
	    $(ECO11_LAYOUT_DIR)/timing/changed_*.log; \
	  echo "equivalence of the patched placed netlist with the patched RTL:"; \
	  tail -3 $(ECO11_LAYOUT_DIR)/eqcheck/eqcheck.log; } > $@.new
	test -f $(ECO11_LAYOUT_DIR)/eqcheck/pass
	mv $@.new $@
	cat $@
