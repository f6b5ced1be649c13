#!/bin/sh
# The clock check must fail on a counter-table bank clocked 150 ps late, and on
# a bloom SRAM clocked early, which breaks the skew bound and leaves the
# insertion inside its own. Each case must fail on the skew itself.
run=${1:-build/signoff/hpf}
work=${2:-build/checks/rejects}
mkdir -p "$work"
status=0
for case in clock_sram_detour clock_sram_early; do
  log=$work/$case.log
  if CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_DEF="$run/layout/final.def" CLOCK_SPEF="$run/parasitics/SS.spef" \
       CLOCK_EXTRA=tests/cases/$case.tcl \
       openroad -no_init -threads 1 -exit scripts/check_clocks.tcl > "$log" 2>&1; then
    echo "clock check passed $case"
    status=1
    continue
  fi
  grep -E '^(PASS|FAIL|INFO|clocks|  )' "$log"
  if grep -q '^FAIL  skew_ps ' "$log"; then
    echo "clock check rejected $case on the skew, as it must"
  else
    echo "clock check failed $case, but not on the skew"
    status=1
  fi
done
if ! grep -q '^PASS  insertion_max_ps ' "$work/clock_sram_early.log"; then
  echo "clock_sram_early broke the insertion too, so it shows nothing of the skew alone"
  status=1
fi
exit $status
