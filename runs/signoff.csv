name,figure,value
osudm_part,bench_cycles,12487
osudm_part,bench_frame_bytes_per_cycle,23.872
osudm_part,bench_hunt_max_bytes,4783
osudm_part,bench_hunt_max_checks,192
osudm_part,bench_max_latency_cycles,9
osudm_part,cell_area_um2,2806.84
osudm_part,core_area_um2,11430.7
osudm_part,die_area_um2,11471.5
osudm_part,excepted_endpoints,24
osudm_part,exceptions,7
osudm_part,hold_slack_ns,0.007256
osudm_part,multicycles,3
osudm_part,period_ns,0.8888
osudm_part,power_mw,53.8755
osudm_part,setup_slack_ns,0.036289
osudm_part,synth_cells,19398
osudm_part,timed_endpoints,12744
osudm_part,wire_length_um,127103
osudm_part_1250,bench_cycles,12487
osudm_part_1250,bench_eco1_hunt_max_bytes,4783
osudm_part_1250,bench_eco1_hunt_max_bytes_from_failed_header,4976
osudm_part_1250,bench_eco1_hunt_max_checks,192
osudm_part_1250,bench_frame_bytes_per_cycle,23.872
osudm_part_1250,bench_hunt_max_bytes,4783
osudm_part_1250,bench_hunt_max_checks,192
osudm_part_1250,bench_max_latency_cycles,9
osudm_part_1250,cell_area_um2,2826.68
osudm_part_1250,core_area_um2,11430.7
osudm_part_1250,die_area_um2,11471.5
osudm_part_1250,excepted_endpoints,24
osudm_part_1250,exceptions,7
osudm_part_1250,hold_slack_ns,0.007317
osudm_part_1250,multicycles,3
osudm_part_1250,period_ns,0.8
osudm_part_1250,power_mw,59.87
osudm_part_1250,setup_slack_ns,0.00747
osudm_part_1250,synth_cells,19362
osudm_part_1250,timed_endpoints,12724
osudm_part_1250,wire_length_um,129033
osudm_part_eco1,bench_cycles,12487
osudm_part_eco1,bench_eco1_hunt_max_bytes,4783
osudm_part_eco1,bench_eco1_hunt_max_bytes_from_failed_header,4976
osudm_part_eco1,bench_eco1_hunt_max_checks,192
osudm_part_eco1,bench_frame_bytes_per_cycle,23.872
osudm_part_eco1,bench_hunt_max_bytes,4783
osudm_part_eco1,bench_hunt_max_checks,192
osudm_part_eco1,bench_max_latency_cycles,9
osudm_part_eco1,cell_area_um2,2804.36
osudm_part_eco1,core_area_um2,11430.7
osudm_part_eco1,die_area_um2,11471.5
osudm_part_eco1,excepted_endpoints,24
osudm_part_eco1,exceptions,7
osudm_part_eco1,hold_slack_ns,0.007255
osudm_part_eco1,multicycles,3
osudm_part_eco1,period_ns,0.8888
osudm_part_eco1,power_mw,53.8716
osudm_part_eco1,setup_slack_ns,0.031524
osudm_part_eco1,synth_cells,19361
osudm_part_eco1,timed_endpoints,12720
osudm_part_eco1,wire_length_um,127398
osudm_part_eco2,bench_cycles,12487
osudm_part_eco2,bench_eco1_hunt_max_bytes,4783
osudm_part_eco2,bench_eco1_hunt_max_bytes_from_failed_header,4976
osudm_part_eco2,bench_eco1_hunt_max_checks,192
osudm_part_eco2,bench_frame_bytes_per_cycle,23.872
osudm_part_eco2,bench_hunt_max_bytes,4783
osudm_part_eco2,bench_hunt_max_checks,192
osudm_part_eco2,bench_max_latency_cycles,9
osudm_part_eco2,cell_area_um2,2805.21
osudm_part_eco2,core_area_um2,11430.7
osudm_part_eco2,die_area_um2,11471.5
osudm_part_eco2,excepted_endpoints,24
osudm_part_eco2,exceptions,7
osudm_part_eco2,hold_slack_ns,0.007255
osudm_part_eco2,multicycles,3
osudm_part_eco2,period_ns,0.8888
osudm_part_eco2,power_mw,53.8767
osudm_part_eco2,setup_slack_ns,0.032114
osudm_part_eco2,synth_cells,19360
osudm_part_eco2,timed_endpoints,12720
osudm_part_eco2,wire_length_um,127467
osudm_top,bench_cycles,12487
osudm_top,bench_frame_bytes_per_cycle,23.872
osudm_top,bench_hunt_max_bytes,4783
osudm_top,bench_hunt_max_checks,192
osudm_top,bench_max_latency_cycles,9
osudm_top,cell_area_um2,1132.44
osudm_top,core_area_um2,120118
osudm_top,die_area_um2,120506
osudm_top,excepted_endpoints,84
osudm_top,exceptions,9
osudm_top,hold_slack_ns,0.011118
osudm_top,max_delays_ns,0.8888
osudm_top,period_ns,0.8888
osudm_top,power_mw,436.45
osudm_top,setup_slack_ns,0
osudm_top,synth_cells,2821
osudm_top,timed_endpoints,11349
osudm_top,wire_length_um,139385
osudm_top_1250,bench_cycles,12487
osudm_top_1250,bench_eco1_hunt_max_bytes,4783
osudm_top_1250,bench_eco1_hunt_max_bytes_from_failed_header,4976
osudm_top_1250,bench_eco1_hunt_max_checks,192
osudm_top_1250,bench_frame_bytes_per_cycle,23.872
osudm_top_1250,bench_hunt_max_bytes,4783
osudm_top_1250,bench_hunt_max_checks,192
osudm_top_1250,bench_max_latency_cycles,9
osudm_top_1250,cell_area_um2,1018.69
osudm_top_1250,core_area_um2,120118
osudm_top_1250,die_area_um2,120506
osudm_top_1250,excepted_endpoints,84
osudm_top_1250,exceptions,9
osudm_top_1250,hold_slack_ns,0.010461
osudm_top_1250,max_delays_ns,0.8
osudm_top_1250,period_ns,0.8
osudm_top_1250,power_mw,484.703
osudm_top_1250,setup_slack_ns,0
osudm_top_1250,synth_cells,2821
osudm_top_1250,timed_endpoints,11349
osudm_top_1250,wire_length_um,138956
osudm_top_eco1,bench_cycles,12487
osudm_top_eco1,bench_eco1_hunt_max_bytes,4783
osudm_top_eco1,bench_eco1_hunt_max_bytes_from_failed_header,4976
osudm_top_eco1,bench_eco1_hunt_max_checks,192
osudm_top_eco1,bench_frame_bytes_per_cycle,23.872
osudm_top_eco1,bench_hunt_max_bytes,4783
osudm_top_eco1,bench_hunt_max_checks,192
osudm_top_eco1,bench_max_latency_cycles,9
osudm_top_eco1,cell_area_um2,1132.44
osudm_top_eco1,core_area_um2,120118
osudm_top_eco1,die_area_um2,120506
osudm_top_eco1,excepted_endpoints,84
osudm_top_eco1,exceptions,9
osudm_top_eco1,hold_slack_ns,0.011118
osudm_top_eco1,max_delays_ns,0.8888
osudm_top_eco1,period_ns,0.8888
osudm_top_eco1,power_mw,436.419
osudm_top_eco1,setup_slack_ns,0
osudm_top_eco1,synth_cells,2821
osudm_top_eco1,timed_endpoints,11349
osudm_top_eco1,wire_length_um,139385
osudm_top_eco2,bench_cycles,12487
osudm_top_eco2,bench_eco1_hunt_max_bytes,4783
osudm_top_eco2,bench_eco1_hunt_max_bytes_from_failed_header,4976
osudm_top_eco2,bench_eco1_hunt_max_checks,192
osudm_top_eco2,bench_frame_bytes_per_cycle,23.872
osudm_top_eco2,bench_hunt_max_bytes,4783
osudm_top_eco2,bench_hunt_max_checks,192
osudm_top_eco2,bench_max_latency_cycles,9
osudm_top_eco2,cell_area_um2,1132.44
osudm_top_eco2,core_area_um2,120118
osudm_top_eco2,die_area_um2,120506
osudm_top_eco2,excepted_endpoints,84
osudm_top_eco2,exceptions,9
osudm_top_eco2,hold_slack_ns,0.011118
osudm_top_eco2,max_delays_ns,0.8888
osudm_top_eco2,period_ns,0.8888
osudm_top_eco2,power_mw,436.459
osudm_top_eco2,setup_slack_ns,0
osudm_top_eco2,synth_cells,2821
osudm_top_eco2,timed_endpoints,11349
osudm_top_eco2,wire_length_um,139385
