#!/bin/sh
# memory_gate_enable_late.sed gives the single-port wrapper's clock gate a copy of ce taken at the edge
# before, so the macro gets its edge one cycle after the access. The edge proofs of both widths must
# fail on the gate, and the read data proofs on the word or the read data.
rtl=$1
work=$2
edit=tests/cases/memory_gate_enable_late.sed
harness=formal/memory_gate_formal.sv

if ! grep -q 'hpf_clock_gate' "$rtl/hpf_sram_sp.sv"; then
  echo "$rtl/hpf_sram_sp.sv has no clock gate"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl"/*.sv "$work/rtl/" || exit 1
sed -f "$edit" "$rtl/hpf_sram_sp.sv" > "$work/rtl/hpf_sram_sp.sv" || exit 1
if cmp -s "$rtl/hpf_sram_sp.sv" "$work/rtl/hpf_sram_sp.sv"; then
  echo "$edit changes nothing in $rtl/hpf_sram_sp.sv"
  exit 1
fi
work=$(realpath "$work")

tasks="sp128_edges sp64_edges sp128_data sp64_data"
make --no-print-directory -C formal -j4 BUILD_DIR="$work/formal" GATE_RTL="$work/rtl" \
  $(for task in $tasks; do echo "$work/formal/memory_gate_$task/FAIL"; done) > "$work/make.log" 2>&1
result=0

for task in $tasks; do
  folder=$work/formal/memory_gate_$task
  status=$(cut -d ' ' -f 1 "$folder/status" 2>/dev/null)
  case $task in
    *_edges) pattern='gate_rise ==' ;;
    *_data) pattern='assert (gated_' ;;
  esac
  line=$(sed -n 's/.*failed assertion .* at memory_gate_formal\.sv:\([0-9]*\)\..* step \([0-9]*\)$/\1 \2/p' \
    "$folder/logfile.txt" 2>/dev/null | head -1)
  step=${line#* }
  line=${line% *}
  case "$status" in
    FAIL)
      if [ ! -s "$folder/engine_0/trace.vcd" ]; then
        echo "memory_gate_$task FAIL with the late gate, but without a trace"
        result=1
      elif [ -z "$line" ] || ! sed -n "${line}p" "$harness" | grep -qF "$pattern"; then
        echo "memory_gate_$task FAIL, but not on an assertion with '$pattern' (line ${line:-none})"
        result=1
      else
        echo "memory_gate_$task FAIL with the late gate at line $line, step $step of the trace, as it must"
      fi ;;
    PASS)
      echo "memory_gate_$task passed with the late gate"
      result=1 ;;
    *)
      tail -20 "$work/make.log"
      echo "memory_gate_$task ended ${status:-without a status} with the late gate, which judges nothing"
      result=1 ;;
  esac
done

exit $result
