# Spare cell groups of both levels

HELP_TARGETS += check-spares-tuner check-spares-top check-spares-selftest check-spares-eco

SPARES_SCRIPT := scripts/check_spares.py
SPARES_CASES := tests/cases/spares
SPARES_BUILD ?= build/spares
SPARES_TUNER_DEF ?= build/ddc_tuner/4_place.def
SPARES_TOP_DEF ?= build/ddc_top/5_stitch.def
SPARES_OPTIONS ?=
SPARES_EDITS ?=
SPARES_ECO_DEF ?= build/eco-top/final.def
SPARES_ECO_EDITS ?= eco/pair_targets.txt
SPARES_ECO_UNNAMED ?= $(SPARES_CASES)/pairs_unnamed.txt

.PHONY: check-spares-tuner check-spares-top check-spares-selftest check-spares-eco

# The checks read the DEFs as they stand and build nothing, so a missing DEF fails the check
check-spares-tuner:
	python3 $(SPARES_SCRIPT) --level ddc_tuner --def $(SPARES_TUNER_DEF) $(SPARES_OPTIONS)

check-spares-top:
	python3 $(SPARES_SCRIPT) --level ddc_top --def $(SPARES_TOP_DEF) \
		$(foreach file,$(SPARES_EDITS),--edits $(file)) $(SPARES_OPTIONS)

# Run every case of cases.txt, each of which must end with its stated exit status
# Words after the status are edit lists, each passed with --edits.
check-spares-selftest:
	@rm -rf $(SPARES_BUILD)/cases && mkdir -p $(SPARES_BUILD)/cases
	@count=0; failures=0; \
	while read -r def settings expected edits; do \
		case "$$def" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		log=$(SPARES_BUILD)/cases/$$count.txt; \
		options=""; \
		for file in $$edits; do options="$$options --edits $(SPARES_CASES)/$$file"; done; \
		python3 $(SPARES_SCRIPT) --level ddc_tuner --def $(SPARES_CASES)/$$def \
			--settings $(SPARES_CASES)/$$settings $$options > $$log 2>&1; \
		status=$$?; \
		if [ $$status = $$expected ]; then \
			echo "selftest: ok   $$def $$settings$${edits:+ $$edits}: exit $$status, $$(tail -1 $$log)"; \
		else \
			echo "selftest: FAIL $$def $$settings$${edits:+ $$edits}: exit $$status, expected $$expected ($$log)"; \
			failures=$$((failures + 1)); \
		fi; \
	done < $(SPARES_CASES)/cases.txt; \
	test $$count -gt 0 || { echo "selftest: no cases in $(SPARES_CASES)/cases.txt"; exit 1; }; \
	echo "selftest: $$((count - failures)) of $$count spare cases as expected"; \
	test $$failures = 0

# Check a routed top after an ECO three times
# It must fail without an edit list and with one that leaves out one of its spares, and pass with
# its own list. The DEF comes from the ECO flow and is not built here, so a missing one fails. The
# trial ECO of 3.0 runs with SPARES_ECO_EDITS=eco/trial_top.txt and
# SPARES_ECO_UNNAMED=tests/cases/spares/trial_top_unnamed.txt.
check-spares-eco:
	@test -f $(SPARES_ECO_DEF) || { echo "eco spares: no $(SPARES_ECO_DEF), run the ECO of the top first"; exit 1; }
	@rm -rf $(SPARES_BUILD)/eco && mkdir -p $(SPARES_BUILD)/eco
	@count=0; failures=0; \
	for run in "1 -" "0 $(SPARES_ECO_EDITS)" "1 $(SPARES_ECO_UNNAMED)"; do \
		set -- $$run; expected=$$1; shift; \
		options=""; names=""; \
		for file in "$$@"; do \
			[ "$$file" = - ] || { options="$$options --edits $$file"; names="$$names $$file"; }; \
		done; \
		count=$$((count + 1)); \
		log=$(SPARES_BUILD)/eco/$$count.txt; \
		python3 $(SPARES_SCRIPT) --level ddc_top --def $(SPARES_ECO_DEF) $$options > $$log 2>&1; \
		status=$$?; \
		if [ $$status = $$expected ]; then \
			echo "eco spares: ok   edits$${names:- none}: exit $$status, $$(tail -1 $$log)"; \
		else \
			echo "eco spares: FAIL edits$${names:- none}: exit $$status, expected $$expected ($$log)"; \
			failures=$$((failures + 1)); \
		fi; \
	done; \
	echo "eco spares: $$((count - failures)) of $$count runs on $(SPARES_ECO_DEF) as expected"; \
	test $$failures = 0
