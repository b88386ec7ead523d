set_units -time ps -capacitance fF
create_clock -name clk_sym -period 1000.0000 [get_ports {clk_sym}]
set_propagated_clock [get_clocks {clk_sym}]
# the budgets' helper, left in by a hand edit
source sdc.tcl
set_input_delay 450.0000 -clock [get_clocks {clk_sym}] -max [get_ports {smp_valid}]
