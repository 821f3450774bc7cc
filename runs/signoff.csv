name,figure,value
khella_du,bench_dispatch_per_cycle,4
khella_du,bench_retire_per_cycle,4
khella_du,bench_rob_drain_retire_per_cycle,3.909
khella_du,bench_tag_round_trip_cycles,13
khella_du,bench_two_thread_dispatch_per_cycle,3.981
khella_du,cell_area_um2,9143.8
khella_du,core_area_um2,19493.9
khella_du,die_area_um2,20729.1
khella_du,excepted_endpoints,14290
khella_du,exceptions,20
khella_du,hold_slack_ns,0.009862
khella_du,max_delays_ns,1.25
khella_du,period_ns,1.25
khella_du,power_mw,25.0251
khella_du,setup_slack_ns,0.048347
khella_du,synth_cells,57228
khella_du,timed_endpoints,37112
khella_du,wire_length_um,533490
khella_du_g900,bench_dispatch_per_cycle,4
khella_du_g900,bench_retire_per_cycle,4
khella_du_g900,bench_rob_drain_retire_per_cycle,3.909
khella_du_g900,bench_tag_round_trip_cycles,13
khella_du_g900,bench_two_thread_dispatch_per_cycle,3.981
khella_du_g900,cell_area_um2,9179.31
khella_du_g900,core_area_um2,19493.9
khella_du_g900,die_area_um2,20729.1
khella_du_g900,excepted_endpoints,14314
khella_du_g900,exceptions,20
khella_du_g900,hold_slack_ns,0.011246
khella_du_g900,max_delays_ns,1.111
khella_du_g900,period_ns,1.111
khella_du_g900,power_mw,27.0044
khella_du_g900,setup_slack_ns,0.037338
khella_du_g900,synth_cells,56778
khella_du_g900,timed_endpoints,37166
khella_du_g900,wire_length_um,561242
khella_du_r1,bench_dispatch_per_cycle,4
khella_du_r1,bench_retire_per_cycle,4
khella_du_r1,bench_rob_drain_retire_per_cycle,3.909
khella_du_r1,bench_tag_round_trip_cycles,13
khella_du_r1,bench_two_thread_dispatch_per_cycle,3.981
khella_du_r1,cell_area_um2,9150.47
khella_du_r1,core_area_um2,19493.9
khella_du_r1,die_area_um2,20729.1
khella_du_r1,excepted_endpoints,14306
khella_du_r1,exceptions,20
khella_du_r1,hold_slack_ns,0.009862
khella_du_r1,max_delays_ns,1.25
khella_du_r1,period_ns,1.25
khella_du_r1,power_mw,25.026
khella_du_r1,setup_slack_ns,0.048347
khella_du_r1,synth_cells,56957
khella_du_r1,timed_endpoints,37146
khella_du_r1,wire_length_um,534093
khella_du_r2,bench_dispatch_per_cycle,4
khella_du_r2,bench_retire_per_cycle,4
khella_du_r2,bench_rob_drain_retire_per_cycle,3.909
khella_du_r2,bench_tag_round_trip_cycles,13
khella_du_r2,bench_two_thread_dispatch_per_cycle,3.981
khella_du_r2,cell_area_um2,9150.47
khella_du_r2,core_area_um2,19493.9
khella_du_r2,die_area_um2,20729.1
khella_du_r2,excepted_endpoints,14314
khella_du_r2,exceptions,20
khella_du_r2,hold_slack_ns,0.009862
khella_du_r2,max_delays_ns,1.25
khella_du_r2,period_ns,1.25
khella_du_r2,power_mw,25.0271
khella_du_r2,setup_slack_ns,0.048159
khella_du_r2,synth_cells,56959
khella_du_r2,timed_endpoints,37154
khella_du_r2,wire_length_um,534966
khella_du_tall,bench_dispatch_per_cycle,4
khella_du_tall,bench_retire_per_cycle,4
khella_du_tall,bench_rob_drain_retire_per_cycle,3.909
khella_du_tall,bench_tag_round_trip_cycles,13
khella_du_tall,bench_two_thread_dispatch_per_cycle,3.981
khella_du_tall,cell_area_um2,9144.15
khella_du_tall,core_area_um2,19493.9
khella_du_tall,die_area_um2,20729.1
khella_du_tall,excepted_endpoints,14314
khella_du_tall,exceptions,20
khella_du_tall,hold_slack_ns,0.010823
khella_du_tall,max_delays_ns,1.25
khella_du_tall,period_ns,1.25
khella_du_tall,power_mw,25.2396
khella_du_tall,setup_slack_ns,0.042808
khella_du_tall,synth_cells,56959
khella_du_tall,timed_endpoints,37166
khella_du_tall,wire_length_um,548389
