# Own sign-off scripts: four-state and scan shift simulations, flat timing, clock report and
# the targets that signoff does not measure. Included by the project Makefile.

IQR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OWN_BUILD ?= $(IQR_ROOT)/build/ownchecks

# Final netlists and parasitics as signoff writes them, {corner} standing for SS or FF
LINK_SIGNOFF_OUT ?= $(IQR_ROOT)/build/signoff/iqr_link
TOP_SIGNOFF_OUT ?= $(IQR_ROOT)/build/signoff/iqr_top
LINK_NETLIST ?= $(LINK_SIGNOFF_OUT)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF_OUT)/layout/final.v
LINK_SPEF ?= $(LINK_SIGNOFF_OUT)/parasitics/{corner}.spef
TOP_SPEF ?= $(TOP_SIGNOFF_OUT)/parasitics/{corner}.spef

# Final databases of the flow
LINK_FINAL_ODB ?= $(IQR_ROOT)/build/flow/iqr_link/results/asap7/iqr_link/eco/6_final.odb
LINK_PLACED_ODB ?= $(IQR_ROOT)/build/flow/iqr_link/results/asap7/iqr_link/base/3_place.odb
TOP_FINAL_ODB ?= $(IQR_ROOT)/build/topflow/results/asap7/iqr_top/eco/6_final.odb

# Flat timing and the clock report write their text where these name, and FLAT_RUN (the run
# names, such as top-12 with link-08) heads both files.
FLAT_OUT ?= $(OWN_BUILD)/flat_timing
FLAT_EXCERPT ?= $(FLAT_OUT)/excerpt.txt
CLOCK_REPORT ?= $(OWN_BUILD)/clock_report.txt
FLAT_RUN ?=

FLAT_ENV = FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_LINK_NETLIST=$(LINK_NETLIST) \
	FLAT_TOP_TIMING=$(TOP_SIGNOFF_OUT)/timing \
	FLAT_TOP_SPEF='$(TOP_SPEF)' FLAT_LINK_SPEF='$(LINK_SPEF)' FLAT_RUN='$(FLAT_RUN)'

.PHONY: own-checks xcheck xcheck-rtl xcheck-netlist xcheck-netlist-link xcheck-netlist-top scan-shift flat-timing clock-report check-targets

# The top netlist's four-state run takes about half an hour; under make -j3 (make signoff) the
# other checks run beside it. Each writes to its own folder.
own-checks: xcheck-netlist-top xcheck-rtl xcheck-netlist-link scan-shift flat-timing clock-report check-targets

# No control output unknown after reset: RTL and final netlists, each level
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	XCHECK_OUT=$(OWN_BUILD)/xcheck/link_rtl $(IQR_ROOT)/scripts/xcheck.sh link
	XCHECK_OUT=$(OWN_BUILD)/xcheck/top_rtl $(IQR_ROOT)/scripts/xcheck.sh top

xcheck-netlist: xcheck-netlist-link xcheck-netlist-top

xcheck-netlist-link:
	XCHECK_OUT=$(OWN_BUILD)/xcheck/link_netlist $(IQR_ROOT)/scripts/xcheck.sh link $(LINK_NETLIST)

xcheck-netlist-top:
	XCHECK_OUT=$(OWN_BUILD)/xcheck/top_netlist $(IQR_ROOT)/scripts/xcheck.sh top $(TOP_NETLIST) $(LINK_NETLIST)

# Every chain shifts a pattern through, at both levels
scan-shift:
	SCAN_OUT=$(OWN_BUILD)/scan/link $(IQR_ROOT)/scripts/scan_shift.sh link $(LINK_NETLIST)
	SCAN_OUT=$(OWN_BUILD)/scan/top $(IQR_ROOT)/scripts/scan_shift.sh top $(TOP_NETLIST) $(LINK_NETLIST)

# Setup and hold of the flat design, SS and FF, both modes, with the boundary classes' excerpt
flat-timing:
	$(FLAT_ENV) FLAT_OUT=$(FLAT_OUT) FLAT_EXCERPT=$(FLAT_EXCERPT) \
		sta -no_init -no_splash -threads 4 -exit $(IQR_ROOT)/scripts/flat_timing.tcl

# Insertion delay and skew of clk on the flat design at SS, by level, link, SRAM and top group
clock-report:
	$(FLAT_ENV) CLOCK_REPORT=$(CLOCK_REPORT) \
		sta -no_init -no_splash -threads 4 -exit $(IQR_ROOT)/scripts/clock_report.tcl

# Hold buffer area, SLVT share, link outline, link channels and clock slew
check-targets:
	$(FLAT_ENV) CHECK_LINK_ODB=$(LINK_FINAL_ODB) CHECK_LINK_PLACED_ODB=$(LINK_PLACED_ODB) CHECK_TOP_ODB=$(TOP_FINAL_ODB) \
		CHECK_OUT=$(OWN_BUILD)/targets \
		openroad -no_init -no_splash -threads 4 -exit $(IQR_ROOT)/scripts/check_targets.tcl
