# Own checks on the changed top

ECO_CHECKS := build/eco/checks
ECO_CHECKS_TOP := build/ddc_top_eco
ECO_CHECKS_SIGNOFF := build/signoff/ddc_top_eco
ECO_CHECKS_TUNER_SIGNOFF := build/signoff/ddc_tuner
ECO_CHECKS_RTL := build/eco/src/rtl
ECO_CHECK_PARTS := eco-scan-shift eco-xcheck-rtl eco-xcheck-netlist eco-latency-rtl eco-latency-netlist \
	eco-flat-timing eco-ir-stack eco-supply-sources eco-clock-report

HELP_TARGETS += eco-own-checks $(ECO_CHECK_PARTS)

.PHONY: eco-own-checks $(ECO_CHECK_PARTS) eco-scan-lengths eco-require-signoff eco-flat-check eco-budget-check

# Run every part, even after a failure, and list the failed ones at the end
eco-own-checks:
	@failed=""; \
	for part in $(ECO_CHECK_PARTS); do \
	  echo "eco-own-checks: $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: FAIL in$$failed"; exit 1; fi; \
	echo "eco-own-checks: PASS"

# Scan shift through the eight chains
# Each segment gains eight flops, so every chain is eight longer than in 1.0. The ECO log traces
# the chains after each step, and only its last trace is the one that was routed.
ECO_SCAN_BUILD ?= $(ECO_CHECKS)/scan
ECO_SCAN_TOP_FLOPS ?= 208 209 208 209 208 209 208 209
ECO_SCAN_LENGTHS ?= 1904 1906 1904 1906 1904 1906 1904 1906

eco-scan-shift:
	@mkdir -p $(ECO_SCAN_BUILD)
	@awk '/^scan: traced scan_in\[0\] / { trace = "" } /^scan: traced / { trace = trace $$0 "\n" } \
	    END { printf "%s", trace }' $(ECO_CHECKS_TOP)/eco.log > $(ECO_SCAN_BUILD)/flow_trace.log \
	    || { echo "eco-scan: cannot read $(ECO_CHECKS_TOP)/eco.log"; exit 1; }
	$(MAKE) --no-print-directory scan-shift-top SCAN_BUILD=$(ECO_SCAN_BUILD) \
	    SCAN_TOP_NETLIST=$(ECO_CHECKS_TOP)/final.v SCAN_FLOW_REPORT=$(ECO_SCAN_BUILD)/flow_trace.log
	@$(MAKE) --no-print-directory eco-scan-lengths

# Compare the traced and the shifted lengths with the ones that the ECO must give
eco-scan-lengths:
	@chains=$(ECO_SCAN_BUILD)/shift_top/chains.txt; log=$(ECO_SCAN_BUILD)/shift_top/sim.log; \
	test -s $$chains && test -s $$log || { echo "eco-scan: no trace or log in $(ECO_SCAN_BUILD)/shift_top"; exit 1; }; \
	status=0; index=0; set -- $(ECO_SCAN_TOP_FLOPS); \
	for length in $(ECO_SCAN_LENGTHS); do \
	  own=$${1:-none}; [ $$# -gt 0 ] && shift; \
	  traced=$$(awk -v chain=$$index '$$1 == "chain" && $$2 == chain { print $$5, $$6 }' $$chains); \
	  shifted=$$(sed -n "s/^FIGURE scan_chain_length_top_$$index //p" $$log); \
	  if [ "$$traced" = "$$length $$own" ] && [ "$$shifted" = "$$length" ]; then \
	    echo "eco-scan: chain $$index has $$own top flops and shifts $$length cycles, as expected"; \
	  else \
	    echo "eco-scan: chain $$index traced as '$$traced' (flops, top flops) and shifted '$$shifted'," \
	      "$$length with $$own top flops expected"; \
	    status=1; \
	  fi; \
	  index=$$((index + 1)); \
	done; \
	count=$$(grep -c '^chain ' $$chains); \
	[ "$$count" = $$index ] || { echo "eco-scan: $$count chains traced, $$index expected"; status=1; }; \
	[ $$status = 0 ] && echo "eco-scan: PASS" || echo "eco-scan: FAIL"; exit $$status

# Four-state reset check, on the patched RTL and on the ECO netlist
# The patched copy is never made from here, since the ECO's sign-off may be reading it.
ECO_XCHECK_BUILD ?= $(ECO_CHECKS)/xcheck

eco-xcheck-rtl:
	@test -d $(ECO_CHECKS_RTL)/top || { echo "eco-xcheck: no patched RTL in $(ECO_CHECKS_RTL), run make eco-src"; exit 1; }
	$(MAKE) --no-print-directory xcheck-rtl XCHECK_RTL_LEVELS=top XCHECK_RTL_ROOT=$(ECO_CHECKS_RTL) \
	    SCAN_BUILD=$(ECO_XCHECK_BUILD)

eco-xcheck-netlist:
	$(MAKE) --no-print-directory xcheck-top SCAN_BUILD=$(ECO_XCHECK_BUILD) SCAN_TOP_NETLIST=$(ECO_CHECKS_TOP)/final.v

# Latency of the sample bus and of the AGC loop
# The testbench judges only its limits, so the figures of 1.0 are compared here.
ECO_LATENCY_SAMPLE_BUS ?= 3
ECO_LATENCY_AGC ?= 5

eco_latency_figures = status=0; \
	for figure in sample_bus:$(ECO_LATENCY_SAMPLE_BUS) agc:$(ECO_LATENCY_AGC); do \
	  name=$${figure%%:*}; wanted=$${figure\#*:}; \
	  values=$$(sed -n "s/^FIGURE latency_$${name}_cycles_tuner[0-3] //p" $(1) | tr '\n' ' '); \
	  if [ "$$values" = "$$wanted $$wanted $$wanted $$wanted " ]; then \
	    echo "eco-latency: $(2) $$name $${values}cycles, as expected"; \
	  else \
	    echo "eco-latency: $(2) $$name '$$values' cycles in $(1), $$wanted for each tuner expected"; status=1; \
	  fi; \
	done; exit $$status

eco-latency-rtl:
	@test -d $(ECO_CHECKS_RTL)/top || { echo "eco-latency: no patched RTL in $(ECO_CHECKS_RTL), run make eco-src"; exit 1; }
	$(MAKE) --no-print-directory latency BENCH_DIR=$(ECO_CHECKS)/bench BENCH_RTL_ROOT=$(ECO_CHECKS_RTL)
	@$(call eco_latency_figures,$(ECO_CHECKS)/bench/latency/latency.log,RTL)

eco-latency-netlist:
	$(MAKE) --no-print-directory latency-netlist LATENCY_BUILD=$(ECO_CHECKS)/latency-netlist \
	    LATENCY_TOP_NETLIST=$(ECO_CHECKS_TOP)/final.v
	@$(call eco_latency_figures,$(ECO_CHECKS)/latency-netlist/sim.log,netlist)

# Sign-off's extraction of both levels
# The flat timing falls back to the router's SPEF where sign-off's is older than the final DEF,
# so that case fails here instead.
ECO_SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C

eco-require-signoff:
	@status=0; \
	for pair in $(foreach corner,$(ECO_SPEF_CORNERS),$(ECO_CHECKS_SIGNOFF)/parasitics/$(corner).spef:$(ECO_CHECKS_TOP)/final.def \
	    $(ECO_CHECKS_TUNER_SIGNOFF)/parasitics/$(corner).spef:build/ddc_tuner/final.def); do \
	  spef=$${pair%%:*}; def=$${pair#*:}; \
	  if [ ! -s $$spef ]; then echo "eco-flat: $$spef is missing"; status=1; \
	  elif [ ! $$spef -nt $$def ]; then echo "eco-flat: $$spef is older than $$def"; status=1; fi; \
	done; exit $$status

# Flat timing with the four tuners, then the port budgets on its functional figures
ECO_FLAT_BUILD ?= $(ECO_CHECKS)/flat

eco-flat-timing: eco-require-signoff
	$(MAKE) --no-print-directory budget-table FLAT_BUILD=$(ECO_FLAT_BUILD) FLAT_TOP=routed FLAT_TOP_LEVEL=ddc_top_eco \
	    FLAT_TOP_NETLIST_routed=$(ECO_CHECKS_TOP)/final.v BUDGET_TABLE_OUT=$(ECO_FLAT_BUILD)/budget_table.rst
	@status=0; \
	$(MAKE) --no-print-directory eco-flat-check || status=1; \
	$(MAKE) --no-print-directory eco-budget-check || status=1; \
	exit $$status

# Check that every report timed the changed top with both levels' sign-off extraction, and that
# no slack is negative
eco-flat-check:
	@status=0; \
	for mode in func shift; do for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  report=$(ECO_FLAT_BUILD)/$${mode}_$${pair%%:*}.rpt; corner=$${pair#*:}; \
	  spef=$(ECO_CHECKS_SIGNOFF)/parasitics/$$corner.spef; tuner_spef=$(ECO_CHECKS_TUNER_SIGNOFF)/parasitics/$$corner.spef; \
	  grep -qx "top: routed, $(ECO_CHECKS_TOP)/final.v, $$spef" $$report \
	    || { echo "eco-flat: $$report does not time $(ECO_CHECKS_TOP)/final.v with $$spef"; status=1; }; \
	  grep -q "^tuner: build/ddc_tuner/final.v, $$tuner_spef, " $$report \
	    || { echo "eco-flat: $$report does not time the tuner with $$tuner_spef"; status=1; }; \
	done; done; \
	awk '/^FIGURE flat_/ { figures++; print "eco-flat: " $$2 " " $$3 " ns"; \
	      if ($$3 < 0) { print "eco-flat: " $$2 " is negative"; bad = 1 } } \
	    END { if (figures != 4) { print "eco-flat: " figures + 0 " of 4 figures"; bad = 1 } exit bad }' \
	    $(ECO_FLAT_BUILD)/summary.txt || status=1; \
	[ $$status = 0 ] && echo "eco-flat: PASS" || echo "eco-flat: FAIL"; exit $$status

# Compare the table with the one of 1.0
# Every budget must equal its 1.0 value, no port may lie outside its budget, and no port that 1.0
# timed may become untimed.
ECO_BUDGET_TABLE ?= $(ECO_FLAT_BUILD)/budget_table.rst
ECO_BUDGET_REFERENCE ?= doc/budget_table.rst

eco-budget-check:
	@for table in $(ECO_BUDGET_REFERENCE) $(ECO_BUDGET_TABLE); do \
	  test -s $$table || { echo "eco-budget: $$table is missing"; exit 1; }; \
	done
	@grep -q 'against its budget in ``constraints/ddc_tuner.func.sdc``' $(ECO_BUDGET_TABLE) \
	    || { echo "eco-budget: $(ECO_BUDGET_TABLE) is not computed against constraints/ddc_tuner.func.sdc"; exit 1; }
	@awk -v reference=$(ECO_BUDGET_REFERENCE) ' \
	    function note(text) { if (++notes <= 20) print "eco-budget: " text } \
	    FNR == 1 { file++; side = "" } \
	    /^Setup$$/ { side = "setup" } \
	    /^Hold$$/ { side = "hold" } \
	    /^Ports outside their budget: / && file == 2 { stated = $$5 } \
	    !/^``/ { next } \
	    { key = side " " $$2 " " $$1 } \
	    file == 1 { budget[key] = $$3; verdict[key] = $$6; next } \
	    { rows[side]++; seen[key] = 1 } \
	    !(key in budget) { note(key " is not in " reference); moved++; next } \
	    budget[key] != $$3 { note(key " has a budget of " $$3 " ns, " budget[key] " ns in " reference); moved++ } \
	    $$6 == "no" { note(key " is outside its budget, margin " $$5 " ns"); outside++ } \
	    $$6 == "untimed" { untimed[side]++; if (verdict[key] != "untimed") { note(key " is untimed, timed in " reference); lost++ } } \
	    $$6 != "untimed" && (!(side in worst) || $$5 + 0 < worst[side] + 0) { worst[side] = $$5; at[side] = $$2 "/" $$1 } \
	    END { \
	      for (key in budget) if (!(key in seen)) { note(key " is missing from the table"); moved++ } \
	      if (notes > 20) print "eco-budget: " notes - 20 " more findings not shown"; \
	      for (side in rows) printf "eco-budget: %s, %d rows, %d untimed, worst margin %s ns at %s\n", \
	        side, rows[side], untimed[side], worst[side], at[side]; \
	      printf "eco-budget: %d budgets moved, %d ports outside (table states %s), %d newly untimed\n", \
	        moved, outside, stated, lost; \
	      failed = moved + outside + lost > 0 || stated != "0" || rows["setup"] == 0 || rows["hold"] == 0; \
	      print failed ? "eco-budget: FAIL" : "eco-budget: PASS"; exit failed }' \
	    $(ECO_BUDGET_REFERENCE) $(ECO_BUDGET_TABLE)

# IR drop of the tuner and of the changed top, summed at each tuner
eco-ir-stack:
	$(MAKE) --no-print-directory ir-stack IR_STACK_BUILD=$(ECO_CHECKS)/ir_stack IR_STACK_TOP=$(ECO_CHECKS_SIGNOFF)/ir \
	    IR_STACK_TUNER=$(ECO_CHECKS_TUNER_SIGNOFF)/ir

# Supply entry points of the changed top's sign-off configuration
eco-supply-sources:
	$(MAKE) --no-print-directory supply-sources-check SUPPLY_DEF=$(ECO_CHECKS_TOP)/final.def \
	    SUPPLY_CONFIG=signoff/ddc_top_eco.toml

# Clock insertion and skew of the changed top
eco-clock-report: eco-require-signoff
	$(MAKE) --no-print-directory clock-report CLOCK_BUILD=$(ECO_CHECKS)/clock CLOCK_TOP_NETLIST=$(ECO_CHECKS_TOP)/final.v \
	    CLOCK_TOP_SPEF=$(ECO_CHECKS_SIGNOFF)/parasitics/slow_1p08V_125C.spef
