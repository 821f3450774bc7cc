# Clock and ports of the small clock trunk case (ps, fF)

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk 500 [get_ports data_in]
set_output_delay -clock clk 500 [get_ports data_out]

source [file join [file dirname [info script]] ../../../constraints/grade.tcl]
