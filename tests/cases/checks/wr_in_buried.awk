/^  PIN wr_in\[0\]$/ { inside = 1 }
inside && $1 == "RECT" { $0 = sprintf("        RECT  %s %.3f %s %.3f ;", $2, $3 - 5.0, $4, $5 - 5.0) }
/^  END wr_in\[0\]$/ { inside = 0 }
{ print }
