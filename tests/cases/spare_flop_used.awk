# takes the spare flop of the group beside the front end off its tie net and feeds its output back to its data pin
/^NETS [0-9]+ ;/ { $2 += 1 }
/\( spare_middle_8_flop D \)/ { sub(/\( spare_middle_8_flop D \) /, "") }
/^END NETS/ { print "    - spare_middle_8_flop_qn ( spare_middle_8_flop QN ) ( spare_middle_8_flop D ) + USE SIGNAL ;" }
{ print }
