# Khella-DU revision 2: no_l2_flush from spare cells, a metal-only ECO on revision 1's routed
# database (the limits are the specification's)
include = ["signoff/khella_du.limits.toml", "signoff/khella_du.common.toml", "signoff/khella_du.feed.toml", "signoff/khella_du.800.toml"]
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/synth/khella_du.v"
def = "build/eco2/6_final.def"
gds = "build/eco2/6_final.gds"

# Against revision 1's routed database: only metal and vias change, so every cell, fill included,
# stays in its place, and the tree and its sinks are untouched. The logic changes, so the netlist
# and the logic are compared with the RTL of both patches by equiv and rtl instead.
[frozen]
start = "build/eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Targets of the ECO, from the specification's estimate
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Hand-off views of revision 2, committed by make eco2-views-update
[[rebuilt]]
committed = "views/r2/khella_du.lef"
built = "build/eco2/views/khella_du.lef"

[[rebuilt]]
committed = "views/r2/khella_du_ss_aged.lib"
built = "build/eco2/views/khella_du_ss_aged.lib"
