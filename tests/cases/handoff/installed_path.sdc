set_units -time ps -capacitance fF
create_clock -name clk_sym -period 1000.0000 [get_ports {clk_sym}]
set_propagated_clock [get_clocks {clk_sym}]
set_driving_cell -library /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {smp_valid}]
set_input_delay 450.0000 -clock [get_clocks {clk_sym}] -max [get_ports {smp_valid}]
