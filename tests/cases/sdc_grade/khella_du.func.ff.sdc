# The slow corner's grade under the fast corner's name, as a view written with both corners loaded carried it
create_clock -name clk -period 1250.0000 [get_ports {clk}]
create_clock -name cfg_clk -period 10000.0000 [get_ports {cfg_clk}]
set_timing_derate -early 0.9500
set_timing_derate -cell_delay -late 1.1235
set_timing_derate -net_delay -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1770 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_max_transition 150.0000 [current_design]
set_max_transition -clock_path 80.0000 [get_clocks {clk}]
set_max_transition -clock_path 80.0000 [get_clocks {cfg_clk}]
