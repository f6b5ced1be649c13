#!/bin/sh
# The shift timing check must pass on the delivered shift constraints and fail
# with scan_en held at 1, on the registers behind the clock gates, and with
# scan_en left without its bound, on the scan-enable pins.
# usage: tests/shift_timing_rejects.sh signoff_dir shift_sdc work_dir
set -u
run=$1
sdc=$2
work=$3
for file in "$run/layout/final.def" "$run/parasitics/SS.spef" "$sdc"; do
  if [ ! -s "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

check() {
  SHIFT_CORNER=SS SHIFT_SDC=$sdc SHIFT_EXTRA=$1 SHIFT_DEF=$run/layout/final.def SHIFT_SPEF=$run/parasitics/SS.spef \
    openroad -no_init -threads 1 -exit scripts/check_shift_timing.tcl > "$2" 2>&1
}

if ! check "" "$work/delivered.log" || ! grep -q '^PASS  shift timing' "$work/delivered.log"; then
  grep -E '^(FAIL|clock pins|endpoints)' "$work/delivered.log" || tail -5 "$work/delivered.log"
  echo "shift timing check failed on the delivered constraints"
  exit 1
fi
status=0
for case in held:SI unbounded:SE; do
  name=${case%:*}
  pin=${case#*:}
  log=$work/$name.log
  if check "tests/cases/shift_scan_en_$name.sdc" "$log"; then
    echo "shift timing check passed scan_en $name"
    status=1
  elif ! grep -q '^FAIL  shift timing' "$log"; then
    tail -5 "$log"
    echo "shift timing check stopped without a verdict on scan_en $name"
    status=1
  elif ! grep -q "^  unconstrained: .*/$pin\$" "$log"; then
    grep -E '^(clock pins|endpoints)' "$log"
    echo "shift timing check failed scan_en $name, but on no $pin pin"
    status=1
  else
    echo "shift timing check failed scan_en $name as it should: $(grep '^endpoints' "$log")"
  fi
done
exit $status
