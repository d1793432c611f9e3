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
iqi-1.4,bench_cycles,41504
iqi-1.4,bench_eb_to_output_cycles,9
iqi-1.4,bench_link_restarts,27
iqi-1.4,bench_restart_latency_spread_cycles,0
iqi-1.4,bench_samples_per_cycle,2
iqi-1.4,bench_steady_end_ns,540223
iqi-1.4,bench_steady_start_ns,468934
iqi-1.4,cell_area_um2,472250
iqi-1.4,core_area_um2,4.72711e+06
iqi-1.4,die_area_um2,4.83428e+06
iqi-1.4,excepted_endpoints,2740
iqi-1.4,exceptions,26
iqi-1.4,hold_slack_ns,0.086651
iqi-1.4,max_delays_ns,6.5
iqi-1.4,period_ns,13.02
iqi-1.4,power_mw,122.73
iqi-1.4,setup_slack_ns,0.345142
iqi-1.4,synth_cells,36636
iqi-1.4,timed_endpoints,31842
iqi-1.4,wire_length_um,2.87492e+06
iqi-4stage,bench_cycles,46628
iqi-4stage,bench_eb_to_output_cycles,9
iqi-4stage,bench_link_restarts,27
iqi-4stage,bench_restart_latency_spread_cycles,0
iqi-4stage,bench_samples_per_cycle,2
iqi-4stage,bench_steady_end_ns,606943
iqi-4stage,bench_steady_start_ns,535662
iqi-4stage,cell_area_um2,540810
iqi-4stage,core_area_um2,5.66359e+06
iqi-4stage,die_area_um2,5.78083e+06
iqi-4stage,excepted_endpoints,3318
iqi-4stage,exceptions,26
iqi-4stage,hold_slack_ns,0.032067
iqi-4stage,max_delays_ns,6.5
iqi-4stage,period_ns,13.02
iqi-4stage,power_mw,140.541
iqi-4stage,setup_slack_ns,1.27884
iqi-4stage,synth_cells,39545
iqi-4stage,timed_endpoints,34705
iqi-4stage,wire_length_um,3.24982e+06
iqi-92m,bench_cycles,45393
iqi-92m,bench_eb_to_output_cycles,9
iqi-92m,bench_link_restarts,27
iqi-92m,bench_restart_latency_spread_cycles,0
iqi-92m,bench_samples_per_cycle,2
iqi-92m,bench_steady_end_ns,492383
iqi-92m,bench_steady_start_ns,432855
iqi-92m,cell_area_um2,483121
iqi-92m,core_area_um2,4.72711e+06
iqi-92m,die_area_um2,4.83428e+06
iqi-92m,excepted_endpoints,3182
iqi-92m,exceptions,26
iqi-92m,hold_slack_ns,0.042328
iqi-92m,max_delays_ns,6.5
iqi-92m,period_ns,10.85
iqi-92m,power_mw,147.843
iqi-92m,setup_slack_ns,0.69032
iqi-92m,synth_cells,39742
iqi-92m,timed_endpoints,32083
iqi-92m,wire_length_um,2.8697e+06
iqi-eco,bench_cycles,41504
iqi-eco,bench_eb_to_output_cycles,9
iqi-eco,bench_link_restarts,27
iqi-eco,bench_restart_latency_spread_cycles,0
iqi-eco,bench_samples_per_cycle,2
iqi-eco,bench_steady_end_ns,540223
iqi-eco,bench_steady_start_ns,468934
iqi-eco,cell_area_um2,465237
iqi-eco,core_area_um2,4.72711e+06
iqi-eco,die_area_um2,4.83428e+06
iqi-eco,excepted_endpoints,2740
iqi-eco,exceptions,26
iqi-eco,hold_slack_ns,0.086544
iqi-eco,max_delays_ns,6.5
iqi-eco,period_ns,13.02
iqi-eco,power_mw,122.727
iqi-eco,setup_slack_ns,0.346423
iqi-eco,synth_cells,36553
iqi-eco,timed_endpoints,31842
iqi-eco,wire_length_um,2.87053e+06
iqi-lowpower,bench_cycles,41504
iqi-lowpower,bench_eb_to_output_cycles,9
iqi-lowpower,bench_link_restarts,27
iqi-lowpower,bench_restart_latency_spread_cycles,0
iqi-lowpower,bench_samples_per_cycle,2
iqi-lowpower,bench_steady_end_ns,540223
iqi-lowpower,bench_steady_start_ns,468934
iqi-lowpower,cell_area_um2,476357
iqi-lowpower,core_area_um2,4.72711e+06
iqi-lowpower,die_area_um2,4.83428e+06
iqi-lowpower,excepted_endpoints,2650
iqi-lowpower,exceptions,26
iqi-lowpower,hold_slack_ns,0.103846
iqi-lowpower,max_delays_ns,6.5
iqi-lowpower,period_ns,13.02
iqi-lowpower,power_mw,102.078
iqi-lowpower,setup_slack_ns,0.733723
iqi-lowpower,synth_cells,35401
iqi-lowpower,timed_endpoints,32089
iqi-lowpower,wire_length_um,2.87213e+06
iqi-spares,bench_cycles,41504
iqi-spares,bench_eb_to_output_cycles,9
iqi-spares,bench_link_restarts,27
iqi-spares,bench_restart_latency_spread_cycles,0
iqi-spares,bench_samples_per_cycle,2
iqi-spares,bench_steady_end_ns,540223
iqi-spares,bench_steady_start_ns,468934
iqi-spares,cell_area_um2,472250
iqi-spares,core_area_um2,4.72711e+06
iqi-spares,die_area_um2,4.83428e+06
iqi-spares,excepted_endpoints,2740
iqi-spares,exceptions,26
iqi-spares,hold_slack_ns,0.086596
iqi-spares,max_delays_ns,6.5
iqi-spares,period_ns,13.02
iqi-spares,power_mw,122.729
iqi-spares,setup_slack_ns,0.346239
iqi-spares,synth_cells,36553
iqi-spares,timed_endpoints,31842
iqi-spares,wire_length_um,2.87433e+06
