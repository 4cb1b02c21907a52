name,figure,value
gaggenau_trk,bench_dropped_photons,0
gaggenau_trk,bench_loop_latency_cycles,18
gaggenau_trk,bench_lost_photons,0
gaggenau_trk,bench_throughput_mphotons_s,90.001
gaggenau_trk,cell_area_um2,455553
gaggenau_trk,core_area_um2,4.38503e+06
gaggenau_trk,die_area_um2,4.4736e+06
gaggenau_trk,excepted_endpoints,4
gaggenau_trk,exceptions,8
gaggenau_trk,hold_slack_ns,0.154251
gaggenau_trk,max_delays_ns,5
gaggenau_trk,period_ns,11.111
gaggenau_trk,power_mw,83.4499
gaggenau_trk,setup_slack_ns,1.2289
gaggenau_trk,synth_cells,34299
gaggenau_trk,timed_endpoints,27824
gaggenau_trk,wire_length_um,2.29684e+06
gaggenau_trk_100mhz,bench_dropped_photons,0
gaggenau_trk_100mhz,bench_loop_latency_cycles,12
gaggenau_trk_100mhz,bench_lost_photons,0
gaggenau_trk_100mhz,bench_throughput_mphotons_s,100
gaggenau_trk_100mhz,cell_area_um2,466396
gaggenau_trk_100mhz,core_area_um2,4.38503e+06
gaggenau_trk_100mhz,die_area_um2,4.4736e+06
gaggenau_trk_100mhz,excepted_endpoints,8
gaggenau_trk_100mhz,exceptions,8
gaggenau_trk_100mhz,hold_slack_ns,0.157778
gaggenau_trk_100mhz,max_delays_ns,5
gaggenau_trk_100mhz,period_ns,10
gaggenau_trk_100mhz,power_mw,90.0949
gaggenau_trk_100mhz,setup_slack_ns,0.922713
gaggenau_trk_100mhz,synth_cells,34790
gaggenau_trk_100mhz,timed_endpoints,27851
gaggenau_trk_100mhz,wire_length_um,2.41714e+06
gaggenau_trk_100mhz_low_power,bench_dropped_photons,0
gaggenau_trk_100mhz_low_power,bench_loop_latency_cycles,12
gaggenau_trk_100mhz_low_power,bench_lost_photons,0
gaggenau_trk_100mhz_low_power,bench_throughput_mphotons_s,100
gaggenau_trk_100mhz_low_power,cell_area_um2,462891
gaggenau_trk_100mhz_low_power,core_area_um2,4.38503e+06
gaggenau_trk_100mhz_low_power,die_area_um2,4.4736e+06
gaggenau_trk_100mhz_low_power,excepted_endpoints,8
gaggenau_trk_100mhz_low_power,exceptions,8
gaggenau_trk_100mhz_low_power,hold_slack_ns,0.153677
gaggenau_trk_100mhz_low_power,max_delays_ns,5
gaggenau_trk_100mhz_low_power,period_ns,10
gaggenau_trk_100mhz_low_power,power_mw,69.2892
gaggenau_trk_100mhz_low_power,setup_slack_ns,1.14627
gaggenau_trk_100mhz_low_power,synth_cells,34814
gaggenau_trk_100mhz_low_power,timed_endpoints,27880
gaggenau_trk_100mhz_low_power,wire_length_um,2.2816e+06
gaggenau_trk_eco1,bench_dropped_photons,0
gaggenau_trk_eco1,bench_loop_latency_cycles,18
gaggenau_trk_eco1,bench_lost_photons,0
gaggenau_trk_eco1,bench_throughput_mphotons_s,90.001
gaggenau_trk_eco1,cell_area_um2,455877
gaggenau_trk_eco1,core_area_um2,4.38503e+06
gaggenau_trk_eco1,die_area_um2,4.4736e+06
gaggenau_trk_eco1,excepted_endpoints,4
gaggenau_trk_eco1,exceptions,8
gaggenau_trk_eco1,hold_slack_ns,0.154251
gaggenau_trk_eco1,max_delays_ns,5
gaggenau_trk_eco1,period_ns,11.111
gaggenau_trk_eco1,power_mw,83.4694
gaggenau_trk_eco1,setup_slack_ns,1.22659
gaggenau_trk_eco1,synth_cells,34517
gaggenau_trk_eco1,timed_endpoints,27839
gaggenau_trk_eco1,wire_length_um,2.3024e+06
gaggenau_trk_eco2,bench_dropped_photons,0
gaggenau_trk_eco2,bench_loop_latency_cycles,17
gaggenau_trk_eco2,bench_lost_photons,0
gaggenau_trk_eco2,bench_throughput_mphotons_s,90.001
gaggenau_trk_eco2,cell_area_um2,461723
gaggenau_trk_eco2,core_area_um2,4.38503e+06
gaggenau_trk_eco2,die_area_um2,4.4736e+06
gaggenau_trk_eco2,excepted_endpoints,4
gaggenau_trk_eco2,exceptions,8
gaggenau_trk_eco2,hold_slack_ns,0.154473
gaggenau_trk_eco2,max_delays_ns,5
gaggenau_trk_eco2,period_ns,11.111
gaggenau_trk_eco2,power_mw,83.0125
gaggenau_trk_eco2,setup_slack_ns,1.21043
gaggenau_trk_eco2,synth_cells,34517
gaggenau_trk_eco2,timed_endpoints,27839
gaggenau_trk_eco2,wire_length_um,2.30633e+06
gaggenau_trk_eco3,bench_dropped_photons,0
gaggenau_trk_eco3,bench_loop_latency_cycles,16
gaggenau_trk_eco3,bench_lost_photons,0
gaggenau_trk_eco3,bench_throughput_mphotons_s,90.001
gaggenau_trk_eco3,cell_area_um2,461723
gaggenau_trk_eco3,core_area_um2,4.38503e+06
gaggenau_trk_eco3,die_area_um2,4.4736e+06
gaggenau_trk_eco3,excepted_endpoints,4
gaggenau_trk_eco3,exceptions,8
gaggenau_trk_eco3,hold_slack_ns,0.154472
gaggenau_trk_eco3,max_delays_ns,5
gaggenau_trk_eco3,period_ns,11.111
gaggenau_trk_eco3,power_mw,82.2185
gaggenau_trk_eco3,setup_slack_ns,1.20953
gaggenau_trk_eco3,synth_cells,34469
gaggenau_trk_eco3,timed_endpoints,27854
gaggenau_trk_eco3,wire_length_um,2.30956e+06
gaggenau_trk_h4,bench_dropped_photons,0
gaggenau_trk_h4,bench_loop_latency_cycles,16
gaggenau_trk_h4,bench_lost_photons,0
gaggenau_trk_h4,bench_throughput_mphotons_s,90.001
gaggenau_trk_h4,cell_area_um2,531104
gaggenau_trk_h4,core_area_um2,5.24081e+06
gaggenau_trk_h4,die_area_um2,5.341e+06
gaggenau_trk_h4,excepted_endpoints,8
gaggenau_trk_h4,exceptions,8
gaggenau_trk_h4,hold_slack_ns,0.155925
gaggenau_trk_h4,max_delays_ns,5
gaggenau_trk_h4,period_ns,11.111
gaggenau_trk_h4,power_mw,77.0511
gaggenau_trk_h4,setup_slack_ns,1.14498
gaggenau_trk_h4,synth_cells,39513
gaggenau_trk_h4,timed_endpoints,32217
gaggenau_trk_h4,wire_length_um,2.68049e+06
