# Khella-DU portrait derivative: revision 2's function at 800 MHz in the base's outline turned
# upright, 126.90 x 163.35 um (the limits are the specification's)
include = ["signoff/khella_du_tall.limits.toml", "signoff/khella_du.common.toml", "signoff/khella_du_tall.feed.toml"]
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/tall/synth/khella_du.v"
def = "build/tall/6_final.def"
gds = "build/tall/6_final.gds"

# The same ports as the 800 MHz block. Pins, pin order and outline are the derivative's own,
# because it goes into an upright slot of another core, which takes its own abstract.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports"]
reason = "the derivative keeps the 800 MHz block's ports, clocks and timing budgets in an upright outline with its own pin positions"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Goals of the derivative, from the base of release 1.3.1 (run r31): power 25.449 mW and 2% for
# the longer wires between the edges, so 25.96 mW; cell area 9,189.4 um2 and 2%, so 9,373 um2
[[goal]]
figure = "power_mw"
max = 25.96

[[goal]]
figure = "cell_area_um2"
max = 9373

# Hand-off views of the derivative, committed by make tall-views-update
[[rebuilt]]
committed = "views/tall/khella_du.lef"
built = "build/tall/views/khella_du.lef"

[[rebuilt]]
committed = "views/tall/khella_du_ss_aged.lib"
built = "build/tall/views/khella_du_ss_aged.lib"
