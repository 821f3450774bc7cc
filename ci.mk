# Continuous integration

SIGNOFF_CONFIG := signoff/khella_du.toml

.PHONY: ci ci-function ci-eco ci-eco2 ci-early tools-check

# Steps run in this order, and a failed step does not stop the steps that do not need its
# result, so one run reports every failure.
ci:
	$(MAKE) --keep-going ci-function ci-eco ci-eco2 place reset-reach equiv ci-early check-floorplan

# Testbench, coverage and mutants on the RTL
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The revision 1 patch applied to a copy, and its design and testbench checks
ci-eco: eco-src
	signoff run signoff/khella_du_r1.toml -j $(THREADS) --only design,bench --out build/signoff/ci_eco

# Both patches applied to a copy, and the design and testbench checks of revision 2
ci-eco2: eco2-src
	signoff run signoff/khella_du_r2.toml -j $(THREADS) --only design,bench --out build/signoff/ci_eco2

# Constraints and taps of the placed design in every mode and corner
ci-early: $(BUILD)/3_4_detail.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/3_4_detail.def --out build/signoff/ci_early

tools-check: tool-versions equiv-version
	@signoff --version
	@python3 --version
