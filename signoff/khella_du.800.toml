# Khella-DU at 800 MHz: the modes and the cost goals of the base and its revisions

# Cost goals of release 1.2, against release 1.0.1's 26.6 mW and 9,281.0 um2 of cells (run r16):
# power at most 25.3 mW, and the cell area 7% lower, 9,281.0 x 0.93 = 8,631.3 um2
[[goal]]
figure = "power_mw"
max = 25.3

[[goal]]
figure = "cell_area_um2"
max = 8631.3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
