name,figure,value
hpf,bench_cycles_per_page,2
hpf,bench_promotion_latency,14
hpf,cell_area_um2,7089.61
hpf,core_area_um2,40241.7
hpf,die_area_um2,41125.2
hpf,die_aspect,1.39465
hpf,excepted_endpoints,2323
hpf,exceptions,24
hpf,hold_slack_ns,0.002536
hpf,max_delays_ns,1
hpf,period_ns,10
hpf,power_mw,85.5886
hpf,setup_slack_ns,0.125017
hpf,synth_cells,37638
hpf,timed_endpoints,41636
hpf,wire_length_um,425314
