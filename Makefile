# Uplink IF aggregator image

PYTHON ?= python3

.PHONY: test pnr release runs
test:
	$(PYTHON) tests/run_ci.py

pnr:
	$(PYTHON) flow/build.py pnr

release:
	$(PYTHON) flow/build.py release

runs:
	$(PYTHON) flow/build.py runs
