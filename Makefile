# Uplink IF aggregator image

PYTHON ?= python3

.PHONY: test pnr seeds runs
test:
	$(PYTHON) tests/run_ci.py

pnr:
	$(PYTHON) flow/build.py pnr
	$(PYTHON) scripts/pnr_report.py build/pnr-seed1

seeds:
	$(PYTHON) flow/build.py seeds

runs:
	$(PYTHON) model/runs_dsp.py all
	$(PYTHON) model/runs_sys.py settling
	$(PYTHON) model/runs_sys.py steady
	$(PYTHON) model/runs_sys.py hot --g-min 4096

# Release checks outside CI
.PHONY: coverage netlist fourstate full
coverage:
	$(PYTHON) scripts/coverage.py

netlist:
	$(PYTHON) tb/top/run_top.py smoke --netlist --timeout 7200

fourstate:
	$(PYTHON) tb/fourstate/run.py

# Long forms of the top-level cases, each a folder in tests/cases
FULL_CASES = slots48_long

full:
	$(PYTHON) scripts/full_runs.py $(FULL_CASES)
