# moves output Y of spare_c02_r3_inv off its own net onto the first design net of a DEF's NETS section
/^NETS / { nets = 1 }
nets && $1 == "-" && $2 == "spare_c02_r3_inv_Y" { sub(/ \( spare_c02_r3_inv Y \)/, "") }
nets && !moved && $1 == "-" && $2 !~ /^spare_/ { sub(/^ *- [^ ]+/, "& ( spare_c02_r3_inv Y )"); moved = 1 }
{ print }
