name,figure,value
hpic_part,cell_area_um2,607519
hpic_part,core_area_um2,1.60481e+06
hpic_part,die_area_um2,1.64064e+06
hpic_part,hold_slack_ns,0.042172
hpic_part,period_ns,8.68
hpic_part,power_mw,34.5602
hpic_part,setup_slack_ns,1.4164
hpic_part,synth_cells,24278
hpic_part,wire_length_um,1.83957e+06
