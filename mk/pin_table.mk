# Pin and place tables against release 1.1

HELP_TARGETS += pin-table-check pin-table-selftest pin-table-reference lef-pins-selftest

.PHONY: pin-table-check pin-table-selftest pin-table-reference lef-pins-selftest

PIN_TABLE_SCRIPT := scripts/pin_table.py
PIN_TABLE_PYTHON := $(or $(PYTHON_EXE),python3)
PIN_TABLE_CASES := tests/cases/pins_1_1
PIN_TABLE_BUILD := build/pin_table
PIN_TABLE_MASTER := ddc_tuner

# Current build
# The top's LEF is the one that views-top writes. The check builds nothing and fails on a
# missing file, and on a top LEF older than the DEF, which would be that of an earlier layout.
PIN_TABLE_TOP_LEF ?= $(TOP_VIEWS_OUT)/ddc_top.lef
PIN_TABLE_TUNER_LEF ?= $(TUNER_BUILD)/ddc_tuner.lef
PIN_TABLE_TOP_DEF ?= $(RELEASE_TOP_BUILD)/final.def

# Release 1.1
# The tables come from a rebuild of the release from its commit (make rebuild-release
# RELEASE=1.1). Its hand-off holds no DEF, so the top's places come from the ECO's layout, which
# is 1.1's top and whose DEF the ECO's sign-off recorded.
PIN_TABLE_RELEASE := 1.1
PIN_TABLE_COMMIT := d67ea7e
PIN_TABLE_REFERENCE_ROOT ?= build/release-1.1
PIN_TABLE_REFERENCE_HANDOFF ?= $(PIN_TABLE_REFERENCE_ROOT)/build/handoff
PIN_TABLE_REFERENCE_TOP_LEF ?= $(PIN_TABLE_REFERENCE_HANDOFF)/lef/ddc_top.lef
PIN_TABLE_REFERENCE_TUNER_LEF ?= $(PIN_TABLE_REFERENCE_HANDOFF)/lef/ddc_tuner.lef
PIN_TABLE_REFERENCE_DEF_NAME := build/ddc_top_eco/final.def
PIN_TABLE_REFERENCE_DEF ?= $(PIN_TABLE_REFERENCE_ROOT)/$(PIN_TABLE_REFERENCE_DEF_NAME)
PIN_TABLE_REFERENCE_SIGNOFF ?= $(PIN_TABLE_REFERENCE_ROOT)/build/signoff/ddc_top_eco/report.json
PIN_TABLE_REPORT := $(PIN_TABLE_BUILD)/pin_table.txt

# One check of $(1) top LEF, $(2) tuner LEF and $(3) top DEF, with the tables written into $(4)
pin_table_check = $(PIN_TABLE_PYTHON) $(PIN_TABLE_SCRIPT) check --reference $(PIN_TABLE_CASES) --out $(4) \
	--lef $(1) --lef $(2) --def $(3) --master $(PIN_TABLE_MASTER)

pin-table-check:
	@test ! $(PIN_TABLE_TOP_DEF) -nt $(PIN_TABLE_TOP_LEF) \
		|| { echo "pin_table: FAIL, $(PIN_TABLE_TOP_LEF) is older than $(PIN_TABLE_TOP_DEF)"; exit 1; }
	@mkdir -p $(PIN_TABLE_BUILD)
	@$(call pin_table_check,$(PIN_TABLE_TOP_LEF),$(PIN_TABLE_TUNER_LEF),$(PIN_TABLE_TOP_DEF),$(PIN_TABLE_BUILD)/current) \
		> $(PIN_TABLE_REPORT) 2>&1; status=$$?; cat $(PIN_TABLE_REPORT); exit $$status

# Write the release's tables
# The LEFs must be files of a hand-off manifest that names the release, and the DEF the one that
# sign-off checked.
pin_table_title = make pin-table-reference, which runs $(PIN_TABLE_SCRIPT) $(1) $(2),
pin_table_source = release $(PIN_TABLE_RELEASE), commit $(PIN_TABLE_COMMIT)

pin-table-reference:
	@grep -qx ':Release: $(PIN_TABLE_RELEASE)' $(PIN_TABLE_REFERENCE_HANDOFF)/MANIFEST.rst \
		|| { echo "pin_table: $(PIN_TABLE_REFERENCE_HANDOFF)/MANIFEST.rst is missing or names no release $(PIN_TABLE_RELEASE)"; exit 1; }
	@for lef in $(PIN_TABLE_REFERENCE_TOP_LEF) $(PIN_TABLE_REFERENCE_TUNER_LEF); do \
		sum=$$(sha256sum < $$lef | cut -d ' ' -f 1) && grep -q " $$sum " $(PIN_TABLE_REFERENCE_HANDOFF)/MANIFEST.rst \
			|| { echo "pin_table: $$lef is not listed in $(PIN_TABLE_REFERENCE_HANDOFF)/MANIFEST.rst"; exit 1; }; \
	done
	@sum=$$(sha256sum < $(PIN_TABLE_REFERENCE_DEF) | cut -d ' ' -f 1) \
		&& grep -q "\"$(PIN_TABLE_REFERENCE_DEF_NAME)\": \"$$sum\"" $(PIN_TABLE_REFERENCE_SIGNOFF) \
		|| { echo "pin_table: $(PIN_TABLE_REFERENCE_DEF) is not the DEF that $(PIN_TABLE_REFERENCE_SIGNOFF) lists"; exit 1; }
	@mkdir -p $(PIN_TABLE_CASES)
	@$(PIN_TABLE_PYTHON) $(PIN_TABLE_SCRIPT) lef $(PIN_TABLE_REFERENCE_TOP_LEF) --out $(PIN_TABLE_CASES)/ddc_top.pins.tsv \
		--command "$(call pin_table_title,lef,$(PIN_TABLE_REFERENCE_TOP_LEF))" --source "$(pin_table_source)"
	@$(PIN_TABLE_PYTHON) $(PIN_TABLE_SCRIPT) lef $(PIN_TABLE_REFERENCE_TUNER_LEF) --out $(PIN_TABLE_CASES)/ddc_tuner.pins.tsv \
		--command "$(call pin_table_title,lef,$(PIN_TABLE_REFERENCE_TUNER_LEF))" --source "$(pin_table_source)"
	@$(PIN_TABLE_PYTHON) $(PIN_TABLE_SCRIPT) def $(PIN_TABLE_REFERENCE_DEF) --out $(PIN_TABLE_CASES)/ddc_top.places.tsv \
		--master $(PIN_TABLE_MASTER) --command "$(call pin_table_title,def,$(PIN_TABLE_REFERENCE_DEF))" \
		--source "$(pin_table_source)"

# Self-test on copies of the current build's inputs
# Each bad input changes one thing in a copy. A case passes when the check ends with the stated
# exit status and its output holds the stated text.
PIN_TABLE_SELFTEST := $(PIN_TABLE_BUILD)/selftest

# Case, top LEF, tuner LEF, top DEF, exit status and text, the files named as in the inputs folder
PIN_TABLE_SELFTEST_CASES := \
	good,top.lef,tuner.lef,top.def,0,PASS \
	moved_pin,top.lef,moved_pin.lef,top.def,1,iq_i[0]: \
	renamed_pin,renamed_pin.lef,tuner.lef,top.def,1,test_enable \
	changed_size,top.lef,changed_size.lef,top.def,1,SIZE \
	changed_direction,changed_direction.lef,tuner.lef,top.def,1,DIRECTION \
	moved_tuner,top.lef,tuner.lef,moved_tuner.def,1,u_tuner2: \
	turned_tuner,top.lef,tuner.lef,turned_tuner.def,1,orientation \
	missing_def,top.lef,tuner.lef,absent.def,2,absent.def

pin-table-selftest:
	@rm -rf $(PIN_TABLE_SELFTEST) && mkdir -p $(PIN_TABLE_SELFTEST)/inputs
	@inputs=$(PIN_TABLE_SELFTEST)/inputs; \
	for file in $(PIN_TABLE_TOP_LEF) $(PIN_TABLE_TUNER_LEF) $(PIN_TABLE_TOP_DEF); do \
		test -s $$file || { echo "selftest: $$file is missing"; exit 1; }; \
	done; \
	ln -s $(abspath $(PIN_TABLE_TOP_LEF)) $$inputs/top.lef; \
	ln -s $(abspath $(PIN_TABLE_TUNER_LEF)) $$inputs/tuner.lef; \
	ln -s $(abspath $(PIN_TABLE_TOP_DEF)) $$inputs/top.def; \
	awk '$$1 == "PIN" { inside = ($$2 == "iq_i[0]") } \
		inside && $$1 == "RECT" && !done { $$2 += 0.48; $$4 += 0.48; done = 1 } { print }' \
		$$inputs/tuner.lef > $$inputs/moved_pin.lef; \
	sed -e 's/^  PIN test_mode$$/  PIN test_enable/' -e 's/^  END test_mode$$/  END test_enable/' \
		$$inputs/top.lef > $$inputs/renamed_pin.lef; \
	awk '$$1 == "SIZE" && !done { $$4 += 3.78; done = 1 } { print }' $$inputs/tuner.lef > $$inputs/changed_size.lef; \
	awk '$$1 == "PIN" { inside = ($$2 == "rst_n") } inside && $$1 == "DIRECTION" { $$2 = "OUTPUT" } { print }' \
		$$inputs/top.lef > $$inputs/changed_direction.lef; \
	awk '$$2 == "u_tuner2" && $$3 == "ddc_tuner" { $$8 += 3780 } { print }' $$inputs/top.def > $$inputs/moved_tuner.def; \
	awk '$$2 == "u_tuner1" && $$3 == "ddc_tuner" { $$10 = "N" } { print }' $$inputs/top.def > $$inputs/turned_tuner.def
	@count=0; failures=0; set -f; \
	for spec in $(PIN_TABLE_SELFTEST_CASES); do \
		IFS=,; set -- $$spec; unset IFS; \
		name=$$1 top=$$2 tuner=$$3 def=$$4 expected=$$5 text=$$6; \
		count=$$((count + 1)); \
		folder=$(PIN_TABLE_SELFTEST)/$$name; inputs=$(PIN_TABLE_SELFTEST)/inputs; \
		mkdir -p $$folder; \
		$(call pin_table_check,$$inputs/$$top,$$inputs/$$tuner,$$inputs/$$def,$$folder) > $$folder/check.log 2>&1; \
		status=$$?; \
		verdict=$$(grep -E '^pin_table: (PASS|FAIL)' $$folder/check.log | tail -1); \
		if [ "$$status" = "$$expected" ] && grep -qF "$$text" $$folder/check.log; then \
			echo "selftest: ok   $$name: exit $$status, $${verdict#pin_table: }"; \
		else \
			echo "selftest: FAIL $$name: exit $$status, expected $$expected with '$$text', log in $$folder/check.log"; \
			failures=$$((failures + 1)); \
		fi; \
	done; \
	echo "selftest: $$((count - failures)) of $$count pin table cases as expected"; \
	test $$failures = 0

# LEF reader's own cases
# The pin tables read LEFs with scripts/lef_pins.py, whose cases each end with a stated exit status.
LEF_PINS_SCRIPT := scripts/lef_pins.py
LEF_PINS_CASES := tests/cases/lef_pins

lef-pins-selftest:
	@count=0; failures=0; \
	while read -r old new expected; do \
		case "$$old" in \#*|"") continue ;; esac; \
		count=$$((count + 1)); \
		output=$$($(HANDOFF_PYTHON) $(LEF_PINS_SCRIPT) $(LEF_PINS_CASES)/$$old $(LEF_PINS_CASES)/$$new 2>&1); \
		status=$$?; \
		verdict=$$(echo "$$output" | grep -E '^lef_pins: (PASS|FAIL)' | tail -1); \
		if [ "$$status" = "$$expected" ]; then \
			echo "selftest: ok   $$new: exit $$status, $${verdict#lef_pins: }"; \
		else \
			echo "selftest: FAIL $$new: exit $$status, expected $$expected, $${verdict#lef_pins: }"; \
			failures=$$((failures + 1)); \
		fi; \
	done < $(LEF_PINS_CASES)/cases.txt; \
	test $$count -gt 0 || { echo "selftest: no cases in $(LEF_PINS_CASES)/cases.txt"; exit 1; }; \
	echo "selftest: $$((count - failures)) of $$count LEF pin cases as expected"; \
	test $$failures = 0

# Pin placement of both levels from the tables of 1.1
# Release 2.0 keeps 1.1's pins, so the floorplans place every signal pin where the tables put it.
# The Tcl files are generated and committed, and the check compares them with a fresh run.
PIN_TABLE_PLACE := flow/tuner/pins.tcl:ddc_tuner flow/top/pins.tcl:ddc_top

HELP_TARGETS += pin-table-place pin-table-place-check
.PHONY: pin-table-place pin-table-place-check

pin-table-place:
	@for pair in $(PIN_TABLE_PLACE); do \
		out=$${pair%%:*}; macro=$${pair#*:}; \
		$(PIN_TABLE_PYTHON) $(PIN_TABLE_SCRIPT) place $(PIN_TABLE_CASES)/$$macro.pins.tsv --out $$out \
			--command "make pin-table-place" || exit 1; \
	done

pin-table-place-check:
	@mkdir -p $(PIN_TABLE_BUILD)/place
	@status=0; for pair in $(PIN_TABLE_PLACE); do \
		out=$${pair%%:*}; macro=$${pair#*:}; \
		$(PIN_TABLE_PYTHON) $(PIN_TABLE_SCRIPT) place $(PIN_TABLE_CASES)/$$macro.pins.tsv \
			--out $(PIN_TABLE_BUILD)/place/$$macro.tcl --command "make pin-table-place" > /dev/null || status=1; \
		cmp -s $(PIN_TABLE_BUILD)/place/$$macro.tcl $$out \
			|| { echo "pin_table: $$out differs from a fresh make pin-table-place"; status=1; }; \
	done; \
	test $$status = 0 && echo "pin_table: both floorplans' pin files match the tables of 1.1"; exit $$status
