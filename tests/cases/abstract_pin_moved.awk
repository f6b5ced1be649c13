# moves the snoop_valid pin one track north in the abstract
/^  PIN snoop_valid$/ { pin = 1 }
pin && $1 == "RECT" { $3 += 0.144; $5 += 0.144; $0 = "        " $0; pin = 0 }
{ print }
