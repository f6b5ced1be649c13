# the table ends inside a row, as a run stopped while writing it would leave it
NR <= 120000 { print }
NR == 120001 { printf "%s", substr($0, 1, 30); exit }
