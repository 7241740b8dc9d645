# Extra top-level bench and its cases

EXTRA_DIR := build/extra

HELP_TARGETS += extra-bench extra-bench-check

.PHONY: extra-bench extra-bench-check

# Write the extra bench and its cases again
extra-bench:
	tests/extra/gen_extra_bench.sh
	python3 tests/extra/gen_extra_cases.py

# Check that the committed bench and cases equal a fresh run of their generators
extra-bench-check:
	@rm -rf $(EXTRA_DIR)/check && mkdir -p $(EXTRA_DIR)/check/cases
	@tests/extra/gen_extra_bench.sh $(EXTRA_DIR)/check/ddc_extra_tb.sv
	@python3 tests/extra/gen_extra_cases.py --out $(EXTRA_DIR)/check/cases
	@status=0; \
	cmp -s $(EXTRA_DIR)/check/ddc_extra_tb.sv tests/extra/ddc_extra_tb.sv \
		|| { echo "extra: tests/extra/ddc_extra_tb.sv differs from a fresh run"; status=1; }; \
	for file in $(EXTRA_DIR)/check/cases/*.hex; do \
		cmp -s $$file tests/cases/extra/$$(basename $$file) \
			|| { echo "extra: tests/cases/extra/$$(basename $$file) differs from a fresh run"; status=1; }; \
	done; \
	for file in tests/cases/extra/*.hex; do \
		[ -e $(EXTRA_DIR)/check/cases/$$(basename $$file) ] || { echo "extra: $$file is not generated any more"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "extra: the extra bench and its cases match their generators"; exit $$status
