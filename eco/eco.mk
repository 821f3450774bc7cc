# Revision 1 as an ECO on the base's routed database, under build/eco, and revision 2 as a
# metal-only ECO on revision 1's routed database, under build/eco2

ECO_BUILD := build/eco
ECO2_BUILD := build/eco2
ECO_BASE := build/flow
BENCH := $(shell python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print(" ".join(b["files"]))')

# A sub-make with BUILD set to the ECO's folder uses the Makefile's view rules alone.
ifeq ($(filter $(BUILD),$(ECO_BUILD) $(ECO2_BUILD) build/g900 build/tall),)

# The GDS and the hand-off views of the ECO database come from the base's own rules, run on the
# ECO's build folder with its final database taken as built. That sub-make sees no change of the
# final database, so outputs older than it are removed first.
stale_outputs = for file in $(1)/6_final.gds $(1)/views/$(TOP)*; do \
    if [ -e $$file ] && [ $$file -ot $(1)/6_final.def ]; then rm -f $$file; fi; done
eco_submake = $(MAKE) BUILD=$(1) -o $(1)/6_final.def -o $(1)/6_final.odb \
    VIEWS_MAKE_TARGET=$(notdir $(1))-views VIEWS_COPY_TARGET=$(notdir $(1))-views-update VIEWS_COPY_FOLDER=$(2)

# The project's own checks on an ECO database: scan shift and capture, unknowns after reset on
# its netlist, retire's pick clock on its patched RTL, clock tree, cell mix, and the floorplan,
# chain and spare targets against the base's plan. Every check runs, and the target fails at the
# end if one failed.
# The scan and clock checks run in a sub-make, which each rule names itself, so that make sees it
# as one. The rest: build folder, name of its checks, further floorplan check options
define eco_checks
	@($(call run_check,xcheck_$(2)_netlist,SIM_FOUR_STATE_NETLIST='$(SIM_FOUR_STATE_NETLIST)' \
	    scripts/xcheck --netlist $(1)/6_final.v --work $(1)/checks/xcheck_netlist)) || touch $(1)/checks/failed
	@($(call run_check,gate_check_$(2),DESIGN_FILE=$(1)/design.json SIM_FOUR_STATE='$(SIM_FOUR_STATE)' \
	    scripts/gate_check --work $(1)/checks/gate_check)) || touch $(1)/checks/failed
	@($(call run_check,cell_report_$(2),scripts/cell_report $(1)/6_final.def --limits $(CHECK_LIMITS))) \
	    || touch $(1)/checks/failed
	scripts/check_floorplan $(1)/6_final.def --floorplan $(ECO_BASE)/2_4_scan.def --eco-flops 8 \
	    --spares $(ECO_BASE)/3_4_detail.def $(3) || touch $(1)/checks/failed
	@test ! -f $(1)/checks/failed
endef

# One revision: build folder, patches in the order they apply, layout stage, database it starts
# from, folder of its committed views, further floorplan check options. Its targets take the
# build folder's name (eco, eco-src, eco-views and so on).
define eco_revision
.PHONY: $(notdir $(1))-src $(notdir $(1))-synth $(notdir $(1)) $(notdir $(1))-views \
    $(notdir $(1))-views-update $(notdir $(1))-checks

# Patched copy of the RTL and the testbench, with a design file that points at it
$(eval $(call inputs,$(notdir $(1))_src,$(2) design.json $(RTL) $(BENCH)))
$(notdir $(1))-src: $(1)/design.json
$(1)/design.json: $(call stamp,$(notdir $(1))_src)
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r rtl tb $(1)/src/
	for patch in $(2); do patch -d $(1)/src -p1 --quiet --no-backup-if-mismatch < $$$$patch || exit 1; done
	python3 eco/design_json.py design.json $(1)/src > $$@

# Synthesis of the patched RTL, the reference of the ECO's equivalence checks
$(eval $(call inputs,$(notdir $(1))_synth,tools/synth.tcl $(RTL) $(2) constraints/func.sdc constraints/grade.tcl $(MACRO_LIBS),$(PREGS) $(SYNTH_EFFORT) $(DONT_USE)))
$(notdir $(1))-synth: $(1)/synth/$(TOP).v
$(1)/synth/$(TOP).v: RTL := $(addprefix $(1)/src/,$(RTL))
$(1)/synth/$(TOP).v: SYNTH_DIR := $(1)/synth
$(1)/synth/$(TOP).v: $(call stamp,$(notdir $(1))_synth) $(1)/design.json
	$$(synth_recipe)

# The ECO on its base's final database. It stands in for the base's last repair and fill, so it
# writes 5_4_fill, and the base's own finish script makes 6_final from it.
$(eval $(call inputs,$(notdir $(1))_layout,$(3) eco/lookups.tcl $(FLOW_COMMON) $(4)/6_final.def))
$(1)/5_4_fill.odb $(1)/5_4_fill.def &: $(call stamp,$(notdir $(1))_layout) $(4)/6_final.def
	@mkdir -p $(1)/logs
	@echo "stage $(notdir $(1)) 5_4_fill: $(3)"
	FLOW_BUILD=$(1) BASE_BUILD=$(4) $$(PNR_RUN) $(3) > $(1)/logs/5_4_fill.log 2>&1 \
	    || { tail -30 $(1)/logs/5_4_fill.log; exit 1; }

$(eval $(call inputs,$(notdir $(1))_final,flow/finish.tcl $(FLOW_COMMON) $(1)/5_4_fill.def))
$(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef &: $(call stamp,$(notdir $(1))_final)
	@echo "stage $(notdir $(1)) 6_final: flow/finish.tcl"
	FLOW_BUILD=$(1) $$(PNR_RUN) flow/finish.tcl > $(1)/logs/6_final.log 2>&1 \
	    || { tail -30 $(1)/logs/6_final.log; exit 1; }

$(notdir $(1)): $(1)/6_final.def $(1)/synth/$(TOP).v
	@$$(call stale_outputs,$(1))
	$$(call eco_submake,$(1),$(5)) gds

$(notdir $(1))-views: $(1)/6_final.def
	@$$(call stale_outputs,$(1))
	$$(call eco_submake,$(1),$(5)) views

$(notdir $(1))-views-update: $(notdir $(1))-views
	@mkdir -p $(5)
	cp $(1)/views/$(TOP).lef $(1)/views/$(TOP)_ss_aged.lib $(5)/

$(notdir $(1))-checks: CHECKS := $(1)/checks
$(notdir $(1))-checks: $(1)/6_final.def $(1)/design.json
	@mkdir -p $(1)/checks; rm -f $(1)/checks/failed
	DESIGN_FILE=$(1)/design.json $$(MAKE) --keep-going CHECKS=$(1)/checks SCAN_DEF=$(1)/6_final.def \
	    CLOCK_DEF=$(1)/6_final.def -o $(1)/6_final.def scan-sim clock-report || touch $(1)/checks/failed
	$$(call eco_checks,$(1),$(notdir $(1)),$(6))
endef

# Revision 1 on the base, and revision 2 with both patches on revision 1's database, wired from
# the base's spares by metal alone
$(eval $(call eco_revision,$(ECO_BUILD),eco/r1_fetch_policy.patch,eco/r1_fetch_policy.tcl,$(ECO_BASE),$(COMMITTED_VIEWS)/r1))
$(eval $(call eco_revision,$(ECO2_BUILD),eco/r1_fetch_policy.patch eco/r2_no_l2_flush.patch,eco/r2_no_l2_flush.tcl,$(ECO_BUILD),$(COMMITTED_VIEWS)/r2,--spares-used-max 32))

endif
