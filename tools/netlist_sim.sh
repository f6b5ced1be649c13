#!/bin/sh
# usage: tools/netlist_sim.sh BENCH NETLIST LOG [PLUSARG...], for tests/BENCH.sv
# NETLIST_SIM_SOURCES names more source files for the bench, and +define+NAME defines a macro
set -u
bench=$1
netlist=$2
log=$3
shift 3
cells=${log%.log}.cells
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

# cell models
# The kit has RVT models only, so each flavour gets a renamed copy. Flop and
# latch outputs get 20 ps, so that a clock edge that reaches one flop some
# gates after its neighbour still samples the neighbour's old value.
rm -rf "$cells"
mkdir -p "$cells"
for flavour in R L SL; do
  for model in "$kit"/asap7sc7p5t_*.v "$kit"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' \
      "$model" > "$cells/${flavour}_$(basename "$model")"
  done
done

timeout 600 poppy sim -nospecify --timescale 1ns/1ps --threads 2 \
  $(for model in "$cells"/*.v; do echo "-v $model"; done) \
  models/ctrl_pll.sv models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeregfile_32x46.sv \
  "$netlist" "tests/$bench.sv" ${NETLIST_SIM_SOURCES:-} --top "$bench" "$@" > "$log" 2>&1
status=$?
grep -v '^ *Time:' "$log" | tail -n 14
exit $status
