name,figure,value
hpic_part,bench_credit_rtt_cycles,5
hpic_part,bench_latency_cycles,2
hpic_part,bench_lead_min_chips,48
hpic_part,bench_updates_per_chip,84
hpic_part,cell_area_um2,599144
hpic_part,core_area_um2,1.60481e+06
hpic_part,die_area_um2,1.64064e+06
hpic_part,excepted_endpoints,8
hpic_part,exceptions,6
hpic_part,hold_slack_ns,0.055447
hpic_part,max_delays_ns,8.68
hpic_part,period_ns,8.68
hpic_part,power_mw,34.1884
hpic_part,setup_slack_ns,0.880772
hpic_part,synth_cells,24311
hpic_part,timed_endpoints,22600
hpic_part,width_to_height,1.97695
hpic_part,wire_length_um,1.88599e+06
hpic_top,bench_credit_rtt_cycles,5
hpic_top,bench_latency_cycles,2
hpic_top,bench_lead_min_chips,48
hpic_top,bench_updates_per_chip,84
hpic_top,cell_area_um2,605928
hpic_top,core_area_um2,8.57898e+06
hpic_top,die_area_um2,8.65143e+06
hpic_top,excepted_endpoints,3856
hpic_top,exceptions,10
hpic_top,height_to_width,2.44611
hpic_top,hold_slack_ns,0.074502
hpic_top,max_delays_ns,8.68
hpic_top,period_ns,8.68
hpic_top,power_mw,173.907
hpic_top,setup_slack_ns,0.217442
hpic_top,synth_cells,23312
hpic_top,timed_endpoints,29966
hpic_top,wire_length_um,3.87487e+06
hpic_top_eco,bench_credit_rtt_cycles,5
hpic_top_eco,bench_latency_cycles,2
hpic_top_eco,bench_lead_min_chips,48
hpic_top_eco,bench_updates_per_chip,84
hpic_top_eco,cell_area_um2,608613
hpic_top_eco,core_area_um2,8.57898e+06
hpic_top_eco,die_area_um2,8.65143e+06
hpic_top_eco,excepted_endpoints,3872
hpic_top_eco,exceptions,10
hpic_top_eco,height_to_width,2.44611
hpic_top_eco,hold_slack_ns,0.076689
hpic_top_eco,max_delays_ns,8.68
hpic_top_eco,period_ns,8.68
hpic_top_eco,power_mw,173.962
hpic_top_eco,setup_slack_ns,0.182942
hpic_top_eco,synth_cells,23489
hpic_top_eco,timed_endpoints,30006
hpic_top_eco,wire_length_um,3.91708e+06
