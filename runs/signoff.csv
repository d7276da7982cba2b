name,figure,value
xcor_chip,bench_active_from_ns,11735
xcor_chip,bench_active_to_ns,196055
xcor_chip,bench_samples_per_kcycle,750
xcor_chip,cell_area_um2,1.00833e+06
xcor_chip,core_area_um2,6.34284e+06
xcor_chip,die_area_um2,1.03684e+07
xcor_chip,excepted_endpoints,584
xcor_chip,exceptions,16
xcor_chip,hold_slack_ns,0.030193
xcor_chip,max_delays_ns,7.5
xcor_chip,period_ns,7.5
xcor_chip,power_mw,246.23
xcor_chip,setup_slack_ns,0.248507
xcor_chip,synth_cells,29500
xcor_chip,timed_endpoints,51054
xcor_chip,wire_length_um,3.06121e+06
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
