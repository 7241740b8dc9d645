# Tuner front-end unit testbench and tuner lint

FRONT_BUILD := build/unit-front
FRONT_VECTORS := $(FRONT_BUILD)/vectors
FRONT_CELLS := tb/cells/sg13g2_slgcp_1.sv
FRONT_RTL := rtl/common/clock_gate.sv rtl/tuner/tuner_nco.sv rtl/tuner/tuner_mixer.sv \
             rtl/tuner/halfband1.sv rtl/tuner/halfband2.sv
FRONT_FILES := +incdir+rtl/tuner $(FRONT_RTL) $(FRONT_CELLS) tests/unit/front_end_tb.sv
FRONT_SEED ?= 1

TUNER_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TUNER_FILES := rtl/common/clock_gate.sv rtl/common/reset_sync.sv $(sort $(wildcard rtl/tuner/*.sv)) \
               $(FRONT_CELLS) $(TUNER_SRAM_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
               $(TUNER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

HELP_TARGETS += unit-front lint-tuner

.PHONY: unit-front lint-tuner

# Each step keeps its log and fails on its own exit status or a missing pass line.
unit-front:
	@mkdir -p $(FRONT_BUILD)
	@echo "unit-front: table check"
	python3 model/gen_nco_table.py $(FRONT_BUILD)/tuner_nco_table.svh
	cmp $(FRONT_BUILD)/tuner_nco_table.svh rtl/tuner/tuner_nco_table.svh
	@echo "unit-front: vectors"
	python3 tests/unit/front_end_vectors.py $(FRONT_VECTORS) --seed $(FRONT_SEED)
	@echo "unit-front: simulator"
	$(SIM) $(FRONT_FILES) --timescale 1ns/1ps --top front_end_tb +vectors=$(FRONT_VECTORS) \
	    > $(FRONT_BUILD)/sim.log 2>&1; status=$$?; cat $(FRONT_BUILD)/sim.log; exit $$status
	grep -q '^BENCH PASS' $(FRONT_BUILD)/sim.log
	@echo "unit-front: Verilator"
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module front_end_tb \
	    --Mdir $(FRONT_BUILD)/obj_dir -o front_end_tb $(FRONT_FILES) > $(FRONT_BUILD)/verilator_build.log 2>&1
	$(FRONT_BUILD)/obj_dir/front_end_tb +vectors=$(FRONT_VECTORS) \
	    > $(FRONT_BUILD)/verilator.log 2>&1; status=$$?; cat $(FRONT_BUILD)/verilator.log; exit $$status
	grep -q '^BENCH PASS' $(FRONT_BUILD)/verilator.log
	@echo "unit-front: passed"

# Warnings in the PDK's SRAM model are not ours, so a configuration file turns them off.
lint-tuner:
	@mkdir -p $(FRONT_BUILD)
	@echo "lint-tuner: Verilator"
	printf '`verilator_config\nlint_off -file "$(TUNER_SRAM_MODELS)/*"\n' > $(FRONT_BUILD)/lint.vlt
	verilator --lint-only -Wall -Irtl/tuner -DFUNCTIONAL --top-module ddc_tuner $(FRONT_BUILD)/lint.vlt \
	    $(TUNER_FILES) > $(FRONT_BUILD)/lint.log 2>&1; status=$$?; cat $(FRONT_BUILD)/lint.log; exit $$status
	@echo "lint-tuner: simulator"
	$(SIM) --lint-only -Irtl/tuner -DFUNCTIONAL --top ddc_tuner $(TUNER_FILES) \
	    > $(FRONT_BUILD)/elab.log 2>&1; status=$$?; cat $(FRONT_BUILD)/elab.log; exit $$status
	@echo "lint-tuner: passed"
