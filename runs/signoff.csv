name,figure,value
pierrot_fbd,bench_samples_per_kcycle,12521
pierrot_fbd,cell_area_um2,811509
pierrot_fbd,core_area_um2,2.85012e+06
pierrot_fbd,die_area_um2,2.90943e+06
pierrot_fbd,excepted_endpoints,4
pierrot_fbd,exceptions,8
pierrot_fbd,hold_slack_ns,0.054039
pierrot_fbd,max_delays_ns,4
pierrot_fbd,period_ns,8.695
pierrot_fbd,power_mw,40.6853
pierrot_fbd,setup_slack_ns,0.929435
pierrot_fbd,synth_cells,29757
pierrot_fbd,timed_endpoints,44197
pierrot_fbd,wire_length_um,3.16713e+06
