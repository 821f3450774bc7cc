name,figure,value
khella_du,bench_dispatch_per_cycle,4
khella_du,bench_retire_per_cycle,4
khella_du,bench_rob_drain_retire_per_cycle,3.909
khella_du,bench_tag_round_trip_cycles,13
khella_du,bench_two_thread_dispatch_per_cycle,3.981
khella_du,cell_area_um2,9189.42
khella_du,core_area_um2,19493.9
khella_du,die_area_um2,20729.1
khella_du,excepted_endpoints,14364
khella_du,exceptions,20
khella_du,hold_slack_ns,0.01085
khella_du,max_delays_ns,1.25
khella_du,period_ns,1.25
khella_du,power_mw,25.4491
khella_du,setup_slack_ns,0.043662
khella_du,synth_cells,56888
khella_du,timed_endpoints,37122
khella_du,wire_length_um,546562
khella_du_g900,bench_dispatch_per_cycle,4
khella_du_g900,bench_retire_per_cycle,4
khella_du_g900,bench_rob_drain_retire_per_cycle,3.909
khella_du_g900,bench_tag_round_trip_cycles,13
khella_du_g900,bench_two_thread_dispatch_per_cycle,3.981
khella_du_g900,cell_area_um2,9144.15
khella_du_g900,core_area_um2,19493.9
khella_du_g900,die_area_um2,20729.1
khella_du_g900,excepted_endpoints,14388
khella_du_g900,exceptions,20
khella_du_g900,hold_slack_ns,0.010537
khella_du_g900,max_delays_ns,1.111
khella_du_g900,period_ns,1.111
khella_du_g900,power_mw,27.0845
khella_du_g900,setup_slack_ns,0.037506
khella_du_g900,synth_cells,56534
khella_du_g900,timed_endpoints,37166
khella_du_g900,wire_length_um,560254
khella_du_r1,bench_dispatch_per_cycle,4
khella_du_r1,bench_retire_per_cycle,4
khella_du_r1,bench_rob_drain_retire_per_cycle,3.909
khella_du_r1,bench_tag_round_trip_cycles,13
khella_du_r1,bench_two_thread_dispatch_per_cycle,3.981
khella_du_r1,cell_area_um2,9195.11
khella_du_r1,core_area_um2,19493.9
khella_du_r1,die_area_um2,20729.1
khella_du_r1,excepted_endpoints,14380
khella_du_r1,exceptions,20
khella_du_r1,hold_slack_ns,0.01085
khella_du_r1,max_delays_ns,1.25
khella_du_r1,period_ns,1.25
khella_du_r1,power_mw,25.4499
khella_du_r1,setup_slack_ns,0.043988
khella_du_r1,synth_cells,56586
khella_du_r1,timed_endpoints,37156
khella_du_r1,wire_length_um,547305
khella_du_r2,bench_dispatch_per_cycle,4
khella_du_r2,bench_retire_per_cycle,4
khella_du_r2,bench_rob_drain_retire_per_cycle,3.909
khella_du_r2,bench_tag_round_trip_cycles,13
khella_du_r2,bench_two_thread_dispatch_per_cycle,3.981
khella_du_r2,cell_area_um2,9195.11
khella_du_r2,core_area_um2,19493.9
khella_du_r2,die_area_um2,20729.1
khella_du_r2,excepted_endpoints,14388
khella_du_r2,exceptions,20
khella_du_r2,hold_slack_ns,0.011535
khella_du_r2,max_delays_ns,1.25
khella_du_r2,period_ns,1.25
khella_du_r2,power_mw,25.4506
khella_du_r2,setup_slack_ns,0.043988
khella_du_r2,synth_cells,56966
khella_du_r2,timed_endpoints,37164
khella_du_r2,wire_length_um,548151
khella_du_tall,bench_dispatch_per_cycle,4
khella_du_tall,bench_retire_per_cycle,4
khella_du_tall,bench_rob_drain_retire_per_cycle,3.909
khella_du_tall,bench_tag_round_trip_cycles,13
khella_du_tall,bench_two_thread_dispatch_per_cycle,3.981
khella_du_tall,cell_area_um2,9064.5
khella_du_tall,core_area_um2,19493.9
khella_du_tall,die_area_um2,20729.1
khella_du_tall,excepted_endpoints,14388
khella_du_tall,exceptions,20
khella_du_tall,hold_slack_ns,0.010591
khella_du_tall,max_delays_ns,1.25
khella_du_tall,period_ns,1.25
khella_du_tall,power_mw,24.8408
khella_du_tall,setup_slack_ns,0.047789
khella_du_tall,synth_cells,56966
khella_du_tall,timed_endpoints,37172
khella_du_tall,wire_length_um,516699
