# Project checks beyond sign-off: scan shift, unknowns after reset, the logic that a reset's
# asynchronous assertion reaches, retire's pick clock, the clock tree and cell mix

CHECKS := build/checks
CHECK_LIMITS ?= scripts/checks.limits
CHECK_TIMEOUT ?= 1800

# Layouts: the last stage that exists, from detailed placement on, fixed for the whole run
LAYOUT_STAGES := $(wildcard $(BUILD)/3_4_detail.def $(BUILD)/4_*.def $(BUILD)/5_*.def $(BUILD)/6_*.def)
ifndef SCAN_DEF
SCAN_DEF := $(or $(lastword $(LAYOUT_STAGES)),$(BUILD)/3_4_detail.def)
endif
ifndef CLOCK_DEF
CLOCK_DEF := $(lastword $(filter-out $(BUILD)/3_%,$(LAYOUT_STAGES)))
endif
ifndef CELL_DEF
CELL_DEF := $(SCAN_DEF)
endif

# Output of one check into its log, shown and kept, with the script's own status
run_check = mkdir -p $(CHECKS); { $(2); } > $(CHECKS)/$(1).log 2>&1; status=$$?; \
    cat $(CHECKS)/$(1).log; exit $$status

.PHONY: checks scan-sim xcheck xcheck-netlist reset-reach gate-check clock-report cell-report checks-bad-inputs
checks: scan-sim xcheck xcheck-netlist reset-reach gate-check clock-report cell-report

# The scan check simulates the netlist, and the RTL for the reset values of its capture
SCAN_SIM_ENV = SIM_FOUR_STATE_NETLIST='$(SIM_FOUR_STATE_NETLIST)' SIM_START_UNKNOWN='$(SIM_START_UNKNOWN)' \
    SIM_START_ZERO='$(SIM_START_ZERO)' SIM_START_ONE='$(SIM_START_ONE)' SIM_START_RANDOM='$(SIM_START_RANDOM)'

scan-sim: $(SCAN_DEF)
	@$(call run_check,scan_shift_sim,$(SCAN_SIM_ENV) scripts/scan_shift_sim $(SCAN_DEF) \
	    --work $(CHECKS)/scan_shift_sim)

xcheck:
	@$(call run_check,xcheck_rtl,SIM_FOUR_STATE='$(SIM_FOUR_STATE)' scripts/xcheck --work $(CHECKS)/xcheck_rtl)

xcheck-netlist: $(SYNTH_DIR)/$(TOP).v
	@$(call run_check,xcheck_netlist,SIM_FOUR_STATE_NETLIST='$(SIM_FOUR_STATE_NETLIST)' \
	    scripts/xcheck --netlist $(SYNTH_DIR)/$(TOP).v --work $(CHECKS)/xcheck_netlist)

# Functional mode, so scan_mode and scan_en are held at 0
reset-reach: $(SYNTH_DIR)/$(TOP).v $(MACRO_LIBS)
	@$(call run_check,reset_reach,scripts/reset_reach $(SYNTH_DIR)/$(TOP).v $(SYNTH_LIBS) $(MACRO_LIBS))

# RTL only, since the check binds into retire by its internal names. DESIGN_FILE picks an ECO's copy.
gate-check:
	@$(call run_check,gate_check,SIM_FOUR_STATE='$(SIM_FOUR_STATE)' scripts/gate_check --work $(CHECKS)/gate_check)

# Needs a layout with a clock tree; the clock layers are judged only once it is routed
clock-report:
	@test -n "$(CLOCK_DEF)" || { echo "CHECK insertion_delay_ps none: no layout with a clock tree in $(BUILD) FAIL"; exit 1; }
	@$(call run_check,clock_report,CLOCK_LAYOUT=$(CLOCK_DEF) CLOCK_LIMITS=$(CHECK_LIMITS) \
	    CLOCK_WORK=$(CHECKS)/clock_report timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads 4 \
	    scripts/clock_report.tcl)

# The count at synthesis sets PREGS; the SLVT share is judged on the netlist and on the layout
cell-report: $(SYNTH_DIR)/$(TOP).v $(CELL_DEF)
	@$(call run_check,cell_report_netlist,scripts/cell_report $(SYNTH_DIR)/$(TOP).v --limits $(CHECK_LIMITS))
	@$(call run_check,cell_report_layout,scripts/cell_report $(CELL_DEF) --netlist $(SYNTH_DIR)/$(TOP).v \
	    --limits $(CHECK_LIMITS))

# Each check on its own bad input from tests/cases, where it must fail
BAD_CASES := tests/cases
# A netlist copy whose core reset no longer reaches the registers in scan mode. If the copy
# cannot be made, the case exits 0, so that it shows as passed and the target fails.
SCAN_BYPASS_CUT = { SCAN_INPUT=$(SCAN_DEF) SCAN_NETLIST=$(CHECKS)/bad/scan_reset.v openroad -exit -no_init \
    -threads 4 $(BAD_CASES)/scan_shift_sim/cut_reset_bypass.tcl || exit 0; }
checks-bad-inputs: $(SCAN_DEF) $(BUILD)/2_4_scan.def $(MACRO_LIBS)
	@mkdir -p $(CHECKS)/bad
	@for case in \
	    "scan_cut|$(SCAN_SIM_ENV) scripts/scan_shift_sim $(SCAN_DEF) --patch $(BAD_CASES)/scan_shift_sim/cut_chain.patch --work $(CHECKS)/bad/scan_cut" \
	    "scan_swap|$(SCAN_SIM_ENV) scripts/scan_shift_sim $(SCAN_DEF) --patch $(BAD_CASES)/scan_shift_sim/swapped_flops.patch --work $(CHECKS)/bad/scan_swap" \
	    "scan_reset|$(SCAN_BYPASS_CUT) && $(SCAN_SIM_ENV) scripts/scan_shift_sim $(CHECKS)/bad/scan_reset.v --work $(CHECKS)/bad/scan_reset" \
	    "xcheck_unreset|SIM_FOUR_STATE='$(SIM_FOUR_STATE)' scripts/xcheck --variant $(BAD_CASES)/xcheck/kdu_reset_sync.sv --work $(CHECKS)/bad/xcheck" \
	    "gate_mutant92|SIM_FOUR_STATE='$(SIM_FOUR_STATE)' scripts/gate_check --variant $(BAD_CASES)/gate_check/kdu_retire.sv --work $(CHECKS)/bad/gate_check" \
	    "clock_trunk|CLOCK_LAYOUT=$(BAD_CASES)/clock_report/trunk_on_m3.def CLOCK_SDC=$(BAD_CASES)/clock_report/trunk_on_m3.sdc CLOCK_WORK=$(CHECKS)/bad/clock_trunk openroad -exit -no_init -threads 4 scripts/clock_report.tcl" \
	    "clock_limits|CLOCK_LIMITS=$(BAD_CASES)/clock_report/tight.limits CLOCK_LAYOUT=$(BAD_CASES)/clock_report/trunk_on_m3.def CLOCK_SDC=$(BAD_CASES)/clock_report/trunk_on_m3.sdc CLOCK_WORK=$(CHECKS)/bad/clock_limits openroad -exit -no_init -threads 4 scripts/clock_report.tcl" \
	    "clock_slew|CLOCK_LIMITS=$(BAD_CASES)/clock_report/tight.limits CLOCK_LAYOUT=$(BAD_CASES)/clock_report/trunk_on_m3.def CLOCK_SDC=$(BAD_CASES)/clock_report/trunk_on_m3.sdc CLOCK_WORK=$(CHECKS)/bad/clock_slew openroad -exit -no_init -threads 4 scripts/clock_report.tcl | tee $(CHECKS)/bad/clock_slew.txt; grep -q '^CHECK clock_slew_ps .* FAIL' $(CHECKS)/bad/clock_slew.txt || exit 0; exit 1" \
	    "reset_reach_core_up|scripts/reset_reach $(BAD_CASES)/reset_reach/core_up_into_ack.v $(SYNTH_LIBS) | tee $(CHECKS)/bad/reset_reach.txt; grep -q '^FAIL u_ack_reg .*D not constant' $(CHECKS)/bad/reset_reach.txt || exit 0; exit 1" \
	    "cell_slvt|scripts/cell_report $(BAD_CASES)/cell_report/slvt_heavy.v --limits $(CHECK_LIMITS)" \
	    "cell_hold|scripts/cell_report $(BAD_CASES)/cell_report/hold_heavy.def --limits $(BAD_CASES)/cell_report/few_hold.limits" \
	    "floorplan_spares|scripts/check_floorplan $(BAD_CASES)/check_floorplan/spares_layout.def --spares $(BAD_CASES)/check_floorplan/spares_reference.def" \
	    "floorplan_fourth_reach|scripts/check_floorplan $(BAD_CASES)/check_floorplan/three_groups.def --spares $(BAD_CASES)/check_floorplan/three_groups.def" \
	    "floorplan_pin_pitch|scripts/check_floorplan $(BAD_CASES)/check_floorplan/close_pins.def" \
	    "floorplan_outline|FLOW_OUTLINE=tall scripts/check_floorplan $(SCAN_DEF) --floorplan $(BUILD)/2_4_scan.def" \
	    "abstract_pins|tclsh flow/abstract_check.tcl $(BAD_CASES)/abstract_check/wrong_edges.lef" \
	    "sdc_grade|tclsh flow/sdc_grade_check.tcl $(BAD_CASES)/sdc_grade/khella_du.func.ff.sdc" \
	    "model_arcs|tclsh $(BAD_CASES)/model_compare/unaged_arc.tcl $(BUILD)/views/$(TOP)_ss_aged.lib $(CHECKS)/bad/unaged_arc.lib || exit 0; MODEL_LIB=$(CHECKS)/bad/unaged_arc.lib MODEL_REPORT=$(CHECKS)/bad/unaged_arc.compare.txt $(PNR_RUN) flow/model_compare.tcl"; do \
	    name=$${case%%|*}; \
	    if sh -c "$${case#*|}" > $(CHECKS)/bad/$$name.log 2>&1; then \
	        echo "$$name: passed on a bad input"; failed=1; \
	    else \
	        echo "$$name: failed as it must"; grep -E '^(CHECK|FAIL)' $(CHECKS)/bad/$$name.log | sed 's/^/    /'; \
	    fi; \
	done; exit $${failed:-0}
