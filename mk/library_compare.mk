# Cell library revisions on the top's worst setup paths

HELP_TARGETS += library-compare library-compare-selftest

.PHONY: library-compare library-compare-selftest

LIBCMP_PYTHON := $(or $(PYTHON_EXE),python3)
LIBCMP_DIFF := scripts/library_diff.py
LIBCMP_PATHS_SCRIPT := scripts/library_paths.tcl
LIBCMP_COMPARE := scripts/library_compare.py
LIBCMP_CASES := tests/cases/library_compare
LIBCMP_BUILD ?= build/libcmp
LIBCMP_THREADS ?= 3
LIBCMP_TIMEOUT_S := 1800
LIBCMP_PATHS ?= 20

# Libraries of the slow corner
LIBCMP_LIB_platform ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIBCMP_LIB_kit ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Design files, by default those of the hand-off
LIBCMP_HANDOFF ?= build/handoff
LIBCMP_TOP_NETLIST ?= $(LIBCMP_HANDOFF)/netlist/ddc_top.v
LIBCMP_TUNER_NETLIST ?= $(LIBCMP_HANDOFF)/netlist/ddc_tuner.v
LIBCMP_TOP_SPEF ?= $(LIBCMP_HANDOFF)/spef/ddc_top_slow_1p08V_125C.spef
LIBCMP_TUNER_SPEF ?= $(LIBCMP_HANDOFF)/spef/ddc_tuner_slow_1p08V_125C.spef
LIBCMP_SDC ?= $(LIBCMP_HANDOFF)/sdc/ddc_top.func.sdc
LIBCMP_INPUTS = $(LIBCMP_TOP_NETLIST) $(LIBCMP_TUNER_NETLIST) $(LIBCMP_TOP_SPEF) $(LIBCMP_TUNER_SPEF) $(LIBCMP_SDC)

# One timing run under the $(1) set, following the paths of report $(2) when given
libcmp_paths = LIBCMP_LIBRARY=$(1) LIBCMP_CELL_LIBRARY=$(LIBCMP_LIB_$(1)) LIBCMP_FOLLOW=$(2) \
	LIBCMP_OUT=$(LIBCMP_BUILD)/paths_$(1).txt LIBCMP_PATHS=$(LIBCMP_PATHS) \
	LIBCMP_SDC=$(LIBCMP_SDC) LIBCMP_TOP_NETLIST=$(LIBCMP_TOP_NETLIST) LIBCMP_TUNER_NETLIST=$(LIBCMP_TUNER_NETLIST) \
	LIBCMP_TOP_SPEF=$(LIBCMP_TOP_SPEF) LIBCMP_TUNER_SPEF=$(LIBCMP_TUNER_SPEF) \
	timeout $(LIBCMP_TIMEOUT_S) sta -no_splash -threads $(LIBCMP_THREADS) -exit $(LIBCMP_PATHS_SCRIPT) \
	> $(LIBCMP_BUILD)/paths_$(1).log 2>&1 \
	|| { echo "library_compare: the $(1) run failed, log in $(LIBCMP_BUILD)/paths_$(1).log"; \
		grep -m 5 -E 'Error|error' $(LIBCMP_BUILD)/paths_$(1).log; exit 1; }; \
	grep '^library_paths:' $(LIBCMP_BUILD)/paths_$(1).log

# A hand-off folder can hold one release's netlists beside another release's constraints, so
# every input that lies in a hand-off with a manifest must have the hash that the manifest
# gives, and a mixed folder fails here.
libcmp_manifest = manifest=$(LIBCMP_HANDOFF)/MANIFEST.rst; \
	if [ -f $$manifest ]; then \
		echo "library_compare: $$(sed -n 's/^:Release: */release /p' $$manifest | head -1), manifest $$manifest"; \
		for file in $(LIBCMP_INPUTS); do \
			case $$file in $(LIBCMP_HANDOFF)/*) ;; *) echo "library_compare: $$file is outside the hand-off, not checked"; continue ;; esac; \
			name=$$(echo $$file | sed "s|^$(LIBCMP_HANDOFF)/||"); \
			listed=$$(sed -n "s|^\`\`$$name\`\` *[0-9]* *\([0-9a-f]*\) .*|\1|p" $$manifest); \
			test -n "$$listed" || { echo "library_compare: FAIL, $$name is not in $$manifest"; exit 1; }; \
			test "$$(sha256sum < $$file | cut -d ' ' -f 1)" = "$$listed" \
				|| { echo "library_compare: FAIL, $$file is not the file that $$manifest lists"; exit 1; }; \
		done; \
		echo "library_compare: the inputs in $(LIBCMP_HANDOFF) match its manifest"; \
	else \
		echo "library_compare: no manifest in $(LIBCMP_HANDOFF), the inputs are taken as given"; \
	fi

# Compare the libraries, time the kit's worst paths, and time the same paths again under the
# platform's libraries
# The stale reports are removed first, because a failed run writes none and the comparison
# would otherwise read the last one.
library-compare:
	@mkdir -p $(LIBCMP_BUILD)
	@rm -f $(addprefix $(LIBCMP_BUILD)/,paths_kit.txt paths_platform.txt library_diff.txt library_diff.json compare.txt)
	@for file in $(LIBCMP_INPUTS); do \
		test -s $$file || { echo "library_compare: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	@$(libcmp_manifest)
	@echo "library_compare: timing the worst $(LIBCMP_PATHS) func setup paths under the kit's libraries"
	@$(call libcmp_paths,kit,)
	@echo "library_compare: timing the same paths under the platform's libraries"
	@$(call libcmp_paths,platform,$(LIBCMP_BUILD)/paths_kit.txt)
	@$(LIBCMP_PYTHON) $(LIBCMP_COMPARE) --kit $(LIBCMP_BUILD)/paths_kit.txt --platform $(LIBCMP_BUILD)/paths_platform.txt \
		> $(LIBCMP_BUILD)/compare.txt; status=$$?; \
	grep -E '^library_compare:' $(LIBCMP_BUILD)/compare.txt; exit $$status
	@cells=$$(sed -n 's/^library_compare: cell types on the paths: //p' $(LIBCMP_BUILD)/compare.txt); \
	$(LIBCMP_PYTHON) $(LIBCMP_DIFF) $(LIBCMP_LIB_platform) $(LIBCMP_LIB_kit) --cells $$cells \
		--json $(LIBCMP_BUILD)/library_diff.json > $(LIBCMP_BUILD)/library_diff.txt; status=$$?; \
	grep -E '^library_diff:' $(LIBCMP_BUILD)/library_diff.txt; exit $$status
	@echo "library_compare: wrote $(LIBCMP_BUILD)/compare.txt and $(LIBCMP_BUILD)/library_diff.txt"

# Run every case of cases.txt
# A case that must fail passes only when the script exits non-zero with its own FAIL line, so
# that a crash does not count as a refusal.
library-compare-selftest:
	@rm -rf $(LIBCMP_BUILD)/cases && mkdir -p $(LIBCMP_BUILD)/cases
	@count=0; failures=0; \
	while IFS='|' read -r tool first second expected note; do \
		case "$$tool" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		tool=$$(echo $$tool); first=$(LIBCMP_CASES)/$$(echo $$first); second=$(LIBCMP_CASES)/$$(echo $$second); \
		expected=$$(echo $$expected); note=$$(echo $$note); \
		log=$(LIBCMP_BUILD)/cases/case$$count.log; \
		if [ $$tool = diff ]; then \
			$(LIBCMP_PYTHON) $(LIBCMP_DIFF) $$first $$second > $$log 2>&1; status=$$?; \
		else \
			$(LIBCMP_PYTHON) $(LIBCMP_COMPARE) --kit $$first --platform $$second > $$log 2>&1; status=$$?; \
		fi; \
		if [ $$status = 0 ]; then got=pass; \
		elif grep -q 'FAIL,' $$log && ! grep -q Traceback $$log; then got=fail; \
		else got=crash; fi; \
		if [ "$$got" = "$$expected" ]; then \
			echo "selftest: ok   $$tool $$(basename $$first) $$(basename $$second): $$got, $$note"; \
			grep -m 1 'FAIL,' $$log | sed 's/^/selftest:      /'; \
		else \
			echo "selftest: FAIL $$tool $$(basename $$first) $$(basename $$second): expected $$expected, got $$got ($$log)"; \
			failures=$$((failures + 1)); \
		fi; \
	done < $(LIBCMP_CASES)/cases.txt; \
	if [ $$count = 0 ]; then echo "selftest: no cases read"; exit 1; fi; \
	if [ $$failures != 0 ]; then echo "selftest: $$failures of $$count cases wrong"; exit 1; fi; \
	echo "selftest: all $$count library comparison cases behave as stated"
