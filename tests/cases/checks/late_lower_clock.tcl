# Five hold buffers ahead of the lower copy's clk_wr pin of the dual-actuator pair, so that its clock
# runs late enough at FF for the write bus from the upper copy to miss hold.
for {set index 0} {$index < 5} {incr index} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins u_lower/clk_wr] \
        -buffer_name late_clk_wr_$index -net_name late_clk_wr_$index
}
