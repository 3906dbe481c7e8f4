# LAYOUT FLOW
# make synth|floorplan|place|cts|route|final REVISION=a|b. Each stage keeps its database
# in build/REVISION and runs again only when the content of its inputs, or of an
# earlier stage's inputs, has changed. The layout starts from the netlist's content, so
# a synthesis that gives the same netlist starts nothing else.
REVISION ?= a
FLOW_BUILD ?= build/$(REVISION)
FLOW_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_STAGES := synth floorplan place cts route final
FLOW_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/kuskokwim_scp_$(REVISION)/base
STAMPS = $(FLOW_BUILD)/stamp

ifeq ($(filter $(REVISION),a b),)
$(error REVISION is a or b)
endif

# The layout reads nothing in eco/. Late changes live there under names of their own and
# start from this layout once it is built; a file under the name that the route stage
# once took as an edit (eco/route_REVISION.tcl) stops the build.
ECO_DIR ?= eco
ifneq ($(wildcard $(ECO_DIR)/route_*.tcl),)
$(error $(wildcard $(ECO_DIR)/route_*.tcl): the layout reads nothing in $(ECO_DIR)/, and a route edit there would not reach it)
endif

# $(call config_value,NAME): a plain setting of flow/config.mk that is not exported.
config_value = $(shell sed -n 's/^$1 = //p' flow/config.mk)

.PHONY: $(FLOW_STAGES) flow-force
.PRECIOUS: $(STAMPS)/%.sum
flow-force: ;
synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/place.def
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
final: $(FLOW_BUILD)/final.def

# STAGE INPUTS
# Files whose content each stage reads, and the sections of the flow settings it takes.
STAGE_FILES_synth = $(FLOW_SOURCES) constraints/func.sdc tools/synth.tcl
STAGE_FILES_floorplan = $(FLOW_BUILD)/synth.v constraints/func.sdc flow/setrc.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/spares.tcl flow/pdn.tcl
STAGE_FILES_place = flow/scan_stitch.tcl flow/detail_place_pre.tcl flow/dont_use.tcl flow/resize_pre.tcl flow/resize_post.tcl flow/port_buffers.tcl
STAGE_FILES_cts = flow/cts_pre.tcl flow/cts_post.tcl flow/scan_en_shift.tcl flow/scan_en_timing.tcl constraints/shift.sdc
STAGE_FILES_route = flow/global_route_pre.tcl flow/global_route_post.tcl flow/eco.tcl flow/scan_en_report.tcl flow/scan_en_shift.tcl flow/scan_en_timing.tcl constraints/shift.sdc
STAGE_FILES_final =
STAGE_PARTS_synth =
STAGE_PARTS_floorplan = DESIGN FLOORPLAN
STAGE_PARTS_place = PLACEMENT
STAGE_PARTS_cts = CLOCK TREE
STAGE_PARTS_route = ROUTING
STAGE_PARTS_final = FINISH
STAGE_BEFORE_place = floorplan
STAGE_BEFORE_cts = place
STAGE_BEFORE_route = cts
STAGE_BEFORE_final = route

# $(call stage_part,NAME): one capitalised section of flow/config.mk.
stage_part = awk '/^\# [A-Z ]+$$/ { part = substr($$0, 3) } part == "$1"' flow/config.mk

# The stamp is rewritten only when the hash changes, so that its date marks a change.
$(STAMPS)/%.sum: flow-force
	@mkdir -p $(@D)
	@{ echo "revision $(REVISION)"; \
	   $(if $(strip $(STAGE_FILES_$*)),sha256sum $(STAGE_FILES_$*);) \
	   $(foreach part,$(STAGE_PARTS_$*),$(call stage_part,$(part));) \
	   $(if $(STAGE_BEFORE_$*),cat $(STAMPS)/$(STAGE_BEFORE_$*).sum;) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(STAMPS)/floorplan.sum: $(FLOW_BUILD)/synth.v
$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum
$(STAMPS)/cts.sum: $(STAMPS)/place.sum
$(STAMPS)/route.sum: $(STAMPS)/cts.sum
$(STAMPS)/final.sum: $(STAMPS)/route.sum

# SYNTHESIS
# The netlist enters the layout flow as its synthesis result, with the constraints.
$(FLOW_BUILD)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(FLOW_BUILD)/synth $(FLOW_RESULTS)
	$(call run_synthesis,$(FLOW_BUILD)/synth)
	python3 scripts/slvt_share.py $(FLOW_BUILD)/synth/synth.v
	cp $(FLOW_BUILD)/synth/synth.v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call run_layout,do-1_synth)
	cp $(FLOW_BUILD)/synth/synth.v $@

# LAYOUT STAGES
$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_layout,do-floorplan)
	$(call spare_count,$(FLOW_RESULTS)/2_floorplan.odb)
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

# Placement ends after timing repair; the clock tree starts from that database.
$(FLOW_BUILD)/place.def: $(STAMPS)/place.sum | $(FLOW_BUILD)/floorplan.odb
	$(call run_layout,do-place do-3_6_place_repair_timing)
	$(call spare_count,$(FLOW_RESULTS)/3_6_place_repair_timing.odb)
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/place.odb
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_BUILD)/scan_chains.txt
	$(call run_export,$(FLOW_BUILD)/place.odb,$@.tmp,$(FLOW_BUILD)/place.v)
	mv $@.tmp $@

# No mode of the constraints times scan_en, so a session of its own reads the tree's
# database under the shift constraints with scan_en given its budget, and ends the
# stage on a scan_en miss (build/REVISION/scan_en_timing.rpt).
$(FLOW_BUILD)/cts.odb: $(STAMPS)/cts.sum | $(FLOW_BUILD)/place.def
	$(call run_layout,do-cts)
	$(call run_layout,run RUN_SCRIPT=$(abspath flow/scan_en_timing.tcl) RUN_LOG_NAME_STEM=4_2_scan_en_timing SCAN_EN_FROM=4_cts \
		SHIFT_SDC=$(abspath constraints/shift.sdc) SCAN_EN_TIMING_REPORT=$(abspath $(FLOW_BUILD))/scan_en_timing.rpt)
	$(call spare_count,$(FLOW_RESULTS)/4_cts.odb)
	cp $(FLOW_RESULTS)/4_cts.odb $@

# Routing ends with an ECO round on the routed database that repairs slew and load,
# since the repairs before it judged them by estimates (see flow/config.mk). It takes no
# edits, and its settings only on its own command line. Its report of the scan-enable
# tree (build/REVISION/scan_en.rpt) ends the stage if a pin is over the slew limit, and
# scan_en's shift timing on the extracted wires (scan_en_timing_route.rpt) if it misses.
$(FLOW_BUILD)/route.odb: $(STAMPS)/route.sum | $(FLOW_BUILD)/cts.odb
	$(call run_layout,do-route)
	$(call run_layout,run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_route_eco ECO_FROM=5_route ECO_TO=5_4_route_eco \
		ECO_DESIGN=1 ECO_SLEW_MARGIN=$(call config_value,ROUTE_ECO_SLEW_MARGIN) ECO_REPAIR=$(call config_value,ROUTE_ECO_REPAIR) \
		SCAN_EN_REPORT=$(abspath $(FLOW_BUILD))/scan_en.rpt)
	$(call run_layout,run RUN_SCRIPT=$(abspath flow/scan_en_timing.tcl) RUN_LOG_NAME_STEM=5_5_scan_en_timing SCAN_EN_FROM=5_4_route_eco \
		SCAN_EN_SPEF=$(abspath $(FLOW_RESULTS))/5_4_route_eco.spef SHIFT_SDC=$(abspath constraints/shift.sdc) \
		SCAN_EN_TIMING_REPORT=$(abspath $(FLOW_BUILD))/scan_en_timing_route.rpt)
	$(call spare_count,$(FLOW_RESULTS)/5_4_route_eco.odb)
	cp $(FLOW_RESULTS)/5_4_route_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_route_eco.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

$(FLOW_BUILD)/final.def: $(STAMPS)/final.sum | $(FLOW_BUILD)/route.odb
	$(call run_layout,do-finish do-gds)
	$(call spare_count,$(FLOW_RESULTS)/6_final.odb)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc $(FLOW_BUILD)/
	cd $(FLOW_BUILD) && for view in odb gds v sdc; do mv 6_final.$$view final.$$view; done
	python3 scripts/slvt_share.py $(FLOW_BUILD)/final.v
	cp $(FLOW_RESULTS)/6_final.def $@

# EQUIVALENCE
# The synthesized netlist and the placed one (scan stitched) against the RTL; the placed
# one is the last netlist of the flow that CI runs.
.PHONY: equivalence equiv-synth equiv-place
equivalence: equiv-place

equiv-synth: $(FLOW_BUILD)/synth.v
	$(call run_equivalence,synth,$(FLOW_BUILD)/synth.v,$(FLOW_BUILD)/equiv/synth)

equiv-place: $(FLOW_BUILD)/place.def
	$(call run_equivalence,place,$(FLOW_BUILD)/place.v,$(FLOW_BUILD)/equiv/place)

# FLOORPLAN CHECK
# The placed design against the floorplan and scan targets, and the check itself seen
# to refuse a planted north pin and an upside-down macro.
.PHONY: check-floorplan check-floorplan-bad-input check-floorplan-pending-bad-input
check-floorplan: $(FLOW_BUILD)/place.def
	python3 scripts/check_floorplan.py $< --revision $(REVISION)

check-floorplan-bad-input:
	@mkdir -p $(FLOW_BUILD)
	! python3 scripts/check_floorplan.py tests/cases/floorplan_north_pin.def --revision a --checks pins > $(FLOW_BUILD)/check_floorplan_bad_input.log
	grep 'FAIL pin sides: s_axis_tvalid is on the north edge' $(FLOW_BUILD)/check_floorplan_bad_input.log
	grep 'FAIL orientation: u_egress.g_macro' $(FLOW_BUILD)/check_floorplan_bad_input.log

# A listed starting utilization below what the placed design shows must not pass
check-floorplan-pending-bad-input: $(FLOW_BUILD)/place.def
	! python3 scripts/check_floorplan.py $< --revision $(REVISION) --checks utilization \
		--pending tests/cases/floorplan_util_listed_low.pending > $(FLOW_BUILD)/check_floorplan_pending.log
	grep 'FAIL utilization: .* more than placement repair adds to the listed start of 50.0%' $(FLOW_BUILD)/check_floorplan_pending.log

# SCAN-ENABLE REPORT
# Seen to stop on the placed database of this revision under a limit that the tree misses.
.PHONY: check-scan-en-bad-input
check-scan-en-bad-input: $(FLOW_BUILD)/place.def
	@mkdir -p $(FLOW_BUILD)
	! $(call run_layout,run RUN_SCRIPT=$(abspath tests/cases/scan_en_tight.tcl) RUN_LOG_NAME_STEM=scan_en_tight SCAN_EN_SCRIPT=$(abspath flow/scan_en_report.tcl) SCAN_EN_REPORT=$(abspath $(FLOW_BUILD))/scan_en_tight.rpt) > $(FLOW_BUILD)/scan_en_tight.log 2>&1
	grep 'over the limit' $(FLOW_BUILD)/scan_en_tight.rpt

# SCAN-ENABLE TIMING
# Seen to stop on this revision's clock-tree database when scan_en is given 9.9 ns of
# the 10 ns shift period outside the block.
.PHONY: check-scan-en-timing-bad-input
check-scan-en-timing-bad-input: $(FLOW_BUILD)/cts.odb
	! $(call run_layout,run RUN_SCRIPT=$(abspath flow/scan_en_timing.tcl) RUN_LOG_NAME_STEM=scan_en_late SCAN_EN_FROM=4_cts \
		SHIFT_SDC=$(abspath constraints/shift.sdc) SCAN_EN_MAX_PS=9900 SCAN_EN_TIMING_REPORT=$(abspath $(FLOW_BUILD))/scan_en_late.rpt) > $(FLOW_BUILD)/scan_en_late.log 2>&1
	grep 'scan_en: .* checks missed' $(FLOW_BUILD)/scan_en_late.log

# GLOBAL-ROUTE CLEAN-UP
# Seen to stop on this revision's clock-tree database routed with most of M2 and M3 held
# in reserve.
.PHONY: check-global-route-bad-input
check-global-route-bad-input: $(FLOW_BUILD)/cts.odb
	! $(call run_layout,run RUN_SCRIPT=$(abspath tests/cases/global_route_tight.tcl) RUN_LOG_NAME_STEM=global_route_tight CLEANUP_SCRIPT=$(abspath flow/global_route_post.tcl)) > $(FLOW_BUILD)/global_route_tight.log 2>&1
	grep 'still over capacity after ten sessions' $(FLOW_BUILD)/global_route_tight.log

# SPARE COUNT AND ECO FOLDER
# The spare count seen to refuse the placed database with one spare gate removed, and
# the build seen to stop on a route edit in a folder given as the ECO folder.
.PHONY: check-spare-count-bad-input check-eco-dir-bad-input
check-spare-count-bad-input: $(FLOW_BUILD)/place.def
	SPARE_SOURCE=$(FLOW_BUILD)/place.odb SPARE_LOST=$(FLOW_BUILD)/spare_lost.odb $(LAYOUT_TOOL) -exit tests/cases/spare_lost.tcl \
		> $(FLOW_BUILD)/spare_lost.log 2>&1 || { tail -20 $(FLOW_BUILD)/spare_lost.log; exit 1; }
	! ( $(call spare_count,$(FLOW_BUILD)/spare_lost.odb) )
	grep 'spare count: .* of .* spare cells' $(FLOW_BUILD)/spare_lost.spares.log

check-eco-dir-bad-input:
	@mkdir -p $(FLOW_BUILD)
	! $(MAKE) --no-print-directory -n route ECO_DIR=tests/cases/eco_route > $(FLOW_BUILD)/eco_dir_bad_input.log 2>&1
	grep 'the layout reads nothing in tests/cases/eco_route/' $(FLOW_BUILD)/eco_dir_bad_input.log

# ECO
# make eco REVISION=a [ECO_EDITS=eco/NAME.tcl] [ECO_DESIGN=1] [ECO_REPAIR=1]: one round on the final
# database, written as build/REVISION/eco.* beside it.
.PHONY: eco
eco: $(FLOW_BUILD)/final.def
	$(call run_layout,run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco $(if $(ECO_EDITS),ECO_EDITS=$(abspath $(ECO_EDITS))) ECO_REPAIR=$(or $(ECO_REPAIR),0) ECO_DESIGN=$(or $(ECO_DESIGN),0) $(if $(ECO_SLEW_MARGIN),ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)))
	for view in odb def v sdc; do cp $(FLOW_RESULTS)/7_eco.$$view $(FLOW_BUILD)/eco.$$view; done

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty and SPEF for each corner, the netlists and the constraints
# of each mode and corner, from the final database, then read back in fresh sessions.
# Each corner's func session writes the SPEF that its shift session reads. The GDS is
# copied last, so that it marks a complete set.
HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff_work
HANDOFF_NAME = kuskokwim_scp_$(REVISION)
HANDOFF_CORNERS = SS TT FF
HANDOFF_STA ?= sta
.PHONY: handoff handoff-check handoff-check-bad-input
handoff: handoff-check

$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(FLOW_BUILD)/final.def flow/handoff.tcl constraints/func.sdc constraints/shift.sdc
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,\
		$(call run_handoff,$(FLOW_BUILD)/final.odb,$(HANDOFF_DIR),$(HANDOFF_WORK),$(HANDOFF_NAME),$(corner),$(mode)) &&)) true
	cp $(FLOW_BUILD)/final.gds $@

# The LEF and GDS against the final DEF, the netlists and Liberty against the LEF, and
# the SS Liberty against the flat block with its SPEF on named port paths.
handoff-check: $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
	READBACK_STA=$(HANDOFF_STA) python3 scripts/handoff_readback.py $(HANDOFF_DIR) $(HANDOFF_NAME) \
		$(FLOW_BUILD)/final.def --work $(HANDOFF_WORK)/readback

# The check seen to refuse views with a fault planted in each part: a pin of the LEF on
# the wrong layer, a supply port of the LVS netlist with the wrong direction, and the FF
# Liberty in place of the SS one.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-check-bad-input: $(HANDOFF_DIR)/$(HANDOFF_NAME).gds
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views
	for view in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$view) $(HANDOFF_BAD)/views/; done
	rm $(HANDOFF_BAD)/views/$(HANDOFF_NAME).{lef,pg.v,SS.lib}
	sed '/^  PIN s_axis_tdata\[5\]$$/,/^  END s_axis_tdata\[5\]$$/ s/LAYER M[0-9]/LAYER M2/' \
		$(HANDOFF_DIR)/$(HANDOFF_NAME).lef > $(HANDOFF_BAD)/views/$(HANDOFF_NAME).lef
	sed 's/^ inout VSS;$$/ input VSS;/' $(HANDOFF_DIR)/$(HANDOFF_NAME).pg.v > $(HANDOFF_BAD)/views/$(HANDOFF_NAME).pg.v
	ln -s $$(realpath $(HANDOFF_DIR)/$(HANDOFF_NAME).FF.lib) $(HANDOFF_BAD)/views/$(HANDOFF_NAME).SS.lib
	status=0; READBACK_STA=$(HANDOFF_STA) python3 scripts/handoff_readback.py $(HANDOFF_BAD)/views $(HANDOFF_NAME) \
		$(FLOW_BUILD)/final.def --work $(HANDOFF_BAD)/readback > $(HANDOFF_BAD)/readback.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -20 $(HANDOFF_BAD)/readback.log; echo "exit status $$status, where 1 was expected"; exit 1; fi
	grep 'FAIL LEF pin layers, shapes and directions' $(HANDOFF_BAD)/readback.log
	grep 'FAIL $(HANDOFF_NAME).pg.v' $(HANDOFF_BAD)/readback.log
	grep 'FAIL SS max slack of' $(HANDOFF_BAD)/readback.log

# INTEGRATION TABLES
# The integration notes' outline, pin, clock, scan, supply and power tables, from both
# revisions' final layouts and hand-off views. LAYOUT_RUN names the run that made the
# layouts.
.PHONY: integration-tables
integration-tables:
	@test -n "$(LAYOUT_RUN)" || { echo "integration-tables: give LAYOUT_RUN, the run that made the layouts"; exit 2; }
	python3 scripts/integration_tables.py --revision a build/a --revision b build/b --run $(LAYOUT_RUN) --out doc/generated

# LAYOUT PICTURE
# make picture REVISION=a [PICTURE_RUN=NN]: the routed layout with its cells coloured by
# unit, drawn into doc/images for the README. PICTURE_DEF can name another final DEF.
PICTURE_DEF ?= $(FLOW_BUILD)/final.def
PICTURE_RUN ?=
PICTURE_TITLE = Revision $(subst a,A,$(subst b,B,$(REVISION))) as routed$(if $(PICTURE_RUN), in run $(PICTURE_RUN)): placed cells by unit, data flowing west to east
.PHONY: picture
picture: $(PICTURE_DEF)
	python3 flow/layout_image.py $< doc/images/layout_$(REVISION).png --title "$(PICTURE_TITLE)"
