# LATE CHANGES
# A late change never edits the frozen sources. Its RTL and bench changes are patches in
# eco/CHANGE/, applied in name order to a copy of the frozen tree in build/eco/CHANGE/tree,
# and the bench and the sign-off command's function checks run on that copy. The copy is
# redone when the content of a frozen source or a patch changes.
ECO_CHANGE ?= threshold
ECO_BUILD ?= build/eco/$(ECO_CHANGE)
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_CHANGE)/*.patch))

.PHONY: eco-tree eco-bench eco-function eco-force
eco-force: ;

# FROZEN SOURCES
# What the bench and the function checks read: design.json with the specification,
# model and constraints that it names, the RTL, bench, model, test inputs and sign-off
# configurations.
ECO_SOURCES = design.json rtl tb model tests signoff \
	$(shell python3 -c 'import json; d = json.load(open("design.json")); print(d["spec"], d["model"], d["flow"]["config"], *d["flow"]["sdc"])')
eco_files = find $(ECO_SOURCES) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort -u

# The sum is rewritten only when a file's content, the file list or a patch changes.
$(ECO_BUILD)/tree.sum: eco-force
	@mkdir -p $(@D)
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco/$(ECO_CHANGE) holds no patch"; exit 1; }
	@set -o pipefail; { $(eco_files) | xargs sha256sum; sha256sum $(ECO_PATCHES) eco/eco.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-tree: sources or patches changed"; fi

# COPY AND PATCHES
# A patch must apply with no fuzz and at its own line numbers, since an offset means that
# it was written against other sources than the frozen ones.
$(ECO_BUILD)/tree.done: $(ECO_BUILD)/tree.sum
	rm -rf $(ECO_TREE) $@
	mkdir -p $(ECO_TREE)
	set -o pipefail; $(eco_files) | xargs cp -p --parents -t $(ECO_TREE)
	for patch in $(ECO_PATCHES); do \
		log=$(ECO_BUILD)/$$(basename $$patch .patch).log; \
		patch -d $(ECO_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
			|| { cat $$log; echo "$$patch does not apply to the frozen sources"; exit 1; }; \
		if grep -q '^Hunk #[0-9]* succeeded at' $$log; then cat $$log; echo "$$patch does not apply cleanly"; exit 1; fi; \
		echo "applied $$patch"; \
	done
	touch $@

eco-tree: $(ECO_BUILD)/tree.done

# BENCH
# The copy's default list, which the bench patch may extend, and the cases that the
# change makes pass, each once.
ECO_BENCH_CASES ?= mixedflood

eco-bench: $(ECO_BUILD)/tree.done
	tests=$$(python3 -c 'import re, sys; m = re.search(r"\|\| tests=\"([^\"]*)\"", open(sys.argv[1]).read()); m or sys.exit(sys.argv[1] + ": no default list"); print(m.group(1))' $(ECO_TREE)/tb/run_bench.sh) \
		&& tests=$$(echo $$tests $(ECO_BENCH_CASES) | tr ' ' '\n' | awk 'NF && !seen[$$0]++') \
		&& $(ECO_TREE)/tb/run_bench.sh --work $(abspath $(ECO_BUILD))/bench $$tests

# FUNCTION CHECKS
# Lock is left out, since the copy cannot reach the locked limits' source. The frozen
# tree's own function checks run it.
eco-function: $(ECO_BUILD)/tree.done
	cd $(ECO_TREE) && signoff run signoff/kuskokwim_scp_a.toml --only design,bench,mutants,coverage \
		--out $(abspath $(ECO_BUILD))/signoff -j $(SIGNOFF_JOBS)

# REFERENCE NETLIST
# The patched copy's RTL through the frozen synthesis script and constraints, as the
# reference for the late change's equivalence. The file list is the copy's own.
.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/synth.v

$(ECO_BUILD)/synth/synth.v: FLOW_SOURCES = $(addprefix $(ECO_TREE)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_TREE)/design.json))
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/tree.done constraints/func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	@test -n "$(strip $(FLOW_SOURCES))" || { echo "$(ECO_TREE)/design.json lists no RTL"; exit 1; }
	$(call run_synthesis,$(@D))

# BASE CHECK
# make eco-base REVISION=a|b: the layout change starts from release 1.2's final DEF. Its
# SHA-256 must match the one recorded for the revision before the change reads anything
# else in eco/.
eco_base_check = lines=$$(grep -c ' build/$(REVISION)/final\.def$$' eco/base.sha256) \
	&& [ "$$lines" = 1 ] || { echo "eco/base.sha256 has no single line for build/$(REVISION)/final.def"; exit 1; }; \
	sed -n 's| build/$(REVISION)/final\.def$$| $1|p' eco/base.sha256 | sha256sum --check --strict \
	|| { echo "$1 is not release 1.2's layout of revision $(REVISION): the late change cannot start from it"; exit 1; }

.PHONY: eco-base
eco-base: $(FLOW_BUILD)/final.def
	$(call eco_base_check,$<)
