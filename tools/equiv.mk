# Equivalence of the placed netlist against the RTL

EQUIV ?= build/equiv
EQUIV_DB ?= $(BUILD)/3_4_detail.odb
EQUIV_THREADS ?= $(THREADS)
EQUIV_WALL_S ?= 900

.PHONY: equiv equiv-version

# The checker refuses inputs in its working folder and paths through links, so every input is a
# real file one folder below it, the stages included.
equiv: $(EQUIV_DB) $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/inputs

	@echo "equiv: reference"
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) -G PREGS=$(PREGS) \
	    --remove-port scan_out --findings $(EQUIV)/inputs/ref.findings -o $(EQUIV)/inputs/ref.v $(RTL) \
	    > $(EQUIV)/ref.log 2>&1 || { tail -20 $(EQUIV)/ref.log; exit 1; }

	@echo "equiv: netlist of $(EQUIV_DB)"
	EQUIV_DB=$(EQUIV_DB) EQUIV_NETLIST=$(EQUIV)/inputs/$(TOP).v $(PNR_RUN) tools/equiv_netlist.tcl \
	    > $(EQUIV)/netlist.log 2>&1 || { tail -20 $(EQUIV)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQUIV)/inputs/stages

	libraries=$$(printf "'%s', " $(abspath $(SLOW_LIBS) $(MACRO_LIBS))); \
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv.yaml > $(EQUIV)/job.yaml

	@echo "equiv: proof"
	cd $(EQUIV) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' run.log; test $$status -eq 0 || { tail -20 run.log; exit 1; }

equiv-version:
	@eqcheck --version
