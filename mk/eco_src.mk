# Patched sources of release 3.1
# The 3.0 sources stay as they are. The patches in eco/ apply to a copy under build/eco/src,
# from which the patched bench, the patched synthesis and the 3.1 top's sign-off read.

PATCHED_DIR := build/eco
PATCHED_SRC := $(PATCHED_DIR)/src
PATCHES := $(sort $(wildcard eco/*.patch))
PATCHED_COPIED := $(sort $(wildcard rtl/common/*.sv rtl/tuner/*.sv rtl/tuner/*.svh rtl/top/*.sv \
	model/*.py tb/*.sv tb/cells/* tests/*.py tests/*.sv tests/*.sh tests/cases/*.hex \
	tests/cases/*.txt))

HELP_TARGETS += eco-src synth-eco

.PHONY: eco-src synth-eco patched-force

patched-force:

# Copy the sources and apply every patch exactly
$(PATCHED_DIR)/src.stamp: patched-force
	@scripts/content_stamp.sh $@ $(PATCHES) $(PATCHED_COPIED)

$(PATCHED_SRC)/applied: $(PATCHED_DIR)/src.stamp
	@rm -rf $(PATCHED_SRC) && mkdir -p $(PATCHED_SRC)
	@cp --parents $(PATCHED_COPIED) $(PATCHED_SRC)/
	@test -n "$(PATCHES)" || { echo "eco-src: no patches in eco/"; exit 1; }
	@for patch in $(PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(PATCHED_SRC) < $$patch > $(PATCHED_DIR)/patch.log 2>&1 \
	    || { cat $(PATCHED_DIR)/patch.log; rm -rf $(PATCHED_SRC); exit 1; }; \
	  if grep -qi 'fuzz\|offset' $(PATCHED_DIR)/patch.log; then \
	    cat $(PATCHED_DIR)/patch.log; echo "eco-src: $$patch does not apply exactly"; rm -rf $(PATCHED_SRC); exit 1; fi; \
	done
	@touch $@
	@echo "eco-src: patched sources in $(PATCHED_SRC)"

eco-src: $(PATCHED_SRC)/applied

# Synthesize the patched RTL
# The netlist is what the 3.1 top's equivalence check proves the ECO netlist against.
PATCHED_SYNTH := $(PATCHED_DIR)/synth
PATCHED_NETLIST := $(PATCHED_SYNTH)/ddc_top.v

$(PATCHED_SYNTH)/synth.stamp: $(PATCHED_SRC)/applied
	@scripts/content_stamp.sh $@ tools/synth.tcl constraints/ddc_top.func.sdc \
	    $(sort $(wildcard $(PATCHED_SRC)/rtl/*/*.sv $(PATCHED_SRC)/rtl/*/*.svh))

$(PATCHED_NETLIST): $(PATCHED_SYNTH)/synth.stamp
	@mkdir -p $(PATCHED_SYNTH)
	@echo "synth-eco: synthesis of the patched ddc_top, log in $(PATCHED_SYNTH)/synth.log"
	RTL_ROOT=$(PATCHED_SRC) THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl ddc_top $(PATCHED_SYNTH) \
	    > $(PATCHED_SYNTH)/synth.log 2>&1; status=$$?; tail -5 $(PATCHED_SYNTH)/synth.log; exit $$status

synth-eco: $(PATCHED_NETLIST)
