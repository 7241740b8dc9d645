# Latency and clock insertion on the layout netlists

HELP_TARGETS += latency-netlist clock-report

.PHONY: latency-netlist clock-report clock-levels

# Sample bus and AGC loop latency
# The netlists are never made from here, so a missing one fails the run.
LATENCY_BUILD ?= build/netcheck/latency
LATENCY_TOP_NETLIST ?= $(RELEASE_TOP_BUILD)/final.v
LATENCY_TUNER_NETLIST ?= build/ddc_tuner/final.v

latency-netlist:
	@SIM=$(SIM) LATENCY_BUILD=$(LATENCY_BUILD) scripts/latency_netlist.sh $(LATENCY_TOP_NETLIST) $(LATENCY_TUNER_NETLIST)

# Clock insertion delay and skew at the slow corner
# The parasitics are chosen as for the flat timing, sign-off's own extraction where it is newer
# than the level's DEF and the router's SPEF otherwise.
CLOCK_BUILD ?= build/clock
CLOCK_SCRIPT := scripts/clock_report.tcl
CLOCK_LEVELS := tuner top flat
CLOCK_TUNER_NETLIST ?= build/ddc_tuner/final.v
CLOCK_TOP_NETLIST ?= $(RELEASE_TOP_BUILD)/final.v
CLOCK_TUNER_SPEF ?= $(call flat_spef,ddc_tuner,$(FLAT_SPEF_slow))
CLOCK_TOP_SPEF ?= $(call flat_spef,ddc_top,$(FLAT_SPEF_slow))
CLOCK_TUNER_VIEW ?= build/ddc_tuner/ddc_tuner_slow.lib
CLOCK_CELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CLOCK_FIGURES := 30
CLOCK_SDC_tuner := constraints/ddc_tuner.func.sdc
CLOCK_SDC_top := constraints/ddc_top.func.sdc
CLOCK_SDC_flat := constraints/ddc_top.func.sdc

clock_run = ( CLOCK_LEVEL=$(1) CLOCK_OUT=$(CLOCK_BUILD) CLOCK_SDC=$(CLOCK_SDC_$(1)) \
	CLOCK_TUNER_NETLIST=$(CLOCK_TUNER_NETLIST) CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) \
	CLOCK_TUNER_SPEF=$(CLOCK_TUNER_SPEF) CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) CLOCK_TUNER_VIEW=$(CLOCK_TUNER_VIEW) \
	CLOCK_CELL_LIBS=$(CLOCK_CELL_LIBS) THREADS=1 \
	$(PNR) $(CLOCK_SCRIPT) $(CLOCK_BUILD)/$(1).log > /dev/null 2>&1 \
	|| { echo "clock: $(1) failed"; grep -E '^clock:|Error|ERROR' $(CLOCK_BUILD)/$(1).log | tail -5; exit 1; }; \
	grep '^clock:' $(CLOCK_BUILD)/$(1).log )

# One session for each level, all three at once
clock-levels:
	@mkdir -p $(CLOCK_BUILD)
	@rm -f $(foreach level,$(CLOCK_LEVELS),$(CLOCK_BUILD)/$(level).rpt $(CLOCK_BUILD)/$(level).figures) \
		$(CLOCK_BUILD)/summary.txt
	@echo "clock: $(CLOCK_TOP_NETLIST) ($(CLOCK_TOP_SPEF)) with $(CLOCK_TUNER_NETLIST) ($(CLOCK_TUNER_SPEF))"
	@$(call clock_run,tuner) & tuner=$$!; $(call clock_run,top) & top=$$!; $(call clock_run,flat); flat=$$?; \
		wait $$tuner; tuner=$$?; wait $$top; top=$$?; test $$tuner$$top$$flat = 000

# Summary
# A report without its last line, or a summary short of a figure, fails.
clock-report: clock-levels
	@for level in $(CLOCK_LEVELS); do \
		test "$$(tail -1 $(CLOCK_BUILD)/$$level.rpt)" = "end of report" \
			|| { echo "clock: $(CLOCK_BUILD)/$$level.rpt is incomplete"; exit 1; }; \
	done
	@{ echo "clock insertion at the slow corner (ns, min mean max) and skew (ns), derates off"; \
		echo "top $(CLOCK_TOP_NETLIST), $(CLOCK_TOP_SPEF)"; \
		echo "tuner $(CLOCK_TUNER_NETLIST), $(CLOCK_TUNER_SPEF), view $(CLOCK_TUNER_VIEW)"; \
		cat $(foreach level,$(CLOCK_LEVELS),$(CLOCK_BUILD)/$(level).figures); } > $(CLOCK_BUILD)/summary.txt
	@test $$(grep -cE '^FIGURE clock_(insertion_ns_\S+( -?[0-9.]+){3}|skew_ns_\S+ -?[0-9.]+)$$' \
		$(CLOCK_BUILD)/summary.txt) = $(CLOCK_FIGURES) \
		|| { echo "clock: a figure is missing from $(CLOCK_BUILD)/summary.txt"; rm -f $(CLOCK_BUILD)/summary.txt; exit 1; }
	@cat $(CLOCK_BUILD)/summary.txt
