#!/bin/sh
# The clock check of a level with memory clock gates must fail on a macro
# clock pin that is driven past its gate, and on that item.
run=${1:-build/signoff/hpf_ct8_lp}
work=${2:-build/ct8_lp/checks/rejects}
mkdir -p "$work"
log=$work/clock_memory_bypass.log
if CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_DEF="$run/layout/final.def" CLOCK_SPEF="$run/parasitics/SS.spef" \
     CLOCK_MEMORY_GATES=1 CLOCK_EXTRA=tests/cases/clock_memory_bypass.tcl \
     openroad -no_init -threads 1 -exit scripts/check_clocks.tcl > "$log" 2>&1; then
  echo "clock check passed clock_memory_bypass"
  exit 1
fi
grep -E '^(PASS|FAIL|clocks)' "$log"
if grep -q '^FAIL  memory_clock_pins_behind_own_gate .*17 of 18' "$log"; then
  echo "clock check rejected clock_memory_bypass on the memory gates, as it must"
else
  echo "clock check failed clock_memory_bypass, but not on the memory gates"
  exit 1
fi
