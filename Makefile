# Uplink IF aggregator image

PYTHON ?= python3

.PHONY: test pnr seeds runs capture-full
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

capture-full:
	$(PYTHON) tb/top/run_top.py capture_full --timeout 7200
