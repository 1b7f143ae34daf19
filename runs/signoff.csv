name,figure,value
bcjr_part,bench_steps_per_kcycle,5997
bcjr_part,cell_area_um2,6059.71
bcjr_part,core_area_um2,12965
bcjr_part,die_area_um2,14027.4
bcjr_part,excepted_endpoints,0
bcjr_part,exceptions,6
bcjr_part,hold_slack_ns,0.003927
bcjr_part,period_ns,1.111
bcjr_part,power_mw,44.851
bcjr_part,setup_slack_ns,0.045273
bcjr_part,synth_cells,40128
bcjr_part,timed_endpoints,33934
bcjr_part,wire_length_um,213703
bcjr_part_1000,bench_steps_per_kcycle,5997
bcjr_part_1000,cell_area_um2,6065.45
bcjr_part_1000,core_area_um2,12965
bcjr_part_1000,die_area_um2,14027.4
bcjr_part_1000,excepted_endpoints,0
bcjr_part_1000,exceptions,6
bcjr_part_1000,hold_slack_ns,0.00968
bcjr_part_1000,period_ns,1
bcjr_part_1000,power_mw,49.7192
bcjr_part_1000,setup_slack_ns,0.012381
bcjr_part_1000,synth_cells,40128
bcjr_part_1000,timed_endpoints,33934
bcjr_part_1000,wire_length_um,213380
bcjr_part_spare,bench_steps_per_kcycle,5997
bcjr_part_spare,cell_area_um2,6078.08
bcjr_part_spare,core_area_um2,12965
bcjr_part_spare,die_area_um2,14027.4
bcjr_part_spare,excepted_endpoints,0
bcjr_part_spare,exceptions,6
bcjr_part_spare,hold_slack_ns,0.003927
bcjr_part_spare,period_ns,1.111
bcjr_part_spare,power_mw,44.851
bcjr_part_spare,setup_slack_ns,0.045273
bcjr_part_spare,synth_cells,40128
bcjr_part_spare,timed_endpoints,33934
bcjr_part_spare,wire_length_um,213816
bcjr_top,bench_steps_per_kcycle,5997
bcjr_top,cell_area_um2,2791.08
bcjr_top,core_area_um2,108525
bcjr_top,die_area_um2,111686
bcjr_top,excepted_endpoints,2968
bcjr_top,exceptions,26
bcjr_top,hold_slack_ns,0.006944
bcjr_top,max_delays_ns,1
bcjr_top,period_ns,1.111
bcjr_top,power_mw,278.568
bcjr_top,setup_slack_ns,0.029451
bcjr_top,synth_cells,11944
bcjr_top,timed_endpoints,20733
bcjr_top,wire_length_um,323447
bcjr_top_1000,bench_steps_per_kcycle,5997
bcjr_top_1000,cell_area_um2,2794.29
bcjr_top_1000,core_area_um2,108525
bcjr_top_1000,die_area_um2,111686
bcjr_top_1000,excepted_endpoints,2964
bcjr_top_1000,exceptions,26
bcjr_top_1000,hold_slack_ns,0.005096
bcjr_top_1000,max_delays_ns,1
bcjr_top_1000,period_ns,1
bcjr_top_1000,power_mw,308.842
bcjr_top_1000,setup_slack_ns,0.021167
bcjr_top_1000,steps_per_us,5997
bcjr_top_1000,synth_cells,11961
bcjr_top_1000,timed_endpoints,20733
bcjr_top_1000,wire_length_um,325122
bcjr_top_spare,bench_steps_per_kcycle,5997
bcjr_top_spare,cell_area_um2,2833.52
bcjr_top_spare,core_area_um2,108525
bcjr_top_spare,die_area_um2,111686
bcjr_top_spare,excepted_endpoints,2968
bcjr_top_spare,exceptions,26
bcjr_top_spare,hold_slack_ns,0.006944
bcjr_top_spare,max_delays_ns,1
bcjr_top_spare,period_ns,1.111
bcjr_top_spare,power_mw,278.569
bcjr_top_spare,setup_slack_ns,0.029281
bcjr_top_spare,synth_cells,11961
bcjr_top_spare,timed_endpoints,20733
bcjr_top_spare,wire_length_um,323761
eco1,bench_steps_per_kcycle,5997
eco1,cell_area_um2,2792.14
eco1,core_area_um2,108525
eco1,die_area_um2,111686
eco1,excepted_endpoints,2968
eco1,exceptions,26
eco1,hold_slack_ns,0.006944
eco1,max_delays_ns,1
eco1,period_ns,1.111
eco1,power_mw,278.569
eco1,setup_slack_ns,0.029451
eco1,synth_cells,11961
eco1,timed_endpoints,20733
eco1,wire_length_um,323550
eco2,bench_steps_per_kcycle,5997
eco2,cell_area_um2,2833.52
eco2,core_area_um2,108525
eco2,die_area_um2,111686
eco2,excepted_endpoints,3004
eco2,exceptions,26
eco2,hold_slack_ns,0.00697
eco2,max_delays_ns,1
eco2,period_ns,1.111
eco2,power_mw,278.579
eco2,setup_slack_ns,0.029274
eco2,synth_cells,12005
eco2,timed_endpoints,20787
eco2,wire_length_um,326051
eco3,bench_steps_per_kcycle,5997
eco3,cell_area_um2,2833.52
eco3,core_area_um2,108525
eco3,die_area_um2,111686
eco3,excepted_endpoints,2920
eco3,exceptions,26
eco3,hold_slack_ns,0.006583
eco3,max_delays_ns,1
eco3,period_ns,1.111
eco3,power_mw,278.609
eco3,setup_slack_ns,0.002574
eco3,synth_cells,12052
eco3,timed_endpoints,20883
eco3,wire_length_um,329003
