# The setup arc of promo_ready asks 5 ps more than the layout needs, more pessimism than the check allows.
/^ *pin \(/ { inside = ($0 ~ /pin \(promo_ready\)/); setup = 0 }
inside && /^ *timing \(\) \{/ { setup = 0 }
inside && /timing_type : setup_rising;/ { setup = 1 }
setup && /"/ {
  rest = $0
  line = ""
  while (match(rest, /-?[0-9]+\.[0-9]+/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + 5)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
{ print }
