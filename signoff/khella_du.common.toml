# Khella-DU sign-off settings shared by every configuration: banks, scan, power feed, crossings

# Data nets are held to 32 loads by the mode SDCs; the reason stands there.
[timing]
max_fanout = 32

# SRAM banks
# The Liberty is the build's copy of the kit's view without its power tables, so each bank counts
# only its fixed 1.5 mW. The model is our own, since the kit's has other ports.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "build/flow/views/fakeregfile_64x64.lib", typical = "build/flow/views/fakeregfile_64x64.lib", fast = "build/flow/views/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, stitched by location after global placement and ordered again by clock leaf after the tree"

# Power feed
# Bumps of the core's grid at a 50 um pitch for each rail, VDD and VSS staggered by half a pitch;
# each bump feeds the M9 straps of its rail that lie wholly or partly under its 16 um pad, at the
# pad's middle and both ends. Written by flow/power_grid.tcl for the outline in use
# (build/flow/power_sources.toml) and copied here.
[power]
sources.VDD = [["M9", 117.000, 117.000], ["M9", 117.000, 124.649], ["M9", 117.000, 17.000], ["M9", 117.000, 25.000], ["M9", 117.000, 33.000], ["M9", 117.000, 67.000], ["M9", 117.000, 75.000], ["M9", 117.000, 83.000], ["M9", 122.600, 117.000], ["M9", 122.600, 124.649], ["M9", 122.600, 17.000], ["M9", 122.600, 25.000], ["M9", 122.600, 33.000], ["M9", 122.600, 67.000], ["M9", 122.600, 75.000], ["M9", 122.600, 83.000], ["M9", 128.200, 117.000], ["M9", 128.200, 124.649], ["M9", 128.200, 17.000], ["M9", 128.200, 25.000], ["M9", 128.200, 33.000], ["M9", 128.200, 67.000], ["M9", 128.200, 75.000], ["M9", 128.200, 83.000], ["M9", 21.800, 117.000], ["M9", 21.800, 124.649], ["M9", 21.800, 17.000], ["M9", 21.800, 25.000], ["M9", 21.800, 33.000], ["M9", 21.800, 67.000], ["M9", 21.800, 75.000], ["M9", 21.800, 83.000], ["M9", 27.400, 117.000], ["M9", 27.400, 124.649], ["M9", 27.400, 17.000], ["M9", 27.400, 25.000], ["M9", 27.400, 33.000], ["M9", 27.400, 67.000], ["M9", 27.400, 75.000], ["M9", 27.400, 83.000], ["M9", 33.000, 117.000], ["M9", 33.000, 124.649], ["M9", 33.000, 17.000], ["M9", 33.000, 25.000], ["M9", 33.000, 33.000], ["M9", 33.000, 67.000], ["M9", 33.000, 75.000], ["M9", 33.000, 83.000], ["M9", 66.600, 117.000], ["M9", 66.600, 124.649], ["M9", 66.600, 17.000], ["M9", 66.600, 25.000], ["M9", 66.600, 33.000], ["M9", 66.600, 67.000], ["M9", 66.600, 75.000], ["M9", 66.600, 83.000], ["M9", 72.200, 117.000], ["M9", 72.200, 124.649], ["M9", 72.200, 17.000], ["M9", 72.200, 25.000], ["M9", 72.200, 33.000], ["M9", 72.200, 67.000], ["M9", 72.200, 75.000], ["M9", 72.200, 83.000], ["M9", 77.800, 117.000], ["M9", 77.800, 124.649], ["M9", 77.800, 17.000], ["M9", 77.800, 25.000], ["M9", 77.800, 33.000], ["M9", 77.800, 67.000], ["M9", 77.800, 75.000], ["M9", 77.800, 83.000], ["M9", 83.400, 117.000], ["M9", 83.400, 124.649], ["M9", 83.400, 17.000], ["M9", 83.400, 25.000], ["M9", 83.400, 33.000], ["M9", 83.400, 67.000], ["M9", 83.400, 75.000], ["M9", 83.400, 83.000]]
sources.VSS = [["M9", 103.000, 100.000], ["M9", 103.000, 108.000], ["M9", 103.000, 2.220], ["M9", 103.000, 42.000], ["M9", 103.000, 50.000], ["M9", 103.000, 58.000], ["M9", 103.000, 8.000], ["M9", 103.000, 92.000], ["M9", 108.600, 100.000], ["M9", 108.600, 108.000], ["M9", 108.600, 2.251], ["M9", 108.600, 42.000], ["M9", 108.600, 50.000], ["M9", 108.600, 58.000], ["M9", 108.600, 8.000], ["M9", 108.600, 92.000], ["M9", 142.200, 100.000], ["M9", 142.200, 108.000], ["M9", 142.200, 2.220], ["M9", 142.200, 42.000], ["M9", 142.200, 50.000], ["M9", 142.200, 58.000], ["M9", 142.200, 8.000], ["M9", 142.200, 92.000], ["M9", 147.800, 100.000], ["M9", 147.800, 108.000], ["M9", 147.800, 2.220], ["M9", 147.800, 42.000], ["M9", 147.800, 50.000], ["M9", 147.800, 58.000], ["M9", 147.800, 8.000], ["M9", 147.800, 92.000], ["M9", 153.400, 100.000], ["M9", 153.400, 108.000], ["M9", 153.400, 2.220], ["M9", 153.400, 42.000], ["M9", 153.400, 50.000], ["M9", 153.400, 58.000], ["M9", 153.400, 8.000], ["M9", 153.400, 92.000], ["M9", 2.200, 100.000], ["M9", 2.200, 108.000], ["M9", 2.200, 2.220], ["M9", 2.200, 42.000], ["M9", 2.200, 50.000], ["M9", 2.200, 58.000], ["M9", 2.200, 8.000], ["M9", 2.200, 92.000], ["M9", 41.400, 100.000], ["M9", 41.400, 108.000], ["M9", 41.400, 2.251], ["M9", 41.400, 42.000], ["M9", 41.400, 50.000], ["M9", 41.400, 58.000], ["M9", 41.400, 8.000], ["M9", 41.400, 92.000], ["M9", 47.000, 100.000], ["M9", 47.000, 108.000], ["M9", 47.000, 2.220], ["M9", 47.000, 42.000], ["M9", 47.000, 50.000], ["M9", 47.000, 58.000], ["M9", 47.000, 8.000], ["M9", 47.000, 92.000], ["M9", 52.600, 100.000], ["M9", 52.600, 108.000], ["M9", 52.600, 2.220], ["M9", 52.600, 42.000], ["M9", 52.600, 50.000], ["M9", 52.600, 58.000], ["M9", 52.600, 8.000], ["M9", 52.600, 92.000], ["M9", 58.200, 100.000], ["M9", 58.200, 108.000], ["M9", 58.200, 2.251], ["M9", 58.200, 42.000], ["M9", 58.200, 50.000], ["M9", 58.200, 58.000], ["M9", 58.200, 8.000], ["M9", 58.200, 92.000], ["M9", 7.800, 100.000], ["M9", 7.800, 108.000], ["M9", 7.800, 2.220], ["M9", 7.800, 42.000], ["M9", 7.800, 50.000], ["M9", 7.800, 58.000], ["M9", 7.800, 8.000], ["M9", 7.800, 92.000], ["M9", 91.800, 100.000], ["M9", 91.800, 108.000], ["M9", 91.800, 2.251], ["M9", 91.800, 42.000], ["M9", 91.800, 50.000], ["M9", 91.800, 58.000], ["M9", 91.800, 8.000], ["M9", 91.800, 92.000], ["M9", 97.400, 100.000], ["M9", 97.400, 108.000], ["M9", 97.400, 2.220], ["M9", 97.400, 42.000], ["M9", 97.400, 50.000], ["M9", 97.400, 58.000], ["M9", 97.400, 8.000], ["M9", 97.400, 92.000]]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_cfg_port.answer_level"]
reason = "the four-phase request and answer levels, each through a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_address", "u_cfg_port.held_data"]
reason = "held on cfg_clk from before the request rises until the answer returns; the core captures them only once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_read_data"]
reason = "held in the core from before the answer rises until the request falls; cfg_rdata takes it only once the synchronized answer is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset port, asserted at once and released through its own synchronizers on clk and on cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "register-port reset port, asserted at once and released through its synchronizer on cfg_clk"

# In scan_mode each synchronizer passes its reset port straight to the registers it resets, so
# the tester drives every synchronous reset directly and holds it steady through shift.
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test-mode reset bypass, in which the tester drives both reset ports, holds them steady through shift and changes them only between shift and capture"

# Inputs without a load
[[allow]]
what = "unread_input"
names = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register field of the map uses these bits of the write data; they are ignored as the interface specification states"

