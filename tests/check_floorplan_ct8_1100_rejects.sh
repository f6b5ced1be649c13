#!/bin/sh
# On copies of the 1.1 GHz grade's placed layout, the floorplan check must
# fail where a core_clk synchronizer pair is split: the asserting pair's first
# stage one row up, or the releasing pair's first stage moved past the next
# cell east of its second stage, so that a cell stands between the stages.
# The layout as placed passes.
set -u
def=${1:-build/ct8_1100/place/hpf.def}
work=${2:-build/ct8_1100/checks/rejects}
settings=${3:-flow/config_ct8_1100.mk}
platform=$FLOW_HOME/platforms/asap7/lef
if [ ! -s "$def" ]; then
  echo "no placed layout at $def"
  exit 1
fi
mkdir -p "$work"
awk -v dy=270 -v dx=0 -f tests/cases/synchronizer_stage_moved.awk "$def" > "$work/pair_split_rows.def"
awk -f tests/cases/synchronizer_stage_beyond.awk "$def" "$def" > "$work/pair_wedged.def"
for case in pair_split_rows pair_wedged; do
  if cmp -s "$def" "$work/$case.def"; then
    echo "$case changes nothing in $def"
    exit 1
  fi
done

status=0
for case in placed pair_split_rows pair_wedged; do
  layout=$work/$case.def
  [ "$case" = placed ] && layout=$def
  openroad -python -exit scripts/check_floorplan.py --design "$layout" --settings "$settings" \
    --lef "$platform/asap7_tech_1x_201209.lef" \
    $(for vt in L R SL; do echo "--lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done) \
    $(for macro in fakeram_256x64 fakeram_256x128 fakeregfile_32x46; do echo "--lef $platform/$macro.lef"; done) \
    --lef views/ctrl_pll.lef > "$work/$case.txt" 2>&1 &
done
wait

expect() {
  if grep -q "^$1  $3 " "$work/$2.txt"; then
    echo "$3 on $2: $1, as it must"
  else
    echo "$3 on $2 is not $1, see $work/$2.txt"
    status=1
  fi
}
expect PASS placed synchronizer_pairs_apart
expect PASS placed adjacent_pairs_in_table
expect FAIL pair_split_rows synchronizer_pairs_apart
expect FAIL pair_wedged synchronizer_pairs_apart
exit $status
