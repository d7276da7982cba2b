name,figure,value
xcor_tile,bench_cycles,7249
xcor_tile,bench_samples_per_kcycle,750
xcor_tile,cell_area_um2,421832
xcor_tile,core_area_um2,928419
xcor_tile,die_area_um2,947017
xcor_tile,excepted_endpoints,0
xcor_tile,exceptions,2
xcor_tile,hold_slack_ns,0.090935
xcor_tile,period_ns,7.5
xcor_tile,power_mw,50.5527
xcor_tile,setup_slack_ns,0.414849
xcor_tile,synth_cells,14914
xcor_tile,timed_endpoints,23910
xcor_tile,wire_length_um,993285
