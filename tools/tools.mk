# Command lines of the synthesis and layout tools

# Synthesis: tools/synth.tcl reads its files and settings from the environment
# High effort builds at medium as well and keeps the better netlist. Here it gave 6% fewer cells
# for about a minute more, and max effort gained nothing over it.
SYNTH_EFFORT ?= high
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl -stages $(SYNTH_DIR)/stages

# Layout: one stage script a run, which loads the last stage's database
PNR_RUN = laypnr -exit
# Scripts in the layout tool's own commands, which the stages source where they offer a hook
PNR_HOOKS ?= $(wildcard tools/hooks/*.tcl)
export PNR_HOOKS

# Four-state simulation for the project's own checks (scripts/scan_shift_sim, scripts/xcheck,
# scripts/gate_check).
# Each is a command template: the scripts fill in {top}, {files} (a file list) and {options}
# (plusargs only). It compiles and runs at once in the folder it is called from, and exits
# nonzero on $error or a failed assertion.
SIM_FOUR_STATE = poppy sim --threads 4 --top {top} -f {files} {options}
# Gate-level netlists from X, with the cell models' specify paths and timing checks off
SIM_FOUR_STATE_NETLIST = poppy sim --threads 4 -nospecify --top {top} -f {files} {options}
# RTL runs behind the reset values of the scan capture check. Each dumps every register,
# arrays included, into the VCD file that the testbench opens, from one start state of the
# registers of {design}: unknown, all zero, all one, or random in two states from {seed}.
SIM_START_UNKNOWN = poppy sim --threads 4 --top {top} -f {files} +vcd_arrays {options}
SIM_TWO_STATE = poppy sim --threads 4 --two-state-module {design} --top {top} -f {files} +vcd_arrays {options}
SIM_START_ZERO = $(SIM_TWO_STATE) --two-state=0
SIM_START_ONE = $(SIM_TWO_STATE) --two-state=1
SIM_START_RANDOM = $(SIM_TWO_STATE) --two-state=random:{seed}

# Versions, for the README
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version

include tools/equiv.mk
