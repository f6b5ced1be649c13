#!/bin/sh
# The model check must fail on a model that has lost one arc and on one with an arc moved.
model=${1:-build/views/hpf_ss.lib}
netlist=${2:-build/final/hpf.v}
flat=${3:-build/models/flat_func_ss}
driver=${4:-$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz}
tolerance=${5:-3}
per_ff=${6:-0.6}
work=${7:-build/checks/rejects}
mkdir -p "$work"
status=0
for case in tests/cases/block_model_arc_dropped.awk tests/cases/block_model_arc_shifted.awk; do
  name=$(basename "$case" .awk)
  awk -f "$case" "$model" > "$work/$name.lib"
  if cmp -s "$model" "$work/$name.lib"; then
    echo "$name: the case left the model unchanged"
    status=1
    continue
  fi
  if python3 scripts/check_block_model.py --liberty "$work/$name.lib" --netlist "$netlist" \
       --flat "$flat.slack" --flat-sdc "$flat.sdc" --driver-lib "$driver" \
       --tolerance "$tolerance" --tolerance-per-ff "$per_ff" --skip "scan_in scan_out" \
       --work "$work/$name" > "$work/$name.log" 2>&1; then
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
  echo "model check rejected every bad input, as it must"
fi
exit $status
