# doubles the resolution time constant of the scan flop at both data edges
BEGIN { FS = OFS = "," }
/^#/ { print; next }
!header { header = 1; for (i = 1; i <= NF; i++) column[$i] = i; print; next }
$column["cell"] == "SDFHx1_ASAP7_75t_L" { $column["tau_ps"] = 2 * $column["tau_ps"] }
{ print }
