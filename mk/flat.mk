# Flat timing of both levels and the tuner's port budgets

HELP_TARGETS += flat-timing budget-table budget-table-doc

FLAT_BUILD ?= build/flat
FLAT_SCRIPT := scripts/flat_timing.tcl
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TUNER_NETLIST ?= build/ddc_tuner/final.v

# Cell libraries
# Read the platform's copy of the cell libraries, which sign-off reads too. The kit's own, a later
# revision, is read with FLAT_CELL_LIBS= set empty, for a comparison.
FLAT_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Parasitics by corner
# Sign-off's own extraction gives max RC for the slow corner and min RC for the fast one. Without
# it, or where it is older than the level's final DEF, the level's one SPEF from the router serves
# both corners.
# The top's are those of the released top.
flat_signoff_dir = $(if $(filter ddc_top,$(1)),$(RELEASE_TOP_SIGNOFF),build/signoff/$(1))
flat_build_dir = $(if $(filter ddc_top,$(1)),$(RELEASE_TOP_BUILD),build/$(1))
flat_signoff_spef = $(call flat_signoff_dir,$(1))/parasitics/$(2).spef
flat_spef = $(or $(shell test $(call flat_signoff_spef,$(1),$(2)) -nt $(call flat_build_dir,$(1))/final.def \
	&& echo $(call flat_signoff_spef,$(1),$(2))),$(call flat_build_dir,$(1))/final.spef)
FLAT_SPEF_slow = slow_1p08V_125C
FLAT_SPEF_fast = fast_1p32V_m40C

# Top level
# The routed top is used once its netlist exists; until then the placed top is timed with its
# placement estimate. FLAT_TOP=placed, grt or routed chooses one, where grt is the top after its
# clock tree and global routing, still with placement estimates.
ifndef FLAT_TOP
FLAT_TOP := $(if $(wildcard $(RELEASE_TOP_BUILD)/final.v),routed,placed)
endif
FLAT_TOP_DB_placed := build/ddc_top/4_place.odb
FLAT_TOP_DB_grt := build/ddc_top/7_grt.odb
FLAT_TOP_NETLIST_placed := build/ddc_top/4_place.v
FLAT_TOP_NETLIST_grt := $(FLAT_BUILD)/top_grt.v
FLAT_TOP_NETLIST_routed ?= $(RELEASE_TOP_BUILD)/final.v
FLAT_ESTIMATE_SPEF := $(FLAT_BUILD)/top_$(FLAT_TOP).spef

# The routed top's parasitics are looked up under build/ and build/signoff/ by this name
FLAT_TOP_LEVEL ?= ddc_top
flat_top_spef = $(if $(filter routed,$(FLAT_TOP)),$(call flat_spef,$(FLAT_TOP_LEVEL),$(FLAT_SPEF_$(1))),$(FLAT_ESTIMATE_SPEF))

.PHONY: flat-timing budget-table budget-table-doc flat-runs

# The layouts are read as they stand and never rebuilt from here, since other flows own them.
flat_estimate = rm -f $(FLAT_ESTIMATE_SPEF) $(FLAT_TOP_NETLIST_grt); \
	FLAT_STEP=estimate FLAT_OUT=$(FLAT_BUILD) FLAT_TOP_DB=$(FLAT_TOP_DB_$(FLAT_TOP)) \
	FLAT_TOP_SPEF=$(FLAT_ESTIMATE_SPEF) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST_$(FLAT_TOP)) \
	$(PNR) $(FLAT_SCRIPT) $(FLAT_BUILD)/estimate.log > /dev/null 2>&1 \
	|| { grep -E '^flat:|Error|ERROR' $(FLAT_BUILD)/estimate.log | tail -5; exit 1; }; \
	grep '^flat:' $(FLAT_BUILD)/estimate.log

# One session for each mode and corner, two at a time
flat_run = ( FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_BUILD) FLAT_TOP_STAGE=$(FLAT_TOP) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST_$(FLAT_TOP)) FLAT_TUNER_NETLIST=$(FLAT_TUNER_NETLIST) \
	FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_TUNER_SPEF=$(call flat_spef,ddc_tuner,$(FLAT_SPEF_$(2))) \
	FLAT_TOP_SDC=constraints/ddc_top.$(1).sdc FLAT_CELL_LIBS=$(FLAT_CELL_LIBS) THREADS=2 \
	$(PNR) $(FLAT_SCRIPT) $(FLAT_BUILD)/$(1)_$(2).log > /dev/null 2>&1 \
	|| { echo "flat: $(1)_$(2) failed"; grep -E '^flat:|Error|ERROR' $(FLAT_BUILD)/$(1)_$(2).log | tail -5; exit 1; }; \
	grep '^flat:' $(FLAT_BUILD)/$(1)_$(2).log )

FLAT_NOTE_placed := , placement estimate of the top's wires and an ideal top clock; no figure here is extracted
FLAT_NOTE_grt := , the top's clock tree with placement estimates of its wires; no figure here is extracted
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)_$(corner).rpt))

flat-runs:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_REPORTS) $(FLAT_BUILD)/summary.txt
	@$(if $(filter-out routed,$(FLAT_TOP)),$(flat_estimate))
	@echo "flat: timing the $(FLAT_TOP) top with the routed tuner"
	@$(call flat_run,func,slow) & first=$$!; $(call flat_run,func,fast); second=$$?; \
		wait $$first && test $$second = 0
	@$(call flat_run,shift,slow) & first=$$!; $(call flat_run,shift,fast); second=$$?; \
		wait $$first && test $$second = 0

# Summary
# Setup comes from the slow corner and hold from the fast one. A report without its last line
# or without a figure fails.
flat-timing: flat-runs
	@for report in $(FLAT_REPORTS); do \
		test "$$(tail -1 $$report)" = "end of report" || { echo "flat: $$report is incomplete"; exit 1; }; \
	done
	@{ echo "top $(FLAT_TOP)$(FLAT_NOTE_$(FLAT_TOP))"; \
	for mode in $(FLAT_MODES); do \
		sed -n "s/^setup_wns \(-\{0,1\}[0-9.]*\)$$/FIGURE flat_setup_slack_$${mode}_ns \1/p" $(FLAT_BUILD)/$${mode}_slow.rpt; \
		sed -n "s/^hold_wns \(-\{0,1\}[0-9.]*\)$$/FIGURE flat_hold_slack_$${mode}_ns \1/p" $(FLAT_BUILD)/$${mode}_fast.rpt; \
		sed -n "s/^boundary_setup_wns /boundary_setup_slack_$${mode}_ns /p" $(FLAT_BUILD)/$${mode}_slow.rpt; \
		sed -n "s/^boundary_hold_wns /boundary_hold_slack_$${mode}_ns /p" $(FLAT_BUILD)/$${mode}_fast.rpt; \
	done; \
	sed -n "s/^out_ready_setup_slack /out_ready_setup_slack_func_ns /p" $(FLAT_BUILD)/func_slow.rpt; \
	sed -n "s/^out_ready_hold_slack /out_ready_hold_slack_func_ns /p" $(FLAT_BUILD)/func_fast.rpt; \
	} > $(FLAT_BUILD)/summary.txt
	@test $$(grep -c '^FIGURE ' $(FLAT_BUILD)/summary.txt) = 4 \
		|| { echo "flat: a figure is missing from $(FLAT_BUILD)/summary.txt"; rm -f $(FLAT_BUILD)/summary.txt; exit 1; }
	@cat $(FLAT_BUILD)/summary.txt

# Port budgets against the flat figures of the functional mode
# The table is written under build/ and compared with the committed copy, which only
# budget-table-doc renews, so that a release run leaves the checkout unchanged.
BUDGET_TABLE_OUT ?= $(FLAT_BUILD)/budget_table.rst
BUDGET_TABLE_DOC ?= doc/budget_table.rst

budget_table_write = rm -f $(BUDGET_TABLE_OUT); \
	python3 scripts/budget_table.py --sdc constraints/ddc_tuner.func.sdc --top-sdc constraints/ddc_top.func.sdc \
		--netlist $(FLAT_TUNER_NETLIST) --setup $(FLAT_BUILD)/func_slow.rpt --hold $(FLAT_BUILD)/func_fast.rpt \
		--out $(BUDGET_TABLE_OUT)

budget-table: flat-timing
	@$(budget_table_write)
	@cmp -s $(BUDGET_TABLE_OUT) $(BUDGET_TABLE_DOC) \
		|| { echo "budget-table: FAIL, $(BUDGET_TABLE_DOC) differs from $(BUDGET_TABLE_OUT); make budget-table-doc renews it"; \
			diff $(BUDGET_TABLE_DOC) $(BUDGET_TABLE_OUT) | head -20; exit 1; }
	@echo "budget-table: $(BUDGET_TABLE_DOC) matches $(BUDGET_TABLE_OUT)"

# Renew the committed table from a fresh flat timing
budget-table-doc: flat-timing
	@$(budget_table_write)
	cp $(BUDGET_TABLE_OUT) $(BUDGET_TABLE_DOC)
