# own checks of a final layout, after the sign-off command
SIGNOFF_CONFIG := signoff/hpf.toml
SIGNOFF_ARGS :=
SIGNOFF_DIR := $(BUILD_DIR)/signoff/hpf
CHECKS_DIR := $(BUILD_DIR)/checks
SCAN_CHAINS := $(ORFS_REPORTS)/scan_chains.txt
ANALOG_IR_REPORT := doc/analog_supply_ir.rst
SPARES_CHANGED :=

# The checks and the views read the release's layout unless a sub-make is given these variables,
# for the layout in $(1) (final/, orfs/ with the flow variant $(2)) and the sign-off run in $(3).
layout_at = FINAL_NETLIST=$(1)/final/hpf.v FINAL_DEF=$(1)/final/hpf.def FINAL_GDS=$(1)/final/hpf.gds \
            ORFS_WORK=$(abspath $(1))/orfs ORFS_RESULTS=$(abspath $(1))/orfs/results/asap7/hpf/$(2) \
            SIGNOFF_DIR=$(3) CHECKS_DIR=$(1)/checks VIEWS_DIR=$(1)/views MODEL_DIR=$(1)/models \
            ANALOG_IR_REPORT=$(1)/checks/analog_supply_ir.rst
CLOCK_MEMORY_GATES :=
CLOCK_CHECKS := $(foreach corner,SS TT FF,clock-check-func-$(corner)) $(foreach corner,SS FF,clock-check-shift-$(corner))
SHIFT_TIMING_CHECKS := $(foreach corner,SS FF,shift-timing-$(corner))

.PHONY: own-checks own-checks-rejects scan-shift reset-x vt-share clock-check $(CLOCK_CHECKS) analog-ir check-routed \
        shift-timing $(SHIFT_TIMING_CHECKS) shift-timing-rejects

own-checks: scan-shift reset-x vt-share clock-check shift-timing analog-ir check-routed

scan-shift:
	mkdir -p $(CHECKS_DIR)
	tools/netlist_sim.sh scan_shift_tb $(FINAL_NETLIST) $(CHECKS_DIR)/scan_shift.log \
	  $$(awk '/end flops/ { printf "+length%d=%d ", chain++, $$3 }' $(SCAN_CHAINS))

# Flops without a reset (the crossing reset of release 1.1) stay unknown in a four-state simulation,
# so they start from each pattern of POWER_UP_PATTERNS in turn, one bit a flop in name order.
POWER_UP_NAMES :=
POWER_UP_REGISTERS :=
POWER_UP_PATTERNS :=

reset-x:
	mkdir -p $(CHECKS_DIR)
ifeq ($(POWER_UP_PATTERNS),)
	tools/netlist_sim.sh reset_x_tb $(FINAL_NETLIST) $(CHECKS_DIR)/reset_x.log
else
	for values in $(POWER_UP_PATTERNS); do \
	  python3 scripts/power_up_values.py --names $(POWER_UP_NAMES) $(foreach register,$(POWER_UP_REGISTERS),--register '$(register)') \
	    --values $$values --out $(CHECKS_DIR)/power_up_$$values.sv && \
	  NETLIST_SIM_SOURCES=$(CHECKS_DIR)/power_up_$$values.sv \
	    tools/netlist_sim.sh reset_x_tb $(FINAL_NETLIST) $(CHECKS_DIR)/reset_x_$$values.log +define+POWER_UP_VALUES \
	    || exit 1; \
	done
endif

vt-share:
	python3 scripts/check_vt_share.py $(FINAL_DEF)

# one session for each mode and corner, on the run's own copy of the layout and its parasitics
clock-check: $(CLOCK_CHECKS)

$(CLOCK_CHECKS): clock-check-%:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	CLOCK_MODE=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)) SHIFT_SDC=$(SHIFT_SDC) CLOCK_DEF=$(SIGNOFF_DIR)/layout/final.def \
	  CLOCK_MEMORY_GATES=$(CLOCK_MEMORY_GATES) \
	  CLOCK_SPEF=$(SIGNOFF_DIR)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  openroad -no_init -threads 1 -exit scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks_$*.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|INFO|clocks|  )' $(CHECKS_DIR)/clocks_$*.log || tail -5 $(CHECKS_DIR)/clocks_$*.log; \
	exit $$status

# the shift constraints as delivered, with nothing freed, on the sign-off run's layout and parasitics
# $(1) constraints, $(2) corner, $(3) layout, $(4) parasitics, $(5) log
define shift_timing
	SHIFT_CORNER=$(2) SHIFT_SDC=$(1) SHIFT_DEF=$(3) SHIFT_SPEF=$(4) \
	  openroad -no_init -threads 1 -exit scripts/check_shift_timing.tcl > $(5) 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|shift timing|clock pins|endpoints|  )' $(5) || tail -5 $(5); \
	grep -q '^PASS  shift timing' $(5) || status=1
endef

shift-timing: $(SHIFT_TIMING_CHECKS)

$(SHIFT_TIMING_CHECKS): shift-timing-%:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	$(call shift_timing,$(SHIFT_SDC),$*,$(SIGNOFF_DIR)/layout/final.def,$(SIGNOFF_DIR)/parasitics/$*.spef,$(CHECKS_DIR)/shift_timing_$*.log); \
	exit $$status

shift-timing-rejects:
	tests/shift_timing_rejects.sh $(SIGNOFF_DIR) $(SHIFT_SDC) $(CHECKS_DIR)/rejects/shift_timing

analog-ir:
	python3 scripts/analog_supply_ir.py --run $(SIGNOFF_DIR) --config $(SIGNOFF_CONFIG) --output $(ANALOG_IR_REPORT)

# the floorplan and scan targets again, and the signal layers and keep-out of the routed wires
# SPARES_CHANGED=--changed judges a metal-only change, whose connected spares count as logic.
check-routed:
	openroad -python -exit scripts/check_floorplan.py --design $(FINAL_DEF) --routed $(FINAL_DEF) \
	  $(addprefix --lef ,$(PLACE_LEFS)) --settings $(FLOW_CONFIG) $(SPARES_CHANGED)

# pins and keep-out of the abstract, ports and arcs of each timing model, ff faster than ss
.PHONY: check-views

check-views:
	python3 scripts/check_views.py --netlist $(VIEWS_DIR)/hpf.v --def $(FINAL_DEF) \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --lef $(VIEWS_DIR)/hpf.lef \
	  $(foreach corner,ss ff tt,--liberty $(corner)=$(VIEWS_DIR)/hpf_$(corner).lib)

# the hand-off netlist, parasitics and constraints alone against the final timing, in every mode and corner
.PHONY: check-handoff-sdc check-handoff-sdc-rejects

# The shift files are also timed as they are, like the shift constraints that they come from.
check-handoff-sdc: $(HANDOFF_SDC) $(VIEWS_DIR)/hpf.v $(VIEWS_DIR)/hpf.spef
	python3 scripts/check_handoff_sdc.py --netlist $(VIEWS_DIR)/hpf.v --spef $(VIEWS_DIR)/hpf.spef --def $(FINAL_DEF) \
	  --sdc-dir $(VIEWS_DIR) --work $(CHECKS_DIR)/handoff_sdc --threads $(THREADS) \
	  $(if $(wildcard $(SIGNOFF_DIR)/report.json),--signoff $(SIGNOFF_DIR)/report.json)
	status=0; \
	$(call shift_timing,$(VIEWS_DIR)/hpf_shift_ss.sdc,SS,$(FINAL_DEF),$(VIEWS_DIR)/hpf.spef,$(CHECKS_DIR)/handoff_shift_timing_ss.log); \
	$(call shift_timing,$(VIEWS_DIR)/hpf_shift_ff.sdc,FF,$(FINAL_DEF),$(VIEWS_DIR)/hpf.spef,$(CHECKS_DIR)/handoff_shift_timing_ff.log); \
	exit $$status

check-handoff-sdc-rejects: $(VIEWS_DIR)/hpf_func_ss.sdc $(VIEWS_DIR)/hpf.v $(VIEWS_DIR)/hpf.spef
	tests/check_handoff_sdc_rejects.sh $(VIEWS_DIR) $(FINAL_DEF) $(CHECKS_DIR)/rejects

# each timing model against the flat timing of the final layout, in every mode and corner
# The scan ports are compared in shift mode, where the model takes them from. An arc may read
# less slack than the flat timing by up to MODEL_PESSIMISM, and more by up to MODEL_OPTIMISM.
MODEL_OPTIMISM := 1
MODEL_PESSIMISM := 2
MODEL_CHECKS := $(foreach mode,func shift,$(foreach corner,ss tt ff,check-model-$(mode)-$(corner)))
.PHONY: check-model check-model-rejects $(MODEL_CHECKS)

$(MODEL_DIR)/flat_%.slack: $(FINAL_GDS) $(VIEWS_DIR)/hpf.spef scripts/block_port_slack.tcl scripts/port_slacks.tcl $(MODEL_INPUTS)
	mkdir -p $(@D)
	BLOCK_MODE=$(call model_mode,$*) BLOCK_CORNER=$(KIT_CORNER_$(call model_corner,$*)) $(call model_ports,$*) \
	  BLOCK_DEF=$(FINAL_DEF) BLOCK_SPEF=$(VIEWS_DIR)/hpf.spef BLOCK_SDC=$(MODEL_DIR)/flat_$*.sdc BLOCK_OUT=$@.new \
	  SHIFT_SDC=$(SHIFT_SDC) \
	  openroad -no_init -threads $(THREADS) -exit scripts/block_port_slack.tcl > $(MODEL_DIR)/flat_$*.log 2>&1 \
	  || { tail -20 $(MODEL_DIR)/flat_$*.log; exit 1; }
	mv $@.new $@

define model_check
check-model-$(1)-$(2): $(VIEWS_DIR)/hpf_$(2).lib $(MODEL_DIR)/flat_$(1)_$(2).slack $(FINAL_GDS)
	python3 scripts/check_block_model.py --liberty $(VIEWS_DIR)/hpf_$(2).lib --netlist $(FINAL_NETLIST) \
	  --flat $(MODEL_DIR)/flat_$(1)_$(2).slack --flat-sdc $(MODEL_DIR)/flat_$(1)_$(2).sdc \
	  --driver-lib $(call KIT_DRIVER_LIB,$(2)) --optimism $(MODEL_OPTIMISM) --pessimism $(MODEL_PESSIMISM) \
	  $(if $(filter func,$(1)),--skip '$(MODEL_SHIFT_PORTS)') --work $(MODEL_DIR)/check_$(1)_$(2)
endef
$(foreach mode,func shift,$(foreach corner,ss tt ff,$(eval $(call model_check,$(mode),$(corner)))))

check-model: $(MODEL_CHECKS)

check-model-rejects: $(VIEWS_DIR)/hpf_ss.lib $(MODEL_DIR)/flat_func_ss.slack
	tests/check_block_model_rejects.sh $(VIEWS_DIR)/hpf_ss.lib $(FINAL_NETLIST) $(MODEL_DIR)/flat_func_ss \
	  $(call KIT_DRIVER_LIB,ss) $(MODEL_OPTIMISM) $(MODEL_PESSIMISM) $(CHECKS_DIR)/rejects

# the comparison of the abstract of release 1.1 with that of release 1.0 (eco.mk)
.PHONY: check-abstract-rejects
check-abstract-rejects: $(VIEWS_DIR)/hpf.lef
	tests/check_abstract_rejects.sh $(VIEWS_DIR) $(CHECKS_DIR)/rejects

# each own check must fail on its bad input
own-checks-rejects: check-floorplan-rejects check-handoff-sdc-rejects check-model-rejects check-abstract-rejects shift-timing-rejects
	tests/scan_shift_rejects.sh $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/rejects
	tests/reset_x_rejects.sh $(FINAL_NETLIST) $(CHECKS_DIR)/rejects
	tests/check_vt_share_rejects.sh
	tests/check_clocks_rejects.sh $(SIGNOFF_DIR) $(CHECKS_DIR)/rejects
	tests/analog_supply_ir_rejects.sh $(CHECKS_DIR)/rejects
	tests/check_routed_rejects.sh
	tests/eco_rejects.sh $(BUILD_DIR)
	tests/own_checks_layout_rejects.sh $(CHECKS_DIR)/rejects/no_layout \
	  '$(call layout_at,$(CHECKS_DIR)/rejects/no_layout,base,$(CHECKS_DIR)/rejects/no_layout/signoff)'

# the whole sign-off of release 1.0 from a clean build and its own checks, then the same for
# release 1.1 on its metal-only change (eco.mk), for release 1.2 on the same layout under its
# own constraints (rel12.mk), for the eight-bank derivative of release 2.0 on its own layout
# (ct8.mk), for its 1.1 GHz grade of release 2.1 (ct8_1100.mk) and for its power-recovered level of
# release 2.2 (ct8_lp.mk); a failure of any fails the target
.PHONY: signoff

signoff: $(FINAL_GDS)
	status=0; \
	echo "signoff: release 1.0 sign-off from $$(date -u +%T)"; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "signoff: release 1.1 from $$(date -u +%T)"; \
	$(MAKE) --no-print-directory signoff-eco11 || status=1; \
	echo "signoff: release 1.2 from $$(date -u +%T)"; \
	$(MAKE) --no-print-directory signoff-rel12 || status=1; \
	echo "signoff: release 2.0 from $$(date -u +%T)"; \
	$(MAKE) --no-print-directory signoff-ct8 || status=1; \
	echo "signoff: release 2.1 from $$(date -u +%T)"; \
	$(MAKE) --no-print-directory signoff-ct8-1100 || status=1; \
	echo "signoff: release 2.2 from $$(date -u +%T)"; \
	$(MAKE) --no-print-directory signoff-ct8-lp || status=1; \
	echo "signoff: done at $$(date -u +%T)"; \
	exit $$status

# sign-off of a metal-only change against the released layout, from a copy of the configuration
# whose files are the change's and which freezes the cells and the power mesh
ECO_SIGNOFF_CHECKS := frozen,routing,equiv,slack,drc,lvs
ECO_FROZEN_LAYERS := V7 M8 V8 M9

.PHONY: eco-metal-signoff eco-metal-rejects
eco-metal-signoff:
	awk -v dir=$(ECO_METAL_DIR) -v start=$(ECO_BASE)/final/hpf.def -v layers='$(ECO_FROZEN_LAYERS)' ' \
	  /^synth = / { $$0 = "synth = \"" dir "/synth/hpf.v\"" } \
	  /^def = / { $$0 = "def = \"" dir "/final/hpf.def\"" } \
	  /^gds = / { $$0 = "gds = \"" dir "/final/hpf.gds\"" } \
	  /^\[\[mode\]\]/ && !frozen { \
	    gsub(/ /, "\", \"", layers); \
	    print "[frozen]\nstart = \"" start "\"\nkeep = [\"base_layers\"]\nlayers = [\"" layers "\"]\n"; frozen = 1 } \
	  { print }' signoff/hpf.toml > $(ECO_METAL_DIR)/hpf_eco.toml
	signoff run $(ECO_METAL_DIR)/hpf_eco.toml --only $(ECO_SIGNOFF_CHECKS) --out $(ECO_METAL_DIR)/signoff

# the patch step must refuse what the spares cannot take, and the frozen comparison must see a moved cell
eco-metal-rejects:
	tests/eco_metal_rejects.sh $(ECO_BASE) $(ECO_METAL_DIR)/final/hpf.def $(CHECKS_DIR)/rejects/eco_metal

# every clock gate's SE driven from scan_en, on each release's routed layout (1.2 has the layout of
# 1.1), and the memory gates of release 2.2 counted; then the check on its bad inputs
GATE_SCAN_DIR := $(BUILD_DIR)/checks/gate_scan
GATE_SCAN_LEVELS = "1.0 $(FINAL_DEF) 0" "1.1 $(ECO11_DIR)/final/hpf.def 0" "2.0 $(CT8_DIR)/final/hpf.def 0" \
                   "2.1 $(G11_DIR)/final/hpf.def 0" "2.2 $(LP_DIR)/final/hpf.def 18"

.PHONY: check-gate-scan-enable check-gate-scan-enable-rejects
check-gate-scan-enable:
	mkdir -p $(GATE_SCAN_DIR)
	status=0; \
	for level in $(GATE_SCAN_LEVELS); do \
	  set -- $$level; \
	  log=$(GATE_SCAN_DIR)/release_$$1.log; \
	  if openroad -python -exit scripts/check_gate_scan_enable.py --design $$2 $(addprefix --lef ,$(PLACE_LEFS)) \
	       --memory-gates $$3 > $$log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  release $$1, $$2"; \
	  grep -E '^(PASS|FAIL)  (clock_gates|gates_with|memory_gates)|^FAIL' $$log | cut -c1-300 || tail -3 $$log; \
	done; \
	exit $$status

check-gate-scan-enable-rejects:
	tests/gate_scan_enable_rejects.sh $(LP_DIR)/final/hpf.def $(GATE_SCAN_DIR)/rejects 18 $(PLACE_LEFS)
