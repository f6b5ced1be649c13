# clock muxes in test mode, on the top level of the RTL in CLOCK_MUX_RTL
# make test-clock-mux CLOCK_MUX_RTL=rtl runs the bench on the sources of releases 1.0 to 1.2.
BUILD_DIR ?= build
CLOCK_MUX_RTL := $(BUILD_DIR)/ct8_lp/src/rtl
CLOCK_MUX_DIR := $(BUILD_DIR)/clock_mux
CLOCK_MUX_THREADS := 4
CLOCK_MUX_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CLOCK_MUX_MODELS := models/ctrl_pll.sv models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeregfile_32x46.sv

.PHONY: test-clock-mux test-clock-mux-rejects

# The kit has RVT models only, so each flavour gets a renamed copy. The PLL model takes the
# place of the black box in the RTL folder.
test-clock-mux: $(if $(filter $(BUILD_DIR)/ct8_lp/src/rtl,$(CLOCK_MUX_RTL)),$(BUILD_DIR)/ct8_lp/src/design.json)
	rm -rf $(CLOCK_MUX_DIR)
	mkdir -p $(CLOCK_MUX_DIR)/cells
	for flavour in R L SL; do \
	  for model in $(CLOCK_MUX_KIT)/asap7sc7p5t_*.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CLOCK_MUX_DIR)/cells/$${flavour}_$$(basename $$model); \
	  done; \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(CLOCK_MUX_THREADS) --top-module clock_mux_tb --Mdir $(CLOCK_MUX_DIR)/obj \
	  $$(for model in $(CLOCK_MUX_DIR)/cells/*.v; do echo "-v $$model"; done) $(CLOCK_MUX_MODELS) \
	  $(CLOCK_MUX_RTL)/hpf_pkg.sv $(CLOCK_MUX_RTL)/hpf_hash_pkg.sv \
	  $(filter-out %_pkg.sv %/ctrl_pll.sv,$(wildcard $(CLOCK_MUX_RTL)/*.sv)) tests/clock_mux_tb.sv \
	  > $(CLOCK_MUX_DIR)/build.log 2>&1 || { tail -20 $(CLOCK_MUX_DIR)/build.log; exit 1; }
	status=0; \
	timeout 300 $(CLOCK_MUX_DIR)/obj/Vclock_mux_tb > $(CLOCK_MUX_DIR)/clock_mux.log 2>&1 || status=$$?; \
	grep -E '^(miss at|function mode|test mode|clock mux)' $(CLOCK_MUX_DIR)/clock_mux.log | head -40; \
	test $$status -eq 0 || { tail -3 $(CLOCK_MUX_DIR)/clock_mux.log; exit 1; }

test-clock-mux-rejects:
	sh tests/clock_mux_rejects.sh $(CLOCK_MUX_RTL) $(CLOCK_MUX_DIR)/rejects
