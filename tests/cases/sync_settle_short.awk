# leaves the core's first stage of the crossing-reset answer 250 ps to settle, as a second stage one gate delay away would
BEGIN { FS = OFS = "," }
/^#/ { print; next }
!header { header = 1; for (i = 1; i <= NF; i++) column[$i] = i; print; next }
$column["name"] == "crossing_reset_answer" { $column["settle_ps"] = 250 }
{ print }
