# Khella-DU revision 1: the fetch-policy ECO on the routed base (the limits are the specification's)
include = ["signoff/khella_du.limits.toml", "signoff/khella_du.common.toml", "signoff/khella_du.feed.toml", "signoff/khella_du.800.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/khella_du.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# Against the routed base
# The ECO adds logic, so the netlist and the logic are compared with the patched RTL by equiv
# and rtl, not here, and its wires are new, so the base layers are left out as well. Fill is
# cleared around each new cell and placed again; the placement item does not count fill.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg_regs.gen_thread*.no_demote_q*", "u_cfg_regs.gen_thread*.no_l2_hold_q*", "u_cfg_port.core_read_data*12*_DFF_P__*"]
reason = "the eight new flops join the clock leaves of their threads' enable bits; the tie cell that held core_read_data bit 12 at 0 gives way to the ID decode"

# Targets of the ECO, from the specification's estimate
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 70

# Hand-off views of revision 1, committed by make eco-views-update
[[rebuilt]]
committed = "views/r1/khella_du.lef"
built = "build/eco/views/khella_du.lef"

[[rebuilt]]
committed = "views/r1/khella_du_ss_aged.lib"
built = "build/eco/views/khella_du_ss_aged.lib"
