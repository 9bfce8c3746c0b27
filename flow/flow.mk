# Physical flow targets, included by the project Makefile

IQR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 12
FLOW_BUILD ?= $(IQR_ROOT)/build/flow
PYTHON_EXE ?= python3

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so the list goes on
# make's command line. The platform also bars SDF*: we bar only SDFL, so that the resizer can
# size up the SDFH flops that the scan swap puts in. Synthesis never maps to a scan flop.
LINK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

ORFS_LINK = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(IQR_ROOT)/flow/iqr_link/config.mk \
	IQR_ROOT=$(IQR_ROOT) \
	WORK_HOME=$(FLOW_BUILD)/iqr_link \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(LINK_DONT_USE)'

LINK_RESULTS = $(FLOW_BUILD)/iqr_link/results/asap7/iqr_link/base

.PHONY: link-synth link-synth-cells link-floorplan link-gpl link-place link-cts link-grt link-route \
	link-final link-clock-latency link-image link-check-floorplan link-clean

link-synth:
	$(ORFS_LINK) synth

# Cell count per unit after synthesis (runs/synth_cells.rst)
LINK_DESKEW_DEPTH ?= $(shell sed -n 's/.*parameter int LANE_DESKEW_DEPTH = \([0-9]*\).*/\1/p' $(IQR_ROOT)/rtl/iqr_link.sv)

link-synth-cells: link-synth
	IQR_ODB=$(LINK_RESULTS)/1_synth.odb IQR_TABLE=$(IQR_ROOT)/runs/synth_cells.rst \
		IQR_DEPTH=$(LINK_DESKEW_DEPTH) openroad -no_init -no_splash -exit \
		$(IQR_ROOT)/flow/scripts/synth_cells.tcl

link-floorplan:
	$(ORFS_LINK) floorplan

# Through global placement, with the scan chains stitched and check_setup clean
link-gpl:
	$(ORFS_LINK) 3_3_place_gp

link-place:
	$(ORFS_LINK) place

link-cts:
	$(ORFS_LINK) cts

# Global route alone, to judge overflow and timing before detailed route
link-grt:
	$(ORFS_LINK) grt

link-route:
	$(ORFS_LINK) route

# Routed, filled and streamed: 6_final.odb and 6_final.gds
link-final:
	$(ORFS_LINK) finish

# Timing ECO on the routed link, as on the top: base/6_final in, eco/6_final and its GDS out.
# Link-09's SRAMs are clocked one tree level earlier than link-08's, and its write data paths
# into the banks came out 6 ps short at SS: threshold voltage swaps (eco_hold.tcl). Sign-off's
# extraction then put a 64-load enable net 8% over the slew limit at FF, which needs a buffer:
# new cells and the changed nets routed again (eco_route.tcl).
LINK_ECO_RESULTS = $(FLOW_BUILD)/iqr_link/results/asap7/iqr_link/eco
LINK_ECO_SETUP_MARGIN ?= 3
LINK_ECO_HOLD_MARGIN ?= 3
LINK_ECO_HOLD_GUARD ?= 10
LINK_ECO_SLEW_MARGIN ?= 10

.PHONY: link-eco link-eco-run
link-eco: link-final
	$(MAKE) link-eco-run

link-eco-run:
	rm -rf $(LINK_ECO_RESULTS) && mkdir -p $(LINK_ECO_RESULTS)
	cp $(LINK_RESULTS)/6_final.odb $(LINK_ECO_RESULTS)/eco_in.odb
	cp $(LINK_RESULTS)/6_final.sdc $(LINK_ECO_RESULTS)/eco_in.sdc
	cp $(LINK_RESULTS)/6_final.spef $(LINK_ECO_RESULTS)/eco_in.spef
	cp $(LINK_RESULTS)/6_final.sdc $(LINK_ECO_RESULTS)/6_final.sdc
	$(ORFS_LINK) FLOW_VARIANT=eco run RUN_SCRIPT=$(IQR_ROOT)/flow/scripts/eco_hold.tcl \
		RUN_LOG_NAME_STEM=6_0_eco IQR_ECO_SETUP_MARGIN=$(LINK_ECO_SETUP_MARGIN) \
		IQR_ECO_HOLD_MARGIN=$(LINK_ECO_HOLD_MARGIN) IQR_ECO_HOLD_GUARD=$(LINK_ECO_HOLD_GUARD) \
		IQR_ECO_SDC=$(IQR_ROOT)/constraints/iqr_link_func.sdc
	mv $(LINK_ECO_RESULTS)/6_1_fill.odb $(LINK_ECO_RESULTS)/eco_swap.odb
	$(ORFS_LINK) FLOW_VARIANT=eco run RUN_SCRIPT=$(IQR_ROOT)/flow/scripts/eco_route.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_route IQR_ECO_SETUP_MARGIN=$(LINK_ECO_SETUP_MARGIN) \
		IQR_ECO_HOLD_MARGIN=$(LINK_ECO_HOLD_MARGIN) IQR_ECO_HOLD_GUARD=$(LINK_ECO_HOLD_GUARD) \
		IQR_ECO_SLEW_MARGIN=$(LINK_ECO_SLEW_MARGIN) IQR_ECO_BUFFER=BUFx2_ASAP7_75t_R \
		IQR_ECO_SDC=$(IQR_ROOT)/constraints/iqr_link_func.sdc \
		IQR_ECO_SHIFT_SDC=$(IQR_ROOT)/constraints/iqr_link_shift.sdc
	$(ORFS_LINK) FLOW_VARIANT=eco do-6_report do-gds

# Latency of every clk sink against the budget, at the slow corner without derate
LINK_CLOCK_STAGE ?= 6_final
link-clock-latency:
	$(ORFS_LINK) run CORNERS=slow IQR_STAGE=$(LINK_CLOCK_STAGE) \
		RUN_SCRIPT=$(IQR_ROOT)/flow/scripts/clock_latency.tcl \
		RUN_LOG_NAME_STEM=clock_latency_$(LINK_CLOCK_STAGE)

# Picture of a link database: SRAMs, placement density and the clock trees, without routing.
# The database is a prerequisite, not link-final, so that pointing FLOW_BUILD at another run
# folder never starts its flow.
LINK_IMAGE_ODB ?= $(LINK_RESULTS)/6_final.odb
link-image: $(LINK_IMAGE_ODB)
	QT_QPA_PLATFORM=offscreen IQR_ROOT=$(IQR_ROOT) IQR_IMAGE_ODB=$(LINK_IMAGE_ODB) \
		IQR_IMAGE=$(FLOW_BUILD)/iqr_link.png openroad -no_init -no_splash -threads $(FLOW_CORES) \
		-exit $(IQR_ROOT)/flow/scripts/link_image.tcl

# Floorplan and scan targets, held against the placed database
link-check-floorplan: link-place
	IQR_ODB=$(LINK_RESULTS)/3_place.odb openroad -no_init -no_splash -exit \
		$(IQR_ROOT)/scripts/check_floorplan.tcl

link-clean:
	rm -rf $(FLOW_BUILD)/iqr_link
