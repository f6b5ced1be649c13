#!/bin/sh
# The analog-supply report must fail on a VDDA drop of 20.9 mV, over 2% of 0.7 V, and on a run without a drop analysis.
work=${1:-build/checks/rejects}
mkdir -p "$work/analog_ir_not_run"
if python3 scripts/analog_supply_ir.py --run tests/cases/analog_ir_over --output "$work/analog_supply_ir.rst"; then
  echo "analog-supply report passed a bad input"
  exit 1
fi
if python3 scripts/analog_supply_ir.py --run "$work/analog_ir_not_run" --output "$work/analog_supply_ir_not_run.rst"; then
  echo "analog-supply report passed a run without a drop analysis"
  exit 1
fi
echo "analog-supply report rejected the bad inputs, as it must"
