# basilisk-scan: tests, CI runs and the full-size block runs

PYTHON ?= /usr/bin/python3
CORES ?= $(shell nproc)
BLOCK ?= fft
BASELINES = baseline1 baseline2 baseline3 baseline4 baseline5 baseline6 baseline7 baseline8

.PHONY: test unit blackbox ci-flow ci-fft ci-fft-tree ci-fft-r2 ci-fft-r2-start ci-fec faults \
	full start baselines $(BASELINES) tool released judge-full compare-full

# The README's test command: unit and black-box tests, the reduced blocks
# through the tool flow with their checks, and the planted faults. With make
# -j everything that does not wait for a database runs side by side.
test: unit blackbox ci-flow faults

# pytest-xdist processes for each of the two test runs. Files go to the
# processes whole, so that a module's shared results are built only once.
TEST_JOBS ?= 2
PYTEST = $(PYTHON) -m pytest -q -p no:cacheprovider -n $(TEST_JOBS) --dist loadfile

unit:
	$(PYTEST) tests --ignore=tests/blackbox

blackbox:
	$(PYTEST) tests/blackbox

# The constraint checks of the faults read the stitched databases of the
# reduced FFT and FEC blocks
faults: ci-fft-tree ci-fec
	$(PYTHON) tests/faults/run.py --jobs $(FAULT_JOBS)
FAULT_JOBS ?= 4

# CI's reduced blocks share CORES. The FFT block is routed and checked in
# full. Revision 2 drops the FFT run's released chains once that run has
# its tree, and goes through its own tree, as does the FEC block. Each of
# those two gets one core, and the FFT block the rest.
ci-flow: ci-fft ci-fft-r2 ci-fec

at_least_one = $(shell n=$$(( $(1) )); [ $$n -ge 1 ] && echo $$n || echo 1)
FFT_TREE_CORES = $(call at_least_one,$(CORES) - 2)
FFT_ROUTE_CORES = $(call at_least_one,$(CORES) - 1)

ci-fft-tree:
	$(PYTHON) flow/run.py fft reduced tool --through cts --cores $(FFT_TREE_CORES)

ci-fft: ci-fft-tree
	$(PYTHON) flow/ci_flow.py --block fft --cores $(FFT_ROUTE_CORES)

ci-fft-r2-start:
	$(PYTHON) flow/run.py fft_r2 reduced start --cores 1

ci-fft-r2: ci-fft-tree ci-fft-r2-start
	$(PYTHON) flow/ci_flow.py --block fft_r2 --through cts --cores 1

ci-fec:
	$(PYTHON) flow/ci_flow.py --block fec --through cts --cores 1

# Full-size runs, outside CI
start:
	$(PYTHON) flow/run.py $(BLOCK) full start --cores $(CORES)

# The reference and the noise band come from three baselines that give
# noise, taken in the order named. A baseline that gives none (its repair
# stopped on an error, or it leaves a functional violation that the
# reference does not) stays in its list, followed by the seed that replaces
# it, so that the comparison shows why it was left out. The FEC block's list
# holds all eight of its distinct baselines, and only baseline4 gives noise,
# so its band is baseline4 alone.
NOISE_BASELINES_fft = baseline2 baseline3 baseline4 baseline5 baseline6
NOISE_BASELINES_fft_r2 = baseline2 baseline4 baseline5
NOISE_BASELINES_fec = baseline2 baseline3 baseline4 baseline5 baseline6 baseline7 baseline8 baseline1
NOISE_BASELINES = $(NOISE_BASELINES_$(BLOCK))

# Each baseline is a target of its own, so that make -j3 full runs them side
# by side; flow/run.py lets no more than two detailed routes run at once.
# A baseline that the stock flow cannot take to the routed block is kept as
# a recorded failure, so its error does not stop the others, and the next
# seed takes its place in the noise band: the FFT block's baseline1 and
# revision 2's baseline3 stop in global routing (GRT-0116, congestion).
RECORDED_FAILURES_fft = baseline1
RECORDED_FAILURES_fft_r2 = baseline3
RECORDED_FAILURES = $(RECORDED_FAILURES_$(BLOCK))
BLOCK_BASELINES = $(RECORDED_FAILURES) $(NOISE_BASELINES)

baselines: $(BLOCK_BASELINES)

baseline1 baseline2 baseline3 baseline4 baseline5 baseline6 baseline7 baseline8: start
	$(if $(filter $@,$(RECORDED_FAILURES)),-)$(PYTHON) flow/run.py $(BLOCK) full $@ --cores $(CORES)

# A block that is a netlist drop (its flow folder has drop.mk) carries the
# chains of a released tool run. Unless RELEASED_RUN names that run's folder,
# it is the first revision's tool flow through the tree in this build folder.
RELEASED_FROM = $(if $(wildcard tests/cases/$(BLOCK)/flow/drop.mk),$(patsubst %_r2,%,$(BLOCK)))

tool: start $(if $(RELEASED_FROM),released)
	$(PYTHON) flow/run.py $(BLOCK) full tool --cores $(CORES)

released:
	$(if $(RELEASED_RUN),,$(PYTHON) flow/run.py $(RELEASED_FROM) full tool --through cts --cores $(CORES))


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
# make -j3 the tool flow goes first. The recorded failures above run too.
FULL_RUNS = tool $(BLOCK_BASELINES)

full: $(FULL_RUNS)
	$(MAKE) judge-full
	$(MAKE) compare-full
