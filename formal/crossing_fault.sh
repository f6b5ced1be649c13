#!/bin/sh
# the fault is a sed script on the two crossing modules of a copy of the RTL, and every task named
# after it must end in FAIL on that copy
rtl=$1
work=$2
fault=$3
shift 3
if [ $# -eq 0 ]; then
  echo "$fault: no task named to catch it"
  exit 1
fi

# faulty copy
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl"/*.sv "$work/rtl/" || exit 1
for module in hpf_crossing_core.sv hpf_crossing_ring.sv; do
  sed -f "$fault" "$rtl/$module" > "$work/rtl/$module" || exit 1
done
if diff -r "$rtl" "$work/rtl" > "$work/fault.diff"; then
  echo "$fault: changes nothing in $rtl"
  exit 1
fi

status=0
for task in "$@"; do
  CROSSING_RTL=$(realpath "$work/rtl") ${SBY:-sby} -f -d "$work/$task" crossing.sby "$task" > /dev/null
  result=$(cat "$work/$task/status" 2>/dev/null)
  if [ -f "$work/$task/FAIL" ]; then
    python3 crossing_trace.py "$work/$task/engine_0/trace.vcd" > "$work/$task/trace.txt"
    echo "$fault: $task FAIL, caught"
  else
    echo "$fault: $task ended ${result:-without a status}, not caught"
    status=1
  fi
done
exit $status
