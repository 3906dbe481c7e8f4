# PROJECT CHECKS
ifndef LAYOUT_TOOL
-include tools/tools.mk
endif

REVISION ?= a
FLOW_BUILD ?= build/$(REVISION)
CHECK_RESULTS ?= $(FLOW_BUILD)/orfs/results/asap7/kuskokwim_scp_$(REVISION)/base
CHECK_WORK ?= build/checks/$(REVISION)

.PHONY: check-scan check-xprop check-slvt check-util check-clocks check-pins check-gating check-bad-inputs grid-drop

# SCAN CHAINS
# The routed netlist by default; SCAN_NETLIST=$(FLOW_BUILD)/place.v flushes the placed one.
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAIN_LIST ?= $(CHECK_RESULTS)/scan_chains.txt

# No chain may end on a synchronizer stage, since scan_out would load it.
check-scan:
	python3 scripts/scan_ends.py $(SCAN_CHAIN_LIST)
	python3 scripts/scan_flush.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) --work $(CHECK_WORK)/scan

# RESET AND UNKNOWN VALUES
# The RTL always; a netlist too when XPROP_NETLIST names one.
XPROP_NETLIST ?=

check-xprop:
	python3 scripts/xprop_reset.py --work $(CHECK_WORK)/xprop_rtl
	$(if $(XPROP_NETLIST),python3 scripts/xprop_reset.py --netlist $(XPROP_NETLIST) --work $(CHECK_WORK)/xprop_netlist)

# THRESHOLD MIX
SLVT_DESIGN ?= $(FLOW_BUILD)/final.def

check-slvt:
	python3 scripts/slvt_share.py $(SLVT_DESIGN)

# UTILIZATION
# The starting utilization is that of the floorplan, with scan flops, taps and macros
# and before any repair. The flow keeps the floorplan as a database only, so a copy is
# written out as DEF here. The final layout's figure is printed for the record.
UTIL_ODB ?= $(FLOW_BUILD)/floorplan.odb
UTIL_DEF ?= $(CHECK_WORK)/floorplan.def
UTIL_FINAL_DEF ?= $(FLOW_BUILD)/final.def

check-util:
	@mkdir -p $(CHECK_WORK)
	@if [ -f $(UTIL_ODB) ] && { [ ! -f $(UTIL_DEF) ] || [ $(UTIL_ODB) -nt $(UTIL_DEF) ]; }; then \
	  cp $(UTIL_ODB) $(CHECK_WORK)/floorplan.odb && \
	  $(call run_export,$(CHECK_WORK)/floorplan.odb,$(UTIL_DEF).tmp,$(CHECK_WORK)/floorplan.v) && \
	  mv $(UTIL_DEF).tmp $(UTIL_DEF); \
	fi
	python3 scripts/utilization.py $(UTIL_DEF) --revision $(REVISION)
	@if [ -f $(UTIL_FINAL_DEF) ]; then echo "final layout:"; python3 scripts/utilization.py $(UTIL_FINAL_DEF); fi

# CLOCKS
# Run by the router's Tcl on its own database, one corner at a time.
CLOCK_TOOL ?= $(LAYOUT_TOOL)
CLOCK_ODB ?= $(FLOW_BUILD)/final.odb
CLOCK_SPEF ?= $(CHECK_RESULTS)/6_final.spef

check-clocks:
	@test -n "$(CLOCK_TOOL)" || { echo "check-clocks: no layout tool is set (tools/tools.mk)"; exit 2; }
	@mkdir -p $(CHECK_WORK)
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) \
	    $(CLOCK_TOOL) -exit scripts/clock_report.tcl > $(CHECK_WORK)/clocks_$$corner.log 2>&1; \
	  status=$$?; \
	  sed -n '/^clock_report:/p; /^Clock insertion/,$$p' $(CHECK_WORK)/clocks_$$corner.log; \
	  [ $$status = 0 ] || exit $$status; \
	done

# CLOCK GATING
# The share of clk registers behind a clock gate, with cells and registers by unit and
# the ungated groups of 32 bits or more. Below 70% the gates have been lost.
GATING_NETLIST ?= $(FLOW_BUILD)/final.v

check-gating:
	python3 scripts/gating_report.py $(GATING_NETLIST) --least 70

# PINS
# Revision B against A, whatever REVISION is.
PINS_A ?= build/a/final.def
PINS_B ?= build/b/final.def

check-pins:
	python3 scripts/pin_compare.py $(PINS_A) $(PINS_B)

# GRID DROP
# Static drop of a layout's grid, fed at the configuration's bumps and loaded with the
# instance power of an earlier sign-off run, to judge a grid before the layout is built
# again. The router's own solver read 1.40% on run 07's A where sign-off read 1.71%
# (VSS), so the grid is solved with OpenROAD, as sign-off does.
DROP_TOOL ?= openroad
DROP_DEF ?= $(FLOW_BUILD)/final.def
DROP_POWER ?= build/signoff/kuskokwim_scp_$(REVISION)/power/instances.tsv

grid-drop:
	python3 scripts/grid_drop.py signoff/kuskokwim_scp_$(REVISION).toml $(DROP_DEF) $(DROP_POWER) \
		--tool $(DROP_TOOL) --work $(CHECK_WORK)/grid_drop

# BAD INPUTS
# Each check must fail on its case in tests/cases/ with status 1, which marks a failed
# check; status 2 would only mean that it could not run.
BAD_WORK = build/checks/bad
expect_failure = status=0; $2 > $(BAD_WORK)/$1.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$1: fails as it must"; \
	else echo "$1: exit status $$status, where 1 was expected"; tail -20 $(BAD_WORK)/$1.log; exit 1; fi

check-bad-inputs:
	@mkdir -p $(BAD_WORK)
	@$(call expect_failure,scan_end_sync,python3 scripts/scan_ends.py tests/cases/scan_end_sync.chains)
	@$(call expect_failure,scan_broken,python3 scripts/scan_flush.py tests/cases/scan_broken.v tests/cases/scan_broken.chains --expect-chains 2 --work $(BAD_WORK)/scan)
	@$(call expect_failure,xprop_unreset,python3 scripts/xprop_reset.py --rtl-list tests/cases/xprop_unreset.f --work $(BAD_WORK)/xprop)
	@$(call expect_failure,slvt_heavy,python3 scripts/slvt_share.py tests/cases/slvt_heavy.def)
	@$(call expect_failure,util_dense,python3 scripts/utilization.py tests/cases/util_dense.def --revision a)
	@$(call expect_failure,clock_orphan,CLOCK_CORNER=slow CLOCK_DEF=tests/cases/clock_orphan.def CLOCK_SPEF=tests/cases/clock_orphan.spef CLOCK_SDC=tests/cases/clock_orphan.sdc $(CLOCK_TOOL) -exit scripts/clock_report.tcl)
	@$(call expect_failure,pins_moved,python3 scripts/pin_compare.py tests/cases/pins_a.def tests/cases/pins_b_moved.def)
	@$(call expect_failure,pins_north,python3 scripts/pin_compare.py tests/cases/pins_a.def tests/cases/pins_b_north.def)
	@$(call expect_failure,gating_ungated,python3 scripts/gating_report.py tests/cases/gating_ungated.v --least 70)
	@$(call expect_failure,grid_missed_feed,python3 scripts/grid_drop.py tests/cases/grid_drop_missed_feed.toml tests/cases/grid_drop_missed_feed.def tests/cases/grid_drop_power.tsv --tool $(DROP_TOOL) --work $(BAD_WORK)/grid_drop)
	@$(call expect_failure,path_report_truncated,python3 scripts/path_report.py tests/cases/path_report_truncated kuskokwim_scp_a)
	@$(call expect_failure,scan_inputs_none,$(SCAN_INPUT_TIE) < tests/cases/gating_ungated.v)
	@$(call expect_failure,checks_stale_row,python3 scripts/check_summary.py tests/cases/checks_stale_row.results tests/cases/checks_stale_row.pending)
