/^  PIN smp_i\[3\]$/ { moving = 1 }
moving && $1 == "RECT" { $3 += 0.42; $5 += 0.42; $0 = "        " $0; moving = 0 }
{ print }
