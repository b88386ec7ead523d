# moves spare_c04_r2_nand2 one site (54 nm) east in a DEF's COMPONENTS section
$1 == "-" && $2 == "spare_c04_r2_nand2" {
    for (field = 1; field <= NF; field++) if ($field == "(") { $(field + 1) = $(field + 1) + 54; break }
}
{ print }
