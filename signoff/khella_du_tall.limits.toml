# Khella-DU portrait derivative: the limits of the 800 MHz block, in an outline turned to stand
# about 1.3:1 in height over width at the same area

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2.0                  # static drop on each rail

[timing]
max_slew_ns = 0.150                # data nets; clock nets are held to 80 ps by the SDC

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ports: drive and load of the neighbouring partitions
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Ports in functional mode, by interface
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["ren_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["iq_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # the grid on M8 and M9

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

# Sustained throughput of the workload
[[goal]]
figure = "bench_dispatch_per_cycle"
min = 4.0

[[goal]]
figure = "bench_retire_per_cycle"
min = 4.0

# Outline: 126.90 x 163.35 um of die (width x height), the 800 MHz block's area at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20730
