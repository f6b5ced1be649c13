#!/bin/sh
# Each own check and the views check must read the layout named by the make
# variables it is given. Pointed at a folder that holds no layout, every one
# must fail, since one that passes has read the release's files instead.
# usage: tests/own_checks_layout_rejects.sh FOLDER 'VARIABLE=VALUE ...'
work=$1
layout=$2
rm -rf "$work"
mkdir -p "$work"
status=0
for check in scan-shift reset-x vt-share clock-check analog-ir check-routed check-views; do
  if make --no-print-directory $check $layout SCAN_CHAINS="$work/scan_chains.txt" > "$work/$check.log" 2>&1; then
    echo "$check passed without a layout, so it read another"
    status=1
  else
    echo "$check failed without a layout, as it must"
  fi
done
exit $status
