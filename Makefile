# Capon beamformer block: build, test and hand-off

LANES ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/capon_bf.toml

.PHONY: all ci model-test vectors-check unit-io unit-engine unit-scan mutant-tests-fault mutant-proofs mutant-proofs-fault \
	signoff-ci signoff-early signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
-include flow/power.mk
include flow/spares.mk
-include tools/verify.mk
-include tools/bench.mk
-include tools/power.mk
-include tools/conditions.mk
include tests/formal/formal.mk
include tests/restart/restart.mk

# MODEL AND UNIT BENCHES
model-test:
	$(PYTHON) -m pytest -q model

# The committed vectors must be what the model gives today
vectors-check:
	rm -rf build/vectors
	$(PYTHON) model/gen_vectors.py --out build/vectors
	for run in $$(ls build/vectors); do diff -r -q build/vectors/$$run tests/cases/$$run || exit 1; done
	@echo "vectors-check: tests/cases matches the model"

unit-io:
	sh tests/unit/io/run.sh

unit-engine:
	sh tests/unit/engine/run.sh

unit-scan:
	sh tests/unit/scan/run.sh

# MUTANT SURVIVORS
# Survivors of the sign-off draw that no bench run catches. Those in MUTANT_TESTS are
# killed by a unit bench case: the bench named in tests/mutants/NUMBER/kill must pass on
# the RTL and fail on a patched copy. Those in MUTANT_PROOFS are proved equal to the RTL
# at the ports of their unit from a patched copy, and only a finished proof passes.
MUTANT_TESTS ?= 7 9 11 103 104
MUTANT_PROOFS ?= 110
MUTANT_DIR ?= build/mutants

mutant-tests-fault:
	@status=0; \
	for mutant in $(MUTANT_TESTS); do \
	  sh tests/mutants/kill.sh $$mutant $(MUTANT_DIR)/kill_$$mutant || status=1; \
	done; \
	test $$status -eq 0

mutant-proofs:
	@status=0; \
	for mutant in $(MUTANT_PROOFS); do \
	  $(PYTHON) tests/mutants/prove.py tests/mutants/$$mutant --work $(MUTANT_DIR)/$$mutant || status=1; \
	done; \
	test $$status -eq 0

# recip_shift never loaded changes the exponent of every power, and the bounded search
# must find it. peak_first never set changes the first peak of every update, and the
# step from equal registers must fail on it.
mutant-proofs-fault:
	@status=0; \
	$(PYTHON) tests/mutants/prove.py tests/mutants/104 --patch stuck_at_0.patch --expect different \
	  --work $(MUTANT_DIR)/104_stuck_at_0 || status=1; \
	$(PYTHON) tests/mutants/prove.py tests/mutants/110 --patch stuck_at_0.patch --expect unproved \
	  --work $(MUTANT_DIR)/110_stuck_at_0 || status=1; \
	test $$status -eq 0

# SIGN-OFF
# Function checks on the sources, as every landing runs them. In CI they share the
# machine with synthesis and placement of 8 threads, so they take 6 jobs.
SIGNOFF_CI_JOBS ?= 6
signoff-ci: kit
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CI_JOBS) --out build/signoff_ci

# Constraints and taps on the CI placement
signoff-early: ci-place
	$(SIGNOFF) run $(CONFIG) --early $(GLOBAL_PLACED_DEF) --out build/signoff_early

# The whole build from committed files to the final layout and its hand-off views,
# the sign-off command on them, and every check of the project's own on the same
# layout. Every step runs even when one before it fails; only SIGNOFF PASS and all
# checks passing give exit 0.
SIGNOFF_OWN ?= check-kit check-kit-layout scan-shift-final equiv-final four-state latency restart-states \
	check-floorplan utilization clock-report clock-leaf-check clock-leaf-check-fault timing-report worst-paths \
	slew-report spare-report power-sources check-layout-checks

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: layout power-sources handoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/capon_bf 2>&1 | tee build/signoff.log; \
	tail -1 build/signoff.log | grep -q '^SIGNOFF PASS' || { echo "signoff: the command did not give SIGNOFF PASS for $(CONFIG)"; status=1; }; \
	for step in $(SIGNOFF_OWN); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "=== $$step FAILED"; status=1; }; \
	done; \
	test $$status -eq 0

# CONTINUOUS INTEGRATION
# The mutant kills and proofs were seen to fail on their mutants once
# (runs/mutants.rst); mutant-tests-fault and mutant-proofs-fault stay out of CI,
# which runs the unit benches and the proof on the RTL itself.
# Every step runs even when an earlier one fails, and the last line counts them.
# The steps in CI_BACKGROUND (synthesis and the placement draws for the CI, about 12 minutes)
# start in the background once the kit is set up, and share the time of the steps
# before them; at their place in CI_STEPS the run waits for them and prints their log.
# No step before that place reads what they build.
CI_STEPS ?= model-test vectors-check restart-states restart-states-fault \
	unit-io unit-engine formal-gates formal-gates-fault check-kit four-state four-state-fault latency latency-fault case-conditions case-conditions-fault spare-report-fault \
	unit-scan mutant-proofs \
	signoff-ci ci-place check-flow-checks scan-shift scan-shift-fault equiv equiv-fault signoff-early
CI_BACKGROUND ?= ci-place

ci:
	@mkdir -p build/ci; rm -f build/ci/*; pass=0; fail=0; failed=""; \
	$(MAKE) --no-print-directory kit > build/ci/kit.log 2>&1 || { cat build/ci/kit.log; echo "ci: the kit could not be set up"; }; \
	for step in $(CI_BACKGROUND); do \
	  echo "=== $$step started in the background"; \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > build/ci/$$step.result ) & \
	done; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  case " $(CI_BACKGROUND) " in \
	  *" $$step "*) \
	    while [ ! -f build/ci/$$step.result ]; do sleep 2; done; \
	    cat build/ci/$$step.log; \
	    result=$$(cut -d ' ' -f 1 build/ci/$$step.result); \
	    echo "=== $$step ran for $$(cut -d ' ' -f 2 build/ci/$$step.result) s in the background"; \
	    if [ "$$result" = passed ]; then pass=$$((pass + 1)); else fail=$$((fail + 1)); failed="$$failed $$step"; fi ;; \
	  *) \
	    if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); result=passed; \
	    else fail=$$((fail + 1)); failed="$$failed $$step"; result=FAILED; fi ;; \
	  esac; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	wait; \
	if [ $$fail -ne 0 ]; then echo "failed steps:$$failed"; fi; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

clean:
	rm -rf build/*
