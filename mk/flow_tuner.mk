# Tuner synthesis and layout through global placement

HELP_TARGETS += synth-tuner floorplan-tuner place-tuner equiv-tuner

TUNER_SYNTH := build/synth/ddc_tuner
TUNER_BUILD := build/ddc_tuner
TUNER_NETLIST := $(TUNER_SYNTH)/ddc_tuner.v
TUNER_COMMON := flow/tuner/settings.tcl flow/common/stage.tcl
TUNER_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
STAMP := scripts/content_stamp.sh
NTAPS ?=

.PHONY: synth-tuner floorplan-tuner place-tuner equiv-tuner content-check

# Stamps are looked at on every run and change only with their inputs' content
content-check:

# Synthesis
# The parameter file changes only with NTAPS, so that a new value counts as new content.
$(TUNER_SYNTH)/inputs.stamp: content-check
	@mkdir -p $(TUNER_SYNTH)
	@echo "NTAPS=$(NTAPS)" | cmp -s - $(TUNER_SYNTH)/parameters || echo "NTAPS=$(NTAPS)" > $(TUNER_SYNTH)/parameters
	@$(STAMP) $@ $(TUNER_SYNTH)/parameters tools/synth.tcl constraints/ddc_tuner.func.sdc \
		$(sort $(wildcard rtl/common/*.sv rtl/tuner/*.sv rtl/tuner/*.svh))

$(TUNER_NETLIST): $(TUNER_SYNTH)/inputs.stamp
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl ddc_tuner $(TUNER_SYNTH) $(NTAPS) > $(TUNER_SYNTH).log 2>&1 \
		|| { tail -20 $(TUNER_SYNTH).log; exit 1; }
	@tail -1 $(TUNER_SYNTH).log
	@cat $(TUNER_SYNTH)/cells_by_unit.txt

synth-tuner: $(TUNER_NETLIST)

# Layout stages, each from the database of the one before
$(TUNER_BUILD)/1_floorplan.stamp: content-check
	@$(STAMP) $@ $(TUNER_NETLIST) flow/tuner/1_floorplan.tcl $(TUNER_COMMON)

$(TUNER_BUILD)/2_scan.stamp: content-check
	@$(STAMP) $@ $(TUNER_BUILD)/1_floorplan.odb flow/tuner/2_scan.tcl flow/common/scan.tcl $(TUNER_COMMON)

$(TUNER_BUILD)/3_pdn.stamp: content-check
	@$(STAMP) $@ $(TUNER_BUILD)/2_scan.odb flow/tuner/3_pdn.tcl $(TUNER_COMMON)

$(TUNER_BUILD)/4_place.stamp: content-check
	@$(STAMP) $@ $(TUNER_BUILD)/3_pdn.odb flow/tuner/4_place.tcl $(TUNER_COMMON) \
		constraints/ddc_tuner.func.sdc constraints/ddc_tuner.shift.sdc

$(TUNER_BUILD)/1_floorplan.stamp: $(TUNER_NETLIST)
$(TUNER_BUILD)/2_scan.stamp: $(TUNER_BUILD)/1_floorplan.odb
$(TUNER_BUILD)/3_pdn.stamp: $(TUNER_BUILD)/2_scan.odb
$(TUNER_BUILD)/4_place.stamp: $(TUNER_BUILD)/3_pdn.odb

$(TUNER_BUILD)/%.odb: $(TUNER_BUILD)/%.stamp
	@echo "layout: ddc_tuner stage $* with $(THREADS) threads"
	@mkdir -p $(TUNER_BUILD)
	THREADS=$(THREADS) $(PNR) flow/tuner/$*.tcl $(TUNER_BUILD)/$*.log > /dev/null 2>&1 \
		|| { rm -f $@; tail -20 $(TUNER_BUILD)/$*.log; exit 1; }
	@grep -E '^(floorplan|scan|pdn|place|stage):' $(TUNER_BUILD)/$*.log || true

floorplan-tuner: $(TUNER_BUILD)/1_floorplan.odb

# Picture of the placed tuner, drawn by OpenROAD from the DEF
$(TUNER_BUILD)/place.png: $(TUNER_BUILD)/4_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TUNER_LEFS)" DEF=$(TUNER_BUILD)/4_place.def IMAGE=$@ \
		openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(TUNER_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(TUNER_BUILD)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

place-tuner: $(TUNER_BUILD)/4_place.odb $(TUNER_BUILD)/place.png
	@cat $(TUNER_BUILD)/4_place.timing.rpt

# Equivalence of the placed netlist with the RTL
$(TUNER_BUILD)/equiv.stamp: content-check
	@$(STAMP) $@ $(TUNER_BUILD)/4_place.v $(TUNER_SYNTH)/sources.f tools/equiv.sh

$(TUNER_BUILD)/equiv.stamp: $(TUNER_BUILD)/4_place.odb

$(TUNER_BUILD)/equiv/passed: $(TUNER_BUILD)/equiv.stamp
	@rm -f $@
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) \
		tools/equiv.sh ddc_tuner $(TUNER_BUILD)/4_place.v $(TUNER_SYNTH) $(TUNER_BUILD)/equiv
	@touch $@

equiv-tuner: $(TUNER_BUILD)/equiv/passed
