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

The design is **not signed off**. The link has been routed once in the flow
(run link-05), and the top is placed with its clock tree built, so the timing,
clock, power and layout targets below have figures from the flow's own reports
only, each from the run named (`runs/index.rst`). No sign-off run has been made
on either level. The bench,
mutant and link placement figures were reproduced by a clean CI run of commit
`5f402d6` (29 minutes, all stages passed; the link placed to the same WNS,
TNS and utilization as run link-04). The top's figures come from run top-08,
made on the same RTL and re-timed with that commit's constraints.

| target | limit | measured | run |
|---|---|---|---|
| lane throughput (`bench_lane_gbps`) | at least 256 Gb/s | 256 | bench, `test=workload` |
| marker to carrier valid (`bench_marker_latency_cycles`) | at most 24 cycles | 20 | bench, `test=latency` |
| scheduler request to grant | 2 cycles, a new match every cycle | 2, checked by the assertions in `iqr_sched` in every bench run | bench, all runs |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | `signoff --only mutants` |
| link placed size | planned 33,000 cells (corrected from 24,000) | 32,757 cells, 5,423 um2 | link-04 |
| link utilization | 54%, near square | 53.8%, 129.1 by 129.1 um | link-04 |
| link setup at SS, placed, ideal clock | within 5% of the period | WNS +11.0 ps | link-04 |
| link after routing, flow report | setup and hold met at SS and FF | setup +2.6 ps, hold +20.2 ps (SS) and +5.1 ps (FF), 0 route violations | link-05 |
| link clock tree | 180 to 230 ps, 30 ps spread | 178.5 to 207.7 ps, 29.2 ps spread | link-05 |
| top setup at SS, placed, ideal clock | within 5% of the period | WNS -6.7 ps, TNS -6.7 ps (re-timed with the functional scan budget) | top-08 |
| top channels between links | at most 12 um | 10.0 um | top-08 |
| SLVT share | at most 28% of cells | link 25.0%, top 24.2% | link-04, top-05 |
| top clock tree, link clock pins matched | within 10 ps | 2.4 ps (231.8 to 234.3 ps) | top-08, tree stage |
| insertion delay, any sink | at most 595 ps (flat, SS, 5% derate) | not measured on a routed design; top's own sinks 431 to 486 ps nominal at the tree stage | top-08 |
| skew over the block | at most 100 ps (flat, SS, derate) | not measured | |
| hold buffers | under 10% of cell area | link 6.3% (link-05); top 10.5% in run top-07, not yet measured after the fix of the DFE offset | link-05, top-07 |
| static IR drop | 3% per rail (1.0% link, 2.0% top) | not run | |
| DRC, LVS, antennas | clean | not routed | |

The top's placement was first timed with the tester's 500 ps on the scan
outputs at the functional period too, which gave -129.6 ps on `scan_out[*]`.
Scan outputs carry no data in the functional mode, so that mode now gives them
100 ps outside the block and keeps 500 ps for shifting. Re-timed so, the worst
path is `car_ready` into a carrier buffer's pop register (-6.7 ps).

## Status

Closed: the specification and plan, the review table with its cases, the
Murphi models of the grant and credit protocol, the Python reference model and
its vector case, the RTL of both levels, the self-checking testbench (eleven
runs, all passing), mutants in CI, the constraints of both levels, and both
levels placed on floorplans designed from the data flow.

Open, with the figures above and the items in `signoff/pending`:

- Clock trees. The link's tree now spreads 29.2 ps, but its earliest sinks sit
  1.5 ps under the 180 ps floor (`runs/link_route_01.rst`); the top's
  hand-built tree meets its link-pin match but its own sinks still spread 54 ps.
- The top was routed once (run top-09, `runs/top_route_01.rst`) against the
  placed link's views, missing setup by 16.8 ps and hold by 14.4 ps at FF; its
  scripts are not landed yet. Sign-off runs of both levels, flat timing
  across both levels, the clock report, IR drop and the hand-off views.
- The four-state simulation fails on the link netlist, where the commit
  counters' reset folds into logic that a four-state simulator cannot resolve.
- Coverage in CI and RTL freeze.

Weaknesses found and not yet answered by a test: three mutants survive in the
"all" draw (a commit unit's direct-push bank select, the scheduler ignoring one
bank's busy mark, and one link's queue-space term near full) and three in the
control draw. A carrier above half a sample per cycle can lose words to
bank-busy marks (review finding N3); the specification allows it and counts
them, and no run drives it.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

| target | what it does |
|---|---|
| `make test` | reference model self-test, bench on the RTL at both levels, mutants, the link flow through placement with the floorplan and scan check, top synthesis, and `signoff run --early` on both levels |
| `make model` | the Murphi models of the grant and credit protocol (needs the `rumur` package, outside CI) |
| `make link-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | every level from a clean checkout to GDS, `signoff` on each, then the project's own checks |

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
