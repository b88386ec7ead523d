# moves pin wr_out[7] two M7 tracks (128 nm) east in a DEF's PINS section
/^    - wr_out\[7\] / { moving = 1 }
moving && /\+ (FIXED|PLACED) \(/ {
    for (field = 1; field <= NF; field++) if ($field == "(") { $(field + 1) = $(field + 1) + 128; break }
    moving = 0
}
{ print }
