# Top-level testbench, case data and latency test

BENCH_DIR   ?= build/bench
BENCH_RTL_ROOT ?= rtl
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS := tb/cells/sg13g2_slgcp_1.sv \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
BENCH_RTL   := $(sort $(wildcard $(BENCH_RTL_ROOT)/common/*.sv)) $(sort $(wildcard $(BENCH_RTL_ROOT)/tuner/*.sv)) \
               $(sort $(wildcard $(BENCH_RTL_ROOT)/top/*.sv))
BENCH_INC   := -I$(BENCH_RTL_ROOT)/tuner
BENCH_TESTS := workload agc ready tapsel config loss headers reset enable markers saturation
BENCH_PERIOD := +period_ns=9.765625
VERILATOR_FLAGS := --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
                   -DFUNCTIONAL --x-assign unique --x-initial unique

HELP_TARGETS += bench bench-verilator bench-mutants-check latency cases cases-check

.PHONY: bench bench-verilator bench-mutants-check latency cases cases-check

# Every run under the simulator
bench:
	@mkdir -p $(BENCH_DIR)/sim
	@status=0; for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/sim/$$test.log; \
	  $(SIM) $(BENCH_INC) -DFUNCTIONAL $(BENCH_CELLS) $(BENCH_RTL) tb/ddc_tb.sv --top ddc_tb \
	    +test=$$test $(BENCH_PERIOD) > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench: $$test pass"; else echo "bench: $$test FAIL (see $$log)"; status=1; fi; \
	done; exit $$status

# Every run under Verilator, built once, as sign-off runs them
bench-verilator:
	@mkdir -p $(BENCH_DIR)/verilator
	verilator $(VERILATOR_FLAGS) $(BENCH_INC) --top-module ddc_tb -Mdir $(BENCH_DIR)/verilator/obj \
	  -o ddc_tb $(BENCH_CELLS) $(BENCH_RTL) tb/ddc_tb.sv > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1)
	@status=0; for run in $(BENCH_TESTS) reset:+verilator+rand+reset+2; do \
	  test=$${run%%:*}; extra=$$(echo $$run | sed -n 's/^[^:]*://p'); \
	  log=$(BENCH_DIR)/verilator/$$test$${extra:+_random}.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/obj/ddc_tb +test=$$test $$extra $(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^\s*$$' $$log | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench: $$test $$extra pass ($$seconds s)"; else echo "bench: $$test $$extra FAIL ($$seconds s, see $$log)"; status=1; fi; \
	done; exit $$status

# Mutants of tests/cases/bench_mutants.txt, each on a copy of the RTL, which their runs must catch
bench-mutants-check:
	SIM=$(SIM) SRAM_MODELS=$(SRAM_MODELS) OUT=$(BENCH_DIR)/mutants tests/bench_mutants.sh

# Latency of the sample bus and of the AGC loop, on the RTL
latency:
	@mkdir -p $(BENCH_DIR)/latency
	$(SIM) $(BENCH_INC) -DFUNCTIONAL $(BENCH_CELLS) $(BENCH_RTL) tests/latency_tb.sv --top latency_tb \
	  > $(BENCH_DIR)/latency/latency.log 2>&1 || true
	@grep -E '^(latency|FIGURE|LATENCY)' $(BENCH_DIR)/latency/latency.log || tail -n 5 $(BENCH_DIR)/latency/latency.log
	@grep -v '^\s*$$' $(BENCH_DIR)/latency/latency.log | tail -n 1 | grep -qx 'LATENCY PASS'

# Case data from the model
cases:
	python3 tests/gen_cases.py --out tests/cases

cases-check:
	@rm -rf $(BENCH_DIR)/cases-check && mkdir -p $(BENCH_DIR)/cases-check
	python3 tests/gen_cases.py --out $(BENCH_DIR)/cases-check
	@status=0; \
	for file in $(BENCH_DIR)/cases-check/*.hex; do \
	  cmp -s $$file tests/cases/$$(basename $$file) || { echo "cases: tests/cases/$$(basename $$file) differs from a fresh run"; status=1; }; \
	done; \
	for file in tests/cases/*.hex; do \
	  [ -e $(BENCH_DIR)/cases-check/$$(basename $$file) ] || { echo "cases: $$file is not generated any more"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "cases: committed files match the model"; exit $$status
