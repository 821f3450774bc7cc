# Khella-DU 900 MHz grade: revision 2's function hardened anew with the core clock at 1.111 ns
# (the limits are the specification's)
include = ["signoff/khella_du_g900.limits.toml", "signoff/khella_du.common.toml", "signoff/khella_du.feed.toml"]
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/g900/synth/khella_du.v"
def = "build/g900/6_final.def"
gds = "build/g900/6_final.gds"

# A drop-in for the 800 MHz block: ports, pins, pin order and outline as in its final database
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade replaces the 800 MHz block in the same place of the chip"

# Modes
# The constraints are those of the 800 MHz block with the core clock's period from CLK_PERIOD_PS,
# and the port budgets and wire bounds as shares of it.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

# Goals of the grade: the banks' fixed 12.2 mW, the cells' 13.25 mW of run r25 scaled by
# 900/800 and 2% for the leakage of faster cells, so 27.6 mW; cell area 5% over the base of
# release 1.3 (9,189.4 um2), so 9,650 um2
[[goal]]
figure = "power_mw"
max = 27.6

[[goal]]
figure = "cell_area_um2"
max = 9650

# Hand-off views of the grade, committed by make g900-views-update
[[rebuilt]]
committed = "views/g900/khella_du.lef"
built = "build/g900/views/khella_du.lef"

[[rebuilt]]
committed = "views/g900/khella_du_ss_aged.lib"
built = "build/g900/views/khella_du_ss_aged.lib"

# Power on the workload at the grade's period; the bench takes the core clock's period in ns
[power]
workload = "test=workload +period_ns=1.111"
