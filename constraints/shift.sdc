# Khella-DU scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Shift mode: every scan flop takes its scan input and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test-only muxes select the test path.
set_case_analysis 1 [get_ports scan_mode]

# Neighbouring partitions
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Grade
source [file join [file dirname [info script]] grade.tcl]

# Fanout
# The kit's x1 cells are characterized up to 46 fF of load, and a load pin with its share of a
# local wire comes to about 1.5 fF, so one x1 driver covers about 30 loads inside its tables.
# Data nets are held to 32 loads. Clock leaves are clustered at 20 by the tree builder.
set_max_fanout 32 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival cfg_clk]

proc port_budget {clock_words ports delay} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$clock_words -max $delay $inputs
        set_input_delay {*}$clock_words -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock_words -max $delay $outputs
        set_output_delay {*}$clock_words -min 0 $outputs
    }
}

# Core-clock ports and chains 0 to 14
port_budget $core_clock {dec_* fetch_* ren_* iq_* cmp_* ret_* evt_* scan_en scan_mode} 4000
port_budget $core_clock {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} 4000
port_budget $core_clock {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]} 4000

# Register port and chain 15
port_budget $port_clock {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* scan_in[15] scan_out[15]} 4000

# Core period, for the bounds below: 1250 ps, or CLK_PERIOD_PS where a grade sets it
set core_period 1250
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
    set core_period $::env(CLK_PERIOD_PS)
}

# Resets
# rst_n and cfg_rst_n reach the asynchronous clears of their reset synchronizers, which scan
# leaves off the chains. In scan_mode the synchronizers pass each port straight on, and it reaches
# the synchronous resets of the registers that its reset clears, and the enables of their clock
# gates: rst_n those of the core on clk and the register port's link registers on cfg_clk,
# cfg_rst_n the register port's handshake registers. It reaches no register that its reset leaves
# alone. The tester changes them only between shift and capture, so their wires keep the
# functional bound of one core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to clk, so it has no hold relation to any edge.
set_false_path -hold -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n is asynchronous to cfg_clk, so it has no hold relation to any edge.
set_false_path -hold -from [get_ports cfg_rst_n]

# Register port crossing
# The two shift clocks are as unrelated as the functional ones, and the crossing wires are the
# same, so they keep the functional bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Acknowledge and read data back to cfg_clk, bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The two clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
