# Metal-only ECOs on the routed levels

HELP_TARGETS += eco-tuner eco-top

ECO_STAGE := flow/eco/metal_eco.tcl
ECO_COMMON := flow/common/timing.tcl
ECO_TUNER_BUILD := build/eco-tuner
ECO_TOP_BUILD := build/eco-top
ECO_TUNER_EDITS ?= eco/trial_tuner.txt
ECO_TOP_EDITS ?= eco/pair_targets.txt
ECO_TUNER_START ?= build/ddc_tuner/8_route.odb
ECO_TOP_START ?= build/ddc_top/8_route.odb

.PHONY: eco-tuner eco-top eco-force

eco-force:

# Run the stage and show its own lines, or its refusals and the log's end
# The start is taken as it stands and never rebuilt from here, since an ECO changes the layout
# that was signed off. Its content is in the stamp, so a new start runs the ECO again.
eco_stage = @echo "layout: $(1) metal-only ECO from $(2), log in $(3)/eco.log"; \
	test -s $(4) || { echo "eco: no routed start $(4)"; exit 1; }; \
	mkdir -p $(3); \
	ECO_LEVEL=$(1) ECO_START=$(4) ECO_EDITS=$(2) ECO_OUT=$(3) $(5) THREADS=$(THREADS) \
		$(PNR) $(ECO_STAGE) $(3)/eco.log > /dev/null 2>&1 \
		|| { rm -f $@; grep -E '^eco:' $(3)/eco.log; tail -5 $(3)/eco.log; exit 1; }; \
	grep -E '^eco:' $(3)/eco.log

# Tuner
$(ECO_TUNER_BUILD)/eco.stamp: eco-force
	@scripts/content_stamp.sh $@ $(ECO_STAGE) $(ECO_COMMON) $(TUNER_COMMON) $(TUNER_SDC) \
		$(ECO_TUNER_START) $(ECO_TUNER_EDITS)

$(ECO_TUNER_BUILD)/final.def: $(ECO_TUNER_BUILD)/eco.stamp
	$(call eco_stage,ddc_tuner,$(ECO_TUNER_EDITS),$(ECO_TUNER_BUILD),$(ECO_TUNER_START),)

$(ECO_TUNER_BUILD)/final.v $(ECO_TUNER_BUILD)/final.spef: $(ECO_TUNER_BUILD)/final.def
	@test -s $@ || { echo "eco: $@ was not written"; exit 1; }

$(ECO_TUNER_BUILD)/gds.stamp: eco-force $(ECO_TUNER_BUILD)/final.def
	@scripts/content_stamp.sh $@ $(ECO_TUNER_BUILD)/final.def flow/common/gds.py

$(ECO_TUNER_BUILD)/final.gds: $(ECO_TUNER_BUILD)/gds.stamp
	$(TUNER_PYTHON) flow/common/gds.py --def $(ECO_TUNER_BUILD)/final.def --top ddc_tuner \
		$(foreach lef,$(TUNER_LEFS),--lef $(lef)) $(foreach gds,$(TUNER_GDS_CELLS),--gds $(gds)) \
		--map $(TUNER_PLATFORM)/sg13g2.map --out $@

eco-tuner: $(ECO_TUNER_BUILD)/final.gds $(ECO_TUNER_BUILD)/final.v $(ECO_TUNER_BUILD)/final.spef
	@cat $(ECO_TUNER_BUILD)/eco.timing.rpt

# Top, with the tuner's views and GDS as the top's own flow takes them
$(ECO_TOP_BUILD)/eco.stamp: eco-force
	@scripts/content_stamp.sh $@ $(ECO_STAGE) $(ECO_COMMON) $(TOP_COMMON) $(TOP_SDC) \
		$(TOP_VIEWS) $(ECO_TOP_START) $(ECO_TOP_EDITS)

# An edit list names cells of one build, so the start must be the one that the list was made on
ECO_TOP_START_SUM ?= $(basename $(ECO_TOP_EDITS)).start

$(ECO_TOP_BUILD)/final.def: $(ECO_TOP_BUILD)/eco.stamp
	@test -s $(ECO_TOP_START_SUM) || { echo "eco: no $(ECO_TOP_START_SUM) names the start of $(ECO_TOP_EDITS)"; exit 1; }
	@grep -v '^#' $(ECO_TOP_START_SUM) | sha256sum --check --quiet - \
		|| { echo "eco: the start is not the layout that $(ECO_TOP_EDITS) was made on ($(ECO_TOP_START_SUM))"; exit 1; }
	@echo "eco: start matches $(ECO_TOP_START_SUM)"
	$(call eco_stage,ddc_top,$(ECO_TOP_EDITS),$(ECO_TOP_BUILD),$(ECO_TOP_START),TUNER_LEF=$(TUNER_LEF) TUNER_LIB=$(TUNER_LIB))

$(ECO_TOP_BUILD)/final.v $(ECO_TOP_BUILD)/final.spef: $(ECO_TOP_BUILD)/final.def
	@test -s $@ || { echo "eco: $@ was not written"; exit 1; }

$(ECO_TOP_BUILD)/gds.stamp: eco-force $(ECO_TOP_BUILD)/final.def
	@scripts/content_stamp.sh $@ $(ECO_TOP_BUILD)/final.def flow/common/gds.py flow/common/gds_blocks.py \
		$(TUNER_LEF) $(TUNER_GDS)

$(ECO_TOP_BUILD)/final.gds: $(ECO_TOP_BUILD)/gds.stamp
	$(TOP_PYTHON) flow/common/gds.py --def $(ECO_TOP_BUILD)/final.def --top ddc_top \
		$(foreach lef,$(abspath $(TOP_LEFS)),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS),--gds $(gds)) \
		--map $(TOP_PLATFORM)/sg13g2.map --out $@
	$(TOP_PYTHON) flow/common/gds_blocks.py --gds $@ --top ddc_top --lef $(TUNER_LEF) || { rm -f $@; exit 1; }

eco-top: $(ECO_TOP_BUILD)/final.gds $(ECO_TOP_BUILD)/final.v $(ECO_TOP_BUILD)/final.spef
	@cat $(ECO_TOP_BUILD)/eco.timing.rpt

# Flat copy of the top's GDS for the hand-off
$(ECO_TOP_BUILD)/final_flat.oas: $(ECO_TOP_BUILD)/final.gds flow/common/flatten.py
	$(TOP_PYTHON) flow/common/flatten.py --gds $(ECO_TOP_BUILD)/final.gds --top ddc_top --out $@

# Equivalence of the ECO netlist with the patched RTL's synthesis
# mk/eco_src.mk is read after this file, so the patched synthesis is named by its target.
$(ECO_TOP_BUILD)/equiv_final.stamp: eco-force $(ECO_TOP_BUILD)/final.v synth-eco
	@scripts/content_stamp.sh $@ $(ECO_TOP_BUILD)/final.v $(PATCHED_SYNTH)/sources.f tools/equiv.sh

$(ECO_TOP_BUILD)/equiv_final/passed: $(ECO_TOP_BUILD)/equiv_final.stamp
	@rm -f $@
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) \
	    tools/equiv.sh ddc_top $(ECO_TOP_BUILD)/final.v $(PATCHED_SYNTH) $(ECO_TOP_BUILD)/equiv_final
	@touch $@

HELP_TARGETS += eco-top-flat equiv-eco-top
.PHONY: eco-top-flat equiv-eco-top

eco-top-flat: $(ECO_TOP_BUILD)/final_flat.oas

equiv-eco-top: $(ECO_TOP_BUILD)/equiv_final/passed

# Refusals of the stage
# Each bad edit list must stop the stage before it edits anything, with its refusal in the log.
ECO_CASES := tests/cases/eco
ECO_SELFTEST_BUILD := build/eco-selftest

HELP_TARGETS += eco-selftest
.PHONY: eco-selftest

eco-selftest:
	@test -s $(ECO_TUNER_START) || { echo "eco-selftest: no routed tuner $(ECO_TUNER_START)"; exit 1; }
	@rm -rf $(ECO_SELFTEST_BUILD) && mkdir -p $(ECO_SELFTEST_BUILD)
	@count=0; failures=0; \
	while read -r list expected; do \
		case "$$list" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		out=$(ECO_SELFTEST_BUILD)/$${list%.txt}; mkdir -p $$out; \
		ECO_LEVEL=ddc_tuner ECO_START=$(ECO_TUNER_START) ECO_EDITS=$(ECO_CASES)/$$list ECO_OUT=$$out \
			THREADS=$(THREADS) $(PNR) $(ECO_STAGE) $$out/eco.log > /dev/null 2>&1; \
		status=$$?; \
		if [ $$status != 0 ] && grep -q "^eco: refused .*$$expected" $$out/eco.log && [ ! -e $$out/final.def ]; then \
			echo "eco-selftest: ok   $$list refused ($$expected)"; \
		else \
			echo "eco-selftest: FAIL $$list: exit $$status, refusal '$$expected' not found or output written ($$out/eco.log)"; \
			failures=$$((failures + 1)); \
		fi; \
	done < $(ECO_CASES)/cases.txt; \
	test $$count -gt 0 || { echo "eco-selftest: no cases in $(ECO_CASES)/cases.txt"; exit 1; }; \
	echo "eco-selftest: $$((count - failures)) of $$count bad edit lists refused"; \
	test $$failures = 0

# Timing estimate of the top's edit list, before routing, under both library revisions
# The tuner's views of each revision are those that make library-timing writes.
ESTIMATE_BUILD := build/eco-estimate

HELP_TARGETS += eco-estimate
.PHONY: eco-estimate

eco-estimate:
	@test -s $(ECO_TOP_START) || { echo "eco-estimate: no routed start $(ECO_TOP_START)"; exit 1; }
	@mkdir -p $(ESTIMATE_BUILD)
	@for revision in platform kit; do for corner in slow fast; do \
		out=$(ESTIMATE_BUILD)/$${revision}_$$corner; \
		ECO_START=$(ECO_TOP_START) ECO_EDITS=$(ECO_TOP_EDITS) ESTIMATE_REVISION=$$revision \
			ESTIMATE_CORNER=$$corner ESTIMATE_TUNER_LIB=$(LIBTIME_BUILD)/$$revision/ddc_tuner_$$corner.lib \
			ESTIMATE_OUT=$$out.txt THREADS=$(THREADS) $(PNR) flow/eco/estimate.tcl $$out.log > /dev/null 2>&1 \
			|| { echo "eco-estimate: $$revision $$corner failed, log in $$out.log"; exit 1; }; \
		cat $$out.txt; \
	done; done

# Extracted timing of the touched paths, on the 3.0 start and on the ECO layout, under both
# library revisions, with the tuner's views that make library-timing writes
PATHS_BUILD := build/eco-paths
PATHS_START_NETLIST ?= $(TOP_BUILD)/final.v
PATHS_START_SIGNOFF ?= build/signoff/ddc_top
PATHS_ECO_SIGNOFF ?= $(RELEASE_TOP_SIGNOFF)
paths_spef = $(1)/parasitics/$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C).spef

HELP_TARGETS += eco-paths
.PHONY: eco-paths

eco-paths:
	@mkdir -p $(PATHS_BUILD)
	@test -s $(PATHS_START_NETLIST) || { echo "eco-paths: no netlist of the start, $(PATHS_START_NETLIST)"; exit 1; }
	@for layout in start eco; do for revision in platform kit; do for corner in slow fast; do \
		out=$(PATHS_BUILD)/$${layout}_$${revision}_$$corner; \
		if [ $$layout = start ]; then netlist=$(PATHS_START_NETLIST); signoff=$(PATHS_START_SIGNOFF); \
		else netlist=$(ECO_TOP_BUILD)/final.v; signoff=$(PATHS_ECO_SIGNOFF); fi; \
		spef=$$signoff/parasitics/$$(test $$corner = slow && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
		PATHS_NETLIST=$$netlist PATHS_SPEF=$$spef PATHS_EDITS=$(ECO_TOP_EDITS) PATHS_REVISION=$$revision \
			PATHS_CORNER=$$corner PATHS_TUNER_LIB=$(LIBTIME_BUILD)/$$revision/ddc_tuner_$$corner.lib \
			PATHS_OUT=$$out.txt THREADS=$(THREADS) $(PNR) flow/eco/paths.tcl $$out.log > /dev/null 2>&1 \
			|| { echo "eco-paths: $$layout $$revision $$corner failed, log in $$out.log"; exit 1; }; \
		cat $$out.txt; \
	done; done; done

# Picture of the 3.1 ECO's nets around the decoder and spare group 11
ECO_PICTURE_AREA ?= 2490 920 2700 1050

HELP_TARGETS += eco-picture
.PHONY: eco-picture

eco-picture: $(ECO_TOP_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen LEFS="$(abspath $(TOP_LEFS))" DEF=$(ECO_TOP_BUILD)/final.def ECO_EDITS=$(ECO_TOP_EDITS) \
	    AREA="$(ECO_PICTURE_AREA)" IMAGE=$(ECO_TOP_BUILD)/pairs.png WIDTH=1200 \
	    openroad -gui -no_splash -threads $(THREADS) flow/eco/picture.tcl > $(ECO_TOP_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(ECO_TOP_BUILD)/picture.log; exit 1; }
	@test -s $(ECO_TOP_BUILD)/pairs.png || { echo "picture: $(ECO_TOP_BUILD)/pairs.png was not written"; exit 1; }
	@echo "picture: wrote $(ECO_TOP_BUILD)/pairs.png"
