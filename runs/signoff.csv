name,figure,value
wombat,bench_pass_cycles,65729
wombat,bench_taps_per_cycle,2
wombat,cell_area_um2,645222
wombat,core_area_um2,2.80358e+06
wombat,die_area_um2,5.68822e+06
wombat,excepted_endpoints,2904
wombat,exceptions,21
wombat,hold_slack_ns,0.06605
wombat,max_delays_ns,77.666
wombat,multicycles,3
wombat,pass_cycles_at_4_taps,32864.5
wombat,period_ns,8.333
wombat,power_mw,24.9451
wombat,setup_slack_ns,0.853674
wombat,synth_cells,36152
wombat,timed_endpoints,21686
wombat,wire_length_um,2.21974e+06
wombat4,bench_pass_cycles,32961
wombat4,bench_taps_per_cycle,4
wombat4,cell_area_um2,721739
wombat4,core_area_um2,2.95795e+06
wombat4,die_area_um2,5.9049e+06
wombat4,excepted_endpoints,2954
wombat4,exceptions,21
wombat4,hold_slack_ns,0.087552
wombat4,max_delays_ns,77.666
wombat4,multicycles,3
wombat4,pass_cycles,32961
wombat4,period_ns,8.333
wombat4,power_mw,71.3627
wombat4,setup_slack_ns,0.83348
wombat4,synth_cells,42210
wombat4,taps_per_cycle,4
wombat4,timed_endpoints,22928
wombat4,wire_length_um,2.45156e+06
wombat4_compact,bench_pass_cycles,32961
wombat4_compact,bench_taps_per_cycle,4
wombat4_compact,cell_area_um2,728046
wombat4_compact,core_area_um2,2.25171e+06
wombat4_compact,die_area_um2,5.0176e+06
wombat4_compact,excepted_endpoints,2954
wombat4_compact,exceptions,21
wombat4_compact,hold_slack_ns,0.060303
wombat4_compact,max_delays_ns,77.666
wombat4_compact,multicycles,3
wombat4_compact,pass_cycles,32961
wombat4_compact,period_ns,8.333
wombat4_compact,power_mw,73.1727
wombat4_compact,setup_slack_ns,0.339359
wombat4_compact,synth_cells,42210
wombat4_compact,taps_per_cycle,4
wombat4_compact,timed_endpoints,22928
wombat4_compact,wire_length_um,2.53618e+06
wombat4_lp,bench_pass_cycles,32961
wombat4_lp,bench_taps_per_cycle,4
wombat4_lp,cell_area_um2,726972
wombat4_lp,core_area_um2,2.25171e+06
wombat4_lp,die_area_um2,5.0176e+06
wombat4_lp,excepted_endpoints,3004
wombat4_lp,exceptions,21
wombat4_lp,hold_slack_ns,0.05349
wombat4_lp,max_delays_ns,77.666
wombat4_lp,multicycles,3
wombat4_lp,pass_cycles,32961
wombat4_lp,period_ns,8.333
wombat4_lp,power_mw,51.8248
wombat4_lp,setup_slack_ns,0.338267
wombat4_lp,synth_cells,42932
wombat4_lp,taps_per_cycle,4
wombat4_lp,timed_endpoints,23111
wombat4_lp,wire_length_um,2.66275e+06
wombat_rev2,bench_pass_cycles,65729
wombat_rev2,bench_taps_per_cycle,2
wombat_rev2,cell_area_um2,645222
wombat_rev2,core_area_um2,2.80358e+06
wombat_rev2,die_area_um2,5.68822e+06
wombat_rev2,excepted_endpoints,2914
wombat_rev2,exceptions,21
wombat_rev2,hold_slack_ns,0.067122
wombat_rev2,max_delays_ns,77.666
wombat_rev2,multicycles,3
wombat_rev2,pass_cycles_at_4_taps,32864.5
wombat_rev2,period_ns,8.333
wombat_rev2,power_mw,24.967
wombat_rev2,setup_slack_ns,0.669847
wombat_rev2,synth_cells,35335
wombat_rev2,timed_endpoints,21704
wombat_rev2,wire_length_um,2.23669e+06
