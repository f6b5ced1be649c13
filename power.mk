# static drop of a placed layout, before routing
# Layout databases are read as DEF, because the layout tool's databases do not load in OpenROAD.
IR_ESTIMATE_DB := $(PLACE_DEF)
IR_ESTIMATE_BUMPS := $(ORFS_REPORTS)/bumps.toml
IR_ESTIMATE_OUT := $(BUILD_DIR)/ir_estimate
IR_ESTIMATE_LIMITS := signoff/hpf.limits.toml
IR_ESTIMATE_REFERENCE := build/signoff/hpf
IR_ESTIMATE_REFERENCE_DB := build/place/hpf.def
IR_ESTIMATE_COMPARE :=
IR_ESTIMATE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
IR_ESTIMATE_LEFS := $(IR_ESTIMATE_LEF_DIR)/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(IR_ESTIMATE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_32x46,$(IR_ESTIMATE_LEF_DIR)/$(macro).lef) \
                    views/ctrl_pll.lef

.PHONY: ir-estimate ir-estimate-ct8 ir-estimate-rejects

ir-estimate: $(IR_ESTIMATE_DB) $(IR_ESTIMATE_BUMPS) $(IR_ESTIMATE_REFERENCE_DB) $(IR_ESTIMATE_REFERENCE)/power/instances.tsv
	python3 scripts/ir_estimate.py --placed $(IR_ESTIMATE_DB) --bumps $(IR_ESTIMATE_BUMPS) \
	  --reference-power $(IR_ESTIMATE_REFERENCE)/power/instances.tsv --reference-placed $(IR_ESTIMATE_REFERENCE_DB) \
	  --limits $(IR_ESTIMATE_LIMITS) --lef $(IR_ESTIMATE_LEFS) --out $(IR_ESTIMATE_OUT) \
	  $(if $(IR_ESTIMATE_COMPARE),--compare $(IR_ESTIMATE_COMPARE))

# The derivative's placement is built by its own rules, and release 1.x's placed DEF by these.
ir-estimate-ct8: $(IR_ESTIMATE_REFERENCE_DB)
	$(MAKE) --no-print-directory ct8 CT8_TARGET=ir-estimate CT8_EXTRA='IR_ESTIMATE_LIMITS=signoff/hpf_ct8.limits.toml'

ir-estimate-rejects: $(IR_ESTIMATE_DB) $(IR_ESTIMATE_BUMPS) $(IR_ESTIMATE_REFERENCE_DB)
	IR_ESTIMATE_LEFS='$(IR_ESTIMATE_LEFS)' IR_ESTIMATE_LIMITS=$(IR_ESTIMATE_LIMITS) tests/ir_estimate_rejects.sh $(IR_ESTIMATE_DB) $(IR_ESTIMATE_BUMPS) \
	  $(IR_ESTIMATE_REFERENCE) $(IR_ESTIMATE_REFERENCE_DB) $(BUILD_DIR)/checks/ir_estimate_rejects

# split of a sign-off power run into groups of cells
# The run's files are not prerequisites, because make must never start a sign-off run to renew them.
POWER_RUN := build/signoff/hpf_ct8
POWER_LIMITS := signoff/hpf_ct8.limits.toml
POWER_DEF := build/ct8/final/hpf.def
POWER_BREAKDOWN_OUT := $(BUILD_DIR)/power_breakdown

.PHONY: power-breakdown power-breakdown-rejects

power-breakdown:
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --limits $(POWER_LIMITS) --layout $(POWER_DEF) --out $(POWER_BREAKDOWN_OUT)

power-breakdown-rejects:
	tests/power_breakdown_rejects.sh $(POWER_RUN) $(POWER_LIMITS) $(POWER_DEF) $(BUILD_DIR)/checks/power_breakdown_rejects
