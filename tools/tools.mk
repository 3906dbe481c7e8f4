# TOOLS
# gatesyn synthesizes, laypnr runs every layout stage of the stock ORFS flow in place
# of openroad, and eqcheck proves netlists against the RTL.
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
EQUIV_TOOL ?= eqcheck
TOOL_THREADS ?= 4

# SYNTHESIS
# $(call run_synthesis,OUT_DIR): netlist, stages and hints for the equivalence check.
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl $1 kuskokwim_scp constraints/func.sdc $(FLOW_SOURCES) > $1/synth.log 2>&1 \
	|| { tail -20 $1/synth.log; exit 1; }

# $(call run_reference_synthesis,record|like,CHOICES,OUT_DIR,SOURCES): the frozen
# script, its synthesis recorded into CHOICES or built like that record.
# A build like the record prints how many operators followed it.
run_reference_synthesis = $(SYNTH_TOOL) tools/synth_reference.tcl $1 $2 $3 kuskokwim_scp constraints/func.sdc $4 > $3/synth.log 2>&1 \
	|| { tail -20 $3/synth.log; exit 1; } $(if $(filter like,$1),; grep 'FLOW-063' $3/synth.log)

# LAYOUT
# $(call run_layout,TARGETS): ORFS targets on this revision's work folder.
# $(call run_layout_at,WORK,TARGETS): the same on another work folder, such as a late
# change's own.
run_layout_at = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) REVISION=$(REVISION) \
	WORK_HOME=$(abspath $1) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(TOOL_THREADS) $2
run_layout = $(call run_layout_at,$(FLOW_BUILD)/orfs,$1)

# $(call run_layout_script,SCRIPT,LOG): a layout script of its own in a fresh session of
# the router, with the settings that its caller puts in the environment.
run_layout_script = $(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit $1 > $2 2>&1 || { tail -20 $2; exit 1; }

# $(call run_export,ODB,DEF,NETLIST): a stage's database as DEF and Verilog, for other tools.
run_export = VIEW_ODB=$1 VIEW_DEF=$2 VIEW_NETLIST=$3 $(LAYOUT_TOOL) -exit flow/export.tcl > $(basename $1).export.log 2>&1 \
	|| { tail -20 $(basename $1).export.log; exit 1; }

# $(call spare_count,ODB): the spare cells of the floorplan, counted in a stage's database
# before the stage's result is taken.
spare_count = SPARE_ODB=$1 $(LAYOUT_TOOL) -exit flow/spare_count.tcl > $(basename $1).spares.log 2>&1 \
	&& grep '^spare count:' $(basename $1).spares.log || { tail -20 $(basename $1).spares.log; exit 1; }

# EQUIVALENCE
# $(call run_equivalence,JOB,NETLIST,WORK[,SOURCES,HINTS]): the RTL's reference against a
# netlist, with scan_en held at 0 and the scan outputs off both. SOURCES and HINTS default
# to the frozen RTL and its synthesis's stages. The checker refuses links and inputs in
# its working folder, so it runs in the real folder with its inputs one level below.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
EQUIV_LIST = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(EQUIV_LIBS))))
comma := ,
run_equivalence = rm -rf $3 && mkdir -p $3/in && \
	$(SYNTH_TOOL) ref --top kuskokwim_scp $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		-o $3/in/ref.v --findings $3/in/ref.findings $(or $4,$(FLOW_SOURCES)) > $3/ref.log 2>&1 && \
	python3 tools/eqcheck/without_ports.py scan_out < $2 > $3/in/net.v && \
	cp -rl $(or $5,$(FLOW_BUILD)/synth/hints) $3/in/hints && \
	{ cat tools/eqcheck/$1.yaml; echo "liberty_files: [$(EQUIV_LIST)]"; } > $3/job.yaml && \
	(cd $$(realpath $3) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1); \
	status=$$?; tail -5 $3/eqcheck.log; exit $$status

# $(call run_netlist_equivalence,GOLDEN,CANDIDATE,WORK): two netlists of the design
# compared register by register (every register paired by name, from the first clock),
# with scan_en held at 0 and the scan outputs off both. In the candidate's copy the scan
# data inputs are tied low: with scan_en at 0 no flop takes them, and the spare flops,
# which only the scan chains reach, are then left without a reader.
SCAN_INPUT_TIE = python3 tools/eqcheck/tie_scan_inputs.py
run_netlist_equivalence = rm -rf $3 && mkdir -p $3/in && \
	python3 tools/eqcheck/without_ports.py scan_out < $1 > $3/in/golden.v && \
	python3 tools/eqcheck/without_ports.py scan_out < $2 > $3/in/candidate.v && \
	$(SCAN_INPUT_TIE) < $3/in/candidate.v > $3/in/net.v && rm $3/in/candidate.v && \
	{ cat tools/eqcheck/netlist.yaml; echo "liberty_files: [$(EQUIV_LIST)]"; } > $3/job.yaml && \
	(cd $$(realpath $3) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1); \
	status=$$?; grep -e 'Verdict' -e 'suspect' $3/eqcheck.log | cut -c1-300 | head -4; exit $$status

# HAND-OFF
# $(call run_handoff,ODB,DIR,WORK,NAME,CORNER,MODE): one session of flow/handoff.tcl,
# logged in WORK. A func session's timing model then gets the derates that laypnr
# leaves off its clock-to-output arcs (model_derates.py).
run_handoff = HANDOFF_ODB=$1 HANDOFF_DIR=$2 HANDOFF_WORK=$3 HANDOFF_NAME=$4 HANDOFF_CORNER=$5 HANDOFF_MODE=$6 \
	$(LAYOUT_TOOL) -threads $(TOOL_THREADS) -exit flow/handoff.tcl > $3/$4.$6.$5.log 2>&1 \
	$(if $(filter func,$6),&& python3 tools/model_derates.py $2/$4.$5.lib --sdc constraints/$6.sdc >> $3/$4.$6.$5.log 2>&1) \
	|| { tail -20 $3/$4.$6.$5.log; exit 1; }
