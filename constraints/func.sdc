# Khella-DU functional mode (ps, fF)

# Clocks
# The core clock's period is 1250 ps at 800 MHz. A grade sets CLK_PERIOD_PS in the environment
# (the sign-off mode's variables, the make rules of its build). The port budgets below are shares
# of the period in thousandths, rounded up to 0.1 ps so that none is easier than its share; at
# 1250 ps they give exactly 500, 560, 625 and 680 ps.
set clk_period 1250
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Functional mode: scan flops take their data pins and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test-only muxes select the mission path.
set_case_analysis 0 [get_ports scan_mode]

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

# Decode and fetch steering (north)
port_budget $core_clock dec_* [expr {ceil(400 * $clk_period / 100.0) / 10.0}]
port_budget $core_clock fetch_* [expr {ceil(448 * $clk_period / 100.0) / 10.0}]

# Rename/map and issue-queue credits (east)
port_budget $core_clock ren_* [expr {ceil(500 * $clk_period / 100.0) / 10.0}]
port_budget $core_clock iq_* [expr {ceil(448 * $clk_period / 100.0) / 10.0}]

# Completion, retire and events (south)
port_budget $core_clock cmp_* [expr {ceil(544 * $clk_period / 100.0) / 10.0}]
port_budget $core_clock ret_* [expr {ceil(400 * $clk_period / 100.0) / 10.0}]
port_budget $core_clock evt_* [expr {ceil(500 * $clk_period / 100.0) / 10.0}]

# Register port and test (west)
port_budget $port_clock {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} 4000
port_budget $core_clock {scan_en scan_mode} [expr {ceil(400 * $clk_period / 100.0) / 10.0}]
port_budget $core_clock {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} [expr {ceil(400 * $clk_period / 100.0) / 10.0}]
port_budget $core_clock {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]} [expr {ceil(400 * $clk_period / 100.0) / 10.0}]
port_budget $port_clock {scan_in[15] scan_out[15]} 4000

# Resets
# rst_n reaches the asynchronous clears of its two reset synchronizers, u_core_reset_sync on clk
# and u_core_up_sync on cfg_clk. Through their clear-to-output arcs it reaches, as data, the
# synchronous resets of the registers that the core reset holds cleared for as long as it lasts,
# and the enables of their clock gates: every reset register of the core on clk, and the link
# registers of the register port on cfg_clk. It reaches no register that the core reset leaves
# alone. Its path through the test-mode bypass is cut here by scan_mode.
# Bound its wire to one core period and drop the hold check of an asynchronous edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to clk, so it has no hold relation to any edge.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n reaches the asynchronous clear of its reset synchronizer on cfg_clk and, through its
# clear-to-output arc, only the synchronous resets of the register port's handshake registers,
# which that reset holds cleared, and the enable of their read-data clock gate. Bounded like rst_n.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n is asynchronous to cfg_clk, so it has no hold relation to any edge.
set_false_path -hold -from [get_ports cfg_rst_n]

# Register port crossing
# The request enters clk through a two-flop synchronizer, and the address and data that it
# qualifies are held until the acknowledge. Bound these wires to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge returns through a synchronizer on cfg_clk, and the read data are held while it
# is high. Bound these wires to one core period as well.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The two clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
