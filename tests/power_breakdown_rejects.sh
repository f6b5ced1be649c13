#!/bin/sh
# The power breakdown must pass on the sign-off run, and fail when its instance table ends inside a row
# and when the activity file has no toggle rate for a memory's clock pin.
set -u
run=$1
limits=$2
layout=$3
work=${4:-build/checks/power_breakdown_rejects}
for file in "$run/report.json" "$run/power/instances.tsv" "$run/activity/activity.tcl" "$limits" "$layout"; do
  if [ ! -s "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
run=$(cd "$run" && pwd)

# each case is a copy of the run with one file replaced
copy() {
  mkdir -p "$work/$1/power"
  ln -s "$run/report.json" "$run/timing" "$work/$1/"
  for file in "$run"/power/*; do
    ln -s "$file" "$work/$1/power/"
  done
}

copy instances_truncated
ln -s "$run/activity" "$work/instances_truncated/"
rm "$work/instances_truncated/power/instances.tsv"
awk -f tests/cases/power_instances_truncated.awk "$run/power/instances.tsv" > "$work/instances_truncated/power/instances.tsv"

copy activity_macro_clock_dropped
mkdir "$work/activity_macro_clock_dropped/activity"
sed -f tests/cases/power_activity_macro_clock_dropped.sed "$run/activity/activity.tcl" \
  > "$work/activity_macro_clock_dropped/activity/activity.tcl"

if cmp -s "$run/power/instances.tsv" "$work/instances_truncated/power/instances.tsv" ||
   cmp -s "$run/activity/activity.tcl" "$work/activity_macro_clock_dropped/activity/activity.tcl"; then
  echo "a case left its input of $run unchanged"
  exit 1
fi

breakdown() {
  python3 scripts/power_breakdown.py --run "$1" --limits "$limits" --layout "$layout" --out "$work/$2" > "$work/$2.log" 2>&1
}

status=0
if breakdown "$run" run; then
  echo "power breakdown passes on $run"
else
  echo "power breakdown fails on $run, so the rejects below prove nothing: $(tail -1 "$work/run.log")"
  status=1
fi
for case in instances_truncated:"fields, not 6" activity_macro_clock_dropped:"no toggle rate for the macro clock pin"; do
  name=${case%%:*}
  pattern=${case#*:}
  if breakdown "$work/$name" "$name"; then
    echo "power breakdown passed $name"
    status=1
  elif grep -q "FAIL.*$pattern" "$work/$name.log"; then
    echo "power breakdown rejected $name: $(grep -m1 FAIL "$work/$name.log" | sed 's/^power breakdown: FAIL //')"
  else
    echo "power breakdown failed $name for another reason: $(tail -1 "$work/$name.log")"
    status=1
  fi
done
exit $status
