export PLATFORM = asap7
export DESIGN_NAME = quena_rcs
export DESIGN_NICKNAME = quena_rcs

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow

# synthesis
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The outline is frozen with the RTL: it is the one that a starting
# utilization of 53% at 1.2 wide to 1 high gave at NUM_CLASSES = 3
# (CORE_UTILIZATION = 53, CORE_ASPECT_RATIO = 0.8333, CORE_MARGIN = 1.08 in
# run c3-grid; see doc/plan.rst, RTL freeze). Die 187.361 x 156.488 um.
export DIE_AREA = 0 0 187.361 156.488
export CORE_AREA = 1.08 1.08 186.246 155.25

# scan flops, swapped in after the floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# macro placement and head bands
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export EDGE_CLEARANCE_UM = 14
# At NUM_CLASSES = 3 the 53% outline leaves about 12.8 um between the queue
# macros of a pair. The channel holds only input registers, ready flops and
# skids, which fill a third of it, so the row is built at that width.
export QUEUE_CHANNEL_MIN_UM = 12.5
export CALENDAR_CHANNEL_UM = 14
export CALENDAR_GAP_UM = 28
export HEAD_BAND_MIN_UM = 15
export HEAD_BAND_MAX_UM = 20
export HEAD_REGISTER_PATTERN = gen_port\\?\[(\d+)\\?\]\.u_requeue\.gen_head\\?\[\d+\\?\]\.stored_desc
export LAUNCH_REGISTER_PATTERN = u_output\.port_desc\\?\[(\d+)\\?\]

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export FEED_OFFSET_UM = 5.0
export PDN_M7_WIDTH_UM = 0.544
export PDN_M7_STRAPS = 7
export PDN_M7_STRAP_PITCH_UM = 0.8
export PDN_M6_WIDTH_UM = 0.544
export PDN_M5_WIDTH_UM = 0.216
export PDN_M5_PITCH_UM = 2.7
export PDN_PAIR_PITCH_UM = 2.6
export PDN_PAIRS_PER_GROUP = 11
export PDN_MACRO_M5_WIDTH_UM = 0.312
export PDN_MACRO_M5_PITCH_UM = 2.4

# scan chains, stitched after global placement without pins
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M7
export FRONT_PANEL_PIN_HALF_SPAN_UM = 10
export MATCH_STAGE_PIN_HALF_SPAN_UM = 10

# global and detailed placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_pre.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl

# spare cells for metal-only fixes, inserted after global placement once the
# free slots are in order (doc/plan.rst, Spare cells)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH_UM = 20
export SPARE_MACRO_CLEARANCE_UM = 4
export SPARE_ISLAND_CELLS = INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1 BUFx2 DFFHQNx1 SDFHx1

# clock tree
# The tree's buffers and clock gates take the threshold flavour CLOCK_VT. An
# LVT tree reached 366 ps at SS, above the 350 ps limit, and SLVT takes about
# 50 ps off. Only the SLVT buffer and register libraries are read, from the
# floorplan on, so synthesis stays on LVT.
CLOCK_VT ?= SL
ifeq ($(CLOCK_VT),SL)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
CLOCK_SLOW_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
CLOCK_FAST_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
# Gaps beside SLVT cells need fillers of their own implant.
FILL_CELL_KINDS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach kind,$(FILL_CELL_KINDS),$(kind)_ASAP7_75t_L $(kind)_ASAP7_75t_SL)
endif

# Repair runs at both corners, with the macros' typical views in each. The
# SDC is read again once the tree is built, since the port budgets follow
# the registers' mean clock arrival, so the tree step skips its own repair.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CLOCK_SLOW_LIBS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CLOCK_FAST_LIBS) $(ADDITIONAL_LIBS)
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_$(CLOCK_VT)
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_$(CLOCK_VT)
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_$(CLOCK_VT)
export MACRO_CLOCK_LEVELS_UP = 2
# The calendar's event registers drive the write masks of all eight banks,
# and from an SDFHx1 that net reached a 244 ps slew once routed (doc/plan.rst,
# Calendar write path). They take the SDFHx3 before the tree is built.
export STRONG_REGISTER_PATTERN = ^u_calendar\.slot_events
export STRONG_REGISTER_CELL = SDFHx3_ASAP7_75t_L
export MACRO_CLOCK_BUFFER_GAP_UM = 2.5
# A leaf buffer farther than this from the centre of its sinks, or with a
# macro between, is taken back to them after the tree (flow/cts_post.tcl).
export CLOCK_LEAF_REACH_UM = 15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_$(CLOCK_VT) -root_buf BUFx12_ASAP7_75t_$(CLOCK_VT) -apply_ndr none
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 8

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export GRT_LAYER_ADJUSTMENT = 0.25
