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
# reference for the late change's equivalence. The frozen RTL is synthesized again
# first, with a record of its choices (tools/synth_reference.tcl), and must give release
# 1.2's netlist exactly; the patched RTL is then built like that record, so that the
# reference keeps 1.2's forms of operators where the change leaves them. The file list is
# the copy's own.
ECO_BASE_SYNTH = $(ECO_BUILD)/base_synth
.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/synth.v

ECO_TREE_SOURCES = $(addprefix $(ECO_TREE)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_TREE)/design.json))
$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/tree.done constraints/func.sdc tools/synth.tcl tools/synth_reference.tcl
	$(MAKE) --no-print-directory synth REVISION=a
	rm -rf $(ECO_BASE_SYNTH) $(@D)
	mkdir -p $(ECO_BASE_SYNTH) $(@D)
	$(call run_reference_synthesis,record,$(abspath $(ECO_BASE_SYNTH))/choices.txt,$(ECO_BASE_SYNTH),$(FLOW_SOURCES))
	cmp $(ECO_BASE_SYNTH)/synth.v build/a/synth.v || { echo "the recorded synthesis is not release 1.2's"; exit 1; }
	@test -n "$(strip $(ECO_TREE_SOURCES))" || { echo "$(ECO_TREE)/design.json lists no RTL"; exit 1; }
	$(call run_reference_synthesis,like,$(abspath $(ECO_BASE_SYNTH))/choices.txt,$(@D),$(ECO_TREE_SOURCES))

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

# DESIGN OF THE PATCHED COPY
# The copy's design.json with its files named from the project root, for the change's
# sign-off configurations.
ECO_DESIGN = $(ECO_BUILD)/design.json
.PHONY: eco-design
eco-design: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_BUILD)/tree.done scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_TREE) $@

# LAYOUT CHANGE
# make eco-layout REVISION=a|b: the change made in the metal layers of release 1.2's
# routed database, into $(ECO_BUILD)/REVISION. The base is built by the frozen flow and
# checked against its recorded SHA-256 first; only then does a make of its own read the
# change's layout script in eco/. It runs again when the content of the base's DEF, of
# the change's script or of the ECO round's own scripts changes.
#
# The round (flow/eco_route.tcl) edits the base database with eco/CHANGE/layout.tcl,
# which connects spare cells alone and lists every net that it touched; it holds every
# other net as special wiring and routes the touched ones. scripts/eco_splice.py puts the
# touched nets' entries into the base DEF, line for line, and flow/eco_finish.tcl reads
# that into the final database and netlist. The GDS is streamed from the final DEF by the
# stock flow's merge step, in the change's own work folder.
ECO_LAYOUT = $(ECO_BUILD)/$(REVISION)
ECO_RESULTS = $(ECO_LAYOUT)/orfs/results/asap7/kuskokwim_scp_$(REVISION)/base
ECO_LOGS = $(ECO_LAYOUT)/orfs/logs/asap7/kuskokwim_scp_$(REVISION)/base
ECO_LAYOUT_FILES = $(FLOW_BUILD)/final.def eco/$(ECO_CHANGE)/layout.tcl flow/eco_route.tcl flow/eco_finish.tcl scripts/eco_splice.py
ECO_MIN_LAYER = M2
ECO_MAX_LAYER = M7

.PHONY: eco-layout eco-layout-stage
eco-layout: $(FLOW_BUILD)/final.def
	$(call eco_base_check,$<)
	$(MAKE) --no-print-directory eco-layout-stage REVISION=$(REVISION)

eco-layout-stage: $(ECO_LAYOUT)/final.def

$(ECO_LAYOUT)/layout.sum: eco-force
	@mkdir -p $(@D)
	@{ echo "revision $(REVISION) layers $(ECO_MIN_LAYER)-$(ECO_MAX_LAYER)"; sha256sum $(ECO_LAYOUT_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-layout: inputs changed"; fi

$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/layout.sum
	rm -rf $(ECO_LAYOUT)/work $(ECO_LAYOUT)/orfs $(ECO_LAYOUT)/final.*
	mkdir -p $(ECO_LAYOUT)/work $(ECO_RESULTS) $(ECO_LOGS)
	ECO_BASE=$(FLOW_BUILD)/final.odb ECO_SCRIPT=eco/$(ECO_CHANGE)/layout.tcl REVISION=$(REVISION) \
	ECO_TOUCHED=$(ECO_LAYOUT)/touched.txt ECO_EDIT_ODB=$(ECO_LAYOUT)/work/edit.odb \
	ECO_ROUTED_DEF=$(ECO_LAYOUT)/work/routed.def ECO_DRC_REPORT=$(ECO_LAYOUT)/work/route_drc.rpt \
	ECO_MIN_LAYER=$(ECO_MIN_LAYER) ECO_MAX_LAYER=$(ECO_MAX_LAYER) \
		$(call run_layout_script,flow/eco_route.tcl,$(ECO_LAYOUT)/route.log)
	@if [ -s $(ECO_LAYOUT)/work/route_drc.rpt ]; then cat $(ECO_LAYOUT)/work/route_drc.rpt | head -20; echo "eco-layout: the router left violations"; exit 1; fi
	set -o pipefail; python3 scripts/eco_splice.py $(FLOW_BUILD)/final.def $(ECO_LAYOUT)/work/routed.def $(ECO_LAYOUT)/touched.txt \
		$(ECO_LAYOUT)/work/spliced.def | tee $(ECO_LAYOUT)/splice.log
	ECO_EDIT_ODB=$(ECO_LAYOUT)/work/edit.odb ECO_FINAL_DEF=$(ECO_LAYOUT)/work/spliced.def ECO_TOUCHED=$(ECO_LAYOUT)/touched.txt \
	ECO_FINAL_ODB=$(ECO_LAYOUT)/final.odb ECO_FINAL_V=$(ECO_LAYOUT)/final.v \
		$(call run_layout_script,flow/eco_finish.tcl,$(ECO_LAYOUT)/finish.log)
	$(call spare_count,$(ECO_LAYOUT)/final.odb)
	cp $(FLOW_BUILD)/final.sdc $(ECO_LAYOUT)/final.sdc
	cp $(ECO_LAYOUT)/work/spliced.def $(ECO_RESULTS)/6_final.def
	$(call run_layout_at,$(ECO_LAYOUT)/orfs,do-gds) > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LAYOUT)/final.gds
	python3 scripts/slvt_share.py $(ECO_LAYOUT)/final.v
	cp $(ECO_LAYOUT)/work/spliced.def $@

# ALL OF THE CHANGE
# Both revisions' bases and changes, the reference netlist and the copy's design.
.PHONY: eco-all
eco-all: eco-design eco-synth
	for revision in a b; do $(MAKE) --no-print-directory eco-layout REVISION=$$revision || exit 1; done

# FUNCTION OF THE CHANGED NETS
# The changed netlist simulated on random states: the change's two new outputs must
# carry "backlog < 400" and the new init_room term (scripts/eco_find_nets.py). The
# proof is the sign-off equivalence check; this is a quick guard after the layout
# change, seen to fail on a copy of the netlist with one input of the change's OAI22
# moved from backlog bit 9 to bit 8.
.PHONY: eco-nets eco-nets-bad-input
eco-nets: $(ECO_LAYOUT)/final.def
	python3 scripts/eco_find_nets.py $(ECO_LAYOUT)/final.v --change

eco-nets-bad-input: $(ECO_LAYOUT)/final.def
	sed '/ spare_g[0-9]*_oai22 /,/;/ s/\.A1(_080045_)/.A1(_076515_)/' $(ECO_LAYOUT)/final.v > $(ECO_LAYOUT)/work/bad_nets.v
	! cmp -s $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/work/bad_nets.v
	status=0; python3 scripts/eco_find_nets.py $(ECO_LAYOUT)/work/bad_nets.v --change > $(ECO_LAYOUT)/work/bad_nets.log 2>&1 || status=$$?; \
	cat $(ECO_LAYOUT)/work/bad_nets.log | grep -e FAIL -e PASS; [ $$status -eq 1 ]
	grep -q 'FAIL eco_thr_below400 does not carry below400' $(ECO_LAYOUT)/work/bad_nets.log

# OWN CHECKS ON THE CHANGED LAYOUTS
# The patched RTL proved equal to the reference netlist; on each revision the new nets'
# function, the reference proved equal to the changed layout's netlist, and the CRC fold
# cones, each with its bad input; scan flush of the changed netlist (on the base's chain
# list: the change takes no spare flop), starting and final utilization, threshold mix,
# clock gating, and the pins of both changed layouts against each other.
.PHONY: eco-checks
eco-checks: eco-equiv-reference eco-equiv-reference-bad-input
	for revision in a b; do \
		layout=$(ECO_BUILD)/$$revision; \
		$(MAKE) --no-print-directory eco-nets eco-nets-bad-input eco-equiv eco-equiv-bad-input \
			eco-cones eco-cones-bad-input REVISION=$$revision || exit 1; \
		$(MAKE) --no-print-directory check-scan check-util check-slvt check-gating REVISION=$$revision \
			SCAN_NETLIST=$$layout/final.v UTIL_FINAL_DEF=$$layout/final.def SLVT_DESIGN=$$layout/final.def \
			GATING_NETLIST=$$layout/final.v CHECK_WORK=build/checks/$(ECO_CHANGE)_$$revision || exit 1; \
	done
	$(MAKE) --no-print-directory check-pins PINS_A=$(ECO_BUILD)/a/final.def PINS_B=$(ECO_BUILD)/b/final.def

# HAND-OFF VIEWS OF THE CHANGE
# make eco-handoff REVISION=a|b: the views of the changed layout, made and read back as
# the base's are, then their LEF and Liberty compared with the base's (build/REVISION/
# handoff, made by make handoff). The change adds no port and touches no path from or to
# a port, so no pin group may differ beyond the extraction's noise. The abstract's
# obstructions follow the wiring, so the change's own wires reshape them locally.
ECO_HANDOFF = $(ECO_LAYOUT)/handoff
ECO_HANDOFF_WORK = $(ECO_LAYOUT)/handoff_work
ECO_VIEWS_MAY_DIFFER ?= OBS
.PHONY: eco-handoff
eco-handoff: $(ECO_LAYOUT)/final.def
	$(MAKE) --no-print-directory handoff REVISION=$(REVISION)
	@rm -rf $(ECO_HANDOFF) $(ECO_HANDOFF_WORK)
	@mkdir -p $(ECO_HANDOFF) $(ECO_HANDOFF_WORK)
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,\
		$(call run_handoff,$(ECO_LAYOUT)/final.odb,$(ECO_HANDOFF),$(ECO_HANDOFF_WORK),$(HANDOFF_NAME),$(corner),$(mode)) &&)) true
	cp $(ECO_LAYOUT)/final.gds $(ECO_HANDOFF)/$(HANDOFF_NAME).gds
	READBACK_STA=$(HANDOFF_STA) python3 scripts/handoff_readback.py $(ECO_HANDOFF) $(HANDOFF_NAME) \
		$(ECO_LAYOUT)/final.def --work $(ECO_HANDOFF_WORK)/readback
	set -o pipefail; python3 scripts/view_compare.py $(HANDOFF_DIR) $(HANDOFF_NAME) $(ECO_HANDOFF) $(HANDOFF_NAME) \
		$(if $(ECO_VIEWS_MAY_DIFFER),--may-differ $(ECO_VIEWS_MAY_DIFFER)) | tee $(ECO_LAYOUT)/views.txt

# The comparison seen to refuse revision A's base views against B's.
.PHONY: eco-views-bad-input
eco-views-bad-input:
	status=0; python3 scripts/view_compare.py build/a/handoff kuskokwim_scp_a build/b/handoff kuskokwim_scp_b \
		> $(ECO_BUILD)/views_bad_input.log 2>&1 || status=$$?; [ $$status -eq 1 ]
	grep '^FAIL LEF' $(ECO_BUILD)/views_bad_input.log
	grep '^FAIL Liberty SS' $(ECO_BUILD)/views_bad_input.log | cut -c1-120

# SIGN-OFF CONFIGURATIONS
# The change's configurations are written from the revisions' own by scripts/eco_config.py;
# ECO_NETS is the change's own net count, the bound on nets_rerouted.
ECO_NETS = 17
.PHONY: eco-configs eco-configs-check
eco-configs:
	for revision in a b; do python3 scripts/eco_config.py $$revision $(ECO_CHANGE) $(ECO_NETS) || exit 1; done

eco-configs-check:
	for revision in a b; do python3 scripts/eco_config.py $$revision $(ECO_CHANGE) $(ECO_NETS) --check || exit 1; done

# EQUIVALENCE OF THE CHANGE, PROVED BY THE PROJECT'S CHECKER
# The sign-off equivalence check leaves the 32 registers of u_hold.u_crc.s1_contribution
# undecided between the reference netlist and the changed layout (a pending row). The
# equivalence checker of tools/ proves the change in two steps, in functional mode
# (scan_en held at 0), each seen to fail on a bad input:
# - eco-equiv-reference: the patched RTL against the reference netlist, guided by the
#   reference synthesis's stages, as the frozen flow proves its own netlists. Bad input:
#   the reference with the drivers of m_axis_tdata[0] and [1] swapped, which the
#   checker leaves undecided (exit 2, no relation between the registers found, after
#   about 8 minutes): it must not pass. Release 1.2's netlist, which lacks the change,
#   was tried first; its search had not ended after 14 minutes.
# - eco-equiv REVISION=a|b: the reference netlist against the changed layout's netlist,
#   every register paired by name. Bad input: the changed netlist with one input of the
#   change's OAI22 moved from backlog bit 9 to bit 8, which must end as a difference
#   (exit 1).
# Together they prove the changed layout equal to the patched RTL in functional mode.
# Only a pass (exit 0) passes.
ECO_EQUIV = $(ECO_BUILD)/equiv
.PHONY: eco-equiv eco-equiv-bad-input eco-equiv-reference eco-equiv-reference-bad-input
eco-equiv-reference: $(ECO_BUILD)/synth/synth.v
	$(call run_equivalence,synth,$<,$(ECO_EQUIV)/reference,$(ECO_TREE_SOURCES),$(ECO_BUILD)/synth/hints)

eco-equiv-reference-bad-input: $(ECO_BUILD)/synth/synth.v
	mkdir -p $(ECO_EQUIV)
	sed -e 's/\.Y(m_axis_tdata\[0\])/.Y(SWAP_A)/' -e 's/\.Y(m_axis_tdata\[1\])/.Y(m_axis_tdata[0])/' \
		-e 's/\.Y(SWAP_A)/.Y(m_axis_tdata[1])/' $< > $(ECO_EQUIV)/swapped_reference.v
	[ $$(diff $< $(ECO_EQUIV)/swapped_reference.v | grep -c '^>') -eq 2 ]
	status=0; ( $(call run_equivalence,synth,$(ECO_EQUIV)/swapped_reference.v,$(ECO_EQUIV)/reference_bad,$(ECO_TREE_SOURCES),$(ECO_BUILD)/synth/hints) ) \
		|| status=$$?; [ $$status -ne 0 ] || { echo "the reference with two outputs swapped passed"; exit 1; }

eco-equiv: $(ECO_LAYOUT)/final.def $(ECO_BUILD)/synth/synth.v
	$(call run_netlist_equivalence,$(ECO_BUILD)/synth/synth.v,$(ECO_LAYOUT)/final.v,$(ECO_EQUIV)/$(REVISION))

eco-equiv-bad-input: $(ECO_LAYOUT)/final.def $(ECO_BUILD)/synth/synth.v
	mkdir -p $(ECO_EQUIV)
	sed '/ spare_g[0-9]*_oai22 /,/;/ s/\.A1(_080045_)/.A1(_076515_)/' $(ECO_LAYOUT)/final.v > $(ECO_EQUIV)/bad_$(REVISION).v
	! cmp -s $(ECO_LAYOUT)/final.v $(ECO_EQUIV)/bad_$(REVISION).v
	status=0; ( $(call run_netlist_equivalence,$(ECO_BUILD)/synth/synth.v,$(ECO_EQUIV)/bad_$(REVISION).v,$(ECO_EQUIV)/$(REVISION)_bad) ) \
		|| status=$$?; [ $$status -eq 1 ] || { echo "the miswired change was not found to differ (exit $$status)"; exit 1; }

# CRC FOLD CONES
# The sign-off equivalence check leaves the 32 registers of u_hold.u_crc.s1_contribution
# undecided between the reference netlist and the changed layout, whose CRC fold XOR trees
# two syntheses built differently (a pending row). Their cones stand in here, compared on
# about a million random patterns (scripts/cone_sim.py, evidence and not a proof), and the
# comparison is seen to fail on a reference with two of these registers' D inputs swapped.
ECO_CONES = u_hold.u_crc.s1_contribution*
.PHONY: eco-cones eco-cones-bad-input
eco-cones: $(ECO_LAYOUT)/final.def $(ECO_BUILD)/synth/synth.v
	python3 scripts/cone_sim.py $(ECO_LAYOUT)/final.v $(ECO_BUILD)/synth/synth.v --registers '$(ECO_CONES)' \
		--work $(ECO_LAYOUT)/cones

eco-cones-bad-input: $(ECO_LAYOUT)/final.def $(ECO_BUILD)/synth/synth.v
	python3 scripts/swap_d.py $(ECO_BUILD)/synth/synth.v 'u_hold.u_crc.s1_contribution[0]$$_DFF_P_' \
		'u_hold.u_crc.s1_contribution[1]$$_DFF_P_' $(ECO_LAYOUT)/work/swapped_reference.v
	status=0; python3 scripts/cone_sim.py $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/work/swapped_reference.v \
		--registers '$(ECO_CONES)' --work $(ECO_LAYOUT)/cones_bad --words 64 || status=$$?; [ $$status -eq 1 ]

# PICTURE
# make eco-picture REVISION=a [PICTURE_RUN=NN]: the die with the change's spare gates in
# red and its rerouted wires, drawn into doc/images for the run record and the README.
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final.def
	python3 flow/eco_image.py $< $(ECO_LAYOUT)/touched.txt doc/images/eco_$(ECO_CHANGE)_$(REVISION).png \
		--title "Revision $(subst a,A,$(subst b,B,$(REVISION))): change $(ECO_CHANGE)$(if $(PICTURE_RUN), in run $(PICTURE_RUN)), spare gates taken in red, wires by layer"
