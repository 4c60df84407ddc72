name,figure,value
pierrot_fbd,bench_samples_per_kcycle,12521
pierrot_fbd,cell_area_um2,814207
pierrot_fbd,core_area_um2,2.85012e+06
pierrot_fbd,die_area_um2,2.90943e+06
pierrot_fbd,excepted_endpoints,4
pierrot_fbd,exceptions,6
pierrot_fbd,hold_slack_ns,0.04249
pierrot_fbd,max_delays_ns,4
pierrot_fbd,period_ns,8.695
pierrot_fbd,power_mw,41.5536
pierrot_fbd,setup_slack_ns,0.581682
pierrot_fbd,synth_cells,29757
pierrot_fbd,timed_endpoints,44197
pierrot_fbd,wire_length_um,3.18474e+06
