#!/bin/sh
# On the layout of release 1.1 the check from unknown must fail when the
# flops of the crossing reset, which have no reset, are left to start unknown.
netlist=${1:-build/eco_1_1/final/hpf.v}
work=${2:-build/eco_1_1/checks/rejects}
mkdir -p "$work"
if tools/netlist_sim.sh reset_x_tb "$netlist" "$work/reset_x_unknown.log"; then
  echo "check from unknown passed with the crossing reset unknown"
  exit 1
fi
echo "check from unknown rejected the crossing reset left unknown, as it must"
