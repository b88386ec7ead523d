# Functional mode of the dual-actuator derivative (release 1.4): the block's constraints with the stacked
# pair's budget on wr_out.
set_units -time ps -capacitance fF

# clk_sym
create_clock -name clk_sym -period 1000 [get_ports clk_sym]
set_clock_uncertainty -setup 30 [get_clocks clk_sym]
set_clock_uncertainty -hold 8 [get_clocks clk_sym]

# clk_half is the divider gate opened on every second clk_sym edge, so it rises with clk_sym
create_generated_clock -name clk_half -source [get_ports clk_sym] -edges {1 2 5} \
    [get_pins u_clkgen/u_icg_half/u_gate/GCLK]
# clk_qtr is the divider gate opened on every fourth clk_sym edge, together with clk_half
create_generated_clock -name clk_qtr -source [get_ports clk_sym] -edges {1 2 9} \
    [get_pins u_clkgen/u_icg_qtr/u_gate/GCLK]
set_clock_uncertainty -setup 60 [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks {clk_half clk_qtr}]

# clk_wr
create_clock -name clk_wr -period 2000 [get_ports clk_wr]
set_clock_uncertainty -setup 60 [get_clocks clk_wr]
set_clock_uncertainty -hold 8 [get_clocks clk_wr]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# scan is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# samples and LLRs
set outside [at_mean_arrival clk_sym]
set_input_delay {*}$outside -max 450 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {llr_valid llr_data[*] llr_hard[*]}]
set_output_delay {*}$outside -min 0 [get_ports {llr_valid llr_data[*] llr_hard[*]}]

# write pass-through
set outside [at_mean_arrival clk_wr]
set_input_delay {*}$outside -max 900 [get_ports {wr_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wr_in[*]}]
# In the stacked pair the lower block's 900 ps input delay and this 1100 ps fill one clk_wr period, which
# leaves 60 ps for the channel's wires and the clk_wr offset between the two blocks' pins.
set_output_delay {*}$outside -max 1100 [get_ports {wr_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wr_out[*]}]

# ring, with the static node number timed like the ring inputs
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports
# Scan outputs show functional data in this mode, held to half a period of their chain's clock.
foreach {clock chains half} {clk_sym {0 1 2 3 4 5 6 7 8 9 10 11 12 13} 500 clk_wr 14 1000 clk_ring 15 5000} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside 0 [get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
    set_output_delay {*}$outside -max $half [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
    set_output_delay {*}$outside -min 0 [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
}
# the tester holds the scan inputs low in functional mode
set_case_analysis 0 [get_ports {scan_in[*]}]

# resets
foreach {port clock bound} {rst_sym_n clk_sym 500 rst_wr_n clk_wr 1000 rst_ring_n clk_ring 5000} {
    set_input_delay 0 -clock $clock [get_ports $port]
    # The reset port is asynchronous and enters a two-flop synchronizer, which this bound keeps near the pin.
    set_max_delay $bound -ignore_clock_latency -from [get_ports $port]
    # An asynchronous edge has no hold relation to the clock.
    set_false_path -hold -from [get_ports $port]
}

# ring handshake
foreach {from to} {clk_ring clk_qtr clk_qtr clk_ring} {
    # Request and acknowledge cross through two-flop synchronizers while the data stay held. Half a
    # clk_qtr period is less than the two edges that a request needs to pass, so the data settle first.
    set_max_delay 2000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # The two clocks are unrelated, so a hold check between them means nothing.
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# read path reset seen by the ring node
# The ring node passes the read path's reset through a two-flop synchronizer of its own, and the
# level changes only once for each reset. The bound keeps the wire short.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks clk_ring]
# The two clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_ring]
