# Command lines of the synthesis and layout tools

# Synthesis: tools/synth.tcl reads its files and settings from the environment
SYNTH_EFFORT ?= medium
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl

# Layout: one stage script a run, which loads the last stage's database
PNR_RUN = laypnr -exit

# Versions, for the README
tool-versions:
	@gatesyn --version
	@laypnr -version
