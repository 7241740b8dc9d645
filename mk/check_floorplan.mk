# Floorplan and scan check of the placed levels

HELP_TARGETS += check-floorplan-tuner check-floorplan-top check-floorplan-selftest

FLOORPLAN_CHECK := scripts/check_floorplan.py
FLOORPLAN_BUILD := build/check
FLOORPLAN_CASES := tests/cases/floorplan_bad
FLOORPLAN_TUNER_DEF ?= build/ddc_tuner/4_place.def
FLOORPLAN_TUNER_NETLIST ?= build/synth/ddc_tuner/ddc_tuner.v
FLOORPLAN_TOP_DEF ?= build/ddc_top/4_place.def
FLOORPLAN_OPTIONS ?=
# Listed misses of the tuner's checks, none since release 2.1
FLOORPLAN_TUNER_MISSES :=

.PHONY: check-floorplan-tuner check-floorplan-top check-floorplan-selftest

# The checks read the placed DEFs as they stand and build nothing, so run them after
# place-tuner and place-top. A missing DEF fails the check.

check-floorplan-tuner:
	@mkdir -p $(FLOORPLAN_BUILD)
	@echo "check-floorplan: ddc_tuner from $(FLOORPLAN_TUNER_DEF)"
	@status=0; $(FLOORPLAN_CHECK) --level ddc_tuner --def $(FLOORPLAN_TUNER_DEF) \
		--netlist $(FLOORPLAN_TUNER_NETLIST) $(FLOORPLAN_TUNER_MISSES) $(FLOORPLAN_OPTIONS) \
		> $(FLOORPLAN_BUILD)/floorplan_tuner.txt || status=1; \
	cat $(FLOORPLAN_BUILD)/floorplan_tuner.txt; exit $$status

check-floorplan-top:
	@mkdir -p $(FLOORPLAN_BUILD)
	@echo "check-floorplan: ddc_top from $(FLOORPLAN_TOP_DEF)"
	@status=0; $(FLOORPLAN_CHECK) --level ddc_top --def $(FLOORPLAN_TOP_DEF) \
		$(if $(TUNER_LEF),--lef $(TUNER_LEF)) $(FLOORPLAN_OPTIONS) \
		> $(FLOORPLAN_BUILD)/floorplan_top.txt || status=1; \
	cat $(FLOORPLAN_BUILD)/floorplan_top.txt; exit $$status

# Run every case of cases.txt
# A bad case passes only when the check fails on exactly the stated line, and a good one only
# when the check passes.
check-floorplan-selftest:
	@rm -rf $(FLOORPLAN_BUILD)/cases && mkdir -p $(FLOORPLAN_BUILD)/cases
	@python3 $(FLOORPLAN_CASES)/make_cases.py --out $(FLOORPLAN_BUILD)/cases/generated > /dev/null
	@diff -r -q -x make_cases.py -x __pycache__ $(FLOORPLAN_CASES) $(FLOORPLAN_BUILD)/cases/generated \
		|| { echo "selftest: the committed cases differ from make_cases.py"; exit 1; }
	@count=0; failures=0; \
	while IFS='|' read -r def level options expected note; do \
		case "$$def" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		def=$$(echo $$def); level=$$(echo $$level); expected=$$(echo $$expected); \
		options=$$(echo $$options | sed 's|CASES|$(FLOORPLAN_CASES)|g'); \
		output=$(FLOORPLAN_BUILD)/cases/$$count.txt; \
		$(FLOORPLAN_CHECK) --level $$level --def $(FLOORPLAN_CASES)/$$def $$options > $$output 2> $$output.log; \
		status=$$?; \
		failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $$output | sort -u | tr '\n' ' ' | sed 's/ *$$//'); \
		last=$$(tail -1 $$output); \
		if [ "$$expected" = none ]; then \
			want_status=0; want_failed=""; want_last="FLOORPLAN PASS"; \
		else \
			want_status=1; want_failed=$$expected; want_last="FLOORPLAN FAIL"; \
		fi; \
		if [ $$status = $$want_status ] && [ "$$failed" = "$$want_failed" ] && [ "$$last" = "$$want_last" ]; then \
			echo "selftest: ok   $$def $$options: $$last $${failed:+($$failed)}"; \
		else \
			echo "selftest: FAIL $$def $$options: expected $$expected, got exit $$status, failed '$$failed' ($$output)"; \
			failures=$$((failures + 1)); \
		fi; \
	done < $(FLOORPLAN_CASES)/cases.txt; \
	if [ $$count = 0 ]; then echo "selftest: no cases read"; exit 1; fi; \
	if [ $$failures != 0 ]; then echo "selftest: $$failures of $$count cases wrong"; exit 1; fi; \
	echo "selftest: all $$count floorplan cases behave as stated"
