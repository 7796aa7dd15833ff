name,figure,value
haarlem_dfe-base,bench_cycles_per_symbol,208
haarlem_dfe-base,cell_area_um2,1.89896e+06
haarlem_dfe-base,core_area_um2,4.8178e+06
haarlem_dfe-base,die_area_um2,4.91622e+06
haarlem_dfe-base,excepted_endpoints,5476
haarlem_dfe-base,exceptions,12
haarlem_dfe-base,hold_slack_ns,0.082489
haarlem_dfe-base,max_delays_ns,7.272
haarlem_dfe-base,period_ns,7.272
haarlem_dfe-base,power_mw,115.746
haarlem_dfe-base,setup_slack_ns,0.2163
haarlem_dfe-base,synth_cells,83299
haarlem_dfe-base,timed_endpoints,54736
haarlem_dfe-base,wire_length_um,5.8509e+06
haarlem_dfe_eco-eco,bench_cycles_per_symbol,208
haarlem_dfe_eco-eco,cell_area_um2,1.89906e+06
haarlem_dfe_eco-eco,core_area_um2,4.8178e+06
haarlem_dfe_eco-eco,die_area_um2,4.91622e+06
haarlem_dfe_eco-eco,excepted_endpoints,5476
haarlem_dfe_eco-eco,exceptions,12
haarlem_dfe_eco-eco,hold_slack_ns,0.062489
haarlem_dfe_eco-eco,max_delays_ns,7.272
haarlem_dfe_eco-eco,period_ns,7.272
haarlem_dfe_eco-eco,power_mw,115.748
haarlem_dfe_eco-eco,setup_slack_ns,0.216269
haarlem_dfe_eco-eco,synth_cells,83299
haarlem_dfe_eco-eco,timed_endpoints,54736
haarlem_dfe_eco-eco,wire_length_um,5.85261e+06
