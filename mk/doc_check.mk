# Documents that parse

HELP_TARGETS += doc-check doc-check-selftest

.PHONY: doc-check doc-check-selftest

# docutils comes with the system's Python 3, not with the EDA one
DOC_CHECK_PYTHON := python3
DOC_CHECK_SCRIPT := scripts/doc_check.py
DOC_CHECK_CASES := tests/cases/doc_check
DOC_CHECK_BUILD ?= build/doc_check
DOC_CHECK_FILES := README.rst doc runs

doc-check:
	@$(DOC_CHECK_PYTHON) $(DOC_CHECK_SCRIPT) $(DOC_CHECK_FILES)

# Run every case of cases.txt
# A case passes only when the check ends with the stated exit status and its output holds the
# stated text.
doc-check-selftest:
	@rm -rf $(DOC_CHECK_BUILD)/cases && mkdir -p $(DOC_CHECK_BUILD)/cases
	@count=0; failures=0; \
	while IFS='|' read -r input expected text; do \
		case "$$input" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		input=$$(echo $$input); expected=$$(echo $$expected); text=$$(echo $$text); \
		log=$(DOC_CHECK_BUILD)/cases/$$input.log; \
		$(DOC_CHECK_PYTHON) $(DOC_CHECK_SCRIPT) $(DOC_CHECK_CASES)/$$input > $$log 2>&1; \
		status=$$?; \
		verdict=$$(grep -E '^doc_check: (PASS|FAIL)' $$log | tail -1); \
		if [ "$$status" = "$$expected" ] && grep -qF "$$text" $$log; then \
			echo "selftest: ok   $$input: exit $$status, $${verdict#doc_check: }"; \
			grep -m 1 -E '^doc_check: FAIL .*: (WARNING|ERROR|SEVERE) ' $$log | sed 's/^/selftest:      /'; \
		else \
			echo "selftest: FAIL $$input: exit $$status, expected $$expected with '$$text', log in $$log"; \
			failures=$$((failures + 1)); \
		fi; \
	done < $(DOC_CHECK_CASES)/cases.txt; \
	if [ $$count = 0 ]; then echo "selftest: no cases read"; exit 1; fi; \
	if [ $$failures != 0 ]; then echo "selftest: $$failures of $$count cases wrong"; exit 1; fi; \
	echo "selftest: all $$count document check cases behave as stated"
