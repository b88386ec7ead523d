/^  PIN wr_in\[5\]$/ { inside = 1 }
inside && $1 == "RECT" { $0 = sprintf("        RECT  %.3f %s %.3f %s ;", $2 + 0.128, $3, $4 + 0.128, $5) }
/^  END wr_in\[5\]$/ { inside = 0 }
{ print }
