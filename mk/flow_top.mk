# Top layout flow through global placement

TOP_BUILD := build/ddc_top
TOP_SYNTH := build/synth-top
TOP_NETLIST := $(TOP_SYNTH)/ddc_top.v
TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/tuner/*.sv rtl/tuner/*.svh rtl/top/*.sv rtl/top/*.svh))
TOP_COMMON := flow/top/settings.tcl flow/top/checks.tcl flow/common/stage.tcl
TOP_STAMP := scripts/content_stamp.sh

# Tuner view
# The tuner's own abstract wins. Without one, the top writes its own from the tuner's placed
# or floorplanned database, or from the planned outline while the tuner has neither.
TUNER_OWN_LEF := build/ddc_tuner/ddc_tuner.lef
TUNER_DB ?= $(firstword $(wildcard build/ddc_tuner/4_place.odb build/ddc_tuner/1_floorplan.odb))
TUNER_LEF ?= $(if $(wildcard $(TUNER_OWN_LEF)),$(TUNER_OWN_LEF),$(TOP_BUILD)/ddc_tuner.lef)
TUNER_LIB ?= $(wildcard build/ddc_tuner/ddc_tuner_slow.lib)
TOP_ENV := TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TUNER_LEF=$(TUNER_LEF) TUNER_LIB=$(TUNER_LIB)

HELP_TARGETS += synth-top floorplan-top place-top

.PHONY: synth-top floorplan-top place-top top-force

synth-top: $(TOP_NETLIST)

floorplan-top: $(TOP_BUILD)/1_floorplan.odb

place-top: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/place.png

top-force:

# Synthesis
$(TOP_SYNTH)/synth.stamp: top-force
	@$(TOP_STAMP) $@ tools/synth.tcl constraints/ddc_top.func.sdc $(TOP_RTL)

$(TOP_NETLIST): $(TOP_SYNTH)/synth.stamp
	@mkdir -p $(TOP_SYNTH)
	@echo "synth-top: synthesis of ddc_top, log in $(TOP_SYNTH)/synth.log"
	$(SYNTH) tools/synth.tcl ddc_top $(TOP_SYNTH) > $(TOP_SYNTH)/synth.log 2>&1; \
	    status=$$?; tail -5 $(TOP_SYNTH)/synth.log; exit $$status

# Tuner abstract
$(TOP_BUILD)/0_abstract.stamp: top-force
	@$(TOP_STAMP) $@ flow/top/0_abstract.tcl flow/top/settings.tcl $(TUNER_DB)

$(TOP_BUILD)/ddc_tuner.lef: $(TOP_BUILD)/0_abstract.stamp
	ABSTRACT_OUT=$@ TUNER_DB=$(TUNER_DB) $(PNR) flow/top/0_abstract.tcl $(TOP_BUILD)/0_abstract.log

# Floorplan
# The tuner's own abstract counts by its content but is built by the tuner's flow, so only an
# abstract written here is made on the way.
$(TOP_BUILD)/1_floorplan.stamp: top-force $(TOP_NETLIST) $(filter $(TOP_BUILD)/%,$(TUNER_LEF))
	@$(TOP_STAMP) $@ flow/top/1_floorplan.tcl $(TOP_COMMON) constraints/ddc_top.func.sdc \
	    $(TOP_NETLIST) $(TUNER_LEF) $(TUNER_LIB)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.stamp
	$(TOP_ENV) $(PNR) flow/top/1_floorplan.tcl $(TOP_BUILD)/1_floorplan.log

# Scan flops
$(TOP_BUILD)/2_scan.stamp: top-force $(TOP_BUILD)/1_floorplan.odb
	@$(TOP_STAMP) $@ flow/top/2_scan.tcl flow/common/scan.tcl $(TOP_COMMON) $(TOP_BUILD)/1_floorplan.odb

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/2_scan.stamp
	$(TOP_ENV) $(PNR) flow/top/2_scan.tcl $(TOP_BUILD)/2_scan.log

# Power grid
$(TOP_BUILD)/3_pdn.stamp: top-force $(TOP_BUILD)/2_scan.odb
	@$(TOP_STAMP) $@ flow/top/3_pdn.tcl $(TOP_COMMON) $(TOP_BUILD)/2_scan.odb

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(TOP_ENV) $(PNR) flow/top/3_pdn.tcl $(TOP_BUILD)/3_pdn.log

# Global placement
$(TOP_BUILD)/4_place.stamp: top-force $(TOP_BUILD)/3_pdn.odb
	@$(TOP_STAMP) $@ flow/top/4_place.tcl $(TOP_COMMON) constraints/ddc_top.func.sdc \
	    constraints/ddc_top.shift.sdc $(TOP_BUILD)/3_pdn.odb $(TUNER_LIB)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.stamp
	$(TOP_ENV) $(PNR) flow/top/4_place.tcl $(TOP_BUILD)/4_place.log

# Picture of the placement
TOP_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(TUNER_LEF)

$(TOP_BUILD)/place.png: $(TOP_BUILD)/4_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" DEF=$(TOP_BUILD)/4_place.def IMAGE=$@ \
	    openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }
	@echo "picture: wrote $@"
