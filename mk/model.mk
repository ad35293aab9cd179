# Protocol models

MODEL_BUILD := $(BUILD)/model

.PHONY: model model-mutants model-cases

# check both models, each within 300 s
model:
	python3 model/run_models.py models --build $(MODEL_BUILD)

# expect every planted fault to be caught
model-mutants:
	python3 model/run_models.py mutants --build $(MODEL_BUILD)

# regenerate the table test cases from the counterexamples
model-cases:
	python3 model/run_models.py cases --build $(MODEL_BUILD) --cases tests/cases
