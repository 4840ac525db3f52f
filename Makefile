# Uplink IF aggregator image

PYTHON ?= python3

.PHONY: test pnr seeds release runs top-long capture-full
test:
	$(PYTHON) tests/run_ci.py

pnr:
	$(PYTHON) flow/build.py pnr
	$(PYTHON) scripts/pnr_report.py build/pnr-seed1

seeds:
	$(PYTHON) flow/build.py seeds

release:
	$(PYTHON) flow/build.py release

runs:
	$(PYTHON) model/runs_dsp.py all
	for slots in 48 52; do \
	  $(PYTHON) model/runs_sys.py settling --slots $$slots --out build/runs/settling-$$slots.json && \
	  $(PYTHON) model/runs_sys.py steady --slots $$slots --out build/runs/steady-$$slots.json && \
	  $(PYTHON) model/runs_sys.py hot --g-min 4096 --slots $$slots --out build/runs/hot-$$slots.json || exit 1; \
	done

# Release checks outside CI
.PHONY: coverage netlist fourstate full
coverage:
	$(PYTHON) scripts/coverage.py

netlist:
	$(PYTHON) tb/top/run_top.py smoke --netlist --timeout 7200

fourstate:
	$(PYTHON) tb/fourstate/run.py

# Long forms of the top-level cases, each a folder in tests/cases
FULL_CASES = slots48_long slots52_long

full:
	$(PYTHON) scripts/full_runs.py $(FULL_CASES)

# full-size automatic gain cases, outside CI
LONG_CASES = agc_auto_long agc_step_long agc_hot_long agc_loss_long agc_commit_long agc_auto52_long

top-long:
	@failed=0; for case in $(LONG_CASES); do \
	  $(PYTHON) tb/top/run_top.py $$case --timeout 3600 || failed=$$((failed + 1)); \
	done; echo "top-long: $$failed of $(words $(LONG_CASES)) cases failed"; test $$failed -eq 0

# the capture case that fills all 24,576 samples, outside CI
capture-full:
	$(PYTHON) tb/top/run_top.py capture_full --timeout 7200

# clock stops at low latency targets against their bound, outside CI
.PHONY: clock-stop
clock-stop:
	$(PYTHON) scripts/clock_stop_sweep.py

# DAC output of every top-level case against release 2.1 (commit 2594f8d), outside CI
IDENTITY_JOBS ?= 4

.PHONY: identity
identity:
	$(PYTHON) scripts/identity.py --jobs $(IDENTITY_JOBS)
