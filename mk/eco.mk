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
