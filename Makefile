# basilisk-scan: tests, CI runs and the full-size block runs

PYTHON ?= /usr/bin/python3
CORES ?= $(shell nproc)
BLOCK ?= fft
BASELINES = baseline1 baseline2 baseline3 baseline4

.PHONY: test unit blackbox ci-flow faults full start baselines $(BASELINES) tool released judge-full \
  compare-full

# The README's test command: unit tests, black-box tests, the reduced block
# through the tool flow with its checks, and the planted faults. The tests run
# beside the flow (make -j3), and the faults need the flow's databases.
test: unit blackbox ci-flow faults

faults: ci-flow
	$(PYTHON) tests/faults/run.py --jobs 8

unit:
	$(PYTHON) -m pytest -q tests --ignore=tests/blackbox -p no:cacheprovider

blackbox:
	$(PYTHON) -m pytest -q tests/blackbox -p no:cacheprovider

ci-flow:
	$(PYTHON) flow/ci_flow.py --block $(BLOCK) --cores $(CORES)

# Full-size runs, outside CI
start:
	$(PYTHON) flow/run.py $(BLOCK) full start --cores $(CORES)

# Each baseline is a target of its own, so that make -j3 full runs them side
# by side; flow/run.py lets no more than two detailed routes run at once.
# baseline1 stops in global routing (GRT-0116) and is kept as a recorded
# failure, so its error does not stop the others; baseline4 takes its place
# in the noise band.

baselines: $(BASELINES)

baseline1: start
	-$(PYTHON) flow/run.py $(BLOCK) full $@ --cores $(CORES)

baseline2 baseline3 baseline4: start
	$(PYTHON) flow/run.py $(BLOCK) full $@ --cores $(CORES)

# A block that is a netlist drop (its flow folder has drop.mk) carries the
# chains of a released tool run. Unless RELEASED_RUN names that run's folder,
# it is the first revision's tool flow through the tree in this build folder.
RELEASED_FROM = $(if $(wildcard tests/cases/$(BLOCK)/flow/drop.mk),$(patsubst %_r2,%,$(BLOCK)))

tool: start $(if $(RELEASED_FROM),released)
	$(PYTHON) flow/run.py $(BLOCK) full tool --cores $(CORES)

released:
	$(if $(RELEASED_RUN),,$(PYTHON) flow/run.py $(RELEASED_FROM) full tool --through cts --cores $(CORES))

# The noise band and the reference come from three complete baselines
NOISE_BASELINES = baseline2 baseline3 baseline4

JUDGED = $(addprefix judge-,$(NOISE_BASELINES) tool)
.PHONY: $(JUDGED)

judge-full: $(JUDGED)

$(JUDGED): judge-%:
	$(PYTHON) flow/judge.py $(BLOCK) full $* --cores $(CORES)

# The reference run, the rerun noise and the bars, from the judged runs
compare-full:
	$(PYTHON) flow/compare.py $(BLOCK) full --baselines $(NOISE_BASELINES) \
	  --out build/$(BLOCK)_full/judge/compare.json

# Every full-size result of a block from committed files: the start, the
# baselines and the tool flow, the judging of each and the comparison. With
# make -j3 the tool flow goes first. The FFT block also runs baseline1, whose
# failure in global routing is kept on record.
FULL_RUNS = tool baseline2 $(if $(filter fft,$(BLOCK)),baseline1) baseline3 baseline4

full: $(FULL_RUNS)
	$(MAKE) judge-full
	$(MAKE) compare-full
