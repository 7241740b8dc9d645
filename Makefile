# Houting-DDC build

.DEFAULT_GOAL := help

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: $(sort $(HELP_TARGETS))"
