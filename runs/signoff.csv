name,figure,value
khella_du,bench_dispatch_per_cycle,4
khella_du,bench_retire_per_cycle,4
khella_du,bench_rob_drain_retire_per_cycle,3.909
khella_du,bench_tag_round_trip_cycles,13
khella_du,bench_two_thread_dispatch_per_cycle,3.981
khella_du,cell_area_um2,9149.84
khella_du,core_area_um2,19493.9
khella_du,die_area_um2,20729.1
khella_du,excepted_endpoints,14290
khella_du,exceptions,20
khella_du,hold_slack_ns,0.010377
khella_du,max_delays_ns,1.25
khella_du,period_ns,1.25
khella_du,power_mw,25.0006
khella_du,setup_slack_ns,0.047335
khella_du,synth_cells,57228
khella_du,timed_endpoints,37112
khella_du,wire_length_um,532983
khella_du_g900,bench_dispatch_per_cycle,4
khella_du_g900,bench_retire_per_cycle,4
khella_du_g900,bench_rob_drain_retire_per_cycle,3.909
khella_du_g900,bench_tag_round_trip_cycles,13
khella_du_g900,bench_two_thread_dispatch_per_cycle,3.981
khella_du_g900,cell_area_um2,9160.93
khella_du_g900,core_area_um2,19493.9
khella_du_g900,die_area_um2,20729.1
khella_du_g900,excepted_endpoints,14314
khella_du_g900,exceptions,20
khella_du_g900,hold_slack_ns,0.010577
khella_du_g900,max_delays_ns,1.111
khella_du_g900,period_ns,1.111
khella_du_g900,power_mw,27.1474
khella_du_g900,setup_slack_ns,0.036445
khella_du_g900,synth_cells,56778
khella_du_g900,timed_endpoints,37166
khella_du_g900,wire_length_um,570633
khella_du_r1,bench_dispatch_per_cycle,4
khella_du_r1,bench_retire_per_cycle,4
khella_du_r1,bench_rob_drain_retire_per_cycle,3.909
khella_du_r1,bench_tag_round_trip_cycles,13
khella_du_r1,bench_two_thread_dispatch_per_cycle,3.981
khella_du_r1,cell_area_um2,9156.5
khella_du_r1,core_area_um2,19493.9
khella_du_r1,die_area_um2,20729.1
khella_du_r1,excepted_endpoints,14306
khella_du_r1,exceptions,20
khella_du_r1,hold_slack_ns,0.006654
khella_du_r1,max_delays_ns,1.25
khella_du_r1,period_ns,1.25
khella_du_r1,power_mw,25.0016
khella_du_r1,setup_slack_ns,0.047323
khella_du_r1,synth_cells,56957
khella_du_r1,timed_endpoints,37146
khella_du_r1,wire_length_um,533628
khella_du_r2,bench_dispatch_per_cycle,4
khella_du_r2,bench_retire_per_cycle,4
khella_du_r2,bench_rob_drain_retire_per_cycle,3.909
khella_du_r2,bench_tag_round_trip_cycles,13
khella_du_r2,bench_two_thread_dispatch_per_cycle,3.981
khella_du_r2,cell_area_um2,9156.5
khella_du_r2,core_area_um2,19493.9
khella_du_r2,die_area_um2,20729.1
khella_du_r2,excepted_endpoints,14314
khella_du_r2,exceptions,20
khella_du_r2,hold_slack_ns,0.006692
khella_du_r2,max_delays_ns,1.25
khella_du_r2,period_ns,1.25
khella_du_r2,power_mw,25.0026
khella_du_r2,setup_slack_ns,0.047045
khella_du_r2,synth_cells,56959
khella_du_r2,timed_endpoints,37154
khella_du_r2,wire_length_um,534505
khella_du_tall,bench_dispatch_per_cycle,4
khella_du_tall,bench_retire_per_cycle,4
khella_du_tall,bench_rob_drain_retire_per_cycle,3.909
khella_du_tall,bench_tag_round_trip_cycles,13
khella_du_tall,bench_two_thread_dispatch_per_cycle,3.981
khella_du_tall,cell_area_um2,9148.86
khella_du_tall,core_area_um2,19493.9
khella_du_tall,die_area_um2,20729.1
khella_du_tall,excepted_endpoints,14314
khella_du_tall,exceptions,20
khella_du_tall,hold_slack_ns,0.010812
khella_du_tall,max_delays_ns,1.25
khella_du_tall,period_ns,1.25
khella_du_tall,power_mw,25.1784
khella_du_tall,setup_slack_ns,0.049378
khella_du_tall,synth_cells,56959
khella_du_tall,timed_endpoints,37166
khella_du_tall,wire_length_um,545148
