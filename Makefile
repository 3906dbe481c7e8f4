SHELL := /bin/bash
REVISION ?= a
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all ci ci-rtl ci-a ci-b ci-function ci-flow ci-equivalence ci-early ci-floorplan ci-model \
	ci-flow-b ci-early-b ci-floorplan-b bench bench-misses model units signoff signoff-a signoff-b \
	handoff checks

all: final

include flow/flow.mk
include tools/tools.mk
-include scripts/checks.mk

# FUNCTION
bench:
	tb/run_bench.sh

# Bench cases that the released RTL fails for a known reason. Each must still fail with
# its one listed error, the ingress rate below line rate, and a case that passes or
# fails in any other way fails the target, so that the list is kept up to date.
BENCH_MISSES ?=
BENCH_MISSES_WORK ?= build/bench_misses

bench-misses:
	for test in $(BENCH_MISSES); do rm -f $(BENCH_MISSES_WORK)/$$test.log; done
	$(if $(strip $(BENCH_MISSES)),tb/run_bench.sh --work $(BENCH_MISSES_WORK) $(BENCH_MISSES) || true,@echo "bench-misses: no listed miss")
	@failed=0; \
	for test in $(BENCH_MISSES); do \
		log=$(BENCH_MISSES_WORK)/$$test.log; \
		if [ ! -f $$log ]; then \
			echo "$$test: no log, the bench did not run"; failed=1; continue; \
		fi; \
		if grep -q '^BENCH PASS' $$log; then \
			echo "$$test passes now: take it off BENCH_MISSES"; failed=1; continue; \
		fi; \
		miss=$$(sed -n 's/^BENCH ERROR at cycle [0-9]*: .* at \(BACKLOG_THRESHOLD [0-9]*\): \(ingress [0-9]* beats per 1000 cycles\), below line rate$$/\1, \2/p' $$log); \
		if [ -z "$$miss" ] || ! grep -q '^BENCH FAIL (1 errors)' $$log; then \
			grep -e '^BENCH ERROR' -e '%Error' $$log | head -5; \
			echo "$$test fails in another way than listed"; failed=1; continue; \
		fi; \
		echo "listed miss: $$test at $$miss"; \
	done; \
	exit $$failed

units:
	tests/units/run.sh
	tests/units/assoc/run.sh

model:
	$(MAKE) -C model model

ci-model:
	python3 model/test_slice_model.py
	python3 model/test_model.py

# CONTINUOUS INTEGRATION
# Three parts run side by side: the function checks, revision A and revision B. Each
# revision is placed, and its placed DEF gets the early sign-off and the floorplan check.
# A's placed netlist is also proved equal to the RTL. Two at a time, B's part waited for
# the function checks and CI took 18 to 22 minutes; one after another, well past 20.
# Each part is a make of its own on one job, because the layout flow's stages must not
# run in parallel. The three together take 16 threads (8 for the sign-off command's
# function checks, 4 for each layout).
ci:
	$(MAKE) -j 3 --output-sync=recurse ci-rtl ci-a ci-b

ci-rtl:
	$(MAKE) -j 1 ci-model ci-function bench-misses

ci-a:
	$(MAKE) -j 1 ci-flow ci-equivalence ci-early ci-floorplan

ci-b:
	$(MAKE) -j 1 ci-flow-b ci-early-b ci-floorplan-b

ci-function:
	signoff run signoff/kuskokwim_scp_a.toml --only lock,design,bench,mutants,coverage \
		--out build/signoff/ci_function -j $(SIGNOFF_JOBS)

ci-flow:
	$(MAKE) place REVISION=a

ci-equivalence: ci-flow
	$(MAKE) equivalence REVISION=a

ci-early: ci-flow
	signoff run signoff/kuskokwim_scp_a.toml --early build/a/place.def \
		--out build/signoff/ci_early -j $(SIGNOFF_JOBS)

ci-floorplan: ci-flow
	$(MAKE) check-floorplan REVISION=a
	$(MAKE) check-floorplan-bad-input
	$(MAKE) check-floorplan-pending-bad-input REVISION=a
	$(MAKE) check-scan-en-bad-input REVISION=a
	$(MAKE) check-spare-count-bad-input REVISION=a
	$(MAKE) check-eco-dir-bad-input REVISION=a
	$(MAKE) check-bad-inputs

ci-flow-b:
	$(MAKE) place REVISION=b

ci-early-b: ci-flow-b
	signoff run signoff/kuskokwim_scp_b.toml --early build/b/place.def \
		--out build/signoff/ci_early_b -j $(SIGNOFF_JOBS)

ci-floorplan-b: ci-flow-b
	$(MAKE) check-floorplan REVISION=b

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, and the
# project's own checks, one after another even under -j: two whole sign-off runs side
# by side outgrew the 47 GB of the build machine twice (runs 13 and 14).
.NOTPARALLEL: signoff
signoff: signoff-a signoff-b checks

# The project's own checks of what the sign-off command does not measure. Every check
# runs, and the summary compares the failures with the rows of signoff/pending whose key
# has no colon. The target passes only when every check passes.
CHECKS_RESULTS ?= build/checks/results.txt

checks:
	@mkdir -p $(dir $(CHECKS_RESULTS))
	@: > $(CHECKS_RESULTS)
	@run_check() { \
		name=$$1; shift; echo "== $$name"; \
		if $(MAKE) --no-print-directory "$$@"; then verdict=pass; else verdict=fail; fi; \
		echo "$$name $$verdict" >> $(CHECKS_RESULTS); \
	}; \
	run_check check-xprop check-xprop; \
	for revision in a b; do \
		for check in scan slvt util clocks gating; do \
			run_check check-$$check-$$revision check-$$check REVISION=$$revision; \
		done; \
	done; \
	run_check check-pins check-pins
	python3 scripts/check_summary.py $(CHECKS_RESULTS) signoff/pending

signoff-a:
	$(MAKE) final REVISION=a
	signoff run signoff/kuskokwim_scp_a.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-b:
	$(MAKE) final REVISION=b
	signoff run signoff/kuskokwim_scp_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
