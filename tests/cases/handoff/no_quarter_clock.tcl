# clk_qtr is taken away, so that its registers fall to clk_sym and no crossing of clk_qtr is left.
delete_generated_clock [get_clocks clk_qtr]
