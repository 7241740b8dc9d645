# Houting-DDC build

.DEFAULT_GOAL := help

include tools/tools.mk

# Released top
# Release 3.1 is a metal-only ECO of the routed 3.0 top, so the top's layout, views and sign-off
# come from the ECO's build and its own configuration, and build/ddc_top holds its start.
RELEASE_TOP_BUILD := build/eco-top
RELEASE_TOP_SIGNOFF := build/signoff/ddc_top-3.1
RELEASE_TOP_CONFIG := signoff/ddc_top_3_1.toml
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: $(sort $(HELP_TARGETS))"
