# release 1.2: the scan ports timed against test_clk, timing models that are never optimistic
# and the failure rates of the synchronizers
# The layout of release 1.1 stands unchanged. It is signed off under the shift constraints of
# release 1.2 with a frozen check that keeps every cell and wire.
REL12_DIR := $(BUILD_DIR)/rel_1_2
REL12_SHIFT_SDC := constraints/hpf_shift_1_2.sdc
REL12_SIGNOFF_DIR := $(BUILD_DIR)/signoff/hpf_1_2

# The first whole run is made with REL12_SIGNOFF_ARGS=--record, so that its figures join the run table.
REL12_SIGNOFF_ARGS :=

.PHONY: signoff-rel12 own-checks-rel12 handoff-rel12 check-abstract-rel12

# The layout is taken as it stands: the routed database of release 1.1 is held as old, or the
# flow's rules would build it again from the stages of release 1.0.
REL12_ROUTED = $(abspath $(ECO11_DIR))/orfs/results/asap7/hpf/eco_metal/5_route.odb

# the layout of release 1.1, with the checks, views and models of release 1.2 in their own folders
REL12_LAYOUT = $(call layout_at,$(ECO11_DIR),eco_metal,$(REL12_SIGNOFF_DIR)) \
               CHECKS_DIR=$(REL12_DIR)/checks VIEWS_DIR=$(REL12_DIR)/views MODEL_DIR=$(REL12_DIR)/models \
               ANALOG_IR_REPORT=$(REL12_DIR)/checks/analog_supply_ir.rst \
               SCAN_CHAINS=$(SCAN_CHAINS) SIGNOFF_CONFIG=signoff/hpf_1_2.toml SPARES_CHANGED=--changed \
               SHIFT_SDC=$(REL12_SHIFT_SDC) \
               POWER_UP_NAMES=$(ECO11_DIR)/patch/names.tsv POWER_UP_REGISTERS='$(ECO11_POWER_UP_REGISTERS)' \
               POWER_UP_PATTERNS='000000 111111 010101 101010'

signoff-rel12: eco11-layout
	status=0; \
	signoff run signoff/hpf_1_2.toml -D build=$(BUILD_DIR) --out $(REL12_SIGNOFF_DIR) $(REL12_SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) --no-print-directory own-checks-rel12 || status=1; \
	exit $$status

# the own checks of the layout, and the failure rates of the synchronizers on the sign-off
# run's extraction (sync.mk)
REL12_MTBF = MTBF_DIR=$(REL12_DIR)/mtbf MTBF_SPEF=$(REL12_SIGNOFF_DIR)/parasitics/SS.spef

own-checks-rel12:
	status=0; \
	$(MAKE) --no-print-directory own-checks $(REL12_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory mtbf $(REL12_MTBF) || status=1; \
	exit $$status

# the model check and the failure-rate check must fail on their bad inputs
.PHONY: own-checks-rel12-rejects
own-checks-rel12-rejects:
	status=0; \
	$(MAKE) --no-print-directory -o $(REL12_ROUTED) check-model-rejects $(REL12_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory mtbf-rejects $(REL12_MTBF) || status=1; \
	exit $$status

# views of release 1.2 in $(REL12_VIEWS) and their checks
# The views are made on the routed database of release 1.1, which the flow's rules would
# otherwise rebuild from the stages of release 1.0.
REL12_VIEWS := $(REL12_DIR)/views

$(REL12_VIEWS)/hpf.def: $(ECO11_SUMMARY)
	mkdir -p $(@D)
	cp $(ECO11_DIR)/final/hpf.def $@

# The views are written before the checks start, so that the checks may run side by side.

handoff-rel12: $(REL12_VIEWS)/hpf.def
	$(MAKE) --no-print-directory -o $(REL12_ROUTED) views $(REL12_LAYOUT)
	$(MAKE) --no-print-directory -o $(REL12_ROUTED) check-views check-model check-handoff-sdc $(REL12_LAYOUT)
	$(MAKE) --no-print-directory check-abstract-rel12

# the chip keeps the abstract of release 1.0
check-abstract-rel12: $(VIEWS_DIR)/hpf.lef
	cmp $(VIEWS_DIR)/hpf.lef $(REL12_VIEWS)/hpf.lef
	@echo "abstract of release 1.2 equals that of release 1.0"

# the hand-off constraints of shift mode follow the shift file of release 1.2
$(foreach corner,ss tt ff,$(REL12_VIEWS)/hpf_shift_$(corner).sdc): $(REL12_SHIFT_SDC)
