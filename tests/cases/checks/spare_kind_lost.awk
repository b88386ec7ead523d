# removes spare_c09_r5_xor2 from a DEF, its component and its pins on the island's nets
/^COMPONENTS / { $2 = $2 - 1 }
$1 == "-" && $2 == "spare_c09_r5_xor2" { next }
{ gsub(/ \( spare_c09_r5_xor2 [A-Z0-9]+ \)/, ""); print }
