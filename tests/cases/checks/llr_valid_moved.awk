/^  PIN llr_valid$/ { inside = 1 }
inside && $1 == "RECT" { $0 = sprintf("        RECT  %s %.3f %s %.3f ;", $2, $3 + 0.192, $4, $5 + 0.192) }
/^  END llr_valid$/ { inside = 0 }
{ print }
