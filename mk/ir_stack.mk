# IR drop of both levels per rail

HELP_TARGETS += ir-stack ir-stack-selftest

IR_STACK_CHECK := scripts/ir_stack.py
IR_STACK_BUILD ?= build/ir_stack
IR_STACK_CASES := tests/cases/ir_stack
IR_STACK_TUNER ?= build/signoff/ddc_tuner/ir
IR_STACK_TOP ?= $(RELEASE_TOP_SIGNOFF)/ir
IR_STACK_OPTIONS ?=

.PHONY: ir-stack ir-stack-selftest

# The check reads the voltage files that sign-off left for both levels and runs nothing, so
# run it after sign-off of ddc_tuner and ddc_top. A missing file fails the check.
ir-stack:
	@mkdir -p $(IR_STACK_BUILD)
	@echo "ir-stack: ddc_tuner from $(IR_STACK_TUNER), ddc_top from $(IR_STACK_TOP)"
	@$(IR_STACK_CHECK) --tuner $(IR_STACK_TUNER) --top $(IR_STACK_TOP) $(IR_STACK_OPTIONS) \
		--out $(IR_STACK_BUILD)/ir_stack.txt

# Run every case of cases.txt
# A case passes only when the exit status, the set of failed checks and the last line are the
# stated ones.
ir-stack-selftest:
	@rm -rf $(IR_STACK_BUILD)/cases && mkdir -p $(IR_STACK_BUILD)/cases
	@count=0; failures=0; \
	while IFS='|' read -r name tuner top options expected_status expected note; do \
		case "$$name" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		name=$$(echo $$name); tuner=$$(echo $$tuner); top=$$(echo $$top); options=$$(echo $$options); \
		expected_status=$$(echo $$expected_status); expected=$$(echo $$expected); \
		output=$(IR_STACK_BUILD)/cases/$$name.txt; \
		$(IR_STACK_CHECK) --tuner $(IR_STACK_CASES)/$$tuner --top $(IR_STACK_CASES)/$$top $$options \
			> $$output 2> $$output.log; \
		status=$$?; \
		failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $$output | sort -u | tr '\n' ' ' | sed 's/ *$$//'); \
		last=$$(tail -1 $$output); \
		if [ "$$expected" = none ]; then want_failed=""; else want_failed=$$expected; fi; \
		if [ "$$expected_status" = 0 ]; then want_last="ir_stack: PASS"; else want_last="ir_stack: FAIL"; fi; \
		if [ "$$status" = "$$expected_status" ] && [ "$$failed" = "$$want_failed" ] && [ "$$last" = "$$want_last" ]; then \
			echo "selftest: ok   $$name: exit $$status, $$last $${failed:+($$failed)}"; \
		else \
			echo "selftest: FAIL $$name: expected exit $$expected_status ($$expected), got exit $$status, failed '$$failed' ($$output)"; \
			failures=$$((failures + 1)); \
		fi; \
	done < $(IR_STACK_CASES)/cases.txt; \
	if [ $$count = 0 ]; then echo "selftest: no cases read"; exit 1; fi; \
	if [ $$failures != 0 ]; then echo "selftest: $$failures of $$count cases wrong"; exit 1; fi; \
	echo "selftest: all $$count ir-stack cases behave as stated"
