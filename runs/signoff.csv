name,figure,value
pierrot_fbd,bench_samples_per_kcycle,12521
pierrot_fbd,cell_area_um2,798548
pierrot_fbd,core_area_um2,2.85184e+06
pierrot_fbd,die_area_um2,2.91117e+06
pierrot_fbd,excepted_endpoints,6
pierrot_fbd,exceptions,6
pierrot_fbd,hold_slack_ns,0.130823
pierrot_fbd,max_delays_ns,4
pierrot_fbd,period_ns,8.695
pierrot_fbd,power_mw,43.3874
pierrot_fbd,setup_slack_ns,0.361077
pierrot_fbd,synth_cells,28785
pierrot_fbd,timed_endpoints,43941
pierrot_fbd,wire_length_um,2.92989e+06
