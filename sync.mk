# synchronizer failure rates of release 1.1
MTBF_DIR = $(BUILD_DIR)/mtbf
MTBF_DEF = $(ECO11_DIR)/final/hpf.def
MTBF_SPEF = $(ECO11_SIGNOFF_DIR)/parasitics/SS.spef
MTBF_THREADS := 4
MTBF_JOBS := 6
MTBF_TARGET_FIT := 0.01
MTBF_SYNCHRONIZERS := characterization/synchronizers.csv
MTBF_CHARACTERIZATION := characterization/metastability_ss.csv
MTBF_POINTS := characterization/metastability_points_ss.csv
MTBF_JITTER := characterization/clock_jitter.csv
ASAP7_KIT = $(PDK_ROOT)/asap7

.PHONY: mtbf mtbf-settle mtbf-characterize mtbf-rejects

# The settling times are measured again on every call, because the layout is built by
# other rules that this file must not start.
mtbf-settle:
	@test -f $(MTBF_DEF) -a -f $(MTBF_SPEF) || { echo "mtbf: no layout $(MTBF_DEF) or parasitics $(MTBF_SPEF)"; exit 1; }
	mkdir -p $(MTBF_DIR)
	SETTLE_DEF=$(MTBF_DEF) SETTLE_SPEF=$(MTBF_SPEF) SETTLE_SYNCHRONIZERS=$(MTBF_SYNCHRONIZERS) \
	  SETTLE_OUT=$(MTBF_DIR)/settle_ss.csv \
	  openroad -no_init -threads $(MTBF_THREADS) -exit scripts/sync_settle.tcl > $(MTBF_DIR)/settle_ss.log 2>&1 \
	  || { tail -20 $(MTBF_DIR)/settle_ss.log; exit 1; }

mtbf: mtbf-settle
	python3 scripts/sync_mtbf.py --synchronizers $(MTBF_SYNCHRONIZERS) --settle $(MTBF_DIR)/settle_ss.csv \
	  --characterization $(MTBF_CHARACTERIZATION) --jitter $(MTBF_JITTER) --target-fit $(MTBF_TARGET_FIT) \
	  --output $(MTBF_DIR)/mtbf.csv

# flop cells at SS in the circuit simulator, written back into characterization/
mtbf-characterize:
	mkdir -p $(MTBF_DIR)/characterize
	OMP_NUM_THREADS=1 python3 scripts/metastability.py --cases characterization/cases.csv \
	  --template characterization/metastability.sp --netlist $(ASAP7_KIT)/netlist/asap7sc7p5t_28_L.sp \
	  --models $(ASAP7_KIT)/models/ngspice/7nm_SS.pm --osdi $(ASAP7_KIT)/models/osdi/bsimcmg.osdi \
	  --supply 0.63 --temperature 100 --work $(MTBF_DIR)/characterize --jobs $(MTBF_JOBS) \
	  --points $(MTBF_POINTS) --output $(MTBF_CHARACTERIZATION)

mtbf-rejects: mtbf-settle
	sh tests/sync_mtbf_rejects.sh $(MTBF_DIR) $(MTBF_SYNCHRONIZERS) $(MTBF_JITTER)
