#!/bin/sh
# The comparison of the abstract of release 1.1 with that of release 1.0 must
# fail when one pin has moved a track.
# usage: tests/check_abstract_rejects.sh RELEASE_VIEWS WORK
views=${1:-build/views}
work=${2:-build/checks/rejects}/abstract
mkdir -p "$work"
if [ ! -s "$views/hpf.lef" ]; then
  echo "no abstract at $views/hpf.lef"
  exit 1
fi
awk -f tests/cases/abstract_pin_moved.awk "$views/hpf.lef" > "$work/hpf.lef"
if make --no-print-directory check-abstract-eco11 VIEWS_DIR="$views" ECO11_VIEWS="$work" > "$work/check.log" 2>&1; then
  echo "abstract check passed a moved pin"
  exit 1
fi
echo "abstract check rejected the moved pin, as it must"
