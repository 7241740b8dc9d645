# Power estimate of a layout stage on the workload's activity

HELP_TARGETS += power-est-tuner power-est-top power-signoff-tuner power-signoff-top

.PHONY: power-est-tuner power-est-top power-signoff-tuner power-signoff-top power-force

POWER_STAGE ?= 6_cts
POWER_BUILD := build/power
POWER_THREADS ?= 4
POWER_RUN := +test=workload +period_ns=9.765625
POWER_SPEF ?=
POWER_MIN_ANNOTATED ?= 0.95
POWER_SIM_TIMEOUT ?= 3600
POWER_TUNER ?= $(POWER_BUILD)/ddc_tuner/$(POWER_CASE)/instances.tsv
POWER_PYTHON := $(or $(PYTHON_EXE),python3)
# Sign-off folder whose power results the breakdown reads, and the folder it writes
POWER_SIGNOFF ?= build/signoff
POWER_SIGNOFF_OUT ?= signoff

# Kit views at the typical corner
POWER_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_CELL_MODELS := $(POWER_KIT)/sg13g2_stdcell/verilog
POWER_SRAM_MODELS := $(POWER_KIT)/sg13g2_sram/verilog
POWER_SRAMS := $(POWER_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(POWER_SRAM_MODELS)/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
	$(POWER_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(POWER_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
POWER_CELL_LIB := $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_LIBS_ddc_tuner := $(POWER_CELL_LIB) $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_LIBS_ddc_top := $(POWER_CELL_LIB) $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	build/ddc_tuner/ddc_tuner_typ.lib
POWER_CELL_LEFS := $(POWER_PLATFORM)/lef/sg13g2_tech.lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef
POWER_LEFS_ddc_tuner := $(POWER_CELL_LEFS) $(POWER_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
POWER_LEFS_ddc_top := $(POWER_CELL_LEFS) $(POWER_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	build/ddc_tuner/ddc_tuner.lef

# The tuner's netlist stands for u_tuner0 of the top's RTL, and the top's for the whole top with
# its tuners as RTL
POWER_DUMP_SCOPE_ddc_tuner := ddc_tb.dut.u_tuner0
POWER_DUMP_SCOPE_ddc_top := ddc_tb.dut
POWER_SCOPE_ddc_tuner := ddc_tb/dut/u_tuner0
POWER_SCOPE_ddc_top := ddc_tb/dut
POWER_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tuner/*.sv))
POWER_TOP_RTL := $(filter-out rtl/top/ddc_top.sv,$(sort $(wildcard rtl/top/*.sv)))
POWER_BENCH := tb/ddc_tb.sv $(wildcard tests/cases/*.hex)

# Stages before the clock tree time the clock as ideal
POWER_PROPAGATED := $(if $(filter 1_% 2_% 3_% 4_% 5_%,$(POWER_STAGE)),0,1)

# An estimate on extracted wires goes to a folder of its own
POWER_CASE := $(POWER_STAGE)$(if $(strip $(POWER_SPEF)),_extracted)
power_dir = $(POWER_BUILD)/$(1)/$(POWER_CASE)

power-force:

.PRECIOUS: $(POWER_BUILD)/%/$(POWER_CASE)/netlist.v $(POWER_BUILD)/%/$(POWER_CASE)/instances.tsv

# Netlist and dump module, from a copy of the stage's database and DEF
# The layout is never run from here, so a missing stage fails. The copies keep the netlist and
# the estimate on one layout while the flow rewrites the stage.
$(POWER_BUILD)/%/$(POWER_CASE)/netlist.v: power-force
	@for file in build/$*/$(POWER_STAGE).odb build/$*/$(POWER_STAGE).def; do \
		test -f $$file || { echo "power: missing $$file"; exit 1; }; \
	done
	@if [ ! -f $@ ] || [ build/$*/$(POWER_STAGE).odb -nt $@ ] || [ flow/common/power_netlist.tcl -nt $@ ]; then \
		mkdir -p $(@D) && cp build/$*/$(POWER_STAGE).odb $(@D)/stage.odb && \
		cp build/$*/$(POWER_STAGE).def $(@D)/stage.def && \
		POWER_DB=$(@D)/stage.odb POWER_NETLIST=$@ POWER_DUMP=$(@D)/dump.sv POWER_DUMP_SCOPE=$(POWER_DUMP_SCOPE_$*) \
			THREADS=1 $(PNR) flow/common/power_netlist.tcl $(@D)/netlist.log > /dev/null 2>&1 \
			|| { tail -n 5 $(@D)/netlist.log; rm -f $@; exit 1; }; \
		grep '^power:' $(@D)/netlist.log; \
	fi

# Workload run with the netlist, dumped to a VCD
# Flop and latch outputs get 100 ps of delay, since behind zero-delay clock buffers a flop on a
# deeper branch would otherwise take its neighbour's new value in the same edge.
define power_simulate
	@sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #(0.1) (\2, int_fwire_\3);/' \
		$(POWER_CELL_MODELS)/sg13g2_stdcell.v > $(@D)/sim/cells.v
	@grep -q 'buf #(0.1) (Q,' $(@D)/sim/cells.v || { echo "power: the cell models changed, no flop output found to delay"; exit 1; }
	@echo "power: simulating $(POWER_RUN) with $(1), log in $(@D)/sim/sim.log"
	@start=$$(date +%s); \
	THREADS=$(POWER_THREADS) timeout $(POWER_SIM_TIMEOUT) $(SIM_NETLIST) -Irtl/tuner -DFUNCTIONAL \
		$(POWER_CELL_MODELS)/sg13g2_udp.v $(@D)/sim/cells.v $(POWER_SRAMS) $(2) tb/ddc_tb.sv $(@D)/dump.sv \
		--top ddc_tb --top power_dump $(POWER_RUN) +power_vcd=$@.part > $(@D)/sim/sim.log 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(@D)/sim/sim.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(@D)/sim/sim.log; then \
		echo "power: the run failed (exit $$status, '$$verdict')"; tail -n 5 $(@D)/sim/sim.log; rm -f $@.part; exit 1; \
	fi; \
	test -s $@.part || { echo "power: the run wrote no VCD"; exit 1; }; \
	mv $@.part $@; \
	echo "power: wrote $@ ($$(du -m $@ | cut -f1) MB) in $$(( $$(date +%s) - start )) s"
endef

$(call power_dir,ddc_tuner)/activity.vcd: $(call power_dir,ddc_tuner)/netlist.v $(POWER_RTL) $(POWER_TOP_RTL) \
		rtl/top/ddc_top.sv $(POWER_BENCH) $(SIM_NETLIST)
	@rm -f $@ && mkdir -p $(@D)/sim
	@sed -E 's/^module ddc_tuner \(/module ddc_tuner_gate (/' $< > $(@D)/sim/ddc_tuner_gate.v
	@test $$(grep -c '^module ddc_tuner_gate (' $(@D)/sim/ddc_tuner_gate.v) = 1 \
		|| { echo "power: no module ddc_tuner in $<"; exit 1; }
	@sed -E 's/^(\s*)ddc_tuner u_tuner0 \(/\1ddc_tuner_gate u_tuner0 (/' rtl/top/ddc_top.sv > $(@D)/sim/ddc_top.sv
	@test $$(grep -c 'ddc_tuner_gate u_tuner0 (' $(@D)/sim/ddc_top.sv) = 1 \
		|| { echo "power: no instance u_tuner0 in rtl/top/ddc_top.sv"; exit 1; }
	$(call power_simulate,the tuner netlist as u_tuner0,$(POWER_RTL) $(POWER_TOP_RTL) $(@D)/sim/ddc_top.sv $(@D)/sim/ddc_tuner_gate.v)

$(call power_dir,ddc_top)/activity.vcd: $(call power_dir,ddc_top)/netlist.v $(POWER_RTL) $(POWER_BENCH) $(SIM_NETLIST)
	@rm -f $@ && mkdir -p $(@D)/sim
	@grep -q '^module ddc_top (' $< || { echo "power: no module ddc_top in $<"; exit 1; }
	$(call power_simulate,the top netlist and RTL tuners,$(POWER_RTL) $<)

# Power at the typical corner, in OpenROAD from the DEF
$(POWER_BUILD)/%/$(POWER_CASE)/instances.tsv: $(POWER_BUILD)/%/$(POWER_CASE)/activity.vcd flow/common/power_estimate.tcl \
		constraints/%.func.sdc
	@echo "power: estimating $* at $(POWER_STAGE), log in $(@D)/power.log"
	@rm -f $@ $(@D)/summary.txt
	@start=$$(date +%s); \
	POWER_DEF=$(@D)/stage.def POWER_LEFS="$(POWER_LEFS_$*)" POWER_LIBS="$(POWER_LIBS_$*)" \
		POWER_SDC=constraints/$*.func.sdc POWER_RC=$(POWER_PLATFORM)/setRC.tcl POWER_PROPAGATED=$(POWER_PROPAGATED) \
		POWER_SPEF=$(POWER_SPEF) POWER_VCD=$< POWER_SCOPE=$(POWER_SCOPE_$*) \
		POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_OUT=$(@D) \
		openroad -exit -no_splash -no_init -threads $(POWER_THREADS) flow/common/power_estimate.tcl > $(@D)/power.log 2>&1 \
		|| { grep -E '^(power:|Error)' $(@D)/power.log | tail -n 5; rm -f $@; exit 1; }; \
	grep '^power:' $(@D)/power.log; \
	echo "power: estimate took $$(( $$(date +%s) - start )) s"

# Breakdown by group, unit and clock gate
$(POWER_BUILD)/%/$(POWER_CASE)/summary.txt: $(POWER_BUILD)/%/$(POWER_CASE)/instances.tsv scripts/power_breakdown.py
	@$(POWER_PYTHON) scripts/power_breakdown.py --instances $< --netlist $(@D)/netlist.v --gates $(@D)/clock_gates.tsv \
		$(if $(filter ddc_top,$*),--tuner $(POWER_TUNER)) \
		--title "$* at $(POWER_CASE) on the workload run" --out $@ > /dev/null || { rm -f $@; exit 1; }
	@cat $@

power-est-tuner: $(call power_dir,ddc_tuner)/summary.txt

power-est-top: $(call power_dir,ddc_top)/summary.txt

# Breakdown of the last sign-off's figures, for comparison
power-signoff-tuner:
	@mkdir -p $(POWER_BUILD)/ddc_tuner/$(POWER_SIGNOFF_OUT)
	@$(POWER_PYTHON) scripts/power_breakdown.py --instances $(POWER_SIGNOFF)/ddc_tuner/power/instances.tsv \
		--netlist $(POWER_SIGNOFF)/ddc_tuner/layout/final.v --gates $(POWER_SIGNOFF)/ddc_tuner/activity/activity.tcl \
		--title "ddc_tuner sign-off on the workload run" --out $(POWER_BUILD)/ddc_tuner/$(POWER_SIGNOFF_OUT)/summary.txt > /dev/null
	@cat $(POWER_BUILD)/ddc_tuner/$(POWER_SIGNOFF_OUT)/summary.txt

power-signoff-top:
	@mkdir -p $(POWER_BUILD)/ddc_top/$(POWER_SIGNOFF_OUT)
	@$(POWER_PYTHON) scripts/power_breakdown.py --instances $(POWER_SIGNOFF)/ddc_top/power/instances.tsv \
		--netlist $(POWER_SIGNOFF)/ddc_top/layout/final.v --gates $(POWER_SIGNOFF)/ddc_top/activity/activity.tcl \
		--tuner $(POWER_SIGNOFF)/ddc_tuner/power/instances.tsv \
		--title "ddc_top sign-off on the workload run" --out $(POWER_BUILD)/ddc_top/$(POWER_SIGNOFF_OUT)/summary.txt > /dev/null
	@cat $(POWER_BUILD)/ddc_top/$(POWER_SIGNOFF_OUT)/summary.txt
