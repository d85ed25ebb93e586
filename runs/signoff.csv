name,figure,value
ecc_quadrant,bench_masked_write_interval_cycles,6.49
ecc_quadrant,bench_read_latency_cycles,3
ecc_quadrant,bench_throughput_gbps,281.63
ecc_quadrant,bench_virus_end_ns,3764.6
ecc_quadrant,bench_virus_start_ns,2090.2
ecc_quadrant,cell_area_um2,4356.61
ecc_quadrant,core_area_um2,182077
ecc_quadrant,die_area_um2,185470
ecc_quadrant,excepted_endpoints,4
ecc_quadrant,exceptions,10
ecc_quadrant,hold_slack_ns,0.005438
ecc_quadrant,max_delays_ns,0.909
ecc_quadrant,period_ns,0.909
ecc_quadrant,power_mw,156.023
ecc_quadrant,setup_slack_ns,0.028114
ecc_quadrant,synth_cells,15971
ecc_quadrant,timed_endpoints,43028
ecc_quadrant,wire_length_um,180909
ecc_quadrant_eco1,bench_masked_write_interval_cycles,6.49
ecc_quadrant_eco1,bench_read_latency_cycles,3
ecc_quadrant_eco1,bench_throughput_gbps,281.63
ecc_quadrant_eco1,bench_virus_end_ns,3764.6
ecc_quadrant_eco1,bench_virus_start_ns,2090.2
ecc_quadrant_eco1,cell_area_um2,4368.42
ecc_quadrant_eco1,core_area_um2,182077
ecc_quadrant_eco1,die_area_um2,185470
ecc_quadrant_eco1,excepted_endpoints,4
ecc_quadrant_eco1,exceptions,10
ecc_quadrant_eco1,hold_slack_ns,0.005745
ecc_quadrant_eco1,max_delays_ns,0.909
ecc_quadrant_eco1,period_ns,0.909
ecc_quadrant_eco1,power_mw,156.038
ecc_quadrant_eco1,setup_slack_ns,0.028574
ecc_quadrant_eco1,synth_cells,16025
ecc_quadrant_eco1,timed_endpoints,43060
ecc_quadrant_eco1,wire_length_um,181917
ecc_tile,bench_masked_write_interval_cycles,6.49
ecc_tile,bench_read_latency_cycles,3
ecc_tile,bench_throughput_gbps,281.63
ecc_tile,bench_virus_end_ns,3764.6
ecc_tile,bench_virus_start_ns,2090.2
ecc_tile,cell_area_um2,8958.29
ecc_tile,core_area_um2,18923.7
ecc_tile,die_area_um2,19534.9
ecc_tile,excepted_endpoints,0
ecc_tile,exceptions,2
ecc_tile,hold_slack_ns,0.009274
ecc_tile,period_ns,0.909
ecc_tile,power_mw,16.5748
ecc_tile,setup_slack_ns,0.039573
ecc_tile,synth_cells,32172
ecc_tile,timed_endpoints,68532
ecc_tile,wire_length_um,321782
