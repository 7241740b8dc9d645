# Unit tests of the channel FIR, write queue and power estimator

UNIT_BACK_DIR := build/unit-back
UNIT_BACK_SEED ?= 1
UNIT_BACK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_BACK_CELL := $(firstword $(wildcard tb/cells/sg13g2_slgcp_1.sv) $(UNIT_BACK_DIR)/models/sg13g2_slgcp_1.sv)
UNIT_BACK_GATE := $(firstword $(wildcard rtl/common/clock_gate.sv) $(UNIT_BACK_DIR)/models/clock_gate.sv)
UNIT_BACK_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS)

UNIT_FIR_FILES := $(UNIT_BACK_SRAM)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $(UNIT_BACK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(UNIT_BACK_CELL) $(UNIT_BACK_GATE) \
  rtl/tuner/tap_ram.sv rtl/tuner/channel_fir.sv tests/unit/channel_fir_tb.sv
UNIT_CONFIG_FILES := $(UNIT_BACK_CELL) $(UNIT_BACK_GATE) rtl/tuner/tuner_config.sv tests/unit/tuner_config_tb.sv
UNIT_POWER_FILES := $(UNIT_BACK_CELL) $(UNIT_BACK_GATE) rtl/tuner/power_estimator.sv tests/unit/power_estimator_tb.sv

# Run a command, show its output as it comes and pass only on its exit code 0, a PASS line and no FAIL
# line. Arguments: log name, command.
define unit_back_run
	@mkdir -p $(UNIT_BACK_DIR)
	@echo "== $(1)"
	@{ $(2); echo "exit code $$?"; } 2>&1 | tee $(UNIT_BACK_DIR)/$(1).log
	@grep -q '^exit code 0$$' $(UNIT_BACK_DIR)/$(1).log
	@grep -q '^PASS: ' $(UNIT_BACK_DIR)/$(1).log
	@! grep -q '^FAIL' $(UNIT_BACK_DIR)/$(1).log
endef

HELP_TARGETS += unit-fir unit-config unit-power check-ntaps
.PHONY: unit-fir unit-config unit-power check-ntaps

unit-fir:
	$(call unit_back_run,fir-32,$(SIM) -DFUNCTIONAL $(UNIT_FIR_FILES) --top channel_fir_tb -G NTAPS=32 --seed $(UNIT_BACK_SEED) +seed=$(UNIT_BACK_SEED))
	$(call unit_back_run,fir-24,$(SIM) -DFUNCTIONAL $(UNIT_FIR_FILES) --top channel_fir_tb -G NTAPS=24 --seed $(UNIT_BACK_SEED) +seed=$(UNIT_BACK_SEED))
	$(call unit_back_run,fir-28,$(SIM) -DFUNCTIONAL $(UNIT_FIR_FILES) --top channel_fir_tb -G NTAPS=28 --seed $(UNIT_BACK_SEED) +seed=$(UNIT_BACK_SEED))
	$(call unit_back_run,fir-36,$(SIM) -DFUNCTIONAL $(UNIT_FIR_FILES) --top channel_fir_tb -G NTAPS=36 --seed $(UNIT_BACK_SEED) +seed=$(UNIT_BACK_SEED))
	$(call unit_back_run,fir-verilator,$(UNIT_BACK_VERILATOR) -DFUNCTIONAL --top-module channel_fir_tb --Mdir $(UNIT_BACK_DIR)/fir-verilator -o channel_fir_tb $(UNIT_FIR_FILES) > $(UNIT_BACK_DIR)/fir-verilator.build.log && $(UNIT_BACK_DIR)/fir-verilator/channel_fir_tb +seed=$(UNIT_BACK_SEED))

unit-config:
	$(call unit_back_run,config,$(SIM) $(UNIT_CONFIG_FILES) --top tuner_config_tb --seed $(UNIT_BACK_SEED) +seed=$(UNIT_BACK_SEED))
	$(call unit_back_run,config-verilator,$(UNIT_BACK_VERILATOR) --top-module tuner_config_tb --Mdir $(UNIT_BACK_DIR)/config-verilator -o tuner_config_tb $(UNIT_CONFIG_FILES) > $(UNIT_BACK_DIR)/config-verilator.build.log && $(UNIT_BACK_DIR)/config-verilator/tuner_config_tb +seed=$(UNIT_BACK_SEED))

unit-power:
	$(call unit_back_run,power,$(SIM) $(UNIT_POWER_FILES) --top power_estimator_tb --seed $(UNIT_BACK_SEED) +seed=$(UNIT_BACK_SEED))
	$(call unit_back_run,power-verilator,$(UNIT_BACK_VERILATOR) --top-module power_estimator_tb --Mdir $(UNIT_BACK_DIR)/power-verilator -o power_estimator_tb $(UNIT_POWER_FILES) > $(UNIT_BACK_DIR)/power-verilator.build.log && $(UNIT_BACK_DIR)/power-verilator/power_estimator_tb +seed=$(UNIT_BACK_SEED))

check-ntaps:
	SIM=$(SIM) CLOCK_GATE_SRC=$(UNIT_BACK_GATE) CELL_MODEL=$(UNIT_BACK_CELL) OUT=$(UNIT_BACK_DIR)/ntaps tests/check_ntaps.sh

# Tap cache mutants
# Four mutants of the tap cache and one of the tap SRAM's address survived sign-off's draw of
# release 2.0, since the bench at the top never wrote into the selected set, a cache that never
# holds a set changes no output, and its tap sets did not share an SRAM address under the stuck
# bit until the agc run gained its limits scene. Each runs here on a
# copy of the RTL under the unit bench, which checks the SRAM schedule, rewrites the selected set
# and loads sets 0, 1, 2 and 31, and must fail it.
FIR_MUTANTS_DIR := $(UNIT_BACK_DIR)/fir_mutants
FIR_MUTANTS_CASES := tests/cases/fir_mutants.txt

HELP_TARGETS += unit-fir-mutants
.PHONY: unit-fir-mutants

unit-fir-mutants:
	@rm -rf $(FIR_MUTANTS_DIR) && mkdir -p $(FIR_MUTANTS_DIR)
	@count=0; failures=0; \
	while IFS='|' read -r name line edit file; do \
		case "$$name" in \#*|"") continue ;; esac; \
		name=$$(echo $$name); line=$$(echo $$line); edit=$$(echo "$$edit" | sed 's/^ *//; s/ *$$//'); \
		file=$$(echo $$file); file=$${file:-rtl/tuner/channel_fir.sv}; \
		count=$$((count + 1)); \
		copy=$(FIR_MUTANTS_DIR)/$$name.sv; \
		if ! sed "$${line}$${edit}" $$file > $$copy; then \
			echo "fir-mutants: FAIL $$name: the edit does not apply"; failures=$$((failures + 1)); continue; fi; \
		if cmp -s $$copy $$file; then \
			echo "fir-mutants: FAIL $$name changed nothing at line $$line of $$file"; failures=$$((failures + 1)); continue; fi; \
		files=$$(echo "$(UNIT_FIR_FILES)" | sed "s|$$file|$$copy|"); \
		case "$$files" in *$$copy*) ;; *) echo "fir-mutants: FAIL $$name: $$file is not a file of the bench"; \
			failures=$$((failures + 1)); continue ;; esac; \
		$(SIM) -DFUNCTIONAL $$files --top channel_fir_tb -G NTAPS=24 --seed $(UNIT_BACK_SEED) \
			+seed=$(UNIT_BACK_SEED) > $(FIR_MUTANTS_DIR)/$$name.log 2>&1 < /dev/null; \
		if grep -q '^PASS: ' $(FIR_MUTANTS_DIR)/$$name.log; then \
			echo "fir-mutants: FAIL $$name passed the unit bench"; failures=$$((failures + 1)); \
		else \
			echo "fir-mutants: caught $$name: $$(grep -m 1 '^FAIL' $(FIR_MUTANTS_DIR)/$$name.log | cut -c 1-90)"; \
		fi; \
	done < $(FIR_MUTANTS_CASES); \
	test $$count -gt 0 || { echo "fir-mutants: no cases in $(FIR_MUTANTS_CASES)"; exit 1; }; \
	echo "fir-mutants: $$((count - failures)) of $$count caught"; test $$failures = 0
