#!/bin/sh
# The failure-rate check must pass on the measured settling times and the committed characterization,
# and fail when the crossing-reset answer has 250 ps to settle, when the scan flop's tau is doubled,
# when a fit is poor and when a synchronizer has no settling time.
set -u
folder=${1:-${BUILD_DIR:-build}/mtbf}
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
awk -f tests/cases/sync_tau_doubled.awk "$characterization" > "$work/tau_doubled.csv"
awk -f tests/cases/sync_fit_poor.awk "$characterization" > "$work/fit_poor.csv"

check() {
  python3 scripts/sync_mtbf.py --synchronizers characterization/synchronizers.csv --settle "$1" \
    --characterization "$2" --output "$work/$3.csv" > "$work/$3.log" 2>&1
}

status=0
if check "$settle" "$characterization" measured; then
  echo "failure rates pass on the measured layout"
else
  echo "failure rates fail on the measured layout, so the rejects below prove nothing"
  status=1
fi
for case in settle_short:over tau_doubled:over fit_poor:poor settle_missing:missing; do
  name=${case%%:*}
  expected=${case#*:}
  case $name in
    settle_*) inputs="$work/$name.csv $characterization" ;;
    *) inputs="$settle $work/$name.csv" ;;
  esac
  pattern=$(case $expected in
    over) echo "over the target" ;;
    poor) echo "poor fit" ;;
    missing) echo "no settling time" ;;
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
