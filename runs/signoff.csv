name,figure,value
foix_elx,bench_cycles,8000
foix_elx,bench_payload_bits_per_cycle,32
foix_elx,cell_area_um2,518240
foix_elx,core_area_um2,1.96646e+06
foix_elx,die_area_um2,2.02951e+06
foix_elx,excepted_endpoints,2560
foix_elx,exceptions,16
foix_elx,hold_slack_ns,0.099991
foix_elx,max_delays_ns,27.142
foix_elx,period_ns,7.142
foix_elx,power_mw,71.9005
foix_elx,setup_slack_ns,0.155838
foix_elx,synth_cells,28961
foix_elx,timed_endpoints,17523
foix_elx,wire_length_um,3.14202e+06
foix_elx_eco1,bench_cycles,8000
foix_elx_eco1,bench_payload_bits_per_cycle,32
foix_elx_eco1,cell_area_um2,518247
foix_elx_eco1,core_area_um2,1.96646e+06
foix_elx_eco1,die_area_um2,2.02951e+06
foix_elx_eco1,eco1_cells,1
foix_elx_eco1,excepted_endpoints,2560
foix_elx_eco1,exceptions,16
foix_elx_eco1,hold_slack_ns,0.099991
foix_elx_eco1,max_delays_ns,27.142
foix_elx_eco1,period_ns,7.142
foix_elx_eco1,power_mw,71.91
foix_elx_eco1,setup_slack_ns,0.155838
foix_elx_eco1,synth_cells,28978
foix_elx_eco1,timed_endpoints,17523
foix_elx_eco1,wire_length_um,3.14266e+06
foix_elx_eco2,bench_cycles,8000
foix_elx_eco2,bench_payload_bits_per_cycle,32
foix_elx_eco2,cell_area_um2,531764
foix_elx_eco2,core_area_um2,1.96646e+06
foix_elx_eco2,die_area_um2,2.02951e+06
foix_elx_eco2,eco2_cells,1285
foix_elx_eco2,excepted_endpoints,2602
foix_elx_eco2,exceptions,16
foix_elx_eco2,hold_slack_ns,0.103092
foix_elx_eco2,max_delays_ns,27.142
foix_elx_eco2,period_ns,7.142
foix_elx_eco2,power_mw,72.7171
foix_elx_eco2,setup_slack_ns,0.021052
foix_elx_eco2,synth_cells,28098
foix_elx_eco2,timed_endpoints,17749
foix_elx_eco2,wire_length_um,3.28633e+06
