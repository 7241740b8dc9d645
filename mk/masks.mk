# Masks of a metal-only spin

HELP_TARGETS += mask-xor mask-xor-selftest

.PHONY: mask-xor mask-xor-selftest

MASK_PYTHON := $(or $(PYTHON_EXE),python3)
MASK_SCRIPT := scripts/mask_xor.py
MASK_CASES := tests/cases/masks
MASK_BUILD ?= build/masks
MASK_TOP ?= ddc_top
MASK_THREADS ?= 4
MASK_OLD ?= build/ddc_top/final.gds
MASK_NEW ?= build/eco-top/final.gds
MASK_REPORT ?= $(MASK_BUILD)/mask_xor.rst

# Compare the GDS files as they stand
# Nothing is built from here, because the files are the releases under comparison, so a
# missing GDS fails the check.
mask-xor:
	@mkdir -p $(MASK_BUILD) $(dir $(MASK_REPORT))
	@$(MASK_PYTHON) $(MASK_SCRIPT) --old $(MASK_OLD) --new $(MASK_NEW) --top $(MASK_TOP) \
		--threads $(MASK_THREADS) --report $(MASK_REPORT)

# Write the cases, then run every case of cases.txt
# A case passes when its exit status and its line are as stated, and a case that must fail
# also needs the script's own FAIL line, so that a crash does not count as a refusal.
mask-xor-selftest:
	@rm -rf $(MASK_BUILD)/cases && mkdir -p $(MASK_BUILD)/cases
	@$(MASK_PYTHON) $(MASK_CASES)/make_cases.py $(MASK_BUILD)/cases
	@count=0; failures=0; \
	while IFS='|' read -r name old new layers expected key; do \
		case "$$name" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		name=$$(echo $$name); old=$$(echo $$old); new=$$(echo $$new); layers=$$(echo $$layers); \
		expected=$$(echo $$expected); key=$$(echo "$$key" | sed 's/^ *//; s/ *$$//'); \
		options=""; \
		if [ "$$layers" != kit ]; then options="--layers $(MASK_BUILD)/cases/$$layers"; fi; \
		log=$(MASK_BUILD)/cases/$$name.log; \
		$(MASK_PYTHON) $(MASK_SCRIPT) --old $(MASK_BUILD)/cases/$$old --new $(MASK_BUILD)/cases/$$new \
			--top $(MASK_TOP) --threads $(MASK_THREADS) --report $(MASK_BUILD)/cases/$$name.rst \
			$$options > $$log 2>&1; \
		status=$$?; \
		if [ $$status = $$expected ] && grep -qF -- "$$key" $$log && ! grep -q Traceback $$log \
			&& { [ $$expected = 0 ] || grep -q 'FAIL,' $$log; }; then \
			echo "selftest: ok   $$name: exit $$status, $$(grep -F -- "$$key" $$log | head -1 | sed 's/^mask_xor: //')"; \
		else \
			echo "selftest: FAIL $$name: exit $$status, expected $$expected with '$$key' ($$log)"; \
			failures=$$((failures + 1)); \
		fi; \
	done < $(MASK_CASES)/cases.txt; \
	test $$count -gt 0 || { echo "selftest: no cases in $(MASK_CASES)/cases.txt"; exit 1; }; \
	echo "selftest: $$((count - failures)) of $$count mask XOR cases as stated"; \
	test $$failures = 0
