# The clk_half gate gets its test enable tied high, so clk_half runs at the clk_sym rate.
/u_clkgen\/u_icg_half\/u_gate /,/;/ s/\.SE([^)]*)/.SE(1'b1)/
