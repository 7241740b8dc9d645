# Supply entry points of the top

HELP_TARGETS += supply-sources supply-sources-check supply-sources-selftest

SUPPLY_SCRIPT := scripts/supply_sources.py
SUPPLY_CASES := tests/cases/supply_sources
SUPPLY_DEF ?= $(RELEASE_TOP_BUILD)/final.def
SUPPLY_CONFIG ?= signoff/parts/ddc_top.toml

.PHONY: supply-sources supply-sources-check supply-sources-selftest

# Print the sources for the top's sign-off configuration from the routed top's supply pins
supply-sources:
	python3 $(SUPPLY_SCRIPT) --def $(SUPPLY_DEF)

# Check that the configuration feeds the grid at exactly the pins that the layout has
supply-sources-check:
	python3 $(SUPPLY_SCRIPT) --def $(SUPPLY_DEF) --check $(SUPPLY_CONFIG)

# Run every case of cases.txt, each of which must end with its stated exit status
supply-sources-selftest:
	@count=0; failures=0; \
	while read -r def config expected; do \
		case "$$def" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		python3 $(SUPPLY_SCRIPT) --def $(SUPPLY_CASES)/$$def --check $(SUPPLY_CASES)/$$config > /dev/null 2>&1; \
		status=$$?; \
		if [ $$status = $$expected ]; then \
			echo "selftest: ok   $$def $$config: exit $$status"; \
		else \
			echo "selftest: FAIL $$def $$config: exit $$status, expected $$expected"; \
			failures=$$((failures + 1)); \
		fi; \
	done < $(SUPPLY_CASES)/cases.txt; \
	test $$count -gt 0 || { echo "selftest: no cases in $(SUPPLY_CASES)/cases.txt"; exit 1; }; \
	echo "selftest: $$((count - failures)) of $$count supply source cases as expected"; \
	test $$failures = 0
