name,figure,value
pdnp,bench_llr_bits_per_cycle,2
pdnp,bench_sample_to_llr_cycles,22
pdnp,cell_area_um2,10293.1
pdnp,core_area_um2,23239.1
pdnp,die_area_um2,23908
pdnp,excepted_endpoints,492
pdnp,exceptions,15
pdnp,hold_slack_ns,0.011491
pdnp,max_delays_ns,8.5
pdnp,period_ns,1
pdnp,power_mw,29.5226
pdnp,setup_slack_ns,0.016752
pdnp,synth_cells,73739
pdnp,timed_endpoints,26686
pdnp,wire_length_um,478911
