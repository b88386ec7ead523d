# deliberate bad table: the internal power of the first coefficient memory written with a unit, a line of
# instances.tsv that the power breakdown cannot read
BEGIN { FS = OFS = "\t" }
$1 == "u_loader/u_coef_ram0/u_macro" { $3 = $3 " W" }
{ print }
