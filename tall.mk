# Portrait derivative: revision 2's function at 800 MHz in the base's outline turned upright
# (126.90 x 163.35 um of die), under build/tall. The same scripts build it, with the outline's own
# settings from flow/outline_tall.tcl; pins, banks, grid and spares are placed anew for it.

TALL_BUILD := build/tall
TALL_RTL = $(addprefix $(ECO2_BUILD)/src/,$(RTL))
TALL_SUBMAKE = $(MAKE) BUILD=$(TALL_BUILD) RTL="$(TALL_RTL)" FLOW_OUTLINE=tall PIN_REFERENCE=$(COMMITTED_VIEWS)/tall/$(TOP).lef \
    VIEWS_MAKE_TARGET=tall-views VIEWS_COPY_TARGET=tall-views-update VIEWS_COPY_FOLDER=$(COMMITTED_VIEWS)/tall

ifneq ($(BUILD),$(TALL_BUILD))

.PHONY: tall-synth tall-place tall-cts tall-global-route tall tall-views tall-views-update tall-feed-update tall-picture tall-checks

tall-synth: $(ECO2_BUILD)/design.json
	$(TALL_SUBMAKE) synth

tall-place: $(ECO2_BUILD)/design.json
	$(TALL_SUBMAKE) place

tall-cts: $(ECO2_BUILD)/design.json
	$(TALL_SUBMAKE) cts

tall-global-route: $(ECO2_BUILD)/design.json
	$(TALL_SUBMAKE) global_route

tall: $(ECO2_BUILD)/design.json
	$(TALL_SUBMAKE) gds

tall-views: $(ECO2_BUILD)/design.json
	$(TALL_SUBMAKE) views

# The derivative's abstract and model are committed under views/tall/
tall-views-update: tall-views
	@mkdir -p $(COMMITTED_VIEWS)/tall
	cp $(TALL_BUILD)/views/$(TOP).lef $(TALL_BUILD)/views/$(TOP)_ss_aged.lib $(COMMITTED_VIEWS)/tall/

# The derivative's power feed for its sign-off, from the power grid stage of its own outline
tall-feed-update: $(ECO2_BUILD)/design.json
	$(TALL_SUBMAKE) floorplan
	{ echo '# Khella-DU power feed in the upright outline of the portrait derivative'; \
	  echo '# Written by flow/power_grid.tcl for that outline ($(TALL_BUILD)/power_sources.toml) and copied'; \
	  echo '# here by make tall-feed-update.'; \
	  cat $(TALL_BUILD)/power_sources.toml; } > signoff/khella_du_tall.feed.toml

# The derivative's layout picture, committed beside its run records
tall-picture: $(TALL_BUILD)/6_final.def flow/floorplan_picture.py
	openroad -python -no_init flow/floorplan_picture.py $< runs/khella_du_tall_layout.png \
	    > $(TALL_BUILD)/logs/picture_tall.log 2>&1 || { tail -5 $(TALL_BUILD)/logs/picture_tall.log; exit 1; }

# The project's own checks on the derivative: floorplan in its outline, chains and spares, scan
# shift and capture, unknowns after reset, the clock tree and the cell mix
tall-checks: $(ECO2_BUILD)/design.json
	DESIGN_FILE=$(ECO2_BUILD)/design.json $(TALL_SUBMAKE) --keep-going CHECKS=$(TALL_BUILD)/checks \
	    check-floorplan check-scan-order check-spares checks

endif
