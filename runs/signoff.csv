name,figure,value
hpic_part,bench_credit_rtt_cycles,5
hpic_part,bench_latency_cycles,2
hpic_part,bench_lead_min_chips,48
hpic_part,bench_updates_per_chip,84
hpic_part,cell_area_um2,610112
hpic_part,core_area_um2,1.60481e+06
hpic_part,die_area_um2,1.64064e+06
hpic_part,excepted_endpoints,8
hpic_part,exceptions,6
hpic_part,hold_slack_ns,0.069506
hpic_part,max_delays_ns,8.68
hpic_part,period_ns,8.68
hpic_part,power_mw,34.7371
hpic_part,setup_slack_ns,0.951268
hpic_part,synth_cells,24311
hpic_part,timed_endpoints,22736
hpic_part,width_to_height,1.97695
hpic_part,wire_length_um,1.8938e+06
hpic_top,bench_credit_rtt_cycles,5
hpic_top,bench_latency_cycles,2
hpic_top,bench_lead_min_chips,48
hpic_top,bench_updates_per_chip,84
hpic_top,cell_area_um2,665682
hpic_top,core_area_um2,8.57898e+06
hpic_top,die_area_um2,8.65143e+06
hpic_top,excepted_endpoints,3866
hpic_top,exceptions,10
hpic_top,height_to_width,2.44611
hpic_top,hold_slack_ns,0.087404
hpic_top,max_delays_ns,8.68
hpic_top,period_ns,8.68
hpic_top,power_mw,174.733
hpic_top,setup_slack_ns,0.107957
hpic_top,synth_cells,23447
hpic_top,timed_endpoints,29132
hpic_top,wire_length_um,4.36251e+06
