# Moves the first placed logic cell of the COMPONENTS section one site (54 nm) east.
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && !moved && / \+ PLACED \( / && $2 !~ /^(FILLER|TAP|spare_)/ {
  for (i = 1; i <= NF; i++) {
    if ($i == "(") {
      $(i + 1) += 54
      moved = 1
      break
    }
  }
  $0 = "    " $0
}
{ print }
