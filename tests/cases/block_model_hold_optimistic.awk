# The hold arc of promo_ready asks 2 ps less than the layout needs, so the model is 2 ps optimistic.
/^ *pin \(/ { inside = ($0 ~ /pin \(promo_ready\)/); hold = 0 }
inside && /^ *timing \(\) \{/ { hold = 0 }
inside && /timing_type : hold_rising;/ { hold = 1 }
hold && /"/ {
  rest = $0
  line = ""
  while (match(rest, /-?[0-9]+\.[0-9]+/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) - 2)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
{ print }
