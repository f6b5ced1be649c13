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
