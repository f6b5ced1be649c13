# gives the core reset's releasing pair 780 ps to settle, which meets 0.01 FIT by about 6 ps with no jitter
# and misses it once the 20 ps of core_clk jitter come off
BEGIN { FS = OFS = "," }
/^#/ { print; next }
!header { header = 1; for (i = 1; i <= NF; i++) column[$i] = i; print; next }
$column["name"] == "core_reset_release" { $column["settle_ps"] = 780 }
{ print }
