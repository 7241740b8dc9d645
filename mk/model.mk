# Reference model

MODEL_BUILD := build/model
MODEL_NCO_TABLE := rtl/tuner/tuner_nco_table.svh

HELP_TARGETS += model-test model-figures model-vectors model-table-check

.PHONY: model-test model-figures model-vectors model-table-check

model-test:
	@mkdir -p $(MODEL_BUILD)
	python3 model/test_ddc_model.py
	python3 model/test_ddc_model.py --faults

model-figures:
	python3 model/ddc_model.py figures
	python3 model/ddc_model.py figures --taps lp2m4

model-vectors:
	python3 model/ddc_model.py vectors --out $(MODEL_BUILD)/vectors

# Fails while the table file is missing, so run it only once the tuner RTL has landed.
model-table-check:
	DDC_NCO_TABLE=$(MODEL_NCO_TABLE) python3 model/test_ddc_model.py NcoTableFileTest
