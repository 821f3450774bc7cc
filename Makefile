# Khella-DU build: synthesis and layout stages under build/flow

BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
THREADS ?= 8
PREGS ?= 192
# The installed platform; FLOW_HOME is set on the build machines
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP := khella_du
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include scripts/checks.mk
include ci.mk

# Kit views
# Synthesis maps to LVT and SLVT. Layout also reads RVT, which power recovery and hold repair
# use where a path has slack.
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VT_TAGS := LVT SLVT
VT_TAGS := LVT SLVT RVT
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
    SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
kit_libs = $(foreach vt,$(1),$(foreach group,$(LIB_GROUPS),$(KIT_LIB)/asap7sc7p5t_$(subst %,$(vt),$(group))))
SYNTH_LIBS := $(call kit_libs,$(SYNTH_VT_TAGS))
SLOW_LIBS := $(call kit_libs,$(VT_TAGS))
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SYNTH_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_LEFS := $(SYNTH_CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS := $(BUILD)/views/fakeregfile_64x64.lib

# Flops and clock gates come from LVT only, and every flop must have a scan twin.
# FAx1 is barred because chains of it in the share accounting missed 1250 ps at SS by 12 ps,
# while carry logic from plain gates left 35 ps for 2% more cells.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFF*_SL SDF* ICG* DHL* DLL* FAx1*

export PLATFORM_DIR THREADS PREGS TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS FAST_LIBS

# Grade: the core clock's period in ps for the constraints, and the name of the grade's own layout
# settings; both are empty for the 800 MHz block, which then builds as before
CLK_PERIOD_PS ?=
FLOW_GRADE ?=
# Pins come from the committed abstract, so that a new layout of the block keeps the pins that
# the chip was built around; a grade takes the 800 MHz block's, the derivative its own
PIN_REFERENCE ?= views/khella_du.lef
# A derivative in another outline names its settings file, flow/outline_NAME.tcl
FLOW_OUTLINE ?=
GRADE_WORDS := $(strip $(CLK_PERIOD_PS) $(FLOW_GRADE) $(FLOW_OUTLINE))
ifneq ($(CLK_PERIOD_PS),)
export CLK_PERIOD_PS
endif
ifneq ($(FLOW_GRADE),)
export FLOW_GRADE
endif
ifneq ($(PIN_REFERENCE),)
export PIN_REFERENCE
endif
ifneq ($(FLOW_OUTLINE),)
export FLOW_OUTLINE
endif

.PHONY: all synth floorplan place cts global_route route final gds views picture-final readme-picture clean FORCE
all: views check-floorplan check-scan-order checks eco eco-views eco-checks eco2 eco2-views eco2-checks \
    g900-views g900-checks tall-views tall-checks

# Content stamps: a stage reruns when the hash of its inputs changes, not their dates
stamp = $(BUILD)/inputs/$(1).sha
define inputs
$(call stamp,$(1)): $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2) | sha256sum; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SRAM view without power tables, so that each macro counts at its fixed figure alone
$(eval $(call inputs,views,scripts/liberty_without_power.py $(KIT_LIB)/fakeregfile_64x64.lib))
$(BUILD)/views/fakeregfile_64x64.lib: $(call stamp,views)
	@mkdir -p $(@D)
	python3 scripts/liberty_without_power.py $(KIT_LIB)/fakeregfile_64x64.lib $@

# Synthesis
$(eval $(call inputs,synth,tools/synth.tcl $(RTL) constraints/func.sdc constraints/grade.tcl $(MACRO_LIBS),$(PREGS) $(SYNTH_EFFORT) $(DONT_USE) $(GRADE_WORDS)))
synth: $(SYNTH_DIR)/$(TOP).v
# The recipe reads RTL and SYNTH_DIR when it runs, so an ECO's synthesis sets both for its target.
define synth_recipe
	@mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	CELL_LEFS="$(SYNTH_CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=constraints/func.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_NETLIST=$@.tmp \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $@.tmp $@
endef

$(SYNTH_DIR)/$(TOP).v: $(call stamp,synth)
	$(synth_recipe)

# Layout stages: name, script, previous stage
export FLOW_BUILD := $(BUILD)
export NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_COMMON := flow/config.tcl $(if $(FLOW_OUTLINE),flow/outline_$(FLOW_OUTLINE).tcl) flow/load.tcl $(PNR_HOOKS) \
    constraints/flow.sdc constraints/func.sdc constraints/grade.tcl $(MACRO_LIBS)

define stage
$(eval $(call inputs,$(1),flow/$(2).tcl $(FLOW_COMMON) $(3),$(GRADE_WORDS)))
$(BUILD)/$(1).odb $(BUILD)/$(1).def &: $(call stamp,$(1))
	@mkdir -p $(BUILD)/logs
	@echo "stage $(1): flow/$(2).tcl"
	@start=$$$$(date +%s); \
	$(PNR_RUN) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s, $(THREADS) threads" >> $(BUILD)/logs/times.txt
endef

$(eval $(call stage,2_1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_2_macros,macros,$(BUILD)/2_1_floorplan.def))
$(eval $(call stage,2_3_pins,pins,$(BUILD)/2_2_macros.def $(PIN_REFERENCE)))
$(eval $(call stage,2_4_scan,scan_swap,$(BUILD)/2_3_pins.def))
$(eval $(call stage,2_5_taps,taps,$(BUILD)/2_4_scan.def))
$(eval $(call stage,2_6_grid,power_grid,$(BUILD)/2_5_taps.def))
$(eval $(call stage,3_1_global,global_place,$(BUILD)/2_6_grid.def))
$(eval $(call stage,3_2_spares,spares,$(BUILD)/3_1_global.def))
$(eval $(call stage,3_3_stitch,scan_stitch,$(BUILD)/3_2_spares.def flow/scan_chains.tcl))
$(eval $(call stage,3_4_detail,detail_place,$(BUILD)/3_3_stitch.def))

$(eval $(call stage,4_1_cts,cts,$(BUILD)/3_4_detail.def))
$(eval $(call stage,4_2_scan_order,scan_order,$(BUILD)/4_1_cts.def flow/scan_chains.tcl))
$(eval $(call stage,4_3_post_cts,post_cts,$(BUILD)/4_2_scan_order.def))
$(eval $(call stage,5_1_global_route,global_route,$(BUILD)/4_3_post_cts.def))
$(eval $(call stage,5_2_detail_route,detail_route,$(BUILD)/5_1_global_route.def))
$(eval $(call stage,5_3_eco,eco,$(BUILD)/5_2_detail_route.def))
$(eval $(call stage,5_4_fill,fill,$(BUILD)/5_3_eco.def))
$(eval $(call stage,6_final,finish,$(BUILD)/5_4_fill.def))
$(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.def

floorplan: $(BUILD)/2_6_grid.def
place: $(BUILD)/3_4_detail.def
cts: $(BUILD)/4_3_post_cts.def
global_route: $(BUILD)/5_1_global_route.def
route: $(BUILD)/5_3_eco.def
final: $(BUILD)/6_final.def

# Hand-off views
# The kit ships no layout for the register file, so its instances stay empty in the GDS.
PYTHON_EXE ?= python3
VIEWS := $(BUILD)/views
# Targets that the views' first line names: the one that builds them and the one that copies them
VIEWS_MAKE_TARGET ?= views
VIEWS_COPY_TARGET ?= views-update
VIEWS_COPY_FOLDER ?= $(COMMITTED_VIEWS)
export VIEWS_MAKE_TARGET VIEWS_COPY_TARGET VIEWS_COPY_FOLDER
CELL_GDS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $@.tmp > $(BUILD)/logs/gds.log 2>&1 || { tail -5 $(BUILD)/logs/gds.log; exit 1; }
	mv $@.tmp $@

# Abstract, timing model, and the SDC of each mode at each sign-off corner
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP).$(mode).$(corner).sdc))

# file, log name, settings
define view
$(1): $(BUILD)/6_final.def flow/views.tcl flow/abstract_check.tcl $(FLOW_COMMON)
	@echo "view $(2): flow/views.tcl"
	@start=$$$$(date +%s); \
	$(3) $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_$(2).log 2>&1 || { tail -20 $(BUILD)/logs/views_$(2).log; exit 1; }; \
	echo "views_$(2) $$$$(( $$$$(date +%s) - start )) s, $(THREADS) threads" >> $(BUILD)/logs/times.txt
endef
$(eval $(call view,$(VIEWS)/$(TOP).lef,abstract,VIEW=abstract))
$(eval $(call view,$(VIEWS)/$(TOP)_ss_aged.lib,liberty,VIEW=liberty))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call view,$(VIEWS)/$(TOP).$(mode).$(corner).sdc,$(mode)_$(corner),VIEW=$(mode) VIEW_CORNER=$(corner)))))

# Derates and transition limits of each written SDC against the grade at its corner
SDC_GRADE := $(VIEWS)/$(TOP).sdc_grade.txt
$(SDC_GRADE): $(VIEW_SDCS) flow/sdc_grade_check.tcl constraints/grade.tcl
	tclsh flow/sdc_grade_check.tcl $(VIEW_SDCS) > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@cat $@

# Model arcs against the block's own timing, for the release record
MODEL_COMPARE := $(VIEWS)/$(TOP)_ss_aged.compare.txt
$(MODEL_COMPARE): $(VIEWS)/$(TOP)_ss_aged.lib flow/model_compare.tcl
	@start=$$(date +%s); \
	$(PNR_RUN) flow/model_compare.tcl > $(BUILD)/logs/views_compare.log 2>&1 || { tail -20 $(BUILD)/logs/views_compare.log; rm -f $@; exit 1; }; \
	echo "views_compare $$(( $$(date +%s) - start )) s, $(THREADS) threads" >> $(BUILD)/logs/times.txt
	@cat $@

# The abstract and the model are committed under views/ and compared with each build at sign-off
COMMITTED_VIEWS := views
.PHONY: views-update check-abstract-case check-sdc-grade-case check-model-compare-case
views-update: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss_aged.lib
	@mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# The abstract's read-back must refuse pins off their planned edge or layer and a wrong obstruction
check-abstract-case:
	! tclsh flow/abstract_check.tcl tests/cases/abstract_check/wrong_edges.lef

# The grade check must refuse an SDC for FF that carries the slow corner's clock derate
check-sdc-grade-case:
	! tclsh flow/sdc_grade_check.tcl tests/cases/sdc_grade/khella_du.func.ff.sdc

# The comparison must refuse a model whose ren_valid[0] late clock-to-output tables lack the aging
check-model-compare-case: $(VIEWS)/$(TOP)_ss_aged.lib
	tclsh tests/cases/model_compare/unaged_arc.tcl $< $(VIEWS)/unaged_arc.lib
	! MODEL_LIB=$(VIEWS)/unaged_arc.lib MODEL_REPORT=$(VIEWS)/unaged_arc.compare.txt \
	    $(PNR_RUN) flow/model_compare.tcl > $(BUILD)/logs/model_compare_case.log 2>&1
	@grep -E ' FAIL |^CHECK model_arcs .* FAIL$$' $(BUILD)/logs/model_compare_case.log

$(BUILD)/6_final.png: $(BUILD)/6_final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $@ > $(BUILD)/logs/picture_final.log 2>&1

# The README's picture: cell density, banks, pins by edge and the M8/M9 grid of the final layout
README_PICTURE := runs/khella_du_layout.png
readme-picture: $(BUILD)/6_final.def flow/floorplan_picture.py
	openroad -python -no_init flow/floorplan_picture.py $< $(README_PICTURE) > $(BUILD)/logs/picture_readme.log 2>&1 \
	    || { tail -5 $(BUILD)/logs/picture_readme.log; exit 1; }

gds: $(BUILD)/6_final.gds
picture-final: $(BUILD)/6_final.png
views: gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss_aged.lib $(VIEW_SDCS) $(SDC_GRADE) $(MODEL_COMPARE) \
    $(BUILD)/6_final.v $(BUILD)/6_final.spef
	@ls -l $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef $(VIEWS)/$(TOP)*

clean:
	rm -rf $(BUILD)

# Floorplan and scan targets on the placed design
.PHONY: check-floorplan check-scan-order check-spares check-floorplan-case picture
check-floorplan: $(BUILD)/3_4_detail.def $(BUILD)/2_4_scan.def
	scripts/check_floorplan $(BUILD)/3_4_detail.def --floorplan $(BUILD)/2_4_scan.def --spares $(BUILD)/3_4_detail.def

# The same check on the chains as ordered on the clock tree
check-scan-order: $(BUILD)/4_2_scan_order.def $(BUILD)/2_4_scan.def
	scripts/check_floorplan $(BUILD)/4_2_scan_order.def --floorplan $(BUILD)/2_4_scan.def

# The spare plan on the final layout, against the spares as detailed placement fixed them
SPARE_REFERENCE := $(BUILD)/3_4_detail.def
check-spares: $(BUILD)/6_final.def $(BUILD)/2_4_scan.def
	scripts/check_floorplan $(BUILD)/6_final.def --floorplan $(BUILD)/2_4_scan.def --spares $(SPARE_REFERENCE)

# The checker must refuse a layout with a bank that faces away from its pair and a pin on the wrong edge
check-floorplan-case:
	! scripts/check_floorplan tests/cases/check_floorplan/misplaced.def

picture: $(BUILD)/3_4_detail.def flow/floorplan_picture.py
	openroad -python -no_init flow/floorplan_picture.py $< $(BUILD)/3_4_detail.png > $(BUILD)/logs/picture.log 2>&1

# Sign-off from a clean checkout: the base, both ECOs and the 900 MHz grade to GDS, the project's
# own checks on each, then the command on each configuration on SIGNOFF_THREADS threads each.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv; --release applies the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= 4
# Four runs side by side took the 47 GB build machine out of memory (record r28), so at most three
# run at once and the fourth starts when one ends.
SIGNOFF_JOBS ?= 3
SIGNOFF_CONFIGS := khella_du khella_du_r1 khella_du_r2 khella_du_g900 khella_du_tall
.PHONY: signoff leakage $(addprefix signoff-,$(SIGNOFF_CONFIGS))
# The own checks run beside the sign-off runs, into build/own_checks.log, which is shown at the end.
# A failed own check does not hold back the sign-off runs; the target fails at the end.
OWN_CHECKS_LOG := build/own_checks.log
signoff: views eco eco-views eco2 eco2-views g900-views tall-views
	@status=0; \
	$(MAKE) own-checks > $(OWN_CHECKS_LOG) 2>&1 & checks=$$!; \
	$(MAKE) --keep-going -j $(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_CONFIGS)) || status=1; \
	wait $$checks || status=1; \
	cat $(OWN_CHECKS_LOG); \
	if [ $$status -ne 0 ]; then echo "signoff: an own check or a sign-off run failed, see above"; fi; \
	exit $$status

# The project's own checks on every configuration, and the leakage figures
.PHONY: own-checks
own-checks:
	@status=0; \
	$(MAKE) --keep-going check-floorplan check-scan-order check-spares checks checks-bad-inputs || status=1; \
	$(MAKE) --keep-going eco-checks || status=1; \
	$(MAKE) --keep-going eco2-checks || status=1; \
	$(MAKE) --keep-going g900-checks || status=1; \
	$(MAKE) --keep-going tall-checks || status=1; \
	$(MAKE) leakage || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks: an own check failed, see above"; fi; \
	exit $$status

# Leakage of each final layout's cells at SS 100 C, which the sign-off's power check at TT does not
# give, into each build's reports/leakage_ss.txt
LEAKAGE_BUILDS := build/flow build/eco build/eco2 build/g900 build/tall
leakage:
	@for build in $(LEAKAGE_BUILDS); do \
	    mkdir -p $$build/reports; \
	    LEAK_DEF=$$build/6_final.def openroad -no_init -exit scripts/leakage_ss.tcl > $$build/reports/leakage_ss.txt 2>&1 \
	        || { tail -5 $$build/reports/leakage_ss.txt; exit 1; }; \
	    grep '^LEAKAGE_SS_MW' $$build/reports/leakage_ss.txt || exit 1; \
	done

$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$*

include eco/eco.mk
include g900.mk
include tall.mk
