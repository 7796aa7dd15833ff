name,figure,value
haarlem_dfe-base,bench_cycles_per_symbol,205.72
haarlem_dfe-base,cell_area_um2,1.96212e+06
haarlem_dfe-base,core_area_um2,4.86305e+06
haarlem_dfe-base,die_area_um2,4.96193e+06
haarlem_dfe-base,excepted_endpoints,5434
haarlem_dfe-base,exceptions,12
haarlem_dfe-base,hold_slack_ns,0.062294
haarlem_dfe-base,max_delays_ns,7.272
haarlem_dfe-base,period_ns,7.272
haarlem_dfe-base,power_mw,116.507
haarlem_dfe-base,setup_slack_ns,-0.383468
haarlem_dfe-base,synth_cells,85591
haarlem_dfe-base,timed_endpoints,54771
haarlem_dfe-base,wire_length_um,5.70193e+06
