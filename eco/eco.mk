# Revision 1 as an ECO on the base's routed database, under build/eco, and revision 2 as a
# metal-only ECO on revision 1's routed database, under build/eco2

ECO_BUILD := build/eco
ECO2_BUILD := build/eco2
ECO_BASE := build/flow
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/r1_fetch_policy.patch
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
BENCH := $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(" ".join(b["files"]))')

# A sub-make with BUILD set to the ECO's folder uses the Makefile's view rules alone.
ifeq ($(filter $(BUILD),$(ECO_BUILD) $(ECO2_BUILD)),)

.PHONY: eco-src eco-synth eco eco-views eco-views-update eco-checks

# Patched copy of the RTL and the testbench, with a design file that points at it
$(eval $(call inputs,eco_src,$(ECO_PATCH) design.json $(RTL) $(BENCH)))
eco-src: $(ECO_BUILD)/design.json
$(ECO_BUILD)/design.json: $(call stamp,eco_src)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design_json.py design.json $(ECO_SRC) > $@

# Synthesis of the patched RTL, the reference of the ECO's equivalence checks
ECO_SYNTH := $(ECO_BUILD)/synth/$(TOP).v
$(eval $(call inputs,eco_synth,tools/synth.tcl $(RTL) $(ECO_PATCH) constraints/func.sdc constraints/grade.tcl $(MACRO_LIBS),$(PREGS) $(SYNTH_EFFORT) $(DONT_USE)))
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): RTL := $(ECO_RTL)
$(ECO_SYNTH): SYNTH_DIR := $(ECO_BUILD)/synth
$(ECO_SYNTH): $(call stamp,eco_synth) $(ECO_BUILD)/design.json
	$(synth_recipe)

# The ECO on the base's final database. It stands in for the base's last repair and fill,
# so it writes 5_4_fill, and the base's own finish script makes 6_final from it.
$(eval $(call inputs,eco_layout,eco/r1_fetch_policy.tcl $(FLOW_COMMON) $(ECO_BASE)/6_final.def))
$(ECO_BUILD)/5_4_fill.odb $(ECO_BUILD)/5_4_fill.def &: $(call stamp,eco_layout) $(ECO_BASE)/6_final.def
	@mkdir -p $(ECO_BUILD)/logs
	@echo "stage eco 5_4_fill: eco/r1_fetch_policy.tcl"
	FLOW_BUILD=$(ECO_BUILD) BASE_BUILD=$(ECO_BASE) $(PNR_RUN) eco/r1_fetch_policy.tcl > $(ECO_BUILD)/logs/5_4_fill.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/5_4_fill.log; exit 1; }

$(eval $(call inputs,eco_final,flow/finish.tcl $(FLOW_COMMON) $(ECO_BUILD)/5_4_fill.def))
$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef &: $(call stamp,eco_final)
	@echo "stage eco 6_final: flow/finish.tcl"
	FLOW_BUILD=$(ECO_BUILD) $(PNR_RUN) flow/finish.tcl > $(ECO_BUILD)/logs/6_final.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/logs/6_final.log; exit 1; }

# The GDS and the hand-off views of the ECO database come from the base's own rules, run on the
# ECO's build folder with its final database taken as built. That sub-make sees no change of the
# final database, so outputs older than it are removed first.
stale_outputs = for file in $(1)/6_final.gds $(1)/views/$(TOP)*; do \
    if [ -e $$file ] && [ $$file -ot $(1)/6_final.def ]; then rm -f $$file; fi; done
ECO_SUBMAKE = $(MAKE) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.odb \
    VIEWS_MAKE_TARGET=eco-views VIEWS_COPY_TARGET=eco-views-update VIEWS_COPY_FOLDER=$(COMMITTED_VIEWS)/r1

eco: $(ECO_BUILD)/6_final.def $(ECO_SYNTH)
	@$(call stale_outputs,$(ECO_BUILD))
	$(ECO_SUBMAKE) gds

eco-views: $(ECO_BUILD)/6_final.def
	@$(call stale_outputs,$(ECO_BUILD))
	$(ECO_SUBMAKE) views

# The ECO's abstract and model are committed under views/r1/
eco-views-update: eco-views
	@mkdir -p $(COMMITTED_VIEWS)/r1
	cp $(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP)_ss_aged.lib $(COMMITTED_VIEWS)/r1/

# The project's own checks on an ECO database: scan shift and capture, unknowns after reset on
# its netlist, clock tree, cell mix, and the floorplan, chain and spare targets against the base's
# plan. Every check runs, and the target fails at the end if one failed.
# The scan and clock checks run in a sub-make, which each rule names itself, so that make sees it
# as one. The rest: build folder, name of its checks, further floorplan check options
define eco_checks
	@($(call run_check,xcheck_$(2)_netlist,SIM_FOUR_STATE_NETLIST='$(SIM_FOUR_STATE_NETLIST)' \
	    scripts/xcheck --netlist $(1)/6_final.v --work $(1)/checks/xcheck_netlist)) || touch $(1)/checks/failed
	@($(call run_check,cell_report_$(2),scripts/cell_report $(1)/6_final.def --limits $(CHECK_LIMITS))) \
	    || touch $(1)/checks/failed
	scripts/check_floorplan $(1)/6_final.def --floorplan $(ECO_BASE)/2_4_scan.def --eco-flops 8 \
	    --spares $(ECO_BASE)/3_4_detail.def $(3) || touch $(1)/checks/failed
	@test ! -f $(1)/checks/failed
endef

ECO_CHECKS := $(ECO_BUILD)/checks
eco-checks: CHECKS := $(ECO_CHECKS)
eco-checks: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_CHECKS); rm -f $(ECO_CHECKS)/failed
	DESIGN_FILE=$(ECO_BUILD)/design.json $(MAKE) --keep-going CHECKS=$(ECO_CHECKS) SCAN_DEF=$(ECO_BUILD)/6_final.def \
	    CLOCK_DEF=$(ECO_BUILD)/6_final.def -o $(ECO_BUILD)/6_final.def scan-sim clock-report || touch $(ECO_CHECKS)/failed
	$(call eco_checks,$(ECO_BUILD),eco)

# Revision 2: both patches on a copy, and the spares of revision 1's database wired by metal alone
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCH := eco/r2_no_l2_flush.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL))

.PHONY: eco2-src eco2-synth eco2 eco2-views eco2-views-update eco2-checks

$(eval $(call inputs,eco2_src,$(ECO_PATCH) $(ECO2_PATCH) design.json $(RTL) $(BENCH)))
eco2-src: $(ECO2_BUILD)/design.json
$(ECO2_BUILD)/design.json: $(call stamp,eco2_src)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO2_PATCH)
	python3 eco/design_json.py design.json $(ECO2_SRC) > $@

ECO2_SYNTH := $(ECO2_BUILD)/synth/$(TOP).v
$(eval $(call inputs,eco2_synth,tools/synth.tcl $(RTL) $(ECO_PATCH) $(ECO2_PATCH) constraints/func.sdc constraints/grade.tcl $(MACRO_LIBS),$(PREGS) $(SYNTH_EFFORT) $(DONT_USE)))
eco2-synth: $(ECO2_SYNTH)
$(ECO2_SYNTH): RTL := $(ECO2_RTL)
$(ECO2_SYNTH): SYNTH_DIR := $(ECO2_BUILD)/synth
$(ECO2_SYNTH): $(call stamp,eco2_synth) $(ECO2_BUILD)/design.json
	$(synth_recipe)

# Like revision 1's stage, it writes 5_4_fill, from which the base's finish script makes 6_final.
$(eval $(call inputs,eco2_layout,eco/r2_no_l2_flush.tcl $(FLOW_COMMON) $(ECO_BUILD)/6_final.def))
$(ECO2_BUILD)/5_4_fill.odb $(ECO2_BUILD)/5_4_fill.def &: $(call stamp,eco2_layout) $(ECO_BUILD)/6_final.def
	@mkdir -p $(ECO2_BUILD)/logs
	@echo "stage eco2 5_4_fill: eco/r2_no_l2_flush.tcl"
	FLOW_BUILD=$(ECO2_BUILD) BASE_BUILD=$(ECO_BUILD) $(PNR_RUN) eco/r2_no_l2_flush.tcl > $(ECO2_BUILD)/logs/5_4_fill.log 2>&1 \
	    || { tail -30 $(ECO2_BUILD)/logs/5_4_fill.log; exit 1; }

$(eval $(call inputs,eco2_final,flow/finish.tcl $(FLOW_COMMON) $(ECO2_BUILD)/5_4_fill.def))
$(ECO2_BUILD)/6_final.odb $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/6_final.v $(ECO2_BUILD)/6_final.spef &: $(call stamp,eco2_final)
	@echo "stage eco2 6_final: flow/finish.tcl"
	FLOW_BUILD=$(ECO2_BUILD) $(PNR_RUN) flow/finish.tcl > $(ECO2_BUILD)/logs/6_final.log 2>&1 \
	    || { tail -30 $(ECO2_BUILD)/logs/6_final.log; exit 1; }

ECO2_SUBMAKE = $(MAKE) BUILD=$(ECO2_BUILD) -o $(ECO2_BUILD)/6_final.def -o $(ECO2_BUILD)/6_final.odb \
    VIEWS_MAKE_TARGET=eco2-views VIEWS_COPY_TARGET=eco2-views-update VIEWS_COPY_FOLDER=$(COMMITTED_VIEWS)/r2

eco2: $(ECO2_BUILD)/6_final.def $(ECO2_SYNTH)
	@$(call stale_outputs,$(ECO2_BUILD))
	$(ECO2_SUBMAKE) gds

eco2-views: $(ECO2_BUILD)/6_final.def
	@$(call stale_outputs,$(ECO2_BUILD))
	$(ECO2_SUBMAKE) views

eco2-views-update: eco2-views
	@mkdir -p $(COMMITTED_VIEWS)/r2
	cp $(ECO2_BUILD)/views/$(TOP).lef $(ECO2_BUILD)/views/$(TOP)_ss_aged.lib $(COMMITTED_VIEWS)/r2/

ECO2_CHECKS := $(ECO2_BUILD)/checks
eco2-checks: CHECKS := $(ECO2_CHECKS)
eco2-checks: $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/design.json
	@mkdir -p $(ECO2_CHECKS); rm -f $(ECO2_CHECKS)/failed
	DESIGN_FILE=$(ECO2_BUILD)/design.json $(MAKE) --keep-going CHECKS=$(ECO2_CHECKS) SCAN_DEF=$(ECO2_BUILD)/6_final.def \
	    CLOCK_DEF=$(ECO2_BUILD)/6_final.def -o $(ECO2_BUILD)/6_final.def scan-sim clock-report || touch $(ECO2_CHECKS)/failed
	$(call eco_checks,$(ECO2_BUILD),eco2,--spares-used-max 32)

endif
