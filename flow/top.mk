# Top level flow targets, included by the project Makefile after flow.mk

IQR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
TOP_CORES ?= 4
TOP_BUILD ?= $(IQR_ROOT)/build/topflow

# The link's list (flow.mk), so that both levels map and size alike
TOP_DONT_USE = $(LINK_DONT_USE)

# Link abstract
# Written from the link's latest database: the floorplan until a placed or later one exists.
TOP_LINK_RESULTS ?= $(LINK_RESULTS)
TOP_LINK_ODB ?= $(lastword $(wildcard $(addprefix $(TOP_LINK_RESULTS)/,\
	2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
TOP_LINK_SDC = $(IQR_ROOT)/constraints/iqr_link.sdc
TOP_ABSTRACT = $(TOP_BUILD)/link_abstract

# One ORFS session a corner, so each view holds only its own corner's delays
ORFS_LINK_VIEW = $(MAKE) --no-print-directory -C $(FLOW_HOME) run \
	DESIGN_CONFIG=$(IQR_ROOT)/flow/iqr_link/config.mk \
	IQR_ROOT=$(IQR_ROOT) \
	WORK_HOME=$(TOP_BUILD)/link_view \
	NUM_CORES=$(TOP_CORES) \
	RUN_SCRIPT=$(IQR_ROOT)/flow/iqr_top/link_abstract.tcl \
	IQR_LINK_ODB=$(TOP_LINK_ODB) \
	IQR_LINK_SDC=$(TOP_LINK_SDC) \
	IQR_ABSTRACT_DIR=$(TOP_ABSTRACT)

# The database is looked up when the view is wanted, after any link step of the same make run.
.SECONDEXPANSION:
$(TOP_ABSTRACT)/iqr_link_%.lib: $$(TOP_LINK_ODB) $(TOP_LINK_SDC) $(IQR_ROOT)/flow/iqr_top/link_abstract.tcl
	@test -n "$(TOP_LINK_ODB)" || { echo "link-abstract: no link database in $(TOP_LINK_RESULTS)"; exit 1; }
	$(ORFS_LINK_VIEW) CORNERS=$* RUN_LOG_NAME_STEM=link_view_$*

$(TOP_ABSTRACT)/iqr_link.lef: $(TOP_ABSTRACT)/iqr_link_slow.lib

TOP_ABSTRACT_FILES = $(TOP_ABSTRACT)/iqr_link.lef $(TOP_ABSTRACT)/iqr_link_slow.lib \
	$(TOP_ABSTRACT)/iqr_link_fast.lib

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
	$(TOP_OUTLINE)

TOP_RESULTS = $(TOP_BUILD)/results/asap7/iqr_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/iqr_top/base

.PHONY: link-abstract top-synth top-floorplan top-place top-timing top-image top-clean

link-abstract: $(TOP_ABSTRACT_FILES)

top-synth: $(TOP_ABSTRACT_FILES)
	$(ORFS_TOP) synth

top-floorplan: $(TOP_ABSTRACT_FILES)
	$(ORFS_TOP) floorplan

top-place: $(TOP_ABSTRACT_FILES)
	$(ORFS_TOP) place

# Placed timing in each mode at the slow corner, one session each
top-timing: top-place
	$(foreach mode,func shift,$(ORFS_TOP) run CORNERS=slow RUN_SCRIPT=$(IQR_ROOT)/flow/iqr_top/timing.tcl \
		RUN_LOG_NAME_STEM=3_timing_$(mode) IQR_MODE=$(mode) IQR_TIMING_ODB=$(TOP_RESULTS)/3_place.odb \
		IQR_TIMING_REPORT=$(TOP_REPORTS)/3_timing_$(mode)_slow.rpt &&) true

# Picture of the placed top, without the power grid
top-image: top-place
	QT_QPA_PLATFORM=offscreen $(ORFS_TOP) run RUN_SCRIPT=$(IQR_ROOT)/flow/iqr_top/image.tcl \
		RUN_LOG_NAME_STEM=3_image IQR_IMAGE_ODB=$(TOP_RESULTS)/3_place.odb \
		IQR_IMAGE=$(TOP_REPORTS)/3_place.png

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects \
		$(TOP_ABSTRACT) $(TOP_BUILD)/link_view
