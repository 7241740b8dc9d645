# Whole rebuild with sign-off, and the hand-off views

HANDOFF := build/handoff

HELP_TARGETS += signoff own-checks handoff

.PHONY: signoff own-checks handoff

# Rebuild every level to GDS, sign off the tuner before the top, then run the own checks
# Every step runs even after a failure, so that one run lists every miss.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory route-tuner gds-tuner views-tuner equiv-tuner-final || status=1; \
	signoff run signoff/ddc_tuner.toml --out build/signoff/ddc_tuner || status=1; \
	$(MAKE) --no-print-directory route-top gds-top gds-top-flat equiv-top-final || status=1; \
	signoff run signoff/ddc_top.toml --out build/signoff/ddc_top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: at least one step failed"; fi; \
	exit $$status

# The project's own checks on the built layouts
own-checks: scan-shift-tuner scan-shift-top xcheck-rtl xcheck-tuner xcheck-top latency latency-netlist \
	flat-timing budget-table clock-report
	$(MAKE) --no-print-directory check-floorplan-tuner FLOORPLAN_TUNER_DEF=build/ddc_tuner/5_stitch.def \
		FLOORPLAN_OPTIONS=--chains
	$(MAKE) --no-print-directory check-floorplan-top FLOORPLAN_TOP_DEF=build/ddc_top/5_stitch.def \
		FLOORPLAN_OPTIONS=--chains

# Collect the views that chip integration takes
handoff: gds-top gds-top-flat views-tuner
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef \
		$(HANDOFF)/sdc $(HANDOFF)/reports
	cp build/ddc_top/final.gds $(HANDOFF)/gds/ddc_top.gds
	cp build/ddc_top/final_flat.gds $(HANDOFF)/gds/ddc_top_flat.gds
	cp build/ddc_tuner/final.gds $(HANDOFF)/gds/ddc_tuner.gds
	cp build/ddc_tuner/ddc_tuner.lef $(HANDOFF)/lef/
	cp build/ddc_tuner/ddc_tuner_slow.lib build/ddc_tuner/ddc_tuner_typ.lib \
		build/ddc_tuner/ddc_tuner_fast.lib $(HANDOFF)/lib/
	cp build/ddc_top/final.v $(HANDOFF)/netlist/ddc_top.v
	cp build/ddc_tuner/final.v $(HANDOFF)/netlist/ddc_tuner.v
	cp build/ddc_top/final.spef $(HANDOFF)/spef/ddc_top.spef
	cp build/ddc_tuner/final.spef $(HANDOFF)/spef/ddc_tuner.spef
	for level in ddc_top ddc_tuner; do for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/spef/$${level}_$$corner.spef; \
	done; done
	cp constraints/*.sdc $(HANDOFF)/sdc/
	cp doc/budget_table.rst doc/rebudget.rst $(HANDOFF)/reports/
	if [ -d build/flat ]; then cp build/flat/*.rpt build/flat/summary.txt $(HANDOFF)/reports/; fi
	@echo "handoff: views in $(HANDOFF)"; find $(HANDOFF) -type f | sort
