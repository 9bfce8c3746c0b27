# Top level flow targets, included by the project Makefile after flow.mk

IQR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
TOP_CORES ?= 10
TOP_BUILD ?= $(IQR_ROOT)/build/topflow

# The link's list (flow.mk), so that both levels map and size alike
TOP_DONT_USE = $(LINK_DONT_USE)

# Link abstract
# Written from the link's latest database: the floorplan until a placed or later one exists, and
# the ECO's database once it exists.
TOP_LINK_RESULTS ?= $(LINK_RESULTS)
TOP_LINK_ODB ?= $(lastword $(wildcard $(addprefix $(TOP_LINK_RESULTS)/,\
	2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb ../eco/6_final.odb)))
TOP_LINK_SDC = $(IQR_ROOT)/constraints/iqr_link.sdc
TOP_ABSTRACT ?= $(TOP_BUILD)/link_abstract

# The link's insertion from its clk pin to its sinks, ps at the slow corner: the mean of the link's
# clock latency report (make link-clock-latency) with the pin driven as the top's H-tree drives
# it, once the link's tree is built; the budget's midpoint until then (plan: 180 to 230 ps). The
# top's registers are built that far after the link pins, less TOP_LINK_ROUTED_OFFSET: routing
# shortens the top's deeper register paths more than the H-tree's path to the link pins. top-12
# was built 204.7 ps after the pins at the tree stage and met the flat mean link sink within
# 0.5 ps, where link-08's insertion read 211.5 ps. A link database without a tree gets the
# insertion as an ideal latency in its views, and the clock pin load of a tree root. The other
# corners scale as a BUFx12f does in the kit's tables: 0.60 at FF, which the top's own tree
# matches, and 0.75 at TT (the view that sign-off's typical corner reads).
TOP_LINK_INSERTION_FILE ?= $(FLOW_BUILD)/iqr_link/reports/asap7/iqr_link/base/6_final_clock_insertion.txt
TOP_LINK_ROUTED_OFFSET ?= 7
TOP_LINK_MEASURED = $(shell awk -v offset=$(TOP_LINK_ROUTED_OFFSET) '{printf "%.1f", $$1 - offset}' \
	$(TOP_LINK_INSERTION_FILE) 2>/dev/null)
TOP_LINK_INSERTION ?= $(or $(TOP_LINK_MEASURED),205)
TOP_LINK_LATENCY_slow ?= $(TOP_LINK_INSERTION)
TOP_LINK_LATENCY_fast ?= 125
TOP_LINK_LATENCY_typical ?= 155
TOP_LINK_CLOCK_CAP ?= 10

# One ORFS session a corner, so each view holds only its own corner's delays
ORFS_LINK_VIEW = $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
	DESIGN_CONFIG=$(IQR_ROOT)/flow/iqr_link/config.mk \
	IQR_ROOT=$(IQR_ROOT) \
	WORK_HOME=$(TOP_BUILD)/link_view \
	NUM_CORES=$(TOP_CORES) \
	RUN_SCRIPT=$(IQR_ROOT)/flow/iqr_top/link_abstract.tcl \
	IQR_LINK_ODB=$(TOP_LINK_ODB) \
	IQR_LINK_SDC=$(TOP_LINK_SDC) \
	IQR_ABSTRACT_DIR=$(TOP_ABSTRACT) \
	IQR_LINK_CLOCK_CAP=$(TOP_LINK_CLOCK_CAP)

# The database is looked up when the view is wanted, after any link step of the same make run.
.SECONDEXPANSION:
$(TOP_ABSTRACT)/iqr_link_%.lib: $$(TOP_LINK_ODB) $(TOP_LINK_SDC) $(IQR_ROOT)/flow/iqr_top/link_abstract.tcl \
		$(IQR_ROOT)/flow/scripts/view_derate.tcl
	@test -n "$(TOP_LINK_ODB)" || { echo "link-abstract: no link database in $(TOP_LINK_RESULTS)"; exit 1; }
	$(ORFS_LINK_VIEW) CORNERS=$* RUN_LOG_NAME_STEM=link_view_$* IQR_LINK_LATENCY=$(TOP_LINK_LATENCY_$*)

$(TOP_ABSTRACT)/iqr_link.lef: $(TOP_ABSTRACT)/iqr_link_slow.lib

TOP_ABSTRACT_FILES = $(TOP_ABSTRACT)/iqr_link.lef $(TOP_ABSTRACT)/iqr_link_slow.lib \
	$(TOP_ABSTRACT)/iqr_link_typical.lib $(TOP_ABSTRACT)/iqr_link_fast.lib

# Top
# The outline follows the link's size, read from its abstract.
TOP_OUTLINE = $(shell python3 $(IQR_ROOT)/flow/iqr_top/outline.py $(TOP_ABSTRACT)/iqr_link.lef)

ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(IQR_ROOT)/flow/iqr_top/config.mk \
	IQR_ROOT=$(IQR_ROOT) \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	IQR_LINK_ABSTRACT=$(TOP_ABSTRACT) \
	IQR_LINK_INSERTION=$(TOP_LINK_INSERTION) \
	$(TOP_OUTLINE)

TOP_RESULTS = $(TOP_BUILD)/results/asap7/iqr_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/iqr_top/base

.PHONY: link-abstract top-synth top-floorplan top-place top-cts top-grt top-grt-report top-route top-final top-timing \
	top-image top-clean

link-abstract: $(TOP_ABSTRACT_FILES)

top-synth: $(TOP_ABSTRACT_FILES)
	$(ORFS_TOP) synth

top-floorplan: $(TOP_ABSTRACT_FILES)
	$(ORFS_TOP) floorplan

top-place: $(TOP_ABSTRACT_FILES)
	$(ORFS_TOP) place

top-cts: $(TOP_ABSTRACT_FILES)
	$(ORFS_TOP) cts

# Global route alone, to judge overflow, timing and the clock match before detailed route
top-grt: $(TOP_ABSTRACT_FILES)
	$(ORFS_TOP) grt

# Clock latencies, functional timing and clock slews at global route (5_1_grt_judge.rpt)
top-grt-report:
	$(ORFS_TOP) run RUN_SCRIPT=$(IQR_ROOT)/flow/iqr_top/grt_report.tcl RUN_LOG_NAME_STEM=5_1_grt_judge

top-route: $(TOP_ABSTRACT_FILES)
	$(ORFS_TOP) route

# Routed, filled and streamed: 6_final.odb and 6_final.gds
top-final: $(TOP_ABSTRACT_FILES)
	$(ORFS_TOP) finish

# Timing in each mode at both corners, one session a mode: the placed database with placement
# parasitics and ideal clocks (TOP_STAGE=3_place), or the final one with its extracted parasitics
TOP_STAGE ?= 3_place
TOP_VARIANT ?= base
top-timing:
	$(foreach mode,func shift,$(ORFS_TOP) run FLOW_VARIANT=$(TOP_VARIANT) \
		RUN_SCRIPT=$(IQR_ROOT)/flow/iqr_top/timing.tcl \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_timing_$(mode) IQR_MODE=$(mode) \
		IQR_TIMING_ODB=$(TOP_BUILD)/results/asap7/iqr_top/$(TOP_VARIANT)/$(TOP_STAGE).odb \
		IQR_TIMING_REPORT=$(TOP_BUILD)/reports/asap7/iqr_top/$(TOP_VARIANT)/$(TOP_STAGE)_timing_$(mode).rpt &&) true

# Picture of the placed or the final top, without the power grid
top-image:
	QT_QPA_PLATFORM=offscreen $(ORFS_TOP) run RUN_SCRIPT=$(IQR_ROOT)/flow/iqr_top/image.tcl \
		RUN_LOG_NAME_STEM=$(TOP_STAGE)_image IQR_IMAGE_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb \
		IQR_IMAGE=$(TOP_REPORTS)/$(TOP_STAGE).png

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects \
		$(TOP_ABSTRACT) $(TOP_BUILD)/link_view

# Timing ECO on the routed top: base/6_final in, eco/6_final and its GDS out. Repair before
# routing works on estimated wires, and a few routed paths came out some ps short at one corner
# or the other. The first session swaps threshold voltage flavours, which leaves the wires as
# they are (flow/scripts/eco_hold.tcl). The second adds and resizes cells for what is left, and
# routes the changed nets again (flow/scripts/eco_route.tcl). Its detailed route still passes
# over every tile, so it takes most of the time of a full route.
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/iqr_top/eco
# The sessions time the flow's extraction, and sign-off extracts again with its own via
# resistances: top-18's swap session read +3.1 ps on car_ready into carrier buffer 6 where
# sign-off read -0.05 ps. Setup is repaired to 6 ps on the session's own timing.
TOP_ECO_SETUP_MARGIN ?= 6
TOP_ECO_HOLD_MARGIN ?= 3
TOP_ECO_HOLD_GUARD ?= 10
TOP_ECO_SLEW_MARGIN ?= 5
TOP_ECO_BUFFER ?= BUFx2_ASAP7_75t_R
TOP_ECO_SCRIPT ?= $(IQR_ROOT)/flow/scripts/eco_hold.tcl
# The clock session ahead of the swaps (flow/scripts/eco_clock.tcl) matches the link pins, lifts
# the top's registers that are more than the window early of its latest sink, and clocks output
# stages with setup misses later while the block's estimated skew stays within its goal. The
# link's latest sink after its pin is the latest in the link's clock latency report, with the
# pin driven as by the top's tree, plus 1 ps: link-10 read 218.9 ps there and 219.5 ps late
# in top-15's flat clock report. 222 ps (link-11 in top-16's flat report) without a report.
TOP_ECO_CLOCK_SCRIPT ?= $(IQR_ROOT)/flow/scripts/eco_clock.tcl
TOP_ECO_CLOCK_WINDOW ?= 92
TOP_ECO_CLOCK_SKEW ?= 96
TOP_LINK_LATEST_FILE ?= $(FLOW_BUILD)/iqr_link/reports/asap7/iqr_link/base/6_final_clock_latest.txt
TOP_LINK_LATEST = $(shell awk '{printf "%.1f", $$1 + 1}' $(TOP_LINK_LATEST_FILE) 2>/dev/null)
TOP_ECO_LINK_LATE ?= $(or $(TOP_LINK_LATEST),222)
TOP_ECO_ROUTE_SCRIPT ?= $(IQR_ROOT)/flow/scripts/eco_route.tcl
# A clock leaf whose sinks pass this slew at SS, in ps, gets its buffer moved to them in the route
# session. Sign-off allows 60 ps at TT, and this top's slews read about 2 ps higher at SS.
TOP_ECO_CLOCK_SLEW ?= 55
TOP_ECO_CLOCK_MOVE ?= 1.0

.PHONY: top-eco top-eco-run
top-eco: top-final
	$(MAKE) top-eco-run

top-eco-run:
	rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/eco_in.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/eco_in.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/eco_in.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ECO_CLOCK_SCRIPT) \
		RUN_LOG_NAME_STEM=6_0_eco_clock CORNERS=slow IQR_ECO_CLOCK_WINDOW=$(TOP_ECO_CLOCK_WINDOW) \
		IQR_ECO_CLOCK_SKEW=$(TOP_ECO_CLOCK_SKEW) IQR_ECO_LINK_LATE=$(TOP_ECO_LINK_LATE) \
		IQR_ECO_SDC=$(IQR_ROOT)/constraints/iqr_top_func.sdc
	$(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ECO_SCRIPT) IQR_ECO_INPUT=eco_clock.odb \
		RUN_LOG_NAME_STEM=6_0_eco IQR_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
		IQR_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) IQR_ECO_HOLD_GUARD=$(TOP_ECO_HOLD_GUARD) \
		IQR_ECO_SDC=$(IQR_ROOT)/constraints/iqr_top_func.sdc
	mv $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/eco_swap.odb
	$(ORFS_TOP) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ECO_ROUTE_SCRIPT) \
		RUN_LOG_NAME_STEM=6_0_eco_route IQR_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
		IQR_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) IQR_ECO_HOLD_GUARD=$(TOP_ECO_HOLD_GUARD) \
		IQR_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) IQR_ECO_BUFFER=$(TOP_ECO_BUFFER) \
		IQR_ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) IQR_ECO_CLOCK_MOVE=$(TOP_ECO_CLOCK_MOVE) IQR_ECO_HOLD_BRANCH=1 \
		IQR_ECO_SDC=$(IQR_ROOT)/constraints/iqr_top_func.sdc \
		IQR_ECO_SHIFT_SDC=$(IQR_ROOT)/constraints/iqr_top_shift.sdc
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report do-gds
