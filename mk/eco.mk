# Release 1.1: the loss marker's count, as an ECO on the routed 1.0 top
# The 1.0 sources stay as they are. The patches in eco/ apply to a copy under build/eco/src, from
# which the patched bench, the patched synthesis and the ECO's own sign-off read.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/common/*.sv rtl/tuner/*.sv rtl/tuner/*.svh rtl/top/*.sv \
	model/*.py tb/*.sv tb/cells/* tests/*.py tests/*.sv tests/cases/*.hex))

HELP_TARGETS += eco-src

.PHONY: eco-src eco-force

eco-force:

# Patched copy of the sources
$(ECO_DIR)/src.stamp: eco-force
	@scripts/content_stamp.sh $@ $(ECO_PATCHES) $(ECO_COPIED)

$(ECO_SRC)/applied: $(ECO_DIR)/src.stamp
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_SRC); exit 1; }; \
	  if grep -qi 'fuzz\|offset' $(ECO_DIR)/patch.log; then \
	    cat $(ECO_DIR)/patch.log; echo "eco: $$patch does not apply exactly"; rm -rf $(ECO_SRC); exit 1; fi; \
	done
	@touch $@
	@echo "eco: patched sources in $(ECO_SRC)"

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL
# The patched netlist is sign-off's files.synth for the changed top, and the source of every
# cone that the ECO copies into the 1.0 database.
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/ddc_top.v

HELP_TARGETS += synth-eco

.PHONY: synth-eco

$(ECO_SYNTH)/synth.stamp: $(ECO_SRC)/applied
	@scripts/content_stamp.sh $@ tools/synth.tcl constraints/ddc_top.func.sdc \
	    $(sort $(wildcard $(ECO_SRC)/rtl/*/*.sv $(ECO_SRC)/rtl/*/*.svh))

$(ECO_NETLIST): $(ECO_SYNTH)/synth.stamp
	@mkdir -p $(ECO_SYNTH)
	@echo "synth-eco: synthesis of the patched ddc_top, log in $(ECO_SYNTH)/synth.log"
	RTL_ROOT=$(ECO_SRC) THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl ddc_top $(ECO_SYNTH) \
	    > $(ECO_SYNTH)/synth.log 2>&1; status=$$?; tail -5 $(ECO_SYNTH)/synth.log; exit $$status

synth-eco: $(ECO_NETLIST)

# Cones of the changed endpoints, against the routed 1.0 netlist in functional mode
ECO_BUILD := build/ddc_top_eco
ECO_FROM := build/ddc_top
ECO_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	build/ddc_tuner/ddc_tuner_slow.lib

HELP_TARGETS += eco-cones eco-top

.PHONY: eco-cones eco-top

$(ECO_BUILD)/cones.stamp: eco-force $(ECO_NETLIST) $(ECO_FROM)/final.v
	@scripts/content_stamp.sh $@ scripts/eco_cones.py $(ECO_NETLIST) $(ECO_FROM)/final.v $(ECO_LIBS)

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/cones.stamp
	@mkdir -p $(ECO_BUILD)
	python3 scripts/eco_cones.py --old $(ECO_FROM)/final.v --new $(ECO_NETLIST) \
	    $(foreach lib,$(ECO_LIBS),--lib $(lib)) --hold scan_en=0 --hold test_mode=0 \
	    --inserted 'scan_out*' --inserted '*/SCD' --inserted '*/SCE' --inserted 'scan_lockup_*' \
	    --inserted 'u_tuner*/scan_in*' --out $@ --report $(ECO_BUILD)/cones.txt

eco-cones: $(ECO_BUILD)/cones.tcl

# The ECO's steps in one session on the routed 1.0 database
ECO_ENV = TOP_BUILD=$(ECO_BUILD) ECO_START=$(ECO_FROM)/8_route.odb TUNER_LEF=$(TUNER_LEF) TUNER_LIB=$(TUNER_LIB)

$(ECO_BUILD)/eco.stamp: eco-force $(ECO_BUILD)/cones.tcl $(ECO_FROM)/8_route.odb
	@scripts/content_stamp.sh $@ $(sort $(wildcard flow/eco/*.tcl)) flow/top/settings.tcl $(TOP_TIMING) \
	    flow/common/stage.tcl flow/common/scan.tcl flow/common/scan_levels.tcl $(TOP_SDC) \
	    $(ECO_BUILD)/cones.tcl $(ECO_FROM)/8_route.odb $(TOP_VIEWS)

$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco.stamp
	@echo "layout: ddc_top ECO, log in $(ECO_BUILD)/eco.log"
	$(ECO_ENV) THREADS=$(TOP_ROUTE_THREADS) $(PNR) flow/eco/run.tcl $(ECO_BUILD)/eco.log > /dev/null 2>&1 \
	    || { rm -f $@; tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	@grep -E '^(ddc_top|stage):' $(ECO_BUILD)/eco.log || true

$(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.def
	@test -s $@ || { echo "layout: $@ was not written"; exit 1; }

eco-top: $(ECO_BUILD)/final.def
	@cat $(ECO_BUILD)/reports/eco_7.timing.txt

# GDS of the changed top, from its final DEF as for 1.0
ECO_GDS_STAMP_INPUTS = $(ECO_BUILD)/final.def flow/common/gds.py flow/common/gds_blocks.py $(TUNER_LEF) $(TUNER_GDS)

HELP_TARGETS += gds-eco gds-eco-flat signoff-eco

.PHONY: gds-eco gds-eco-flat signoff-eco

$(ECO_BUILD)/gds.stamp: eco-force $(ECO_BUILD)/final.def
	@scripts/content_stamp.sh $@ $(ECO_GDS_STAMP_INPUTS)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	$(TOP_PYTHON) flow/common/gds.py --def $(ECO_BUILD)/final.def --top ddc_top \
	    $(foreach lef,$(abspath $(TOP_LEFS)),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS),--gds $(gds)) \
	    --map $(TOP_PLATFORM)/sg13g2.map --out $@
	$(TOP_PYTHON) flow/common/gds_blocks.py --gds $@ --top ddc_top --lef $(TUNER_LEF) || { rm -f $@; exit 1; }

$(ECO_BUILD)/final_flat.oas: $(ECO_BUILD)/final.gds flow/common/flatten.py
	$(TOP_PYTHON) flow/common/flatten.py --gds $(ECO_BUILD)/final.gds --top ddc_top --out $@

gds-eco: $(ECO_BUILD)/final.gds

gds-eco-flat: $(ECO_BUILD)/final_flat.oas

signoff-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_NETLIST)
	signoff run signoff/ddc_top_eco.toml --out build/signoff/ddc_top_eco

# The frozen table's exceptions for the cells that the ECO removed, printed for the configuration
HELP_TARGETS += eco-except

.PHONY: eco-except

eco-except: $(ECO_BUILD)/final.def
	@python3 -c 'import sys; names = [line.strip() for line in open(sys.argv[1]) if line.strip()]; \
	    print("# %d cells that the ECO left driving nothing, listed by make eco-except from %s" % (len(names), sys.argv[1])); \
	    print("except = [" + ", ".join("\"%s\"" % name for name in names) + ", \"u_requant.lost_q*\"]")' \
	    $(ECO_BUILD)/eco_removed.txt

# Equivalence of the changed top's netlist with the patched RTL, the tuners as boxes
HELP_TARGETS += equiv-eco-final

.PHONY: equiv-eco-final

$(ECO_BUILD)/equiv_final.stamp: eco-force $(ECO_BUILD)/final.v $(ECO_NETLIST)
	@scripts/content_stamp.sh $@ $(ECO_BUILD)/final.v $(ECO_SYNTH)/sources.f tools/equiv.sh \
	    $(sort $(wildcard $(ECO_SRC)/rtl/*/*.sv $(ECO_SRC)/rtl/*/*.svh))

$(ECO_BUILD)/equiv_final/passed: $(ECO_BUILD)/equiv_final.stamp
	@rm -f $@
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) \
	    tools/equiv.sh ddc_top $(ECO_BUILD)/final.v $(ECO_SYNTH) $(ECO_BUILD)/equiv_final
	@touch $@

equiv-eco-final: $(ECO_BUILD)/equiv_final/passed

# Pictures of the changed top: routed, and the new cells against the 1.0 ones
HELP_TARGETS += eco-pictures

.PHONY: eco-pictures

$(ECO_BUILD)/route.png: $(ECO_BUILD)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" DEF=$(ECO_BUILD)/final.def IMAGE=$@ WIDTH=640 \
	    openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

$(ECO_BUILD)/eco_cells.png: $(ECO_BUILD)/final.def $(ECO_FROM)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(ECO_FROM)/final.def --final $(ECO_BUILD)/final.def --out $@

eco-pictures: $(ECO_BUILD)/route.png $(ECO_BUILD)/eco_cells.png
