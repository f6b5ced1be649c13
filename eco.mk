# release 1.1: the crossing's reset, changed on the routed layout of release 1.0
# The RTL, model and bench of the change are patches in eco/, applied to a copy of rtl/ and tb/.
ECO11_DIR := $(BUILD_DIR)/eco_1_1
ECO11_SRC := $(ECO11_DIR)/src
ECO11_PATCHES := $(sort $(wildcard eco/*.patch))
ECO11_DESIGN := $(ECO11_SRC)/design.json
ECO11_SOURCES := $(wildcard rtl/*.sv tb/*.sv) tb/runs.txt $(ECO11_PATCHES) scripts/design_json.py

$(STAMP_DIR)/eco11_sources: FORCE
	$(call content_stamp,$(ECO11_SOURCES),)

# patched copy of the RTL and bench, with its design file
$(ECO11_DESIGN): $(STAMP_DIR)/eco11_sources
	rm -rf $(ECO11_SRC)
	mkdir -p $(ECO11_SRC)
	cp -r rtl tb $(ECO11_SRC)/
	for patch in $(ECO11_PATCHES); do patch -p1 -s -d $(ECO11_SRC) --no-backup-if-mismatch < $$patch; done
	python3 scripts/design_json.py --source $(ECO11_SRC) --out $(ECO11_DESIGN)

.PHONY: eco-sources
eco-sources: $(ECO11_DESIGN)

# sign-off of release 1.1 on the layout of its metal-only change, whose rule is in the flow
# The first whole run is made with ECO11_SIGNOFF_ARGS=--record, so that its figures join the run table.
ECO11_SIGNOFF_DIR := $(BUILD_DIR)/signoff/hpf_1_1
ECO11_SIGNOFF_ARGS :=

# The change leaves the scan chains of release 1.0 as they are, so their lengths are read from it.
# The crossing reset's handshake has no reset, and the check from unknown starts its six flops
# from four patterns, each of which silicon can power up in.
ECO11_POWER_UP_REGISTERS := u_crossing_core.crossing_reset_q u_crossing_core.u_seen_sync.* \
                            u_crossing_ring.seen_q u_crossing_ring.u_reset_sync.*
ECO11_LAYOUT = $(call layout_at,$(ECO11_DIR),eco_metal,$(ECO11_SIGNOFF_DIR)) SCAN_CHAINS=$(SCAN_CHAINS) \
               SIGNOFF_CONFIG=signoff/hpf_1_1.toml SPARES_CHANGED=--changed \
               POWER_UP_NAMES=$(ECO11_DIR)/patch/names.tsv POWER_UP_REGISTERS='$(ECO11_POWER_UP_REGISTERS)' \
               POWER_UP_PATTERNS='000000 111111 010101 101010'

.PHONY: signoff-eco11 own-checks-eco11 handoff-eco11

signoff-eco11: eco11-layout
	status=0; \
	signoff run signoff/hpf_1_1.toml -D build=$(BUILD_DIR) --out $(ECO11_SIGNOFF_DIR) $(ECO11_SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) --no-print-directory own-checks-eco11 || status=1; \
	exit $$status

own-checks-eco11:
	$(MAKE) --no-print-directory own-checks $(ECO11_LAYOUT)

# the check from unknown must fail on the change when its flops without a reset start unknown
.PHONY: own-checks-eco11-rejects
own-checks-eco11-rejects: eco11-layout
	tests/reset_x_power_up_rejects.sh $(ECO11_DIR)/final/hpf.v $(ECO11_DIR)/checks/rejects

# views of release 1.1 in $(ECO11_VIEWS), their checks and the DEF
# The flow's rule for the final GDS would rebuild it from the release's stages, so the change's
# routed database is taken as old and the GDS of the change stands as it is.
ECO11_VIEWS := $(ECO11_DIR)/views

$(ECO11_VIEWS)/hpf.def: $(ECO11_SUMMARY)
	mkdir -p $(@D)
	cp $(ECO11_DIR)/final/hpf.def $@

handoff-eco11: $(ECO11_VIEWS)/hpf.def
	$(MAKE) --no-print-directory -o $(abspath $(ECO11_DIR))/orfs/results/asap7/hpf/eco_metal/5_route.odb \
	  views check-views check-model check-handoff-sdc $(ECO11_LAYOUT)
	$(MAKE) --no-print-directory check-abstract-eco11

# the chip keeps the abstract of release 1.0, so that of the change must equal it
.PHONY: check-abstract-eco11
check-abstract-eco11:
	cmp $(VIEWS_DIR)/hpf.lef $(ECO11_VIEWS)/hpf.lef
	@echo "abstract of release 1.1 equals that of release 1.0"
