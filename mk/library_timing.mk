# Timing of both levels and the flat design under both cell library revisions

HELP_TARGETS += library-timing library-timing-selftest

.PHONY: library-timing library-timing-runs library-timing-selftest

LIBTIME_BUILD ?= build/library-timing
LIBTIME_REVISIONS := platform kit
LIBTIME_CORNERS := slow typ fast
LIBTIME_MODES := func shift
LIBTIME_THREADS ?= 2
LIBTIME_JOBS ?= 4
LIBTIME_SCRIPT := scripts/level_timing.tcl
LIBTIME_SUMMARY := scripts/library_timing.py
LIBTIME_CASES := tests/cases/library_timing
LIBTIME_PYTHON := $(or $(PYTHON_EXE),python3)

# Routed netlists and sign-off's extraction of each corner
LIBTIME_NETLIST_ddc_tuner ?= build/ddc_tuner/final.v
LIBTIME_NETLIST_ddc_top ?= $(RELEASE_TOP_BUILD)/final.v
LIBTIME_SPEF_NAME_slow := slow_1p08V_125C
LIBTIME_SPEF_NAME_typ := typ_1p20V_25C
LIBTIME_SPEF_NAME_fast := fast_1p32V_m40C
LIBTIME_SIGNOFF_ddc_tuner ?= build/signoff/ddc_tuner
LIBTIME_SIGNOFF_ddc_top ?= $(RELEASE_TOP_SIGNOFF)
LIBTIME_DEF_ddc_tuner ?= build/ddc_tuner/final.def
LIBTIME_DEF_ddc_top ?= $(RELEASE_TOP_BUILD)/final.def
libtime_spef = $(LIBTIME_SIGNOFF_$(1))/parasitics/$(LIBTIME_SPEF_NAME_$(2)).spef
LIBTIME_CELL_LIBS_platform := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIBTIME_CELL_LIBS_kit :=

# One session: $(1) revision, $(2) level, $(3) step, $(4) corner, $(5) mode, $(6) output, $(7) log
libtime_session = LEVEL_NAME=$(2) LEVEL_STEP=$(3) LEVEL_CORNER=$(4) LEVEL_REVISION=$(1) LEVEL_MODE=$(5) \
	LEVEL_NETLIST=$(LIBTIME_NETLIST_$(2)) LEVEL_SPEF=$(call libtime_spef,$(2),$(4)) \
	LEVEL_SDC=constraints/$(2).$(if $(5),$(5),func).sdc LEVEL_OUT=$(6) \
	LEVEL_TUNER_VIEW=$(LIBTIME_BUILD)/$(1)/ddc_tuner_$(4).lib THREADS=$(LIBTIME_THREADS) \
	$(PNR) $(LIBTIME_SCRIPT) $(7) > /dev/null 2>&1 \
	|| { echo "library_timing: FAIL, the session for $(6) failed, log in $(7)"; grep -E 'Error|ERROR' $(7) | tail -3; exit 1; }; \
	grep -h '^level_timing:.*\(WNS\|wrote\)' $(7)

# Rules for each revision and corner
# The top reads the tuner's view written under the same revision and corner.
define libtime_rules
$(LIBTIME_BUILD)/$(1)/ddc_tuner_$(2).lib:
	@mkdir -p $(LIBTIME_BUILD)/$(1)
	@$(call libtime_session,$(1),ddc_tuner,view,$(2),,$$@,$(LIBTIME_BUILD)/$(1)/view_$(2).log)

$(foreach mode,$(LIBTIME_MODES),$(LIBTIME_BUILD)/$(1)/ddc_tuner_$(mode)_$(2).rpt):
	@mkdir -p $(LIBTIME_BUILD)/$(1)
	@$$(call libtime_session,$(1),ddc_tuner,time,$(2),$$(word 3,$$(subst _, ,$$(notdir $$@))),$$@,$$(@:.rpt=.log))

$(foreach mode,$(LIBTIME_MODES),$(LIBTIME_BUILD)/$(1)/ddc_top_$(mode)_$(2).rpt): $(LIBTIME_BUILD)/$(1)/ddc_tuner_$(2).lib
	@$$(call libtime_session,$(1),ddc_top,time,$(2),$$(word 3,$$(subst _, ,$$(notdir $$@))),$$@,$$(@:.rpt=.log))

$(foreach mode,$(LIBTIME_MODES),$(LIBTIME_BUILD)/$(1)/flat/$(mode)_$(2).rpt):
	@mkdir -p $(LIBTIME_BUILD)/$(1)/flat
	@FLAT_MODE=$$(word 1,$$(subst _, ,$$(notdir $$@))) FLAT_CORNER=$(2) FLAT_OUT=$(LIBTIME_BUILD)/$(1)/flat FLAT_TOP_STAGE=routed \
		FLAT_TOP_NETLIST=$(LIBTIME_NETLIST_ddc_top) FLAT_TUNER_NETLIST=$(LIBTIME_NETLIST_ddc_tuner) \
		FLAT_TOP_SPEF=$(call libtime_spef,ddc_top,$(2)) FLAT_TUNER_SPEF=$(call libtime_spef,ddc_tuner,$(2)) \
		FLAT_TOP_SDC=constraints/ddc_top.$$(word 1,$$(subst _, ,$$(notdir $$@))).sdc \
		FLAT_CELL_LIBS=$(LIBTIME_CELL_LIBS_$(1)) THREADS=$(LIBTIME_THREADS) \
		$(PNR) $(FLAT_SCRIPT) $$(@:.rpt=.log) > /dev/null 2>&1 \
		|| { echo "library_timing: FAIL, the flat session for $$@ failed, log in $$(@:.rpt=.log)"; \
			grep -E 'Error|ERROR' $$(@:.rpt=.log) | tail -3; exit 1; }
	@grep -h '^flat:.*WNS' $$(@:.rpt=.log) | sed 's/^flat:/library_timing: flat $(1)/'
endef
$(foreach revision,$(LIBTIME_REVISIONS),$(foreach corner,$(LIBTIME_CORNERS),$(eval $(call libtime_rules,$(revision),$(corner)))))

LIBTIME_REPORTS := $(foreach revision,$(LIBTIME_REVISIONS),$(foreach corner,$(LIBTIME_CORNERS),$(foreach mode,$(LIBTIME_MODES),\
	$(LIBTIME_BUILD)/$(revision)/ddc_tuner_$(mode)_$(corner).rpt $(LIBTIME_BUILD)/$(revision)/ddc_top_$(mode)_$(corner).rpt \
	$(LIBTIME_BUILD)/$(revision)/flat/$(mode)_$(corner).rpt)))

# Check the inputs, time every level, corner, mode and revision, then summarize
# Every run starts from an empty folder, so that no report of an earlier layout is read. The
# extraction must be sign-off's of the same layout, so a parasitics file older than its level's
# final DEF fails here.
library-timing:
	@for pair in $(foreach level,ddc_tuner ddc_top,$(foreach corner,$(LIBTIME_CORNERS),\
			$(call libtime_spef,$(level),$(corner)):$(LIBTIME_DEF_$(level)))); do \
		spef=$${pair%%:*}; def=$${pair#*:}; \
		test -s $$spef || { echo "library_timing: FAIL, $$spef is missing; run sign-off first"; exit 1; }; \
		test $$spef -nt $$def || { echo "library_timing: FAIL, $$spef is older than $$def"; exit 1; }; \
	done
	@rm -rf $(LIBTIME_BUILD) && mkdir -p $(LIBTIME_BUILD)
	@$(MAKE) --no-print-directory -j$(LIBTIME_JOBS) library-timing-runs
	@$(LIBTIME_PYTHON) $(LIBTIME_SUMMARY) $(LIBTIME_BUILD) --rst $(LIBTIME_BUILD)/library_timing.rst \
		> $(LIBTIME_BUILD)/summary.txt; status=$$?; cat $(LIBTIME_BUILD)/summary.txt; exit $$status

library-timing-runs: $(LIBTIME_REPORTS)

# Run every case of cases.txt
# A case that must fail passes only when the summary exits non-zero with its own FAIL line.
library-timing-selftest:
	@rm -rf $(LIBTIME_BUILD)-cases && mkdir -p $(LIBTIME_BUILD)-cases
	@$(LIBTIME_PYTHON) tests/library_timing_cases.py $(LIBTIME_CASES) $(LIBTIME_BUILD)-cases
	@count=0; failures=0; \
	while IFS='|' read -r folder change expected note; do \
		case "$$folder" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		folder=$$(echo $$folder); expected=$$(echo $$expected); note=$$(echo $$note); \
		log=$(LIBTIME_BUILD)-cases/$$folder.log; \
		$(LIBTIME_PYTHON) $(LIBTIME_SUMMARY) $(LIBTIME_BUILD)-cases/$$folder > $$log 2>&1; status=$$?; \
		if [ $$status = 0 ]; then got=pass; \
		elif grep -q 'FAIL,' $$log && ! grep -q Traceback $$log; then got=fail; \
		else got=crash; fi; \
		if [ "$$got" = "$$expected" ]; then \
			echo "selftest: ok   $$folder: $$got, $$note"; grep -m 1 'FAIL,' $$log | sed 's/^/selftest:      /'; \
		else \
			echo "selftest: FAIL $$folder: expected $$expected, got $$got ($$log)"; failures=$$((failures + 1)); \
		fi; \
	done < $(LIBTIME_CASES)/cases.txt; \
	if [ $$count = 0 ]; then echo "selftest: no cases read"; exit 1; fi; \
	if [ $$failures != 0 ]; then echo "selftest: $$failures of $$count cases wrong"; exit 1; fi; \
	echo "selftest: all $$count library timing cases behave as stated"
