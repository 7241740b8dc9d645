# Continuous integration

CI_OUT := build/ci

HELP_TARGETS += ci

.PHONY: ci ci-checks ci-units ci-function ci-flows ci-function-top ci-function-tuner ci-function-top-eco ci-flow-tuner \
	ci-early-top

# Cores for each sign-off run and threads for each layout or synthesis step in CI
# Four groups share three make slots: the sign-off runs of bench, mutants and coverage, one
# after another on CI_SIGNOFF_CORES, and the layout, own checks and unit benches on THREADS
# each (16 threads on a 15-core machine while the layout runs, 8 after it).
# Sign-off's mutant runner once failed to start a bench with "Text file busy" while three
# such runs shared the cores with the layout; one at a time, the cores are not oversubscribed.
CI_SIGNOFF_CORES ?= 8
CI_THREADS ?= 4

# Run the groups side by side, keep going past a failure, and fail at the end
# The patched sources and their cases are made first, because three groups read them.
ci:
	@mkdir -p $(CI_OUT)
	@echo "ci: started $$(date -u +%H:%M:%S) with $(CI_SIGNOFF_CORES) cores a sign-off run and $(CI_THREADS) threads a step"
	$(MAKE) --no-print-directory eco-cases
	$(MAKE) --no-print-directory -k -j3 -O THREADS=$(CI_THREADS) ci-function ci-checks ci-units ci-flows
	@echo "ci: passed $$(date -u +%H:%M:%S)"

# The sign-off runs of both levels and of the 3.1 top, one at a time
ci-function:
	$(MAKE) --no-print-directory -k -j1 ci-function-top ci-function-tuner ci-function-top-eco

# Layout and constraints
ci-flows:
	$(MAKE) --no-print-directory -k -j1 ci-flow-tuner ci-early-top

# Own checks that need no layout
ci-checks: model-test cases-check bench-mutants-check check-floorplan-selftest check-ntaps latency supply-sources-selftest ir-stack-selftest \
	lef-pins-selftest pin-table-place-check doc-check doc-check-selftest library-timing-selftest check-spares-selftest \
	eco-model-test eco-mutants-selftest mask-xor-selftest

ci-units: unit-front unit-fir unit-fir-mutants unit-config unit-power unit-top eco-unit-decoder

# Bench, mutants and coverage at both levels
ci-function-top:
	signoff run -j $(CI_SIGNOFF_CORES) signoff/ddc_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function-top

ci-function-tuner:
	signoff run -j $(CI_SIGNOFF_CORES) signoff/ddc_tuner.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function-tuner

# The 3.1 top's design, bench, mutants and coverage, on the patched sources and their cases
ci-function-top-eco: eco-cases
	signoff run -j $(CI_SIGNOFF_CORES) $(RELEASE_TOP_CONFIG) --only design,bench,mutants,coverage --out $(CI_OUT)/function-top-eco

# Tuner through global placement, its equivalence, spares, floorplan and early sign-off
# The equivalence proof reads the stitched netlist, so the chains are checked on that stage too.
ci-flow-tuner: place-tuner
	$(MAKE) --no-print-directory equiv-tuner
	$(MAKE) --no-print-directory check-spares-tuner
	$(MAKE) --no-print-directory check-floorplan-tuner FLOORPLAN_TUNER_DEF=build/ddc_tuner/5_stitch.def \
		FLOORPLAN_OPTIONS=--chains
	signoff run -j $(CI_THREADS) signoff/ddc_tuner.toml --early build/ddc_tuner/4_place.def --out $(CI_OUT)/early-tuner

# Top constraints on its synthesized netlist, and its placed spares
ci-early-top: synth-top
	signoff run -j $(CI_THREADS) signoff/ddc_top.toml --early build/synth-top/ddc_top.v --out $(CI_OUT)/early-top
	$(MAKE) --no-print-directory place-top
	$(MAKE) --no-print-directory check-spares-top SPARES_TOP_DEF=build/ddc_top/4_place.def
