# Khella-DU sign-off configuration (the implementation's part; the limits are the specification's)
include = ["signoff/khella_du.limits.toml", "signoff/khella_du.common.toml", "signoff/khella_du.feed.toml", "signoff/khella_du.800.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/khella_du.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Hand-off views, committed by make views-update and rebuilt by every run of the flow
[[rebuilt]]
committed = "views/khella_du.lef"
built = "build/flow/views/khella_du.lef"

[[rebuilt]]
committed = "views/khella_du_ss_aged.lib"
built = "build/flow/views/khella_du_ss_aged.lib"
