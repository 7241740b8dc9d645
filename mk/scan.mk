# Scan shift and reset X-checks on the layout netlists

SCAN_BUILD ?= build/scan
SCAN_TUNER_NETLIST ?= build/ddc_tuner/final.v
SCAN_TOP_NETLIST ?= $(RELEASE_TOP_BUILD)/final.v
SCAN_FLOW_REPORT ?=
XCHECK_RTL_ROOT ?=
XCHECK_RTL_LEVELS ?= tuner top

# Optional settings reach the scripts only when they are set
scan_optional = $(if $($(1)), $(1)=$($(1)))
SCAN_ENV = SIM=$(SIM) SCAN_BUILD=$(SCAN_BUILD)$(call scan_optional,SCAN_FLOW_REPORT)$(call scan_optional,XCHECK_RTL_ROOT)

HELP_TARGETS += scan-shift-tuner scan-shift-top xcheck-tuner xcheck-top xcheck-rtl

.PHONY: scan-shift-tuner scan-shift-top xcheck-tuner xcheck-top xcheck-rtl

# The netlists are never made from here, so a missing one fails the check
scan-shift-tuner:
	@$(SCAN_ENV) scripts/scan_shift.sh tuner $(SCAN_TUNER_NETLIST)

scan-shift-top:
	@$(SCAN_ENV) scripts/scan_shift.sh top $(SCAN_TOP_NETLIST) $(SCAN_TUNER_NETLIST)

xcheck-tuner:
	@$(SCAN_ENV) scripts/reset_xcheck.sh tuner $(SCAN_TUNER_NETLIST)

xcheck-top:
	@$(SCAN_ENV) scripts/reset_xcheck.sh top $(SCAN_TOP_NETLIST) $(SCAN_TUNER_NETLIST)

xcheck-rtl:
	@status=0; \
	for level in $(XCHECK_RTL_LEVELS); do \
	  $(SCAN_ENV) scripts/reset_xcheck.sh $$level rtl || status=1; \
	done; exit $$status
