# moves every memory 3 um east, which narrows the channel of the lone counter-table column to 14 um
$1 == "-" && $3 ~ /^fakeram_/ {
  for (i = 1; i < NF; i++) {
    if ($i == "(") {
      $(i + 1) += 3000
      break
    }
  }
}
{ print }
