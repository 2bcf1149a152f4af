# Reference model tests and the generated testbench cases

PYTHON ?= python3
TAPS ?= 20
MODEL_BUILD := build/model
MODEL_PYCACHE := PYTHONPYCACHEPREFIX=$(abspath $(MODEL_BUILD))/pycache

.PHONY: model-test cases

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYCACHE) $(PYTHON) -m pytest -q -o cache_dir=$(MODEL_BUILD)/pytest_cache \
		--junitxml=$(MODEL_BUILD)/pytest.xml model/test_model.py

# The cases are committed, so CI runs this and then git diff --exit-code tests/cases.
# Release 1.0 cases stay in tests/cases, release 1.1 cases go to tests/cases/hangover and
# release 1.4 cases to tests/cases/metal.
cases:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYCACHE) $(PYTHON) model/make_cases.py --taps $(TAPS) --release 1.0 --out tests/cases
	$(MODEL_PYCACHE) $(PYTHON) model/make_cases.py --taps $(TAPS) --release 1.1 --out tests/cases/hangover
	$(MODEL_PYCACHE) $(PYTHON) model/make_cases.py --taps $(TAPS) --release 1.4 --out tests/cases/metal
