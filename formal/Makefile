SBY ?= sby
BUILD_DIR ?= ../build/formal

# bank units, read from BANK_RTL (the released RTL unless a copy is named, such as a derivative's)
BANK_RTL ?= ../rtl
COMMON := $(BANK_RTL)/hpf_pkg.sv $(BANK_RTL)/hpf_clock_gate.sv $(BANK_RTL)/hpf_sram_sp.sv clock_gate_pass.sv
BLOOM_FILES := bloom_bank.sby $(COMMON) $(BANK_RTL)/hpf_bloom_bank.sv fakeram_256x64.sv hpf_bloom_bank_formal.sv
CT_FILES := ct_bank.sby $(COMMON) $(BANK_RTL)/hpf_ct_bank.sv fakeram_256x128.sv hpf_ct_bank_formal.sv

PROOFS := bloom_bank_clear ct_bank_halving ct_bank_eviction
COVERS := bloom_bank_cover ct_bank_cover

.PHONY: all prove cover ct-bank bloom-bank clean

all: prove cover

prove: $(PROOFS:%=$(BUILD_DIR)/%/PASS)

cover: $(COVERS:%=$(BUILD_DIR)/%/PASS)

bloom-bank: $(addsuffix /PASS,$(addprefix $(BUILD_DIR)/,$(filter bloom_bank_%,$(PROOFS) $(COVERS))))

# the counter-table bank alone, the unit whose tag width and set layout follow the bank count
ct-bank: $(addsuffix /PASS,$(addprefix $(BUILD_DIR)/,$(filter ct_bank_%,$(PROOFS) $(COVERS))))

# sby leaves a file named after the result in each job directory and exits nonzero unless it is PASS
$(BUILD_DIR)/bloom_bank_%/PASS: $(BLOOM_FILES)
	@mkdir -p $(BUILD_DIR)
	BANK_RTL=$(abspath $(BANK_RTL)) $(SBY) -f --prefix $(BUILD_DIR)/bloom_bank bloom_bank.sby $*

$(BUILD_DIR)/ct_bank_%/PASS: $(CT_FILES)
	@mkdir -p $(BUILD_DIR)
	BANK_RTL=$(abspath $(BANK_RTL)) $(SBY) -f --prefix $(BUILD_DIR)/ct_bank ct_bank.sby $*

# bounded run of the halving checks from reset, for a bad input of the counter-table bank
# The initial pass holds the bank for 256 cycles, beyond the induction depth, so a fault in the page
# path can fail the proof only as an undecided step. 280 steps leave twelve slots after the pass.
CT_TRACE_FILES := ct_bank_trace.sby $(COMMON) $(BANK_RTL)/hpf_ct_bank.sv fakeram_256x128.sv hpf_ct_bank_formal.sv

$(BUILD_DIR)/ct_bank_trace/FAIL: $(CT_TRACE_FILES)
	@mkdir -p $(BUILD_DIR)
	BANK_RTL=$(abspath $(BANK_RTL)) $(SBY) -f -d $(@D) ct_bank_trace.sby > /dev/null || true
	@test -f $@ || { echo "ct_bank_trace: must fail, ended $$(cat $(@D)/status 2>/dev/null)"; exit 1; }

# configuration crossing, on the patched RTL of release 1.1 and on release 1.0 as released
CROSSING_RTL ?= $(abspath $(BUILD_DIR)/../eco_1_1/src/rtl)
RELEASE_RTL := ../rtl
CROSSING_MODULES := hpf_pkg.sv hpf_sync.sv hpf_clock_gate.sv hpf_crossing_core.sv hpf_crossing_ring.sv
CROSSING_FILES := crossing.sby crossing_models.v hpf_crossing_formal.sv crossing_trace.py

CROSSING_CHECKS := spec_copy spec_once spec_handshake free_copy free_once free_handshake
CROSSING_BOUNDS := bound bound_time bound_time_long bound_time_short
CROSSING_WORST := bound_worst bound_time_long_worst bound_time_short_worst

# faults of the release 1.1 logic and the tasks that must catch each
CROSSING_FAULTS := reset_cleared no_answer_wait load_pending ack_pending req_not_held
CROSSING_CATCH_reset_cleared := $(CROSSING_CHECKS)
CROSSING_CATCH_no_answer_wait := $(CROSSING_CHECKS)
CROSSING_CATCH_load_pending := spec_copy spec_once free_copy free_once
CROSSING_CATCH_ack_pending := free_once
CROSSING_CATCH_req_not_held := bound

.PHONY: crossing crossing-bound crossing-release-1-0 crossing-release-1-0-rule crossing-faults

crossing: $(CROSSING_CHECKS:%=$(BUILD_DIR)/crossing_%/PASS) $(BUILD_DIR)/crossing_cover/PASS

crossing-bound: $(CROSSING_BOUNDS:%=$(BUILD_DIR)/crossing_%/PASS) $(CROSSING_WORST:%=$(BUILD_DIR)/crossing_%/FAIL)

crossing-release-1-0: $(addprefix $(BUILD_DIR)/crossing_release_1_0_,copy/FAIL once/FAIL handshake/FAIL)

crossing-release-1-0-rule: $(addprefix $(BUILD_DIR)/crossing_release_1_0_rule_,copy/PASS once/PASS handshake/PASS)

crossing-faults: $(CROSSING_FAULTS:%=crossing-fault-%)

$(BUILD_DIR)/crossing_%/PASS: $(CROSSING_FILES) $(CROSSING_MODULES:%=$(CROSSING_RTL)/%)
	@mkdir -p $(BUILD_DIR)
	CROSSING_RTL=$(abspath $(CROSSING_RTL)) $(SBY) -f -d $(@D) crossing.sby $*

$(BUILD_DIR)/crossing_release_1_0_%/PASS: $(CROSSING_FILES) $(CROSSING_MODULES:%=$(RELEASE_RTL)/%)
	@mkdir -p $(BUILD_DIR)
	CROSSING_RTL=$(abspath $(RELEASE_RTL)) $(SBY) -f -d $(@D) crossing.sby release_1_0_$*

# a task that must fail passes here only on FAIL, because an elaboration error ends in ERROR
$(BUILD_DIR)/crossing_%/FAIL: $(CROSSING_FILES) $(CROSSING_MODULES:%=$(CROSSING_RTL)/%)
	@mkdir -p $(BUILD_DIR)
	CROSSING_RTL=$(abspath $(CROSSING_RTL)) $(SBY) -f -d $(@D) crossing.sby $* > /dev/null || true
	@test -f $@ || { echo "crossing_$*: must fail, ended $$(cat $(@D)/status)"; exit 1; }
	python3 crossing_trace.py $(@D)/engine_0/trace.vcd > $(@D)/trace.txt

$(BUILD_DIR)/crossing_release_1_0_%/FAIL: $(CROSSING_FILES) $(CROSSING_MODULES:%=$(RELEASE_RTL)/%)
	@mkdir -p $(BUILD_DIR)
	CROSSING_RTL=$(abspath $(RELEASE_RTL)) $(SBY) -f -d $(@D) crossing.sby release_1_0_$* > /dev/null || true
	@test -f $@ || { echo "crossing_release_1_0_$*: must fail, ended $$(cat $(@D)/status)"; exit 1; }
	python3 crossing_trace.py $(@D)/engine_0/trace.vcd > $(@D)/trace.txt

crossing-fault-%: crossing_fault_%.sed $(CROSSING_FILES) $(CROSSING_MODULES:%=$(CROSSING_RTL)/%)
	SBY=$(SBY) ./crossing_fault.sh $(CROSSING_RTL) $(BUILD_DIR)/crossing_fault_$* crossing_fault_$*.sed $(CROSSING_CATCH_$*)

# memory clock gates on a gated copy, against the ungated wrappers of rtl/ (release 2.0's)
GATE_RTL ?= $(abspath $(BUILD_DIR)/../ct8_lp/src/rtl)
GATE_REFERENCE := $(BUILD_DIR)/memory_gate_reference
GATE_FILES := memory_gate.sby memory_gate_formal.sv crossing_models.v fakeram_256x128.sv fakeram_256x64.sv \
              fakeregfile_32x46.sv $(addprefix $(GATE_RTL)/,hpf_clock_gate.sv hpf_sram_sp.sv hpf_sram_2p.sv) \
              $(GATE_REFERENCE)/hpf_sram_sp_ungated.sv $(GATE_REFERENCE)/hpf_sram_2p_ungated.sv
GATE_TASKS := $(foreach memory,sp128 sp64 regfile,$(memory)_edges $(memory)_data $(memory)_cover)

.PHONY: memory-gates

memory-gates: $(GATE_TASKS:%=$(BUILD_DIR)/memory_gate_%/PASS)

# the ungated wrappers are renamed so that both can be read into one design
$(GATE_REFERENCE)/%_ungated.sv: $(RELEASE_RTL)/%.sv
	@mkdir -p $(@D)
	sed 's/^module $* /module $*_ungated /' $< > $@
	@grep -q '^module $*_ungated ' $@ || { echo "$<: no module $* to rename"; rm -f $@; exit 1; }

$(BUILD_DIR)/memory_gate_%/PASS: $(GATE_FILES)
	GATE_RTL=$(abspath $(GATE_RTL)) UNGATED_RTL=$(abspath $(GATE_REFERENCE)) $(SBY) -f -d $(@D) memory_gate.sby $*

$(BUILD_DIR)/memory_gate_%/FAIL: $(GATE_FILES)
	GATE_RTL=$(abspath $(GATE_RTL)) UNGATED_RTL=$(abspath $(GATE_REFERENCE)) $(SBY) -f -d $(@D) memory_gate.sby $* \
	  > /dev/null || true
	@test -f $@ || { echo "memory_gate_$*: must fail, ended $$(cat $(@D)/status 2>/dev/null)"; exit 1; }

clean:
	rm -rf $(BUILD_DIR)
