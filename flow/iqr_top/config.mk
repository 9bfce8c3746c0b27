# Top level, ORFS configuration

export PLATFORM = asap7
export DESIGN_NAME = iqr_top
export DESIGN_NICKNAME = iqr_top

IQR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export IQR_ROOT
export IQR_SCRIPTS = $(IQR_ROOT)/flow/scripts
export IQR_TOP_SCRIPTS = $(IQR_ROOT)/flow/iqr_top

# Design
# The links enter by their Liberty cell, which has no LANE_DESKEW_DEPTH, so the link's own top
# module stays out: as an RTL black box its instances would carry the parameter's default.
export VERILOG_FILES ?= $(filter-out %/iqr_link.sv,$(sort $(wildcard $(IQR_ROOT)/rtl/*.sv)))
export SDC_FILE = $(IQR_ROOT)/constraints/iqr_top.sdc
# SDC_FILE is unset after synthesis, and the hooks read the constraints again: from the floorplan
# on, the flow's own file, which has the scan enable switching (iqr_top_flow.sdc).
export IQR_SDC = $(IQR_ROOT)/constraints/iqr_top_flow.sdc

# Macros: the carrier buffer SRAMs, and the four links as hard blocks by their abstract
# (make link-abstract)
IQR_LINK_ABSTRACT ?= $(IQR_ROOT)/build/topflow/link_abstract
export IQR_LINK_ABSTRACT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(IQR_LINK_ABSTRACT)/iqr_link.lef
export SYNTH_BLACKBOXES = iqr_link
# The slot map SRAM lives only in the link, but its wrapper is among the RTL files and names it.
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib \
                         $(IQR_LINK_ABSTRACT)/iqr_link_slow.lib \
                         $(LIB_DIR)/fakeram7_128x64.lib

# Corners and threshold voltages, as in the link
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram_256x64.lib \
                        $(IQR_LINK_ABSTRACT)/iqr_link_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram_256x64.lib \
                        $(IQR_LINK_ABSTRACT)/iqr_link_fast.lib

# Synthesis, as in the link
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Register arrays mapped as the RTL is read, and flip-flops named again before mapping, as in
# the link, so that every register keeps its RTL name for the equivalence checks
export SYNTH_CANONICALIZE_TCL = $(IQR_SCRIPTS)/synth_map_arrays.tcl
export SYNTH_SCRIPT = $(IQR_SCRIPTS)/synth_named.tcl

# Floorplan: the link row along the south edge and a 70 um band above it. DIE_AREA, CORE_AREA,
# IQR_LINK_CHANNEL and IQR_LINK_SOUTH follow the link's size and come from outline.py on make's
# command line.
export FOOTPRINT_TCL = $(IQR_TOP_SCRIPTS)/floorplan.tcl
# Constraint check and scan flop swap, as in the link
export POST_FLOORPLAN_TCL = $(IQR_SCRIPTS)/link_post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(IQR_TOP_SCRIPTS)/macros.tcl
export IQR_PAIR_CHANNEL = 12.0
export IQR_MACRO_HALO = 1.0
export IQR_PIN_STRIP = 5.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Power grid
export PDN_TCL = $(IQR_TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(IQR_SCRIPTS)/link_post_pdn.tcl

# Placement
export PLACE_DENSITY ?= 0.60
# Sign-off found 28 data pins over the slew limit after scan stitching, where the flow's own
# parasitics had them under it. Slews are repaired with 10% to spare, as in the link.
export SLEW_MARGIN = 10
export PRE_GLOBAL_PLACE_TCL = $(IQR_TOP_SCRIPTS)/pre_global_place.tcl
# Scan chains 16 to 19, the scan enable tree and the constraint check
export POST_GLOBAL_PLACE_TCL = $(IQR_TOP_SCRIPTS)/post_global_place.tcl
# Legality, supplies and placed timing at both corners, as in the link
export POST_DETAIL_PLACE_TCL = $(IQR_SCRIPTS)/link_post_detail_place.tcl

# Clock tree
# The hooks build the trunk and the H-trees by hand (pre_cts.tcl); the tree builder makes only
# the column register trees, the trees below the clock gates and the ring_clk register tree
# (pre_cts.tcl adds -clk_nets to CTS_ARGS). post_cts.tcl pads the register groups and sets the
# registers the link's insertion (IQR_LINK_INSERTION, ps at the slow corner) after the link
# pins. The port budgets follow the tree, so timing is repaired there after the SDC is read
# again. Hold repair takes the margin below and up to 40% of the instances in buffers.
export PRE_CTS_TCL = $(IQR_TOP_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(IQR_TOP_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L
export IQR_CLOCK_TRUNK_STAGES = 3
export IQR_LINK_INSERTION ?= 205
export IQR_OUTPUT_OFFSET = 15
# Registers farther than this from their clock buffer, in um, get a repeater (post_cts.tcl)
export IQR_CLOCK_FAR = 80
# The planned mean sink at SS, from which the SDC's PHY and DFE offsets count, and what the tree
# stage's estimate reads above global routing
export IQR_BLOCK_MEAN = 410
export IQR_ESTIMATE_BIAS = 19
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The trunk, the H-trees and the other clock nets above the leaves route on M6 and M7. On M2 to
# M5 the H-tree's east branches took longer detours than the west ones and clocked u_link2 and
# u_link3 15.8 ps later.
export MIN_CLK_ROUTING_LAYER = M6
# One global route over every net, as the flow has it. The router takes the clock nets first
# within that call (GRT-0019: 1,095 clock nets), and on top-22's tree-stage database, with the
# H-tree rows to the link pins single spaced, it ended without overflow in 16.6 minutes, every
# hand-built clock net within 6% of its half perimeter (runs/top_route_06.rst). The earlier
# hook that routed the clock nets alone and then the signals incrementally around them
# (runs/clock_route_01.rst) did not end on link-13's outline: that incremental route of 36,007
# nets ran 85 minutes on top-19 and over 11 on top-22.
export PRE_FINAL_REPORT_TCL = $(IQR_TOP_SCRIPTS)/pre_final_report.tcl

# Stream: the links' layout once the link is routed; until then their cells stay empty.
IQR_LINK_GDS ?= $(IQR_ROOT)/build/flow/iqr_link/results/asap7/iqr_link/eco/6_final.gds
ifneq ($(wildcard $(IQR_LINK_GDS)),)
export ADDITIONAL_GDS = $(IQR_LINK_GDS)
else
export GDS_ALLOW_EMPTY = fakeram.*|iqr_link
endif
