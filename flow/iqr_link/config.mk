# Link partition, ORFS configuration

export PLATFORM = asap7
export DESIGN_NAME = iqr_link
export DESIGN_NICKNAME = iqr_link

IQR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export IQR_ROOT
export IQR_SCRIPTS = $(IQR_ROOT)/flow/scripts

# Design: the link's own RTL as designs/iqr_link.json lists it, so that the top's files
# neither rebuild nor break the link.
LINK_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(IQR_ROOT)/designs/iqr_link.json)
export VERILOG_FILES ?= $(addprefix $(IQR_ROOT)/,$(LINK_RTL))
export SDC_FILE = $(IQR_ROOT)/constraints/iqr_link.sdc
# SDC_FILE is unset after synthesis, and the hooks read the constraints again.
export IQR_SDC = $(IQR_ROOT)/constraints/iqr_link.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib \
                         $(LIB_DIR)/fakeram7_128x64.lib

# Corners and threshold voltages
# LVT comes first, so flops and clock buffers are LVT. SLVT stays at or under 28% of cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical views are only for the link's typical timing model, which the top's sign-off reads
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Register arrays become flip-flops as the RTL is read, and flip-flops are named again just
# before mapping, so that every register keeps its RTL name for the equivalence checks.
export SYNTH_CANONICALIZE_TCL = $(IQR_SCRIPTS)/synth_map_arrays.tcl
export SYNTH_SCRIPT = $(IQR_SCRIPTS)/synth_named.tcl

# Floorplan: a square core at 54% utilization of the placed link (cells, taps and macros).
# Scan flops, taps and buffers add 6 to 7% to the synthesized area (8,146 um2 synthesized,
# 8,670 um2 placed), so the core is sized from the netlist at 54 / 1.07 = 50.5%.
export CORE_UTILIZATION = 50.5
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(IQR_SCRIPTS)/link_pins.tcl
export POST_FLOORPLAN_TCL = $(IQR_SCRIPTS)/link_post_floorplan.tcl

# Macros: banks in mirrored pairs, 8 um between the banks of a pair, a 1 um hard halo and a
# 5 um strip at half density along each pin edge
export MACRO_PLACEMENT_TCL = $(IQR_SCRIPTS)/link_macros.tcl
export IQR_BANK_CHANNEL = 8.0
export IQR_MACRO_HALO = 1.0
export IQR_PIN_STRIP = 5.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Power grid
export PDN_TCL = $(IQR_ROOT)/flow/iqr_link/pdn.tcl
export POST_PDN_TCL = $(IQR_SCRIPTS)/link_post_pdn.tcl

# Placement
export PLACE_DENSITY ?= 0.62
# The scan enable tree ended 0.5 ps over the FF slew limit at sign-off, where the flow's own
# parasitics had it 0.75% under. With 10% to spare, link-09's 64-load enable net in the staging
# unit still read 0.3135 ns at SS, 0.3222 at TT and 0.3449 at FF (limit 0.32) at sign-off: the
# fast corner's slew on it is 10% above the slow corner's, on top of what routing adds to the
# flow's estimate. Slews are now repaired with 20% to spare.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(IQR_SCRIPTS)/link_post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(IQR_SCRIPTS)/link_post_detail_place.tcl

# Clock tree: port budgets follow the tree, so the SDC is read again before timing repair.
# The tree's stages are lightly loaded (fanout 2 to 20), where BUFx24 is mostly intrinsic
# delay, so the tree is built of BUFx16f in SLVT to meet the latency budget.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL
# Clusters of at most 12 sinks within 25 um: the ungated tree's leaves then spread 21 ps at the
# tree stage, against 24 with the default clusters.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(IQR_SCRIPTS)/link_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IQR_SCRIPTS)/link_post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(IQR_SCRIPTS)/link_post_global_route.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(IQR_SCRIPTS)/link_post_final_report.tcl
