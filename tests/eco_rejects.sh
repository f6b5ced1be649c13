#!/bin/sh
# The post-route repair must find the hold misses of 15 ps more hold uncertainty
# on a copy of the routed layout, mend them with clean routing, and then leave
# the mended copy as it is under the same constraints.
build=${1:-build}
work=$build/eco_case
clean=$build/eco_case_clean
mkdir -p "$build"

if ! make --no-print-directory BUILD_DIR="$build" ${THREADS:+THREADS=$THREADS} eco-case \
       ECO_CASE_SDC=tests/cases/eco_hold_tight.sdc > "$build/eco_case.log" 2>&1; then
  tail -20 "$build/eco_case.log"
  echo "post-route repair failed on the tightened hold"
  exit 1
fi
grep '^eco:' "$build/eco_case.log"

# misses found, mended, and the routing clean
found=$(cat "$work"/1_*.txt | awk '{ count += $4 } END { print count + 0 }')
if [ "$found" -eq 0 ]; then
  echo "post-route repair found no miss on the tightened hold"
  exit 1
fi
last=$(ls "$work" | sed -n 's/^\([0-9]*\)_.*\.txt$/\1/p' | sort -n | tail -1)
if cat "$work/${last}"_*.txt | grep -q -v ' before 0 '; then
  echo "post-route repair left misses in round $last"
  exit 1
fi
if grep ' added ' "$work"/*.txt | grep -q -v ' drc 0 antennas 0 opens 0$'; then
  echo "post-route repair left router violations or unrouted nets"
  exit 1
fi
added=$(cat "$work"/*.txt | awk '$5 == "after" { count += $8 } END { print count + 0 }')
echo "$found endpoints missed before the repair, $added cells added, none missed in round $last"

# the mended copy passes through untouched
if ! make --no-print-directory BUILD_DIR="$build" ${THREADS:+THREADS=$THREADS} eco-case \
       ECO_CASE_DB="$work/repaired.odb" ECO_CASE_DIR="$clean" \
       ECO_CASE_SDC=tests/cases/eco_hold_tight.sdc > "$build/eco_case_clean.log" 2>&1; then
  tail -20 "$build/eco_case_clean.log"
  echo "post-route repair failed on a layout that meets timing"
  exit 1
fi
if ! grep -q 'database unchanged' "$build/eco_case_clean.log" || ! cmp -s "$work/repaired.odb" "$clean/repaired.odb"; then
  echo "post-route repair changed a layout that meets timing"
  exit 1
fi
echo "post-route repair mended the tightened hold and left the mended layout as it was, as it must"
