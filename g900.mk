# 900 MHz grade: revision 2's function hardened anew with the core clock at 1111 ps, under
# build/g900. The same scripts build it, with the period from CLK_PERIOD_PS and the grade's own
# settings from FLOW_GRADE, so the outline, pins, banks, grid and spare plan are those of the base.

G900_BUILD := build/g900
G900_PERIOD_PS := 1111
G900_RTL = $(addprefix $(ECO2_BUILD)/src/,$(RTL))
G900_SUBMAKE = $(MAKE) BUILD=$(G900_BUILD) RTL="$(G900_RTL)" CLK_PERIOD_PS=$(G900_PERIOD_PS) FLOW_GRADE=g900 \
    PIN_REFERENCE=$(COMMITTED_VIEWS)/$(TOP).lef \
    VIEWS_MAKE_TARGET=g900-views VIEWS_COPY_TARGET=g900-views-update VIEWS_COPY_FOLDER=$(COMMITTED_VIEWS)/g900

ifneq ($(BUILD),$(G900_BUILD))

.PHONY: g900-synth g900 g900-views g900-views-update g900-checks

g900-synth: $(ECO2_BUILD)/design.json
	$(G900_SUBMAKE) synth

g900: $(ECO2_BUILD)/design.json
	$(G900_SUBMAKE) gds

g900-views: $(ECO2_BUILD)/design.json
	$(G900_SUBMAKE) views

# The grade's abstract and model are committed under views/g900/
g900-views-update: g900-views
	@mkdir -p $(COMMITTED_VIEWS)/g900
	cp $(G900_BUILD)/views/$(TOP).lef $(G900_BUILD)/views/$(TOP)_ss_aged.lib $(COMMITTED_VIEWS)/g900/

# The project's own checks on the grade: floorplan, chains and spares, scan shift and capture,
# unknowns after reset, the clock tree and the cell mix
g900-checks: $(ECO2_BUILD)/design.json
	DESIGN_FILE=$(ECO2_BUILD)/design.json $(G900_SUBMAKE) --keep-going CHECKS=$(G900_BUILD)/checks \
	    check-floorplan check-scan-order check-spares checks

endif
