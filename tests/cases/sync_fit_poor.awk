# gives the asynchronous-reset flop a fit that explains only 99% of its delays
BEGIN { FS = OFS = "," }
/^#/ { print; next }
!header { header = 1; for (i = 1; i <= NF; i++) column[$i] = i; print; next }
$column["cell"] == "DFFASRHQNx1_ASAP7_75t_L" { $column["r2"] = 0.99 }
{ print }
