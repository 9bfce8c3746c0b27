# IQR block: checks, flow and hand-off

SHELL := /bin/bash
IQR_ROOT := $(abspath .)
BUILD := $(IQR_ROOT)/build
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: ci test model model-check bench bench-link coverage mutants early early-link early-top \
	signoff signoff-link signoff-top handoff clean

# CI entry point, also the README's test command
test: ci

ci: model-check bench coverage mutants link-gpl link-check-floorplan early
	@echo "CI: all stages passed"

# Reference model self-test
model-check:
	$(PYTHON) model/test_model.py

# Murphi models of the grant and credit protocol (outside CI)
model:
	$(MAKE) -C model/murphi run BUILD=$(BUILD)/murphi

# Bench on the RTL, at both levels
bench:
	signoff run signoff/iqr_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci-top-bench
	signoff run signoff/iqr_link.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci-link-bench

# Line and branch coverage of the bench's runs, at both levels (on since RTL freeze)
coverage:
	signoff run signoff/iqr_top.toml -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/signoff/ci-top-coverage
	signoff run signoff/iqr_link.toml -j $(SIGNOFF_CORES) --only coverage --out $(BUILD)/signoff/ci-link-coverage

mutants:
	signoff run signoff/iqr_top.toml -j $(SIGNOFF_CORES) --only mutants --out $(BUILD)/signoff/ci-top-mutants

# Constraints and taps before routing
early: early-link early-top

early-link: link-gpl
	signoff run signoff/iqr_link.toml -j $(SIGNOFF_CORES) --early $(LINK_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early-link

early-top: top-synth
	signoff run signoff/iqr_top.toml -j $(SIGNOFF_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/early-top

# Full sign-off of both levels, link first (the top's levels check reads the link's run),
# then the project's own checks on the results
signoff: signoff-link signoff-top
	$(MAKE) own-checks

signoff-link: link-final
	signoff run signoff/iqr_link.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/iqr_link

# The top's tree is built to the link's measured insertion. The latency report is written even
# where the link misses its own budget, which that target then reports as an error.
signoff-top: signoff-link
	-$(MAKE) link-clock-latency
	$(MAKE) top-eco
	signoff run signoff/iqr_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/iqr_top

clean:
	rm -rf $(BUILD)/*

include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
