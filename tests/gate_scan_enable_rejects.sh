#!/bin/sh
# The clock-gate scan-enable check must pass on the layout and fail, on the
# gate that was changed, when one memory gate's SE is moved to the gate's own
# enable or to the inverse of scan_en.
# usage: tests/gate_scan_enable_rejects.sh layout.def work_dir memory_gates lef...
set -u
design=$1
work=$2
gates=$3
shift 3
lefs=""
for lef in "$@"; do
  lefs="$lefs --lef $lef"
done
if [ ! -s "$design" ]; then
  echo "missing $design"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
if ! openroad -python -exit scripts/check_gate_scan_enable.py --design "$design" $lefs --memory-gates "$gates" \
     > "$work/layout.log" 2>&1; then
  grep -E '^FAIL' "$work/layout.log" || tail -5 "$work/layout.log"
  echo "scan-enable check failed on the layout itself"
  exit 1
fi
status=0
for case in enable inverted; do
  if ! openroad -python -exit tests/cases/gate_scan_enable_bad.py --design "$design" $lefs --case "$case" \
       --out "$work/$case.def" > "$work/${case}_write.log" 2>&1; then
    tail -5 "$work/${case}_write.log"
    echo "could not write the bad input $case"
    status=1
    continue
  fi
  gate=$(sed -n "s/^$case: \([^ ]*\) SE from .*/\1/p" "$work/${case}_write.log")
  if openroad -python -exit scripts/check_gate_scan_enable.py --design "$work/$case.def" $lefs --memory-gates "$gates" \
       > "$work/$case.log" 2>&1; then
    echo "scan-enable check passed $case"
    status=1
  elif [ -n "$gate" ] && grep -F "FAIL  $gate " "$work/$case.log" > /dev/null \
       && [ "$(grep -c '^FAIL  ' "$work/$case.log")" -eq 2 ]; then
    grep -E '^FAIL  gates_with' "$work/$case.log"
    echo "scan-enable check rejected $case on $gate alone, as it must"
  else
    grep -E '^FAIL' "$work/$case.log" | cut -c1-200
    echo "scan-enable check failed $case, but not on $gate alone"
    status=1
  fi
done
exit $status
