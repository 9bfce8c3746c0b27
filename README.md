# Weft-IQR

IQR is the multi-carrier IQ deinterleaver and carrier router of a 5G handset
modem's RF interface, in ASAP7 at 1.0 GHz. It takes sixteen 16-bit lanes from
the PHY, aligns, descrambles and checks them in four hardened link partitions
(`iqr_link`, instances `u_link0` to `u_link3`), and the top (`iqr_top`) routes
up to eight component carriers by credit to eight 64-bit sample streams for the
front-end DSP. A byte-wide register ring on its own clock loads slot maps,
credit limits and link settings.

![Placed top: the four links along the south edge, the carrier buffer pairs along the north edge](runs/top_placed.png)

The top as placed in run top-08 (549 by 207 um): the four links in a row with
10 um channels and the eight carrier buffers as mirrored pairs above them.

## Targets and results

The design is **not signed off**. The link partition is: run link-08 gives
SIGNOFF PASS with every check of `signoff run signoff/iqr_link.toml` (27
passed, 7 not applicable), and the project's four-state and scan shift
simulations pass on its final netlist. The top is being rebuilt against that
link (run top-12): the earlier top runs were built for a link outline of
129.1 um, and link-08's new synthesis gave 128.6 um, so top-11's routing no
longer meets the link's pins. The top's figures below come from top-11 with
link-06's views and are not sign-off figures.

Figures name their run (`runs/index.rst`). Link-08 and its sign-off were made
from commit `201bd83`, top-11 from `2a1b10f` (the RTL has changed since only in
assertions and in the link's commit unit). The bench, coverage, mutant and link
placement figures are reproduced by CI.

| target | limit | measured | run |
|---|---|---|---|
| lane throughput (`bench_lane_gbps`) | at least 256 Gb/s | 256 | bench, `test=workload` |
| marker to carrier valid (`bench_marker_latency_cycles`) | at most 24 cycles | 20 | bench, `test=latency` |
| coverage, lines / branches | 90% each | top 99.4% / 99.1%, link 99.2% / 99.2% | CI, sign-off of link-08 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | link draw 29 / 19, top draw 30 / 19 | sign-off of link-08, bench record |
| link sign-off | SIGNOFF PASS | PASS, 27 checks | link-08 |
| link setup / hold (sign-off, extracted, 5% derate) | met at SS, TT, FF | setup +9.0 ps (SS); hold +21.3 (SS), +13.8 (TT), +6.7 ps (FF) | link-08 |
| link size | planned 33,000 cells | 33,467 synthesized, 39,131 placed and routed | link-08 |
| link utilization and aspect | 54% placed, near square | 128.6 by 128.6 um; 58.5% after routing | link-08 |
| link clock tree | 180 to 230 ps, 30 ps spread | 203.9 to 239.1 ps, spread 35.2 (missed, see open items) | link-08 |
| link hold buffers, SLVT | under 10%, at most 28% | 6.4%, 25.5% | link-08 |
| link IR drop, DRC, LVS | 1.0% of the 3% budget, clean | 0.59%, 0 judged violations, LVS pass | link-08 |
| top setup / hold, flow report, func | met at SS and FF | setup -2.1 ps (SS); hold -4.6 (SS), -9.4 ps (FF), after the ECO | top-11 with link-08 views |
| top clock tree, link clock pins matched | within 10 ps | 1.8 ps (232.7 to 234.5 ps) | top-11, tree stage |
| top's own sinks against the link mean | within 15 ps | registers 437.3 ps, SRAMs 452.4 ps mean, against 440.2 | top-11, tree stage |
| insertion delay, any sink | at most 595 ps (flat, SS, 5% derate) | 451.9 ps | top-09 with link-06 (`clock-report`) |
| skew over the block | at most 100 ps (flat, SS, derate) | 128.3 ps (missed) | top-09 with link-06 (`clock-report`) |
| top hold buffers | under 10% of cell area | 10.3% (missed) | top-11 (`check-targets`) |
| top channels between links | at most 12 um | 10.0 um | top-11 |
| SLVT share | at most 28% of cells | link 25.5%, top 20.0%, block 23.2% | link-08, top-11 |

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
constraints of both levels with their crossing entries, and the link
partition: routed, filled, streamed and signed off (link-08).

Open, with the items in `signoff/pending`:

- The top. Run top-12 rebuilds it from synthesis against link-08's views and
  measured insertion (220.0 ps), then the ECO stage and `signoff run
  signoff/iqr_top.toml`. Top-11 left setup at -2.1 ps on `car_ready` into the
  carrier output registers and hold at -4.6 ps (SS) and -9.4 ps (FF) on two
  input ports, which threshold voltage swaps cannot reach.
- Flat timing and the clock report on the final data of both levels; the last
  figures (top-09 with link-06) miss skew (128.3 ps) and FF hold (-14.4 ps).
- Link-08's tree misses the plan's link budget (203.9 to 239.1 ps, spread
  35.2 ps against 180 to 230 and 30), though the link passes sign-off's own
  clock checks; its SRAM clock branch landed late with the new synthesis.
- The top's hold buffers take 10.3% of its cell area (limit 10%), mostly on the
  520 carrier outputs, which must hold 115 ps after the clock at FF for the DFE.
  Clocking the carrier output registers later would cut them and also ease the
  `car_ready` setup path.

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
