name,figure,value
wombat,bench_pass_cycles,65729
wombat,bench_taps_per_cycle,2
wombat,cell_area_um2,650834
wombat,core_area_um2,2.80358e+06
wombat,die_area_um2,5.68822e+06
wombat,excepted_endpoints,2904
wombat,exceptions,21
wombat,hold_slack_ns,0.07526
wombat,max_delays_ns,77.666
wombat,multicycles,3
wombat,pass_cycles_at_4_taps,32864.5
wombat,period_ns,8.333
wombat,power_mw,27.0841
wombat,setup_slack_ns,0.353561
wombat,synth_cells,35284
wombat,timed_endpoints,21686
wombat,wire_length_um,2.13476e+06
