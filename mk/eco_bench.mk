# Release 1.1 bench, cases, model tests and own mutants, on the patched copy

ECO_BENCH := $(ECO_DIR)/bench
ECO_BENCH_RTL_NAMES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tuner/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv))
ECO_BENCH_RTL := $(addprefix $(ECO_SRC)/,$(ECO_BENCH_RTL_NAMES))
ECO_BENCH_CELLS := $(ECO_SRC)/tb/cells/sg13g2_slgcp_1.sv $(filter-out tb/cells/%,$(BENCH_CELLS))
ECO_BENCH_RUNS := workload agc ready tapsel config loss headers reset reset:+verilator+rand+reset+2 \
                  enable markers saturation
ECO_CASES := $(ECO_SRC)/tests/cases/generated

HELP_TARGETS += eco-cases eco-model-test eco-bench eco-mutants-new

.PHONY: eco-cases eco-model-test eco-bench eco-mutants-new

# Case data of the patched generator, over the 1.0 files that eco-src copied
$(ECO_CASES): $(ECO_SRC)/applied
	python3 $(ECO_SRC)/tests/gen_cases.py --out $(ECO_SRC)/tests/cases
	@touch $@

eco-cases: $(ECO_CASES)

eco-model-test: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/model/test_ddc_model.py
	python3 $(ECO_SRC)/model/test_ddc_model.py --faults

# Every run of designs/ddc_top_eco.json under Verilator, built once
$(ECO_BENCH)/verilator/obj/ddc_tb: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH)/verilator
	@echo "eco-bench: building the patched bench, log in $(ECO_BENCH)/verilator/build.log"
	verilator $(VERILATOR_FLAGS) -I$(ECO_SRC)/rtl/tuner --top-module ddc_tb -Mdir $(ECO_BENCH)/verilator/obj \
	  -o ddc_tb $(ECO_BENCH_CELLS) $(ECO_BENCH_RTL) $(ECO_SRC)/tb/ddc_tb.sv > $(ECO_BENCH)/verilator/build.log 2>&1 \
	  || (tail -n 30 $(ECO_BENCH)/verilator/build.log; exit 1)

eco-bench: $(ECO_BENCH)/verilator/obj/ddc_tb $(ECO_CASES)
	@status=0; total=0; for run in $(ECO_BENCH_RUNS); do \
	  test=$${run%%:*}; extra=$$(echo $$run | sed -n 's/^[^:]*://p'); \
	  log=$(ECO_BENCH)/verilator/$$test$${extra:+_random}.log; \
	  start=$$(date +%s.%N); \
	  $(ECO_BENCH)/verilator/obj/ddc_tb +test=$$test $$extra $(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  if [ "$$(grep -v '^\s*$$' $$log | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf "eco-bench: %-10s %-28s pass %6.2f s\n" $$test "$$extra" $$seconds; \
	  else printf "eco-bench: %-10s %-28s FAIL %6.2f s, see %s\n" $$test "$$extra" $$seconds $$log; status=1; fi; \
	done; printf "eco-bench: all runs %.2f s\n" $$total; exit $$status

# Hand mutants of the lines that eco/rtl.patch adds, each on its own copy of the patched RTL
eco-mutants-new: $(ECO_CASES)
	python3 scripts/eco_mutants.py --src $(ECO_SRC) --mutants tests/cases/eco_mutants \
	  --out $(ECO_BENCH)/mutants --runs "$(ECO_BENCH_RUNS)" --rtl "$(ECO_BENCH_RTL_NAMES)" \
	  --cells "$(ECO_BENCH_CELLS)" --flags "$(VERILATOR_FLAGS)"
