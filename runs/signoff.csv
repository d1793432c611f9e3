name,figure,value
iqi,bench_cycles,41504
iqi,bench_eb_to_output_cycles,9
iqi,bench_link_restarts,27
iqi,bench_restart_latency_spread_cycles,0
iqi,bench_samples_per_cycle,2
iqi,bench_steady_end_ns,540223
iqi,bench_steady_start_ns,468934
iqi,cell_area_um2,464504
iqi,core_area_um2,4.72711e+06
iqi,die_area_um2,4.83428e+06
iqi,excepted_endpoints,2716
iqi,exceptions,26
iqi,hold_slack_ns,0.085462
iqi,max_delays_ns,6.5
iqi,period_ns,13.02
iqi,power_mw,122.659
iqi,setup_slack_ns,0.332206
iqi,synth_cells,36748
iqi,timed_endpoints,31770
iqi,wire_length_um,2.86336e+06
