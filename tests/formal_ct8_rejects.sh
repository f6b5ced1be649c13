#!/bin/sh
# Both bad inputs of the counter-table bank at eight banks put something in bit 127 of the set word, the
# parity's own bit at six banks, so only the eight-bank set layout (parity in bit 123, bits 127 to 124
# zero) tells them from the RTL.
# ct_bank_parity_top.sed moves the epoch parity to bit 127. The bank reads it where it writes it, so
# the bench passes, and the halving proof fails on the set layout as an undecided induction step.
# ct_bank_stale_bit_top.sed reads the stale test from bit 127 while the parity is still written to
# bit 123, so a set written after an epoch end is halved again by its next page. The bounded run from
# reset must fail on it with a trace.
rtl=$1
work=$2
harness=formal/hpf_ct_bank_formal.sv

if ! grep -q 'CT_BANKS = 8;' "$rtl/hpf_pkg.sv"; then
  echo "$rtl is not an eight-bank copy"
  exit 1
fi

# faulty copy of the RTL in $work/NAME
faulty_copy() {
  name=$1
  edit=tests/cases/$2
  mkdir -p "$work/$name/rtl"
  cp "$rtl"/*.sv "$work/$name/rtl/" || return 1
  sed -f "$edit" "$rtl/hpf_ct_bank.sv" > "$work/$name/rtl/hpf_ct_bank.sv" || return 1
  if cmp -s "$rtl/hpf_ct_bank.sv" "$work/$name/rtl/hpf_ct_bank.sv"; then
    echo "$edit changes nothing in $rtl/hpf_ct_bank.sv"
    return 1
  fi
}

# failed assertions of a log, by line of the harness
failed_lines() {
  sed -n 's/.*failed assertion .* at hpf_ct_bank_formal\.sv:\([0-9]*\)\..*/\1/p' "$1" | sort -nu
}

rm -rf "$work"
faulty_copy parity ct_bank_parity_top.sed || exit 1
faulty_copy stale ct_bank_stale_bit_top.sed || exit 1
work=$(realpath "$work")

# both runs side by side
make --no-print-directory -C formal BUILD_DIR="$work/parity/formal" BANK_RTL="$work/parity/rtl" \
  "$work/parity/formal/ct_bank_halving/PASS" > "$work/parity/halving.log" 2>&1 &
parity_job=$!
make --no-print-directory -C formal BUILD_DIR="$work/stale/formal" BANK_RTL="$work/stale/rtl" \
  "$work/stale/formal/ct_bank_trace/FAIL" > "$work/stale/trace.log" 2>&1 &
stale_job=$!
wait $parity_job
wait $stale_job
result=0

# parity in bit 127: the proof must fail on the bits above the parity
status=$(cut -d ' ' -f 1 "$work/parity/formal/ct_bank_halving/status" 2>/dev/null)
case "$status" in
  PASS)
    echo "ct_bank_halving passed with the epoch parity in bit 127"
    result=1 ;;
  FAIL|UNKNOWN)
    lines=$(failed_lines "$work/parity/halving.log")
    found=
    for line in $lines; do
      if sed -n "${line}p" "$harness" | grep -q 'PARITY_BIT + 1'; then
        found=$line
        break
      fi
    done
    if [ -n "$found" ]; then
      echo "ct_bank_halving $status with the epoch parity in bit 127: the bits above bit 123 are not zero (line $found), as it must"
    else
      echo "ct_bank_halving $status, but no failed assertion checks the bits above the parity (lines: ${lines:-none})"
      result=1
    fi ;;
  *)
    tail -20 "$work/parity/halving.log"
    echo "ct_bank_halving ended ${status:-without a status}, which judges nothing"
    result=1 ;;
esac

# stale test on bit 127: a trace from reset must reach an output that differs from the model
folder=$work/stale/formal/ct_bank_trace
status=$(cut -d ' ' -f 1 "$folder/status" 2>/dev/null)
case "$status" in
  FAIL)
    lines=$(failed_lines "$folder/logfile.txt")
    step=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$folder/logfile.txt" | sort -n | head -1)
    found=
    for line in $lines; do
      if sed -n "${line}p" "$harness" | grep -q '== expect_'; then
        found=$line
        break
      fi
    done
    if [ ! -s "$folder/engine_0/trace.vcd" ]; then
      echo "ct_bank_trace FAIL with the stale test on bit 127, but without a trace"
      result=1
    elif [ -z "$found" ] || [ -z "$step" ]; then
      echo "ct_bank_trace FAIL, but no failed assertion compares an output with the model (lines: ${lines:-none})"
      result=1
    else
      echo "ct_bank_trace FAIL with the stale test on bit 127: an output differs from the model (line $found) at step $step of the trace from reset, as it must"
    fi ;;
  PASS)
    echo "ct_bank_trace passed with the stale test on bit 127"
    result=1 ;;
  *)
    tail -20 "$work/stale/trace.log"
    echo "ct_bank_trace ended ${status:-without a status} with the stale test on bit 127, which judges nothing"
    result=1 ;;
esac

exit $result
