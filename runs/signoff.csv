name,figure,value
hpf,bench_cycles_per_page,2
hpf,bench_promotion_latency,14
hpf,cell_area_um2,7089.61
hpf,core_area_um2,40241.7
hpf,die_area_um2,41125.2
hpf,die_aspect,1.39465
hpf,excepted_endpoints,11700
hpf,exceptions,24
hpf,hold_slack_ns,0.002536
hpf,max_delays_ns,1
hpf,period_ns,10
hpf,power_mw,85.5886
hpf,setup_slack_ns,0.125017
hpf,synth_cells,37638
hpf,timed_endpoints,51013
hpf,wire_length_um,425314
hpf_1_1,bench_cycles_per_page,2
hpf_1_1,bench_promotion_latency,14
hpf_1_1,cell_area_um2,7089.61
hpf_1_1,core_area_um2,40241.7
hpf_1_1,die_area_um2,41125.2
hpf_1_1,die_aspect,1.39465
hpf_1_1,excepted_endpoints,11704
hpf_1_1,exceptions,24
hpf_1_1,hold_slack_ns,0.00255
hpf_1_1,max_delays_ns,1
hpf_1_1,period_ns,10
hpf_1_1,power_mw,85.597
hpf_1_1,setup_slack_ns,0.125005
hpf_1_1,synth_cells,37605
hpf_1_1,timed_endpoints,51027
hpf_1_1,wire_length_um,425870
hpf_1_2,bench_cycles_per_page,2
hpf_1_2,bench_promotion_latency,14
hpf_1_2,cell_area_um2,7089.61
hpf_1_2,core_area_um2,40241.7
hpf_1_2,die_area_um2,41125.2
hpf_1_2,die_aspect,1.39465
hpf_1_2,excepted_endpoints,11688
hpf_1_2,exceptions,22
hpf_1_2,hold_slack_ns,0.00255
hpf_1_2,max_delays_ns,1
hpf_1_2,period_ns,10
hpf_1_2,power_mw,85.597
hpf_1_2,setup_slack_ns,0.125005
hpf_1_2,synth_cells,37605
hpf_1_2,timed_endpoints,51027
hpf_1_2,wire_length_um,425870
hpf_ct8,bench_cycles_per_page,2
hpf_ct8,bench_promotion_latency,14
hpf_ct8,cell_area_um2,7718.3
hpf_ct8,core_area_um2,46710
hpf_ct8,die_area_um2,47661.5
hpf_ct8,die_aspect,1.39498
hpf_ct8,excepted_endpoints,12427
hpf_ct8,exceptions,22
hpf_ct8,hold_slack_ns,0.008977
hpf_ct8,max_delays_ns,1
hpf_ct8,period_ns,10
hpf_ct8,power_mw,95.4765
hpf_ct8,setup_slack_ns,0.04653
hpf_ct8,synth_cells,41227
hpf_ct8,timed_endpoints,55264
hpf_ct8,wire_length_um,474394
hpf_ct8_1100,bench_cycles_per_page,2
hpf_ct8_1100,bench_promotion_latency,15
hpf_ct8_1100,cell_area_um2,7560.07
hpf_ct8_1100,core_area_um2,46710
hpf_ct8_1100,die_area_um2,47661.5
hpf_ct8_1100,die_aspect,1.39498
hpf_ct8_1100,excepted_endpoints,12427
hpf_ct8_1100,exceptions,22
hpf_ct8_1100,hold_slack_ns,0.006179
hpf_ct8_1100,max_delays_ns,0.909
hpf_ct8_1100,period_ns,9.09
hpf_ct8_1100,power_mw,102.209
hpf_ct8_1100,setup_slack_ns,0.031053
hpf_ct8_1100,synth_cells,40669
hpf_ct8_1100,timed_endpoints,55264
hpf_ct8_1100,wire_length_um,484741
hpf_ct8_lp,bench_cycles_per_page,2
hpf_ct8_lp,bench_promotion_latency,14
hpf_ct8_lp,cell_area_um2,7739.69
hpf_ct8_lp,core_area_um2,46710
hpf_ct8_lp,die_area_um2,47661.5
hpf_ct8_lp,die_aspect,1.39498
hpf_ct8_lp,excepted_endpoints,12374
hpf_ct8_lp,exceptions,22
hpf_ct8_lp,hold_slack_ns,0.008489
hpf_ct8_lp,max_delays_ns,1
hpf_ct8_lp,period_ns,10
hpf_ct8_lp,power_mw,64.9559
hpf_ct8_lp,setup_slack_ns,0.029034
hpf_ct8_lp,synth_cells,41041
hpf_ct8_lp,timed_endpoints,55150
hpf_ct8_lp,wire_length_um,476316
