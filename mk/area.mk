# Cell area of the tuner's synthesized netlist by unit, kind and FIR function

HELP_TARGETS += area-tuner

AREA_BUILD := build/area
AREA_NETLIST ?= $(TUNER_NETLIST)
AREA_LABEL ?= source
# A second netlist to set beside it, such as a release's (AREA_REFERENCE_LABEL names it)
AREA_REFERENCE ?=
AREA_REFERENCE_LABEL ?= reference

.PHONY: area-tuner

area-tuner: $(AREA_NETLIST)
	@mkdir -p $(AREA_BUILD)
	python3 scripts/area_breakdown.py \
		$(if $(AREA_REFERENCE),--netlist $(AREA_REFERENCE) --label $(AREA_REFERENCE_LABEL)) \
		--netlist $(AREA_NETLIST) --label $(AREA_LABEL) --out $(AREA_BUILD)/ddc_tuner.txt
