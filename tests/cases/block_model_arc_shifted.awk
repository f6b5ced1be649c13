# The late clock-to-output delays of promo_valid come out 40 ps short.
/^ *pin \(/ { inside = ($0 ~ /pin \(promo_valid\)/); groups = 0 }
inside && /^ *timing \(\) \{/ { groups++ }
inside && groups == 1 && /cell_(rise|fall) / { shifting = 1 }
shifting && /"/ {
  rest = $0
  line = ""
  while (match(rest, /-?[0-9]+\.[0-9]+/)) {
    line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) - 40)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
shifting && /\);/ { shifting = 0 }
{ print }
