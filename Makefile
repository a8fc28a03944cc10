# basilisk-scan: tests, CI runs and the full-size block runs

PYTHON ?= /usr/bin/python3
CORES ?= $(shell nproc)
BLOCK ?= fft

.PHONY: test unit blackbox ci-flow full start baselines tool signoff-full clean-ci

# The README's test command: unit tests, black-box tests and the reduced
# block through the tool flow with its checks
test: unit blackbox ci-flow

unit:
	$(PYTHON) -m pytest -q tests --ignore=tests/blackbox

blackbox:
	$(PYTHON) -m pytest -q tests/blackbox

ci-flow:
	$(PYTHON) flow/ci_flow.py --block $(BLOCK) --cores $(CORES)

# Full-size runs, outside CI
start:
	$(PYTHON) flow/run.py $(BLOCK) full start --cores $(CORES)

baselines: start
	$(PYTHON) flow/run.py $(BLOCK) full baseline1 --cores $(CORES)
	$(PYTHON) flow/run.py $(BLOCK) full baseline2 --cores $(CORES)
	$(PYTHON) flow/run.py $(BLOCK) full baseline3 --cores $(CORES)

tool: start
	$(PYTHON) flow/run.py $(BLOCK) full tool --cores $(CORES)

full: baselines tool signoff-full
