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
pdnp_dual,bench_llr_bits_per_cycle,2
pdnp_dual,bench_sample_to_llr_cycles,22
pdnp_dual,cell_area_um2,10492
pdnp_dual,core_area_um2,23673.4
pdnp_dual,die_area_um2,24383
pdnp_dual,excepted_endpoints,492
pdnp_dual,exceptions,15
pdnp_dual,hold_slack_ns,0.013343
pdnp_dual,max_delays_ns,8.5
pdnp_dual,period_ns,1
pdnp_dual,power_mw,39.187
pdnp_dual,setup_slack_ns,0.010271
pdnp_dual,synth_cells,74942
pdnp_dual,timed_endpoints,26710
pdnp_dual,wire_length_um,474399
pdnp_llr_limit,bench_llr_bits_per_cycle,2
pdnp_llr_limit,bench_sample_to_llr_cycles,22
pdnp_llr_limit,cell_area_um2,10313.9
pdnp_llr_limit,core_area_um2,23239.1
pdnp_llr_limit,die_area_um2,23908
pdnp_llr_limit,excepted_endpoints,492
pdnp_llr_limit,exceptions,15
pdnp_llr_limit,hold_slack_ns,0.011491
pdnp_llr_limit,max_delays_ns,8.5
pdnp_llr_limit,period_ns,1
pdnp_llr_limit,power_mw,29.5324
pdnp_llr_limit,setup_slack_ns,0.016755
pdnp_llr_limit,synth_cells,73999
pdnp_llr_limit,timed_endpoints,26706
pdnp_llr_limit,wire_length_um,487572
pdnp_power_recovery,bench_llr_bits_per_cycle,2
pdnp_power_recovery,bench_sample_to_llr_cycles,22
pdnp_power_recovery,cell_area_um2,10314.9
pdnp_power_recovery,core_area_um2,23239.1
pdnp_power_recovery,die_area_um2,23908
pdnp_power_recovery,excepted_endpoints,492
pdnp_power_recovery,exceptions,15
pdnp_power_recovery,hold_slack_ns,0.011445
pdnp_power_recovery,max_delays_ns,8.5
pdnp_power_recovery,period_ns,1
pdnp_power_recovery,power_mw,39.3312
pdnp_power_recovery,setup_slack_ns,0.010229
pdnp_power_recovery,synth_cells,74942
pdnp_power_recovery,timed_endpoints,26710
pdnp_power_recovery,wire_length_um,487668
pdnp_repair,bench_llr_bits_per_cycle,2
pdnp_repair,bench_sample_to_llr_cycles,22
pdnp_repair,cell_area_um2,10381.3
pdnp_repair,core_area_um2,23239.1
pdnp_repair,die_area_um2,23908
pdnp_repair,excepted_endpoints,764
pdnp_repair,exceptions,15
pdnp_repair,hold_slack_ns,0.013956
pdnp_repair,max_delays_ns,8.5
pdnp_repair,period_ns,1
pdnp_repair,power_mw,39.2939
pdnp_repair,setup_slack_ns,0.010789
pdnp_repair,synth_cells,74833
pdnp_repair,timed_endpoints,27022
pdnp_repair,wire_length_um,461822
pdnp_ring_reset,bench_llr_bits_per_cycle,2
pdnp_ring_reset,bench_sample_to_llr_cycles,22
pdnp_ring_reset,cell_area_um2,10414.5
pdnp_ring_reset,core_area_um2,23239.1
pdnp_ring_reset,die_area_um2,23908
pdnp_ring_reset,excepted_endpoints,764
pdnp_ring_reset,exceptions,15
pdnp_ring_reset,hold_slack_ns,0.013801
pdnp_ring_reset,max_delays_ns,8.5
pdnp_ring_reset,period_ns,1
pdnp_ring_reset,power_mw,39.4378
pdnp_ring_reset,setup_slack_ns,0.011052
pdnp_ring_reset,synth_cells,74900
pdnp_ring_reset,timed_endpoints,27026
pdnp_ring_reset,wire_length_um,466997
pdnp_speed_grade,bench_llr_bits_per_cycle,2
pdnp_speed_grade,bench_sample_to_llr_cycles,22
pdnp_speed_grade,cell_area_um2,10736.2
pdnp_speed_grade,core_area_um2,24242.4
pdnp_speed_grade,die_area_um2,24925.4
pdnp_speed_grade,excepted_endpoints,492
pdnp_speed_grade,exceptions,15
pdnp_speed_grade,hold_slack_ns,0.012968
pdnp_speed_grade,max_delays_ns,8.27
pdnp_speed_grade,period_ns,0.908
pdnp_speed_grade,power_mw,45.6545
pdnp_speed_grade,setup_slack_ns,0.023686
pdnp_speed_grade,synth_cells,75730
pdnp_speed_grade,timed_endpoints,26710
pdnp_speed_grade,wire_length_um,492079
