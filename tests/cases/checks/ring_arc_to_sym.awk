# deliberate bad view: the first clk_ring setup or clock-to-output arc of the fast view related to clk_sym, which
# the comparison of the views with release 1.0 must reject
!done && /related_pin : "clk_ring";/ {
    line = $0
    if ((getline following) > 0) {
        if (following ~ /timing_type : (setup_rising|rising_edge)/) {
            sub(/clk_ring/, "clk_sym", line)
            done = 1
        }
        print line
        print following
        next
    }
}
{ print }
