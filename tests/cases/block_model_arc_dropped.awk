# The setup group of promo_ready is left out, as if the model had lost that arc.
/^ *pin \(/ { inside = ($0 ~ /pin \(promo_ready\)/) }
inside && !done && /^ *timing \(\) \{/ { skipping = 1; depth = 0 }
skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) { skipping = 0; done = 1 }
  next
}
{ print }
