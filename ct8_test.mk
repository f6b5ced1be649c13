# function of the eight-bank derivative hpf_ct8 on its patched copy
# test-ct8 takes about eleven minutes: four for the sign-off command's function checks and the bench
# fault, and seven for the proofs, of which the counter-table bank's tasks, run one after another, take
# three and the bounded run of its bad input two and a half.
CT8_TEST_DIR := $(BUILD_DIR)/signoff/hpf_ct8.test
CT8_FORMAL_DIR := $(BUILD_DIR)/formal_ct8

# the counter-table bank at 17-bit tags, the crossing with its bounds and faults, and the bank's two bad
# inputs, which only the eight-bank set layout tells apart
CT8_FORMAL = $(MAKE) --no-print-directory -C formal -j1 BUILD_DIR=$(abspath $(CT8_FORMAL_DIR)) \
               BANK_RTL=$(abspath $(CT8_SRC))/rtl ct-bank && \
             $(MAKE) --no-print-directory -C formal -j4 BUILD_DIR=$(abspath $(CT8_FORMAL_DIR)) \
               CROSSING_RTL=$(abspath $(CT8_SRC))/rtl crossing crossing-bound crossing-faults && \
             tests/formal_ct8_rejects.sh $(CT8_SRC)/rtl $(CT8_FORMAL_DIR)/rejects

.PHONY: test-ct8 formal-ct8

test-ct8: $(CT8_DESIGN)
	status=0; \
	signoff run signoff/hpf_ct8.toml -D build=$(BUILD_DIR) --only lock,design,bench,coverage,mutants,faults \
	  --out $(CT8_TEST_DIR) || status=$$?; \
	$(CT8_FORMAL) || status=1; \
	exit $$status

formal-ct8: $(CT8_DESIGN)
	$(CT8_FORMAL)
