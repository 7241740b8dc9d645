# Top-level unit benches and lint

UNIT_TOP_BUILD := build/unit-top
UNIT_TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_TOP_VERILATOR ?= verilator
UNIT_TOP_CELLS := tb/cells/sg13g2_slgcp_1.sv
UNIT_TOP_FIFO_MODEL := -DFUNCTIONAL $(UNIT_TOP_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(UNIT_TOP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UNIT_TOP_TAP_MODEL := $(UNIT_TOP_SRAM)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(UNIT_TOP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

UNIT_TOP_DECODER_FILES := rtl/common/clock_gate.sv $(UNIT_TOP_CELLS) rtl/top/tuner_hub.sv \
	rtl/top/config_decoder.sv tests/unit/config_decoder_tb.sv
UNIT_TOP_FRAMER_FILES := rtl/common/clock_gate.sv $(UNIT_TOP_CELLS) $(UNIT_TOP_FIFO_MODEL) \
	rtl/top/fifo_ram.sv rtl/top/channel_fifo.sv rtl/top/requantizer.sv rtl/top/output_framer.sv \
	tests/unit/framer_fifo_tb.sv
UNIT_TOP_AGC_FILES := rtl/common/clock_gate.sv $(UNIT_TOP_CELLS) rtl/top/agc_loop.sv \
	rtl/top/requantizer.sv tests/unit/agc_requant_tb.sv
UNIT_TOP_RTL := rtl/common/clock_gate.sv rtl/common/reset_sync.sv $(wildcard rtl/top/*.sv) \
	$(wildcard rtl/tuner/*.sv) $(UNIT_TOP_CELLS) $(UNIT_TOP_FIFO_MODEL) $(UNIT_TOP_TAP_MODEL)

HELP_TARGETS += unit-top lint-top unit-room unit-room-selftest

# Run one bench in the simulator and in Verilator: $(1) top, $(2) files, $(3) plusargs
define unit_top_bench
	@echo "unit-top: $(1) in the simulator"
	$(SIM) --top $(1) --timescale 1ns/1ps $(2) $(3) > $(UNIT_TOP_BUILD)/$(1).sim.log 2>&1 || \
		{ tail -n 20 $(UNIT_TOP_BUILD)/$(1).sim.log; exit 1; }
	@tail -n 3 $(UNIT_TOP_BUILD)/$(1).sim.log
	@tail -n 1 $(UNIT_TOP_BUILD)/$(1).sim.log | grep -qx 'BENCH PASS'
	@echo "unit-top: $(1) in Verilator"
	$(UNIT_TOP_VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module $(1) -Mdir $(UNIT_TOP_BUILD)/$(1).vl $(2) > $(UNIT_TOP_BUILD)/$(1).vl.log 2>&1 || \
		{ tail -n 20 $(UNIT_TOP_BUILD)/$(1).vl.log; exit 1; }
	$(UNIT_TOP_BUILD)/$(1).vl/V$(1) $(3) > $(UNIT_TOP_BUILD)/$(1).run.log 2>&1 || \
		{ tail -n 20 $(UNIT_TOP_BUILD)/$(1).run.log; exit 1; }
	@grep -v '^- ' $(UNIT_TOP_BUILD)/$(1).run.log | tail -n 3
	@grep -v '^- ' $(UNIT_TOP_BUILD)/$(1).run.log | tail -n 1 | grep -qx 'BENCH PASS'
endef

.PHONY: unit-top lint-top unit-room unit-room-selftest

unit-top: unit-room unit-room-selftest
	@mkdir -p $(UNIT_TOP_BUILD)
	@test -f $(UNIT_TOP_CELLS) || { echo "unit-top: missing $(UNIT_TOP_CELLS)"; exit 1; }
	python3 tests/unit/top_golden.py --out $(UNIT_TOP_BUILD)/agc_requant.hex
	$(call unit_top_bench,agc_requant_tb,$(UNIT_TOP_AGC_FILES),+vectors=$(UNIT_TOP_BUILD)/agc_requant.hex)
	$(call unit_top_bench,framer_fifo_tb,$(UNIT_TOP_FRAMER_FILES),)
	$(call unit_top_bench,config_decoder_tb,$(UNIT_TOP_DECODER_FILES),)
	@echo "unit-top: all benches passed"

lint-top:
	@mkdir -p $(UNIT_TOP_BUILD)
	@test -f rtl/tuner/ddc_tuner.sv || { echo "lint-top: missing rtl/tuner/ddc_tuner.sv"; exit 1; }
	@echo "lint-top: Verilator -Wall on ddc_top"
	$(UNIT_TOP_VERILATOR) --lint-only -Wall --top-module ddc_top -Irtl/tuner tests/unit/lint_top.vlt $(UNIT_TOP_RTL)
	@echo "lint-top: ddc_top elaborated and run without a clock in the simulator"
	$(SIM) --top ddc_top -Irtl/tuner $(UNIT_TOP_RTL) > $(UNIT_TOP_BUILD)/elab.log 2>&1 || \
		{ cat $(UNIT_TOP_BUILD)/elab.log; exit 1; }
	@echo "lint-top: clean"

# Room rule bench: requantizer, channel FIFOs and framer against the loss rule, to the cycle

UNIT_ROOM_BUILD := build/unit_room
UNIT_ROOM_RTL := rtl/top/fifo_ram.sv rtl/top/channel_fifo.sv rtl/top/requantizer.sv \
	rtl/top/output_framer.sv
unit_room_files = rtl/common/clock_gate.sv $(UNIT_TOP_CELLS) $(UNIT_TOP_FIFO_MODEL) $(1) \
	tests/unit/room_rule_tb.sv

unit-room:
	@mkdir -p $(UNIT_ROOM_BUILD)
	@echo "unit-room: room_rule_tb in the simulator"
	$(SIM) --top room_rule_tb --timescale 1ns/1ps $(call unit_room_files,$(UNIT_ROOM_RTL)) \
		> $(UNIT_ROOM_BUILD)/sim.log 2>&1 || { tail -n 20 $(UNIT_ROOM_BUILD)/sim.log; exit 1; }
	@grep -e '^room_rule:' -e '^BENCH' $(UNIT_ROOM_BUILD)/sim.log
	@tail -n 1 $(UNIT_ROOM_BUILD)/sim.log | grep -qx 'BENCH PASS'
	@echo "unit-room: room_rule_tb in Verilator"
	$(UNIT_TOP_VERILATOR) --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module room_rule_tb -Mdir $(UNIT_ROOM_BUILD)/vl \
		$(call unit_room_files,$(UNIT_ROOM_RTL)) \
		> $(UNIT_ROOM_BUILD)/vl.log 2>&1 || { tail -n 20 $(UNIT_ROOM_BUILD)/vl.log; exit 1; }
	$(UNIT_ROOM_BUILD)/vl/Vroom_rule_tb > $(UNIT_ROOM_BUILD)/run.log 2>&1 || \
		{ tail -n 20 $(UNIT_ROOM_BUILD)/run.log; exit 1; }
	@grep -v '^- ' $(UNIT_ROOM_BUILD)/run.log | tail -n 2
	@grep -v '^- ' $(UNIT_ROOM_BUILD)/run.log | tail -n 1 | grep -qx 'BENCH PASS'

# Run the bench on a copy of the RTL with one change, which the bench must reject: $(1) name,
# $(2) file, $(3) sed expressions
define unit_room_mutant
	@echo "unit-room-selftest: $(1)"
	@mkdir -p $(UNIT_ROOM_BUILD)/$(1)
	cp $(UNIT_ROOM_RTL) $(UNIT_ROOM_BUILD)/$(1)/
	sed -i $(3) $(UNIT_ROOM_BUILD)/$(1)/$(2)
	@! cmp -s rtl/top/$(2) $(UNIT_ROOM_BUILD)/$(1)/$(2) || \
		{ echo "unit-room-selftest: $(1) left rtl/top/$(2) as it was"; exit 1; }
	@! $(SIM) --top room_rule_tb --timescale 1ns/1ps \
		$(call unit_room_files,$(addprefix $(UNIT_ROOM_BUILD)/$(1)/,$(notdir $(UNIT_ROOM_RTL)))) \
		> $(UNIT_ROOM_BUILD)/$(1)/sim.log 2>&1 || \
		{ tail -n 5 $(UNIT_ROOM_BUILD)/$(1)/sim.log; \
		echo "unit-room-selftest: $(1) passed the bench"; exit 1; }
	@grep -q '^BENCH FAIL' $(UNIT_ROOM_BUILD)/$(1)/sim.log || \
		{ tail -n 20 $(UNIT_ROOM_BUILD)/$(1)/sim.log; echo "unit-room-selftest: $(1) did not run"; exit 1; }
	@grep -m 2 -A 1 '^ERROR' $(UNIT_ROOM_BUILD)/$(1)/sim.log | grep -v '^ *Time:' || true
	@echo "unit-room-selftest: $(1) rejected"
endef

unit-room-selftest:
	@mkdir -p $(UNIT_ROOM_BUILD)
	$(call unit_room_mutant,late,channel_fifo.sv,\
		-e 's/^  assign \(full\|nearly_full\) = \(.*\);/  always_ff @(posedge clk) \1 <= \2;/')
	$(call unit_room_mutant,taken,channel_fifo.sv,\
		-e 's/assign full = count_q\[8\];/assign full = count_q - pop >= 256;/' \
		-e 's/assign nearly_full = .*;/assign nearly_full = count_q - pop >= 255;/')
	$(call unit_room_mutant,pair,requantizer.sv,\
		-e 's/fifo_full | (pending_q & fifo_nearly_full)/fifo_full/')
	$(call unit_room_mutant,disabled,requantizer.sv,\
		-e 's/assign lacks_room = iq_valid & /assign lacks_room = /')
	@echo "unit-room-selftest: every change was rejected"
