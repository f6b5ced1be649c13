#!/bin/sh
# The failure-rate check must pass on the measured settling times and the committed characterization,
# and fail when the crossing-reset answer has 250 ps to settle, when the scan flop's tau is doubled,
# when a fit is poor, when a synchronizer has no settling time and when a capture clock has no jitter
# entry. The core reset's release at 780 ps must pass with no jitter and fail with the clock's jitter.
set -u
folder=${1:-${BUILD_DIR:-build}/mtbf}
synchronizers=${2:-characterization/synchronizers.csv}
jitter=${3:-characterization/clock_jitter.csv}
settle=$folder/settle_ss.csv
characterization=characterization/metastability_ss.csv
work=$folder/rejects
if [ ! -s "$settle" ]; then
  echo "no settling times at $settle"
  exit 1
fi
mkdir -p "$work"
awk -f tests/cases/sync_settle_short.awk "$settle" > "$work/settle_short.csv"
sed -f tests/cases/sync_settle_missing.sed "$settle" > "$work/settle_missing.csv"
awk -f tests/cases/sync_settle_edge.awk "$settle" > "$work/settle_edge.csv"
awk -f tests/cases/sync_tau_doubled.awk "$characterization" > "$work/tau_doubled.csv"
awk -f tests/cases/sync_fit_poor.awk "$characterization" > "$work/fit_poor.csv"
sed -f tests/cases/sync_jitter_missing.sed "$jitter" > "$work/jitter_missing.csv"
awk -f tests/cases/sync_jitter_none.awk "$jitter" > "$work/jitter_none.csv"

check() {
  python3 scripts/sync_mtbf.py --synchronizers "$synchronizers" --settle "$1" \
    --characterization "$2" --jitter "$3" --output "$work/$4.csv" > "$work/$4.log" 2>&1
}

status=0
if check "$settle" "$characterization" "$jitter" measured; then
  echo "failure rates pass on the measured layout"
else
  echo "failure rates fail on the measured layout, so the rejects below prove nothing"
  status=1
fi

# the edge case counts only if it passes without the jitter
if check "$work/settle_edge.csv" "$characterization" "$work/jitter_none.csv" settle_edge_unjittered; then
  echo "failure rates pass settle_edge with no jitter: $(grep -m1 'block total' "$work/settle_edge_unjittered.log" | sed 's/^mtbf: //')"
else
  echo "failure rates fail settle_edge with no jitter, so its reject below proves nothing"
  cat "$work/settle_edge_unjittered.log"
  status=1
fi

for case in settle_short:over settle_edge:over tau_doubled:over fit_poor:poor settle_missing:missing \
  jitter_missing:entry; do
  name=${case%%:*}
  expected=${case#*:}
  case $name in
    settle_*) inputs="$work/$name.csv $characterization $jitter" ;;
    jitter_*) inputs="$settle $characterization $work/$name.csv" ;;
    *) inputs="$settle $work/$name.csv $jitter" ;;
  esac
  pattern=$(case $expected in
    over) echo "over the target" ;;
    poor) echo "poor fit" ;;
    missing) echo "no settling time" ;;
    entry) echo "no entry" ;;
  esac)
  if check $inputs "$name"; then
    echo "failure rates passed $name"
    status=1
  elif grep -q "FAIL.*$pattern" "$work/$name.log"; then
    echo "failure rates rejected $name: $(grep -m1 FAIL "$work/$name.log" | sed 's/^mtbf: FAIL //')"
  else
    echo "failure rates failed $name for another reason"
    cat "$work/$name.log"
    status=1
  fi
done
exit $status
