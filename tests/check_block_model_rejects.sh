#!/bin/sh
# The model check must pass the model as written, and fail on a model that has lost one arc,
# has one delay 40 ps short, has one hold arc 2 ps optimistic or one setup arc 5 ps pessimistic.
model=${1:-build/views/hpf_ss.lib}
netlist=${2:-build/final/hpf.v}
flat=${3:-build/models/flat_func_ss}
driver=${4:-$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz}
optimism=${5:-1}
pessimism=${6:-2}
work=${7:-build/checks/rejects}
mkdir -p "$work"
status=0

check() {
  python3 scripts/check_block_model.py --liberty "$1" --netlist "$netlist" \
    --flat "$flat.slack" --flat-sdc "$flat.sdc" --driver-lib "$driver" \
    --optimism "$optimism" --pessimism "$pessimism" --skip "scan_in scan_out" \
    --work "$work/$2" > "$work/$2.log" 2>&1
}

if ! check "$model" block_model_as_written; then
  echo "model check failed the model as written, so the cases below prove nothing:"
  grep -E '^FAIL ' "$work/block_model_as_written.log" | head -4 || tail -5 "$work/block_model_as_written.log"
  status=1
fi

for case in tests/cases/block_model_arc_dropped.awk tests/cases/block_model_arc_shifted.awk \
            tests/cases/block_model_hold_optimistic.awk tests/cases/block_model_setup_pessimistic.awk; do
  name=$(basename "$case" .awk)
  awk -f "$case" "$model" > "$work/$name.lib"
  if cmp -s "$model" "$work/$name.lib"; then
    echo "$name: the case left the model unchanged"
    status=1
    continue
  fi
  if check "$work/$name.lib" "$name"; then
    echo "model check passed the bad input $name"
    status=1
  elif ! grep -q '^FAIL ' "$work/$name.log"; then
    echo "model check did not run on $name:"
    tail -5 "$work/$name.log"
    status=1
  else
    grep -E '^FAIL ' "$work/$name.log" | head -4
  fi
done
if [ $status -eq 0 ]; then
  echo "model check passed the model as written and rejected every bad input, as it must"
fi
exit $status
