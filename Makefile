# IQR block: checks, flow and hand-off

SHELL := /bin/bash
IQR_ROOT := $(abspath .)
BUILD := $(IQR_ROOT)/build
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: ci test model model-check bench bench-link ring-hold coverage mutants early early-link early-top \
	signoff signoff-link signoff-top handoff clean

# CI entry point, also the README's test command
test: ci

ci: model-check bench ring-hold coverage mutants link-gpl link-check-floorplan early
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

# The held ring data stays put while its request is up: an assertion bound into every ring
# crossing, on the RTL, since the sign-off bench may not reach inside the design
HOLD_OUT := $(BUILD)/ring-hold
HOLD_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
HOLD_RUNS := ring reset_core reset_ring reset_both

ring-hold:
	rm -rf $(HOLD_OUT) && mkdir -p $(HOLD_OUT)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
		$(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v > $(HOLD_OUT)/fakeram_256x64.v
	grep -q 'mem\[addr_in\] <= wd_in;' $(HOLD_OUT)/fakeram_256x64.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIGNOFF_CORES) \
		--top-module iqr_tb --Mdir $(HOLD_OUT)/obj -o bench \
		$(HOLD_OUT)/fakeram_256x64.v sim/fakeram7_128x64.sv tests/xcheck/icg_asap7_model.sv \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(HOLD_RTL) \
		tb/iqr_tb_pkg.sv tb/iqr_tb.sv tb/iqr_ring_hold.sv > $(HOLD_OUT)/build.log 2>&1
	for test in $(HOLD_RUNS); do \
		$(HOLD_OUT)/obj/bench +test=$$test +period_ns=1.0 > $(HOLD_OUT)/$$test.log 2>&1 \
			&& grep -qx 'BENCH PASS' $(HOLD_OUT)/$$test.log \
			&& ! grep -q 'BENCH FAIL\|%Error' $(HOLD_OUT)/$$test.log \
			&& [ $$(grep -c '^ring hold check in ' $(HOLD_OUT)/$$test.log) -eq 5 ] \
			|| { echo "ring-hold: test=$$test failed, see $(HOLD_OUT)/$$test.log"; exit 1; }; \
		echo "ring-hold: test=$$test passed"; \
	done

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

# Full sign-off of both levels, link first (the top's levels check reads the link's run), then
# the project's own checks on the results. Once the link's ECO has written its database, the
# link's sign-off run and the top's flow go side by side (two jobs); each flow step keeps its
# own thread count. The -run targets do one step with no prerequisites. Each sign-off run writes
# its figures to runs/signoff.csv (--record), which is committed with the run's record.
.PHONY: signoff-link-run top-after-link-run signoff-top-run
signoff:
	$(MAKE) -j1 link-eco
	$(MAKE) -j2 signoff-link-run top-after-link-run
	$(MAKE) -j1 signoff-top-run
	$(MAKE) -j3 -k own-checks
	$(MAKE) -j1 link-clock-verdict

signoff-link: link-eco
	$(MAKE) -j1 signoff-link-run

signoff-link-run:
	signoff run signoff/iqr_link.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/iqr_link

# The top's tree is built to the link's measured insertion. The latency report is written even
# where the link misses its own budget, so the top goes on, and make signoff fails at its end
# unless signoff/pending lists the miss under link-clock-latency with its figure.
LINK_CLOCK_MISS := $(BUILD)/link-clock-latency.missed

top-after-link-run:
	rm -f $(LINK_CLOCK_MISS)
	$(MAKE) -j1 link-clock-latency || touch $(LINK_CLOCK_MISS)
	$(MAKE) -j1 top-eco

.PHONY: link-clock-verdict
link-clock-verdict:
	@if [ -e $(LINK_CLOCK_MISS) ]; then \
		if grep -q '^link-clock-latency ' signoff/pending; then \
			echo "link-clock-latency: missed, listed in signoff/pending"; \
		else \
			echo "link-clock-latency: missed and not listed in signoff/pending"; exit 1; \
		fi; \
	fi

signoff-top: signoff-link
	$(MAKE) -j1 top-after-link-run
	$(MAKE) -j1 signoff-top-run

signoff-top-run:
	signoff run signoff/iqr_top.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/iqr_top

clean:
	rm -rf $(BUILD)/*

include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
include flow/handoff.mk
