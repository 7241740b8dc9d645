# Release 3.1 model, cases, bench and hand mutants, on the patched copy
# mk/eco_src.mk is read after this file, so every name that rests on PATCHED_SRC is expanded in
# the recipes, and the targets depend on eco-src by name.

ECO_BENCH_DIR := build/eco/bench
ECO_BENCH_DESIGN := designs/ddc_top_eco.json
ECO_BENCH_RTL_NAMES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tuner/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv))
ECO_BENCH_RTL = $(addprefix $(PATCHED_SRC)/,$(ECO_BENCH_RTL_NAMES))
ECO_BENCH_CELLS = $(PATCHED_SRC)/tb/cells/sg13g2_slgcp_1.sv $(filter-out tb/cells/%,$(BENCH_CELLS))
ECO_BENCH_BINARY := $(ECO_BENCH_DIR)/verilator/obj/ddc_tb
ECO_BENCH_STAMP := $(ECO_BENCH_DIR)/cases.stamp

# The design's bench runs, as sign-off runs them, each with its plusargs joined by colons
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(":".join(entry.split()) \
	for entry in json.load(open("$(ECO_BENCH_DESIGN)"))["bench"]["plusargs"]))')

HELP_TARGETS += eco-model-test eco-cases eco-bench eco-unit-decoder eco-mutants-new eco-mutants-selftest

.PHONY: eco-model-test eco-cases eco-bench eco-unit-decoder eco-mutants-new eco-mutants-selftest

eco-model-test: eco-src
	python3 $(PATCHED_SRC)/model/test_ddc_model.py
	python3 $(PATCHED_SRC)/model/test_ddc_model.py --faults

# Case data of the patched generator, compared with the 3.0 files, then placed in the patched copy
eco-cases: eco-src
	@if [ -f $(ECO_BENCH_STAMP) ] && [ $(ECO_BENCH_STAMP) -nt $(PATCHED_SRC)/applied ]; then \
	  echo "eco-cases: the cases in $(PATCHED_SRC)/tests/cases are up to date"; exit 0; fi; \
	rm -rf $(ECO_BENCH_DIR)/cases && mkdir -p $(ECO_BENCH_DIR)/cases; \
	python3 $(PATCHED_SRC)/tests/gen_cases.py --out $(ECO_BENCH_DIR)/cases || exit 1; \
	status=0; same=0; \
	for file in tests/cases/*.hex; do \
	  name=$$(basename $$file); \
	  if [ ! -e $(ECO_BENCH_DIR)/cases/$$name ]; then echo "eco-cases: $$name is not generated any more"; status=1; \
	  elif cmp -s $$file $(ECO_BENCH_DIR)/cases/$$name; then same=$$((same + 1)); \
	  else echo "eco-cases: $$name differs from release 3.0"; fi; \
	done; \
	for file in $(ECO_BENCH_DIR)/cases/*.hex; do \
	  [ -e tests/cases/$$(basename $$file) ] || echo "eco-cases: $$(basename $$file) is new in release 3.1"; \
	done; \
	echo "eco-cases: $$same files as in release 3.0"; \
	[ $$status = 0 ] || exit 1; \
	cp $(ECO_BENCH_DIR)/cases/*.hex $(PATCHED_SRC)/tests/cases/ && touch $(ECO_BENCH_STAMP); \
	echo "eco-cases: cases in $(PATCHED_SRC)/tests/cases"

# Every run of the design's bench under Verilator, built once
eco-bench: eco-cases
	@mkdir -p $(ECO_BENCH_DIR)/verilator
	@if [ ! -x $(ECO_BENCH_BINARY) ] || [ $(PATCHED_SRC)/applied -nt $(ECO_BENCH_BINARY) ]; then \
	  echo "eco-bench: building the patched bench, log in $(ECO_BENCH_DIR)/verilator/build.log"; \
	  verilator $(VERILATOR_FLAGS) -I$(PATCHED_SRC)/rtl/tuner --top-module ddc_tb -Mdir $(ECO_BENCH_DIR)/verilator/obj \
	    -o ddc_tb $(ECO_BENCH_CELLS) $(ECO_BENCH_RTL) $(PATCHED_SRC)/tb/ddc_tb.sv > $(ECO_BENCH_DIR)/verilator/build.log 2>&1 \
	    || { tail -n 30 $(ECO_BENCH_DIR)/verilator/build.log; exit 1; }; \
	fi
	@runs="$(ECO_BENCH_RUNS)"; test -n "$$runs" || { echo "eco-bench: no runs in $(ECO_BENCH_DESIGN)"; exit 1; }; \
	status=0; total=0; for run in $$runs; do \
	  plusargs=$$(echo $$run | tr ':' ' '); name=$$(echo $$run | sed 's/^+//; s/:+/,/g'); \
	  log=$(ECO_BENCH_DIR)/verilator/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(ECO_BENCH_BINARY) $$plusargs $(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  if [ "$$(grep -v '^\s*$$' $$log | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ] \
	      && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    printf "eco-bench: %-40s pass %6.2f s\n" "$$name" $$seconds; \
	  else printf "eco-bench: %-40s FAIL %6.2f s, see %s\n" "$$name" $$seconds $$log; status=1; fi; \
	done; printf "eco-bench: all runs %.2f s\n" $$total; exit $$status

# Patched unit bench of the decoder and the tuner hub, which the 3.0 decoder must fail
ECO_UNIT_DIR := $(ECO_BENCH_DIR)/unit
ECO_UNIT_PATCH := eco/unit/config_decoder_tb.patch
ECO_UNIT_BENCH := $(ECO_UNIT_DIR)/src/tests/unit/config_decoder_tb.sv
ECO_UNIT_FILES = $(PATCHED_SRC)/rtl/common/clock_gate.sv $(PATCHED_SRC)/tb/cells/sg13g2_slgcp_1.sv \
	$(PATCHED_SRC)/rtl/top/tuner_hub.sv

eco-unit-decoder: eco-src
	@rm -rf $(ECO_UNIT_DIR) && mkdir -p $(ECO_UNIT_DIR)/src
	@cp --parents tests/unit/config_decoder_tb.sv $(ECO_UNIT_DIR)/src/
	@echo "eco-unit-decoder: applying $(ECO_UNIT_PATCH)"
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_UNIT_DIR)/src < $(ECO_UNIT_PATCH) \
	    > $(ECO_UNIT_DIR)/patch.log 2>&1 || { cat $(ECO_UNIT_DIR)/patch.log; exit 1; }
	@! grep -qi 'fuzz\|offset' $(ECO_UNIT_DIR)/patch.log || \
	    { cat $(ECO_UNIT_DIR)/patch.log; echo "eco-unit-decoder: $(ECO_UNIT_PATCH) does not apply exactly"; exit 1; }
	@echo "eco-unit-decoder: config_decoder_tb in the simulator"
	$(SIM) --top config_decoder_tb --timescale 1ns/1ps $(ECO_UNIT_FILES) $(PATCHED_SRC)/rtl/top/config_decoder.sv \
	    $(ECO_UNIT_BENCH) > $(ECO_UNIT_DIR)/sim.log 2>&1 || { tail -n 20 $(ECO_UNIT_DIR)/sim.log; exit 1; }
	@grep '^config_decoder:' $(ECO_UNIT_DIR)/sim.log
	@tail -n 1 $(ECO_UNIT_DIR)/sim.log | grep -qx 'BENCH PASS' || { tail -n 20 $(ECO_UNIT_DIR)/sim.log; exit 1; }
	@echo "eco-unit-decoder: config_decoder_tb in Verilator"
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module config_decoder_tb -Mdir $(ECO_UNIT_DIR)/vl $(ECO_UNIT_FILES) \
	    $(PATCHED_SRC)/rtl/top/config_decoder.sv $(ECO_UNIT_BENCH) > $(ECO_UNIT_DIR)/vl.log 2>&1 || \
	    { tail -n 20 $(ECO_UNIT_DIR)/vl.log; exit 1; }
	$(ECO_UNIT_DIR)/vl/Vconfig_decoder_tb > $(ECO_UNIT_DIR)/run.log 2>&1 || { tail -n 20 $(ECO_UNIT_DIR)/run.log; exit 1; }
	@grep -v '^- ' $(ECO_UNIT_DIR)/run.log | tail -n 2
	@grep -v '^- ' $(ECO_UNIT_DIR)/run.log | tail -n 1 | grep -qx 'BENCH PASS'
	@echo "eco-unit-decoder: the 3.0 decoder, which rejects the pair targets and must fail"
	verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module config_decoder_tb -Mdir $(ECO_UNIT_DIR)/vl_3_0 $(ECO_UNIT_FILES) \
	    rtl/top/config_decoder.sv $(ECO_UNIT_BENCH) > $(ECO_UNIT_DIR)/vl_3_0.log 2>&1 || \
	    { tail -n 20 $(ECO_UNIT_DIR)/vl_3_0.log; exit 1; }
	@! $(ECO_UNIT_DIR)/vl_3_0/Vconfig_decoder_tb > $(ECO_UNIT_DIR)/run_3_0.log 2>&1 || \
	    { grep -v '^- ' $(ECO_UNIT_DIR)/run_3_0.log | tail -n 3; echo "eco-unit-decoder: the 3.0 decoder passed"; exit 1; }
	@grep -m 1 'Error' $(ECO_UNIT_DIR)/run_3_0.log || { tail -n 5 $(ECO_UNIT_DIR)/run_3_0.log; \
	    echo "eco-unit-decoder: the 3.0 run ended without an error"; exit 1; }
	@echo "eco-unit-decoder: the patched decoder passes, the 3.0 decoder fails"

# Hand mutants of the lines that eco/rtl.patch adds, each on its own copy of the patched RTL
ECO_MUTANTS_CASES := tests/cases/eco_mutants
eco_mutants = python3 scripts/eco_mutants.py --src $(PATCHED_SRC) --patch eco/rtl.patch \
	--mutants $(ECO_MUTANTS_CASES) --runs "$(ECO_BENCH_RUNS)" --rtl "$(ECO_BENCH_RTL_NAMES)" \
	--cells "$(ECO_BENCH_CELLS)" --flags "$(VERILATOR_FLAGS)" --period "$(BENCH_PERIOD)"

eco-mutants-new: eco-cases
	$(eco_mutants) --out $(ECO_BENCH_DIR)/mutants

# The bad mutants, each of which the runner must refuse
eco-mutants-selftest: eco-cases
	$(eco_mutants) --out $(ECO_BENCH_DIR)/mutants-selftest --selftest
