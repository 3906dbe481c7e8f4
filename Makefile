SHELL := /bin/bash
REVISION ?= a
SIGNOFF_JOBS ?= 8

.PHONY: all ci ci-function ci-flow ci-equivalence ci-early ci-floorplan ci-model \
	bench model units signoff signoff-a signoff-b handoff checks

all: final

include flow/flow.mk
include tools/tools.mk
-include scripts/checks.mk

# FUNCTION
bench:
	tb/run_bench.sh

units:
	tests/units/run.sh
	tests/units/assoc/run.sh

model:
	$(MAKE) -C model model

ci-model:
	python3 model/test_slice_model.py
	python3 model/test_model.py

# CONTINUOUS INTEGRATION
# Function checks, the flow through global placement with its own checks, the
# equivalence of that netlist with the RTL, the early sign-off on the placed DEF and
# the floorplan check.
ci: ci-model ci-function ci-flow ci-equivalence ci-early ci-floorplan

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
	$(MAKE) check-scan-en-bad-input REVISION=a
	$(MAKE) check-bad-inputs

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, and the
# project's own checks.
signoff: signoff-a signoff-b checks

# The project's own checks of what the sign-off command does not measure.
checks:
	$(MAKE) check-xprop
	for revision in a b; do \
		$(MAKE) check-scan check-slvt check-util check-clocks check-gating REVISION=$$revision || exit 1; \
	done
	$(MAKE) check-pins

signoff-a:
	$(MAKE) final REVISION=a
	signoff run signoff/kuskokwim_scp_a.toml -j $(SIGNOFF_JOBS)

signoff-b:
	$(MAKE) final REVISION=b
	signoff run signoff/kuskokwim_scp_b.toml -j $(SIGNOFF_JOBS)
