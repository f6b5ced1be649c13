#!/bin/sh
# The hand-off check must fail on a functional SDC whose rbus_in_data[0] arrives 1000 ps later than its budget.
views=${1:-build/views}
layout=${2:-build/final/hpf.def}
work=${3:-build/checks/rejects}/handoff_late_input
mkdir -p "$work"
sed -f tests/cases/handoff_late_input.sed "$views/hpf_func_ss.sdc" > "$work/hpf_func_ss.sdc"
changed=$(diff "$views/hpf_func_ss.sdc" "$work/hpf_func_ss.sdc" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "the bad case changed $changed lines of $views/hpf_func_ss.sdc, not one"
  exit 1
fi
if python3 scripts/check_handoff_sdc.py --netlist "$views/hpf.v" --spef "$views/hpf.spef" --def "$layout" \
     --sdc-dir "$work" --work "$work" --mode func --corner SS; then
  echo "hand-off check passed a bad input"
  exit 1
fi
echo "hand-off check rejected the bad input, as it must"
