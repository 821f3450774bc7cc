# Khella-DU sign-off configuration (the implementation's part; the limits are the specification's)
include = "signoff/khella_du.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/khella_du.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
# each bump feeds the M9 strap segments under its 16 um pad. Written by flow/power_grid.tcl for
# the outline in use (build/flow/power_sources.toml) and copied here.
[power]
sources.VDD = [["M9", 120.116, 117.000], ["M9", 120.116, 124.649], ["M9", 120.116, 17.000], ["M9", 120.116, 25.000], ["M9", 120.116, 33.000], ["M9", 120.116, 67.000], ["M9", 120.116, 75.000], ["M9", 120.116, 83.000], ["M9", 125.556, 117.000], ["M9", 125.556, 124.649], ["M9", 125.556, 17.000], ["M9", 125.556, 25.000], ["M9", 125.556, 33.000], ["M9", 125.556, 67.000], ["M9", 125.556, 75.000], ["M9", 125.556, 83.000], ["M9", 130.996, 117.000], ["M9", 130.996, 124.649], ["M9", 130.996, 17.000], ["M9", 130.996, 25.000], ["M9", 130.996, 33.000], ["M9", 130.996, 67.000], ["M9", 130.996, 75.000], ["M9", 130.996, 83.000], ["M9", 22.196, 117.000], ["M9", 22.196, 124.649], ["M9", 22.196, 17.000], ["M9", 22.196, 25.000], ["M9", 22.196, 33.000], ["M9", 22.196, 67.000], ["M9", 22.196, 75.000], ["M9", 22.196, 83.000], ["M9", 27.636, 117.000], ["M9", 27.636, 124.649], ["M9", 27.636, 17.000], ["M9", 27.636, 25.000], ["M9", 27.636, 33.000], ["M9", 27.636, 67.000], ["M9", 27.636, 75.000], ["M9", 27.636, 83.000], ["M9", 71.156, 117.000], ["M9", 71.156, 124.649], ["M9", 71.156, 17.000], ["M9", 71.156, 25.000], ["M9", 71.156, 33.000], ["M9", 71.156, 67.000], ["M9", 71.156, 75.000], ["M9", 71.156, 83.000], ["M9", 76.596, 117.000], ["M9", 76.596, 124.649], ["M9", 76.596, 17.000], ["M9", 76.596, 25.000], ["M9", 76.596, 33.000], ["M9", 76.596, 67.000], ["M9", 76.596, 75.000], ["M9", 76.596, 83.000], ["M9", 82.036, 117.000], ["M9", 82.036, 124.649], ["M9", 82.036, 17.000], ["M9", 82.036, 25.000], ["M9", 82.036, 33.000], ["M9", 82.036, 67.000], ["M9", 82.036, 75.000], ["M9", 82.036, 83.000]]
sources.VSS = [["M9", 101.076, 100.000], ["M9", 101.076, 108.000], ["M9", 101.076, 2.251], ["M9", 101.076, 42.000], ["M9", 101.076, 50.000], ["M9", 101.076, 58.000], ["M9", 101.076, 8.000], ["M9", 101.076, 92.000], ["M9", 106.516, 100.000], ["M9", 106.516, 108.000], ["M9", 106.516, 2.251], ["M9", 106.516, 42.000], ["M9", 106.516, 50.000], ["M9", 106.516, 58.000], ["M9", 106.516, 8.000], ["M9", 106.516, 92.000], ["M9", 144.596, 100.000], ["M9", 144.596, 108.000], ["M9", 144.596, 2.220], ["M9", 144.596, 42.000], ["M9", 144.596, 50.000], ["M9", 144.596, 58.000], ["M9", 144.596, 8.000], ["M9", 144.596, 92.000], ["M9", 150.036, 100.000], ["M9", 150.036, 108.000], ["M9", 150.036, 2.220], ["M9", 150.036, 42.000], ["M9", 150.036, 50.000], ["M9", 150.036, 58.000], ["M9", 150.036, 8.000], ["M9", 150.036, 92.000], ["M9", 155.476, 100.000], ["M9", 155.476, 108.000], ["M9", 155.476, 2.220], ["M9", 155.476, 42.000], ["M9", 155.476, 50.000], ["M9", 155.476, 58.000], ["M9", 155.476, 8.000], ["M9", 155.476, 92.000], ["M9", 3.156, 100.000], ["M9", 3.156, 108.000], ["M9", 3.156, 2.220], ["M9", 3.156, 42.000], ["M9", 3.156, 50.000], ["M9", 3.156, 58.000], ["M9", 3.156, 8.000], ["M9", 3.156, 92.000], ["M9", 46.676, 100.000], ["M9", 46.676, 108.000], ["M9", 46.676, 2.220], ["M9", 46.676, 42.000], ["M9", 46.676, 50.000], ["M9", 46.676, 58.000], ["M9", 46.676, 8.000], ["M9", 46.676, 92.000], ["M9", 52.116, 100.000], ["M9", 52.116, 108.000], ["M9", 52.116, 2.220], ["M9", 52.116, 42.000], ["M9", 52.116, 50.000], ["M9", 52.116, 58.000], ["M9", 52.116, 8.000], ["M9", 52.116, 92.000], ["M9", 57.556, 100.000], ["M9", 57.556, 108.000], ["M9", 57.556, 2.251], ["M9", 57.556, 42.000], ["M9", 57.556, 50.000], ["M9", 57.556, 58.000], ["M9", 57.556, 8.000], ["M9", 57.556, 92.000], ["M9", 95.636, 100.000], ["M9", 95.636, 108.000], ["M9", 95.636, 2.220], ["M9", 95.636, 42.000], ["M9", 95.636, 50.000], ["M9", 95.636, 58.000], ["M9", 95.636, 8.000], ["M9", 95.636, 92.000]]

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
