# Shift mode of the dual-actuator derivative (release 1.4): the block's constraints with the stacked
# pair's budget on wr_out.
set_units -time ps -capacitance fF

# every clock port shifts at 100 MHz
create_clock -name clk_sym -period 10000 [get_ports clk_sym]
create_clock -name clk_wr -period 10000 [get_ports clk_wr]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# The divider gates pass every clk_sym edge while scan_en holds their test enable high, but the
# timer passes no edge through a gate with a constant enable. A clock of ratio one on each gate
# output keeps the divided segments timed, with hold at their joins to clk_sym.
create_generated_clock -name clk_half -source [get_ports clk_sym] -divide_by 1 \
    [get_pins u_clkgen/u_icg_half/u_gate/GCLK]
# the same for the clk_qtr gate
create_generated_clock -name clk_qtr -source [get_ports clk_sym] -divide_by 1 \
    [get_pins u_clkgen/u_icg_qtr/u_gate/GCLK]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en holds every chain in shift
set_case_analysis 1 [get_ports scan_en]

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

# chains 0 to 13 shift on the clk_sym family, chain 14 on clk_wr and chain 15 on clk_ring
foreach {clock chains} {clk_sym {0 1 2 3 4 5 6 7 8 9 10 11 12 13} clk_wr 14 clk_ring 15} {
    set inputs [get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
    set outputs [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 2000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 2000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# functional ports keep their budgets
set outside [at_mean_arrival clk_sym]
set_input_delay {*}$outside -max 450 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {llr_valid llr_data[*] llr_hard[*]}]
set_output_delay {*}$outside -min 0 [get_ports {llr_valid llr_data[*] llr_hard[*]}]
set outside [at_mean_arrival clk_wr]
set_input_delay {*}$outside -max 900 [get_ports {wr_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wr_in[*]}]
# In the stacked pair the lower block's 900 ps input delay and this 1100 ps fill one clk_wr period, which
# leaves 60 ps for the channel's wires and the clk_wr offset between the two blocks' pins.
set_output_delay {*}$outside -max 1100 [get_ports {wr_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wr_out[*]}]
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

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
    # The handshake stays asynchronous while shifting, with the same bound as in functional mode.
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
