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
reason = "core reset port: it reaches the asynchronous clears of its synchronizers on clk and on cfg_clk and, through their outputs, only the synchronous resets of the registers that the core reset holds cleared (every reset register of the core, and the register port's link registers), so it asserts at once and is released through the synchronizers"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "register-port reset port: it reaches the asynchronous clear of its synchronizer on cfg_clk and, through its output, only the synchronous resets of the handshake registers that this reset holds cleared, so it asserts at once and is released through the synchronizer"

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

