# sets every stated clock jitter to zero, so that a case can be judged without it
BEGIN { FS = OFS = "," }
/^#/ { print; next }
!header { header = 1; for (i = 1; i <= NF; i++) column[$i] = i; print; next }
$column["jitter_ps"] != "" { $column["jitter_ps"] = 0 }
{ print }
