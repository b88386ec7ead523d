/^  PIN smp_valid$/ { inside = 1 }
inside && $1 == "RECT" { $0 = sprintf("        RECT  %s %.3f %s %.3f ;", $2, $3 + 0.024, $4, $5 + 0.024) }
/^  END smp_valid$/ { inside = 0 }
{ print }
