name,figure,value
xcor_chip,bench_active_from_ns,11735
xcor_chip,bench_active_to_ns,196055
xcor_chip,bench_samples_per_kcycle,750
xcor_chip,cell_area_um2,1.01783e+06
xcor_chip,core_area_um2,6.34767e+06
xcor_chip,die_area_um2,1.03813e+07
xcor_chip,excepted_endpoints,582
xcor_chip,exceptions,16
xcor_chip,hold_slack_ns,0.033711
xcor_chip,max_delays_ns,7.5
xcor_chip,period_ns,7.5
xcor_chip,power_mw,172.777
xcor_chip,setup_slack_ns,0.376165
xcor_chip,synth_cells,29536
xcor_chip,timed_endpoints,51308
xcor_chip,wire_length_um,3.03281e+06
xcor_chip_eco1,bench_active_from_ns,11735
xcor_chip_eco1,bench_active_to_ns,196055
xcor_chip_eco1,bench_samples_per_kcycle,750
xcor_chip_eco1,cell_area_um2,1.03821e+06
xcor_chip_eco1,core_area_um2,6.34767e+06
xcor_chip_eco1,die_area_um2,1.03813e+07
xcor_chip_eco1,excepted_endpoints,582
xcor_chip_eco1,exceptions,16
xcor_chip_eco1,hold_slack_ns,0.019804
xcor_chip_eco1,max_delays_ns,7.5
xcor_chip_eco1,period_ns,7.5
xcor_chip_eco1,power_mw,172.973
xcor_chip_eco1,setup_slack_ns,0.378132
xcor_chip_eco1,synth_cells,30047
xcor_chip_eco1,timed_endpoints,52466
xcor_chip_eco1,wire_length_um,3.23812e+06
xcor_tile,bench_cycles,7249
xcor_tile,bench_samples_per_kcycle,750
xcor_tile,cell_area_um2,443826
xcor_tile,core_area_um2,928419
xcor_tile,die_area_um2,947017
xcor_tile,excepted_endpoints,0
xcor_tile,exceptions,2
xcor_tile,hold_slack_ns,0.097043
xcor_tile,period_ns,7.5
xcor_tile,power_mw,28.1762
xcor_tile,setup_slack_ns,0.093907
xcor_tile,synth_cells,17327
xcor_tile,timed_endpoints,25254
xcor_tile,wire_length_um,1.12379e+06
