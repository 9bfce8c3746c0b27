# Weft-IQR

IQR is the multi-carrier IQ deinterleaver and carrier router of a 5G handset
modem's RF interface, in ASAP7 at 1.0 GHz. It takes sixteen 16-bit lanes from
the PHY, aligns, descrambles and checks them in four hardened link partitions
(`iqr_link`, instances `u_link0` to `u_link3`), and the top (`iqr_top`) routes
up to eight component carriers by credit to eight 64-bit sample streams for the
front-end DSP. A byte-wide register ring on its own clock loads slot maps,
credit limits and link settings.

## Targets and results

The design is **not signed off**. The link partition is: run link-08 gives
SIGNOFF PASS with every check of `signoff run signoff/iqr_link.toml` (27
passed, 7 not applicable), and the four-state and scan shift simulations pass
on its final netlist. The top (run top-12, routed against link-08 and finished
through its ECO stage) was run through every check of `signoff run
signoff/iqr_top.toml`; its misses are small and listed in `signoff/pending`:
setup -0.3 ps and hold -1.8 ps on one endpoint each, `ring_clk` slew at the
top's ring node, 28 data pins over the slew limit, and the `rtl` comparison.
Flat timing meets every boundary, but misses FF hold by 4.1 ps on carrier
outputs, and the block's skew is 118.6 ps against 100. That sign-off run
ended FAIL only because the pending list it read still held rows for checks
that then passed (gatesim, equiv, placement, routing, drc, lvs, ir, levels and
others); those rows are gone, and each item that failed stands under one of
the four rows left for the top. The run was not repeated with the new list.
The four-state and scan shift simulations pass on both final netlists.

Figures name their run (`runs/index.rst`). Link-08 and its sign-off come
from commit `201bd83`; top-12, its ECO, its sign-off and the project's own
checks from the same code with the ECO stage reading the final report's SPEF
(`flow/scripts/eco_hold.tcl` as landed). A clean CI run of `201bd83` passed
every stage in 21.5 minutes.

![Routed top, run top-12: the four links along the south edge, the carrier buffer pairs along the north edge](runs/top_routed.png)

| target | limit | measured | run |
|---|---|---|---|
| lane throughput (`bench_lane_gbps`) | at least 256 Gb/s | 256 | bench, `test=workload` |
| marker to carrier valid (`bench_marker_latency_cycles`) | at most 24 cycles | 20 | bench, `test=latency` |
| coverage, lines / branches | 90% each | top 99.4% / 99.1%, link 99.2% / 99.2% | sign-off of top-12 and link-08, CI |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | link draw 29 / 19, top draw 30 / 19 | sign-off of link-08, bench record |
| link sign-off | SIGNOFF PASS | PASS, 27 checks | link-08 |
| link setup / hold (sign-off, extracted, 5% derate) | met at SS, TT, FF | setup +9.0 ps (SS); hold +21.3 (SS), +13.8 (TT), +6.7 ps (FF) | link-08 |
| top setup / hold (sign-off, link as its views) | met at SS, TT, FF | setup -0.3 ps (func SS, 1 endpoint); hold -1.8 ps (FF, 1 endpoint) | top-12 |
| flat setup / hold, both levels' SPEF | met at SS and FF, every boundary | SS +3.7 / +9.2 ps; FF hold -4.1 ps on carrier outputs; boundaries +0.4 ps at worst | top-12 with link-08 (`flat-timing`) |
| insertion delay, any sink | at most 595 ps (flat, SS, 5% derate) | 440.2 ps | top-12 with link-08 (`clock-report`) |
| skew over the block | at most 100 ps (flat, SS, derate) | 118.6 ps (missed) | top-12 with link-08 (`clock-report`) |
| link clock tree | 180 to 230 ps, 30 ps spread | 203.9 to 239.1 ps, spread 35.2 (missed) | link-08 |
| top tree, link clock pins matched | within 10 ps | 2.2 ps at the tree stage, 15.8 ps routed (missed) | top-12 |
| top's own sinks against the link mean | within 15 ps | 15.3 ps at the tree stage, 0.5 ps routed (flat) | top-12 |
| link size | planned 33,000 cells | 33,467 synthesized, 39,131 placed and routed | link-08 |
| link utilization and aspect | 54% placed, near square | 53.8% placed, 128.6 by 128.6 um (58.5% routed) | link-08 (`check-targets`) |
| hold buffers | under 10% of cell area, per level and in all | link 6.5%, top 10.4% (missed), block 7.1% | top-12, link-08 (`check-targets`) |
| SLVT share | at most 28% of cells | link 25.5%, top 20.2%, block 24.6% | top-12, link-08 (`check-targets`) |
| top channels between links | at most 12 um | 10.0 um | top-12 |
| link IR drop, DRC, LVS | 1.0% of the 3% budget, clean | 0.59%, 0 judged violations, LVS pass | link-08 |
| top routing, LVS | clean | pass | top-12 |

## Status

RTL freeze: the RTL of both levels is frozen at commit `5267f6b`. The last
changes were made for reports of the routed runs: the carrier buffer's output
register moved off its clock gate for a -16.8 ps setup miss (top-09), the
commit unit's count reset became kit gates for the four-state check, and the
assertions wait for reset for the gate-level runs. From here an RTL change
needs a reason from a report, a review or a failing test.

Closed: the specification and plan, the review table with its cases, the
Murphi models, the Python reference model, the RTL of both levels (frozen),
the self-checking testbench (eleven runs), coverage and mutants in CI, the
constraints of both levels with their crossing entries, the link partition
(routed, filled, streamed and signed off as link-08), and the top routed to
GDS with every sign-off check run.

Open, with their figures and causes in `signoff/pending`:

- Block skew (118.6 ps against 100). The routed H-tree lands the east links
  15.8 ps after the west ones, the top's own sinks spread 62 ps, and link-08's
  tree spreads 35.2 ps (its SRAM branch came out late with the new synthesis).
- The top's hold buffers (10.4% of its cell area). Most sit on the 520 carrier
  outputs, which must hold about 115 ps after the clock at FF for the DFE.
  Clocking the carrier output registers later would cut them and also ease the
  `car_ready` setup path, which misses by 0.3 ps.
- `ring_clk` slew at the top's ring node (113.7 ps at TT against 60), on two
  leaf nets that the tree stage split with wire buffers across the die, and 28
  data pins over the 0.32 ns slew limit.
- Hold at FF: one scan input path in the top (-1.8 ps) and the carrier output
  ports in flat timing (-4.1 ps). The ECO stage swaps flavours only, and these
  paths have no cell left to slow.
- The top's `rtl` check (522 of 4,949 registers): the top's synthesis needs the
  link's early array mapping and renaming, which made the link's check pass.
- `make signoff` has not been run as one command from a clean checkout. Its
  stages were run one at a time, as `runs/` records, with the link's views
  and insertion taken from link-08 by the same make targets.

Weaknesses found and not yet answered: two mutants survive because their
change reaches no port of the top (the link's ring reset synchronizer stage
without reset, node 0's inverted waiting flag). The new exact-latency checks of
the bench pin the current pipeline. The held ring data is checked only
structurally by `crossings`; no assertion checks that it stays stable. A
carrier above half a sample per cycle can lose words to bank-busy marks
(review finding N3); the specification allows it and counts them, and no run
drives it. Register arrays are now mapped as the RTL is read, which takes them
out of ORFS's memory size check.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

| target | what it does |
|---|---|
| `make test` | reference model self-test, bench on the RTL at both levels, coverage at both levels, mutants, the link flow through placement with the floorplan and scan check, top synthesis, and `signoff run --early` on both levels |
| `make model` | the Murphi models of the grant and credit protocol (needs the `rumur` package, outside CI) |
| `make link-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | every level from a clean checkout to GDS (the top through its ECO stage), `signoff` on each, then the project's own checks |
| `make own-checks` | four-state and scan shift simulations, flat timing, the clock report and the targets that `signoff` does not measure, on the sign-off outputs |

Tools needed: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3. `build/` holds every generated file and is never
committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the behavioural model of `fakeram7_128x64` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/` | vectors made by the reference model with their generator, and the benches of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification (`interface.rst`), plan, units, review and model notes |
| `runs/` | the table of runs and a record of each run that decided something |
