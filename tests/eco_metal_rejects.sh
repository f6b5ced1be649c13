#!/bin/sh
# The metal-only change must stop where the spares cannot take it, and the frozen
# comparison of sign-off must see a cell that moved.
# usage: tests/eco_metal_rejects.sh BASE CHANGED_DEF WORK
# BASE is the build folder of the released layout, CHANGED_DEF the DEF of a metal-only change of it.
base=${1:-build}
changed_def=${2:-$base/eco_metal/final/hpf.def}
work=${3:-$base/rejects/eco_metal}
rm -rf "$work"
mkdir -p "$work"

# usage: rtl_copy CASE FILE, a copy of rtl/ with the case's edit of one file
rtl_copy() {
  mkdir -p "$work/$1"
  cp rtl/*.sv "$work/$1/"
  sed -f "tests/cases/$1.sed" "rtl/$2" > "$work/$1/$2"
  if cmp -s "rtl/$2" "$work/$1/$2"; then
    echo "tests/cases/$1.sed changed nothing in the RTL"
    exit 1
  fi
}

# a new register behind a clock gate, whose tree a spare flop may not join
rtl_copy eco_gated_register hpf_crossing_core.sv
if make --no-print-directory eco-metal-patch ECO_BASE="$base" ECO_RTL_DIR="$work/eco_gated_register" \
     ECO_METAL_DIR="$work/gated_register" > "$work/gated_register.log" 2>&1; then
  echo "the patch step took a new register behind a clock gate"
  exit 1
fi
grep -q 'clocked behind the clock gate' "$work/gated_register.log" || { tail -5 "$work/gated_register.log"; exit 1; }
grep '^eco: the new' "$work/gated_register.log"

# a change with no spare of its kind within 1 um
rtl_copy eco_requests_enabled hpf_core.sv
if make --no-print-directory eco-metal-patch ECO_BASE="$base" ECO_RTL_DIR="$work/eco_requests_enabled" \
     ECO_METAL_DIR="$work/reach" ECO_SPARE_REACH=1 > "$work/reach.log" 2>&1; then
  echo "the patch step mapped a change onto spares more than 1 um away"
  exit 1
fi
grep -q 'cannot map the change onto spares' "$work/reach.log" || { tail -5 "$work/reach.log"; exit 1; }
grep '^eco: cannot' "$work/reach.log"

# the changed layout with one cell moved by one site
awk -f tests/cases/frozen_cell_moved.awk "$changed_def" > "$work/moved.def"
if cmp -s "$changed_def" "$work/moved.def"; then
  echo "tests/cases/frozen_cell_moved.awk moved nothing"
  exit 1
fi
awk -v def="$work/moved.def" -v start="$base/final/hpf.def" '
  /^def = / { $0 = "def = \"" def "\"" }
  /^\[\[mode\]\]/ && !frozen { print "[frozen]\nstart = \"" start "\"\nkeep = [\"base_layers\"]\n"; frozen = 1 }
  { print }' signoff/hpf.toml > "$work/hpf_moved.toml"
signoff run "$work/hpf_moved.toml" --only frozen --out "$work/so_moved" > "$work/so_moved.log" 2>&1
if ! grep -q '^FAIL  frozen' "$work/so_moved.log"; then
  tail -5 "$work/so_moved.log"
  echo "the frozen comparison passed a layout with a moved cell"
  exit 1
fi
grep -A2 '^FAIL  frozen' "$work/so_moved.log"
echo "the patch step refused a gated new register and a spare out of reach, and the frozen comparison found the moved cell, as they must"
