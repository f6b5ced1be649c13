#!/bin/sh
# The clock mux bench must fail in test mode when the select inverter of the ring mux, or of the
# core mux, reads 0 in place of test_mode.
set -u
rtl=${1:-${BUILD_DIR:-build}/ct8_lp/src/rtl}
work=${2:-${BUILD_DIR:-build}/clock_mux/rejects}
status=0
for tree in ring core; do
  case_name=clock_mux_${tree}_select_stuck
  copy=$work/$case_name/rtl
  rm -rf "$work/$case_name"
  mkdir -p "$copy"
  cp "$rtl"/*.sv "$copy"/ || exit 1
  sed -i -f "tests/cases/$case_name.sed" "$copy/hpf.sv" "$copy/hpf_clock_mux.sv"
  if cmp -s "$rtl/hpf.sv" "$copy/hpf.sv" || cmp -s "$rtl/hpf_clock_mux.sv" "$copy/hpf_clock_mux.sv"; then
    echo "$case_name: the case changed nothing in $rtl"
    status=1
    continue
  fi

  # The bench must build, run and report misses of this tree in test mode, so that a build
  # failure is never taken for a rejection.
  make -s -f clock_mux.mk test-clock-mux CLOCK_MUX_RTL="$copy" CLOCK_MUX_DIR="$work/$case_name/sim" \
    > "$work/$case_name.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "clock mux bench passed $case_name"
    status=1
  elif grep -Eq "^test mode, $tree clock: [0-9]+ samples, [1-9][0-9]* misses" "$work/$case_name.log"; then
    grep -E "^test mode, $tree clock" "$work/$case_name.log"
  else
    echo "$case_name: the bench failed without a miss of the $tree clock in test mode"
    tail -5 "$work/$case_name.log"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "clock mux bench rejected both select inverters tied to 0, as it must"
fi
exit $status
