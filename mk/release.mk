# Whole rebuild with sign-off

HELP_TARGETS += signoff own-checks

.PHONY: signoff own-checks

# Rebuild both levels to GDS, sign off the tuner and then the top, and run the own checks
# Every step runs even after a failure, so that one run lists every miss.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory route-tuner gds-tuner views-tuner equiv-tuner-final || status=1; \
	signoff run signoff/ddc_tuner.toml --out build/signoff/ddc_tuner || status=1; \
	$(MAKE) --no-print-directory route-top gds-top eco-top eco-top-flat equiv-eco-top eco-cases || status=1; \
	signoff run $(RELEASE_TOP_CONFIG) --out $(RELEASE_TOP_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one step failed"; fi; \
	exit $$status

# The project's own checks on the built layouts
own-checks: scan-shift-tuner scan-shift-top xcheck-rtl xcheck-tuner xcheck-top latency latency-netlist \
	flat-timing budget-table library-timing clock-report ir-stack supply-sources-check
	$(MAKE) --no-print-directory check-floorplan-tuner FLOORPLAN_TUNER_DEF=build/ddc_tuner/5_stitch.def \
		FLOORPLAN_OPTIONS=--chains
	$(MAKE) --no-print-directory check-floorplan-top FLOORPLAN_TOP_DEF=build/ddc_top/5_stitch.def \
		FLOORPLAN_OPTIONS=--chains
	$(MAKE) --no-print-directory check-spares-top SPARES_TOP_DEF=build/ddc_top/5_stitch.def
	$(MAKE) --no-print-directory check-spares-tuner SPARES_TUNER_DEF=build/ddc_tuner/final.def
	$(MAKE) --no-print-directory check-spares-top SPARES_TOP_DEF=$(RELEASE_TOP_BUILD)/final.def \
		SPARES_EDITS=$(ECO_TOP_EDITS)
	$(MAKE) --no-print-directory check-spares-eco
	$(MAKE) --no-print-directory mask-xor
	$(MAKE) --no-print-directory eco-model-test eco-unit-decoder eco-mutants-new
	$(MAKE) --no-print-directory eco-selftest
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory pin-table-check pin-table-selftest
