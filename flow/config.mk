# DESIGN
REVISION ?= a
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export DESIGN_NAME = kuskokwim_scp
export DESIGN_NICKNAME = kuskokwim_scp_$(REVISION)
export PLATFORM = asap7
export REVISION

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The flow reads the synthesized netlist and this SDC. The hooks that re-read the
# constraints after the clock tree find them under FUNC_SDC.
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FUNC_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setrc.tcl

# Scan flops are swapped in by script, and repair may size them and the clock gates.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# FLOORPLAN
# The core is 1.5:1 and sized for 52% (A) and 56% (B) over the area less the macros,
# from the trial synthesis with scan flops and taps counted. Revision B gives up a
# full-width strip at the top. Both share the die's origin, width and south edge, so
# the pin script holds for both. Heights are multiples of 2.16 um, which keeps the
# rows and the macros' M4 pins on their grids.
CORE_MARGIN_UM = 2.16
CORE_WIDTH_UM = 254.718
CORE_HEIGHT_UM_a = 168.48
CORE_HEIGHT_UM_b = 159.84
CORE_HEIGHT_UM = $(CORE_HEIGHT_UM_$(REVISION))
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH_UM) + 2 * $(CORE_MARGIN_UM)" | bc) $(shell echo "$(CORE_HEIGHT_UM) + 2 * $(CORE_MARGIN_UM)" | bc)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(shell echo "$(CORE_WIDTH_UM) + $(CORE_MARGIN_UM)" | bc) $(shell echo "$(CORE_HEIGHT_UM) + $(CORE_MARGIN_UM)" | bc)

export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL_UM = 8.0
export MACRO_STACK_GAP_UM = 0.48
# Placement guides (flow/macros.tcl): global placement keeps the table's two pin
# channels at most 40% full, a 21.6 um band under the hold and egress macros and the
# pocket under the descriptor ring's pair at most 50%, leaving tracks for the wires that
# pass there (run 12). The hold macros' 256 read data nets run east under the egress
# macros to the hold unit's output registers. After the function repairs added 6% cells,
# the 10.8 um band alone left both revisions one track over on three to five edges at
# the end of global routing, most of them in and below the pocket. The wider band and
# the pocket guide took that to one edge on each revision.
export MACRO_BAND_UM = 21.6
export MACRO_CHANNEL_DENSITY = 40
export MACRO_BAND_DENSITY = 50
export MACRO_POCKET_DENSITY = 50
# Both revisions hold their two egress pin channels to 40% cells in global placement.
# In run 12 B's global route kept one track over on an edge of the first egress
# channel, whose cells filled 73% to 81% of it beside the pins of two macros, and the
# guide cleared it; on A it then took the end of global routing from none to 3 edges,
# so A laid none from run 15. After the function repairs A's global routing ended with
# 2 edges a track over at the top of its first egress channel, and with the guide with
# none (run 23).
export MACRO_EGRESS_CHANNEL_DENSITY = 40
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
# Spare groups (flow/spares.tcl) stand on a 28 um grid, so that no site lies more than
# 20 um from one. A grid point moved into a channel within 14 um of another group is
# dropped, and sites left farther out get groups of their own.
export SPARE_PITCH_UM = 28
export SPARE_MERGE_UM = 14
export SPARE_REACH_UM = 20
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_pre.tcl
export SCAN_CHAINS = 16
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_post.tcl

# Repair keeps a fifth of the slew and load limits in hand. Without it, 74 pins of B that
# repair had passed came out up to 45% over the slew limit once extracted at SS.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Timing repair keeps 20 ps of setup in hand from placement on. With none, B's global
# route ended at +3 ps and its routed layout at +7 ps on an ingress CRC path.
export SETUP_SLACK_MARGIN = 20

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# The ECO round after detailed routing repairs slew and load on the extracted wires with
# 30% in hand. Sign-off still found 9 pins of A up to 0.33 ns at SS where the flow's own
# extraction showed 68 ps of slew slack, so the flow's figure is not taken at its word.
# These reach the round on its own command line only (flow/flow.mk), not as exports.
ROUTE_ECO_SLEW_MARGIN = 30

# The same round repairs timing with the margins of the earlier stages. Detailed routing
# left A's hold at -2.2 ps into a table macro's write data, which sign-off read as
# -5.4 ps at FF (run 11's first sign-off of A).
ROUTE_ECO_REPAIR = 1

# FINISH
export USE_FILL = 0
