# moves the first stage of the core reset's asserting pair by dx, dy (database units)
$2 == "u_core_reset.pipe_q$_DFF_P_" && ($5 == "PLACED" || $5 == "FIXED") {
  $7 = $7 + dx
  $8 = $8 + dy
}
{ print }
