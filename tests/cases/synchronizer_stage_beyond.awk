# moves the first stage of the core reset's releasing pair past the nearest cell east of its second
# stage in the same row, so that a cell stands between the stages; read the DEF twice
function placed(line) { return line ~ /\+ (PLACED|FIXED) \(/ }
NR == FNR {
  if (placed($0)) {
    x[$2] = $7
    y[$2] = $8
  }
  next
}
FNR == 1 {
  second = "u_core_reset.sync_q$_DFF_PP0_"
  first = "u_core_reset.meta_q$_DFF_PP0_"
  nearest = ""
  for (name in x) {
    if (name != first && name != second && y[name] == y[second] && x[name] > x[second] &&
        (nearest == "" || x[name] < x[nearest]))
      nearest = name
  }
}
placed($0) && $2 == first && nearest != "" {
  $7 = x[nearest] + 2000
  $8 = y[second]
}
{ print }
