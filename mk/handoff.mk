# Hand-off to chip integration

HELP_TARGETS += handoff handoff-collect sdc-resolved sdc-load-check sdc-load-selftest

.PHONY: handoff handoff-collect sdc-resolved sdc-load-check sdc-load-selftest

HANDOFF := build/handoff
HANDOFF_LEVELS := ddc_tuner ddc_top
HANDOFF_MODES := func shift
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)
RUN ?=

# Release
HANDOFF_RELEASE := 3.1
# A hand-off from a checkout with uncommitted changes is a draft, and only HANDOFF_DRAFT=1 writes one
HANDOFF_DRAFT ?=
HANDOFF_TOP_BUILD := $(RELEASE_TOP_BUILD)
HANDOFF_TOP_SIGNOFF := $(RELEASE_TOP_SIGNOFF)
HANDOFF_DATABASE_ddc_top ?= $(HANDOFF_TOP_BUILD)/eco.odb
HANDOFF_FLAT_REPORTS_DIR ?= build/flat
HANDOFF_BUDGET_TABLE ?= $(BUDGET_TABLE_OUT)

# Layout and sign-off files by level
HANDOFF_DATABASE_ddc_tuner ?= build/ddc_tuner/8_route.odb
HANDOFF_NETLIST_ddc_tuner ?= build/ddc_tuner/final.v
HANDOFF_NETLIST_ddc_top ?= $(HANDOFF_TOP_BUILD)/final.v
HANDOFF_SPEF_ddc_tuner_slow ?= build/signoff/ddc_tuner/parasitics/slow_1p08V_125C.spef
HANDOFF_SPEF_ddc_tuner_fast ?= build/signoff/ddc_tuner/parasitics/fast_1p32V_m40C.spef
HANDOFF_SPEF_ddc_top_slow ?= $(HANDOFF_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
HANDOFF_SPEF_ddc_top_fast ?= $(HANDOFF_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
HANDOFF_GDS_ddc_tuner ?= build/ddc_tuner/final.gds
HANDOFF_GDS_ddc_top ?= $(HANDOFF_TOP_BUILD)/final.gds
HANDOFF_FLAT ?= $(HANDOFF_TOP_BUILD)/final_flat.oas
HANDOFF_TUNER_VIEWS ?= build/ddc_tuner
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP_BUILD)

# Resolved constraints
# The SDCs of constraints/ source the sign-off installation and count the port budgets from the
# clock tree of the routed layout. The timer's own SDC, written after reading them, holds the
# resolved budgets and loads in a timer that has only the kit, the netlists and the parasitics.
SDC_BUILD ?= build/sdc
SDC_DIR ?= $(SDC_BUILD)
SDC_LOGS ?= $(SDC_BUILD)/logs
SDC_LOAD_REPORT ?= $(SDC_BUILD)/sdc_load.txt
SDC_LOAD_SCRIPT := scripts/sdc_load_check.tcl
SDC_LOAD_CASES := tests/cases/sdc_load
SDC_LOAD_THREADS := 4
SDC_LOAD_TIMEOUT_S := 1800

# One level and mode, $(1) and $(2)
sdc_write = SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_OUT=$(SDC_DIR)/$(1).$(2).sdc SDC_DATABASE=$(HANDOFF_DATABASE_$(1)) \
	SDC_SPEF=$(HANDOFF_SPEF_$(1)_slow) THREADS=$(SDC_LOAD_THREADS) \
	$(PNR) flow/common/write_sdc.tcl $(SDC_LOGS)/sdc_$(1)_$(2).log > /dev/null 2>&1 \
	|| { echo "sdc: $(1) $(2) failed, log in $(SDC_LOGS)/sdc_$(1)_$(2).log"; \
		grep -E '^sdc:|Error|ERROR' $(SDC_LOGS)/sdc_$(1)_$(2).log | tail -5; exit 1; }; \
	grep '^sdc:' $(SDC_LOGS)/sdc_$(1)_$(2).log

sdc-resolved:
	@mkdir -p $(SDC_DIR) $(SDC_LOGS)
	@rm -f $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/$(level).$(mode).sdc))
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call sdc_write,$(level),$(mode));)) true

# Load check in OpenSTA
# sdc_load runs one check and leaves in reasons what failed, out of exit (the timer's exit
# status, a time-out included), error and warning (a line of the log with Error or Warning) and
# figure (no setup or no hold slack). $(1) is the level, $(2) the SDC, $(3) the log and $(4) the
# corner, slow or fast.
sdc_load = LOAD_LEVEL=$(1) LOAD_SDC=$(2) LOAD_CORNER=$(4) \
	LOAD_TUNER_NETLIST=$(HANDOFF_NETLIST_ddc_tuner) LOAD_TOP_NETLIST=$(HANDOFF_NETLIST_ddc_top) \
	LOAD_TUNER_SPEF=$$(test $(4) = fast && echo $(HANDOFF_SPEF_ddc_tuner_fast) || echo $(HANDOFF_SPEF_ddc_tuner_slow)) \
	LOAD_TOP_SPEF=$$(test $(4) = fast && echo $(HANDOFF_SPEF_ddc_top_fast) || echo $(HANDOFF_SPEF_ddc_top_slow)) \
	timeout $(SDC_LOAD_TIMEOUT_S) sta -no_splash -threads $(SDC_LOAD_THREADS) -exit $(SDC_LOAD_SCRIPT) > $(3) 2>&1; \
	status=$$?; reasons=""; \
	test $$status = 0 || reasons="exit"; \
	grep -q 'Error' $(3) && reasons="$$reasons error"; \
	grep -q 'Warning' $(3) && reasons="$$reasons warning"; \
	setup=$$(sed -n 's/^sdc_load: setup slack \(-\{0,1\}[0-9.]*\)$$/\1/p' $(3)); \
	hold=$$(sed -n 's/^sdc_load: hold slack \(-\{0,1\}[0-9.]*\)$$/\1/p' $(3)); \
	test -n "$$setup" -a -n "$$hold" || reasons="$$reasons figure"; \
	reasons=$$(echo $$reasons)

# Check every resolved SDC at both corners and keep an excerpt of each log
# The fast corner decides hold. The hand-off holds no typical SPEF, so the typical
# corner is timed by make library-timing only.
SDC_LOAD_CORNERS := slow fast
sdc-load-check: sdc-resolved
	@mkdir -p $(dir $(SDC_LOAD_REPORT))
	@{ echo "Load check of the resolved constraints in OpenSTA $$(sta -version)"; \
		echo "Corners slow_1p08V_125C and fast_1p32V_m40C, with the kit's own cell and SRAM libraries"; \
		echo "A run fails on a non-zero exit, on a log line with Error or Warning, or without both figures."; \
	} > $(SDC_LOAD_REPORT).partial
	@failures=0; count=0; \
	for corner in $(SDC_LOAD_CORNERS); do for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
		count=$$((count + 1)); \
		log=$(SDC_LOGS)/sdc_load_$${level}_$${mode}_$$corner.log; \
		$(call sdc_load,$$level,$(SDC_DIR)/$$level.$$mode.sdc,$$log,$$corner); \
		{ echo; echo "== $$level $$mode $$corner, $$(grep -c -E 'Error|Warning' $$log) lines with Error or Warning"; \
			grep -E '^(sdc_load:|tns|wns|worst slack)|Error|Warning' $$log; } >> $(SDC_LOAD_REPORT).partial; \
		if [ -z "$$reasons" ]; then \
			echo "sdc_load: $$level $$mode $$corner setup slack $$setup ns, hold slack $$hold ns"; \
		else \
			echo "sdc_load: FAIL $$level $$mode $$corner: $$reasons, log in $$log"; \
			grep -m 5 -E 'Error|Warning' $$log; \
			failures=$$((failures + 1)); \
		fi; \
	done; done; done; \
	if [ $$failures != 0 ]; then echo "sdc_load: $$failures of $$count checks failed"; exit 1; fi
	@mv $(SDC_LOAD_REPORT).partial $(SDC_LOAD_REPORT)
	@echo "sdc_load: wrote $(SDC_LOAD_REPORT)"

# Run every case of cases.txt on the routed tuner
# A case passes only when the check fails for exactly the stated reasons, or passes where none
# are stated.
sdc-load-selftest:
	@rm -rf $(SDC_BUILD)/cases && mkdir -p $(SDC_BUILD)/cases
	@count=0; failures=0; \
	while IFS='|' read -r sdc expected note; do \
		case "$$sdc" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		sdc=$$(echo $$sdc); expected=$$(echo $$expected); \
		log=$(SDC_BUILD)/cases/$${sdc%.sdc}.log; \
		$(call sdc_load,ddc_tuner,$(SDC_LOAD_CASES)/$$sdc,$$log,slow); \
		got=$${reasons:-none}; \
		if [ "$$got" = "$$expected" ]; then \
			echo "selftest: ok   $$sdc: $$got"; \
		else \
			echo "selftest: FAIL $$sdc: expected $$expected, got $$got ($$log)"; \
			failures=$$((failures + 1)); \
		fi; \
	done < $(SDC_LOAD_CASES)/cases.txt; \
	if [ $$count = 0 ]; then echo "selftest: no cases read"; exit 1; fi; \
	if [ $$failures != 0 ]; then echo "selftest: $$failures of $$count cases wrong"; exit 1; fi; \
	echo "selftest: all $$count load check cases behave as stated"

# Both cell library revisions on the top's worst paths, timed from the collected files
HANDOFF_LIBCMP := build/libcmp/handoff

# Hand-off
# The views are built first and collected as they stand. The files of every kind are copied
# before any miss fails the run, so that one run lists every miss, and the manifest is written
# only for a complete folder.
HANDOFF_KINDS := gds lef lib netlist spef sdc constraints reports logs
HANDOFF_CORNERS := slow typ fast
HANDOFF_FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_FLAT_REPORTS_DIR)/$(mode)_$(corner).rpt))
HANDOFF_FILES := \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_GDS_$(level)):gds/$(level).gds) \
	$(HANDOFF_FLAT):gds/ddc_top_flat.oas \
	$(HANDOFF_TUNER_VIEWS)/ddc_tuner.lef:lef/ddc_tuner.lef \
	$(HANDOFF_TOP_VIEWS)/ddc_top.lef:lef/ddc_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TUNER_VIEWS)/ddc_tuner_$(corner).lib:lib/ddc_tuner_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(HANDOFF_TUNER_VIEWS)/ddc_tuner_$(mode)_$(corner).lib:lib/ddc_tuner_$(mode)_$(corner).lib \
		$(HANDOFF_TOP_VIEWS)/ddc_top_$(mode)_$(corner).lib:lib/ddc_top_$(mode)_$(corner).lib)) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_NETLIST_$(level)):netlist/$(level).v) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SPEF_$(level)_slow):spef/$(level)_slow_1p08V_125C.spef \
		$(HANDOFF_SPEF_$(level)_fast):spef/$(level)_fast_1p32V_m40C.spef) \
	$(foreach mode,$(HANDOFF_MODES),constraints/ddc_tuner.$(mode).sdc:constraints/ddc_tuner.$(mode).sdc) \
	$(HANDOFF_BUDGET_TABLE):reports/budget_table.rst \
	doc/rebudget.rst:reports/rebudget.rst \
	$(foreach report,$(HANDOFF_FLAT_REPORTS),$(report):reports/$(notdir $(report))) \
	$(HANDOFF_FLAT_REPORTS_DIR)/summary.txt:reports/summary.txt \
	build/library-timing/library_timing.rst:reports/library_timing.rst \
	build/library-timing/summary.txt:reports/library_timing.txt

# Steps before collecting
# The views are built by their own targets, which restart nothing that sign-off checked, and the
# files must be those that sign-off checked.
HANDOFF_BUILD := eco-top eco-top-flat views-tuner views-top
HANDOFF_SIGNOFF_REPORTS := build/signoff/ddc_tuner/report.json $(HANDOFF_TOP_SIGNOFF)/report.json
HANDOFF_SIGNED := $(HANDOFF_GDS_ddc_top) $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_GDS_ddc_tuner) \
	$(HANDOFF_TUNER_VIEWS)/ddc_tuner.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TUNER_VIEWS)/ddc_tuner_$(corner).lib)
# The pin table check's make fragment comes after this one, so its report is named here
HANDOFF_PIN_TABLE_REPORT := build/pin_table/pin_table.txt
HANDOFF_FILES += $(HANDOFF_PIN_TABLE_REPORT):reports/pin_table.txt

# Compare the files with the inputs that sign-off recorded, tie the database to its DEF, and
# check that the flat layout is not older than the GDS
handoff_signed_check = \
	for report in $(HANDOFF_SIGNOFF_REPORTS); do \
		if grep -q '"verdict": "PASS"' $$report 2>/dev/null; then echo "handoff: $$report gives PASS"; \
		else echo "handoff: $$report is missing or gives no PASS"; status=1; fi; \
	done; \
	for file in $(HANDOFF_SIGNED); do \
		found=0; \
		for report in $(HANDOFF_SIGNOFF_REPORTS); do \
			signed=$$(sed -n "s|^ *\"$$file\": \"\([0-9a-f]*\)\".*|\1|p" $$report 2>/dev/null); \
			test -n "$$signed" || continue; \
			found=1; \
			test "$$(sha256sum < $$file | cut -d ' ' -f 1)" = "$$signed" \
				|| { echo "handoff: $$file is not the file that $$report checked"; status=1; }; \
		done; \
		test $$found = 1 || { echo "handoff: no sign-off report lists $$file"; status=1; }; \
	done; \
	echo "handoff: compared $(words $(HANDOFF_SIGNED)) files with the inputs of sign-off"; \
	cmp -s $(basename $(HANDOFF_DATABASE_ddc_top)).def $(HANDOFF_TOP_BUILD)/final.def \
		|| { echo "handoff: $(HANDOFF_DATABASE_ddc_top) was not saved with $(HANDOFF_TOP_BUILD)/final.def"; status=1; }; \
	test ! $(HANDOFF_GDS_ddc_top) -nt $(HANDOFF_FLAT) \
		|| { echo "handoff: $(HANDOFF_FLAT) is older than $(HANDOFF_GDS_ddc_top)"; status=1; };

# Refuse a hand-off without a run name before anything is built
ifneq ($(filter handoff handoff-collect,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error handoff: name the run, as in make handoff RUN=NAME)
endif
endif

handoff: $(HANDOFF_BUILD)
	@$(MAKE) --no-print-directory handoff-collect 

handoff-collect:
	@rm -rf $(HANDOFF)
	@mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_KINDS))
	@echo "handoff: collecting release $(HANDOFF_RELEASE), run $(RUN), into $(HANDOFF)"
	@status=0; \
	$(MAKE) --no-print-directory pin-table-check PIN_TABLE_TOP_LEF=$(HANDOFF_TOP_VIEWS)/ddc_top.lef \
		PIN_TABLE_TUNER_LEF=$(HANDOFF_TUNER_VIEWS)/ddc_tuner.lef PIN_TABLE_REPORT=$(HANDOFF_PIN_TABLE_REPORT) || status=1; \
	for pair in $(HANDOFF_FILES); do \
		source=$${pair%%:*}; target=$(HANDOFF)/$${pair#*:}; \
		if [ -s $$source ]; then cp $$source $$target; else echo "handoff: $$source is missing or empty"; status=1; fi; \
	done; \
	for report in $(HANDOFF_FLAT_REPORTS); do \
		test ! -s $$report -o "$$(tail -1 $$report 2>/dev/null)" = "end of report" \
			|| { echo "handoff: $$report is incomplete"; status=1; }; \
	done; \
	$(if $(HANDOFF_SIGNOFF_REPORTS),$(handoff_signed_check)) \
	$(MAKE) --no-print-directory sdc-load-check  SDC_DIR=$(HANDOFF)/sdc \
		SDC_LOGS=$(HANDOFF)/logs SDC_LOAD_REPORT=$(HANDOFF)/reports/sdc_load.txt || status=1; \
	$(MAKE) --no-print-directory library-compare LIBCMP_HANDOFF=$(HANDOFF) LIBCMP_BUILD=$(HANDOFF_LIBCMP) \
		&& cp $(HANDOFF_LIBCMP)/compare.txt $(HANDOFF)/reports/library_compare.txt || status=1; \
	if [ $$status != 0 ]; then echo "handoff: FAIL, $(HANDOFF) is incomplete and has no manifest"; exit 1; fi
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --run $(RUN) --release $(HANDOFF_RELEASE) \
		$(if $(filter 1,$(HANDOFF_DRAFT)),--draft)
	@echo "handoff: PASS, release $(HANDOFF_RELEASE), run $(RUN) in $(HANDOFF)"
