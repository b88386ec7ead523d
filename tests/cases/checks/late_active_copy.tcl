# Three delay cells ahead of the clock leaf of one active coefficient register, so that the leaf
# runs about 180 ps late at FF and both the clk_sym skew and the clk_half to clk_sym crossings miss.
set net [get_nets -of_objects [get_pins {u_bank/active[0]$_DFF_P_/CLK}]]
for {set index 0} {$index < 3} {incr index} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net $net -buffer_name late_leaf_$index -net_name late_leaf_$index
}
