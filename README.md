# Weft-IQR

IQR is the multi-carrier IQ deinterleaver and carrier router of a 5G handset
modem's RF interface, in ASAP7 at 1.0 GHz. It takes sixteen 16-bit lanes from
the PHY, aligns, descrambles and checks them in four hardened link partitions
(`iqr_link`, instances `u_link0` to `u_link3`), and the top (`iqr_top`) routes
up to eight component carriers by credit to eight 64-bit sample streams for the
front-end DSP. A byte-wide register ring on its own clock loads slot maps,
credit limits and link settings.

![Routed top, run top-14: the four links along the south edge, the carrier buffer pairs along the north edge](runs/top_routed.png)

## Targets and results

The design is **not signed off**. Figures come from runs link-09 and top-14
(`runs/index.rst`). Link-09 was built by the flow of commit `23e1c1c` and
top-14 by that of `ead49ad`; their swap ECOs ran the ECO script as landed in
`97f5e0c`, and both were signed off with the configuration of that commit
pointed at their build folders. `make signoff`
has not yet been run as one command from a clean checkout.

Link-09 gives SIGNOFF FAIL on one check, electrical: one 64-load enable net
is 8% over the slew limit at FF (0.3449 ns against 0.32). Every other check of
`signoff run signoff/iqr_link.toml` passes (27 in all), among them setup,
hold, DRC, LVS, IR, gate-level simulation, equivalence and the rtl check. Its
predecessor link-08 passed every check and is kept in `runs/` as the last
signed-off link. Top-14, built against link-09's views, fails on setup by
6.1 ps on five `car_ready` paths, on DRC (48 width markers on the clock
trunk, whose non-default rule doubled the width on M6 and M7 once the trunk
moved there), and on `levels` because the link's run is not PASS; electrical, clocks, rtl, hold, routing, LVS, IR and gate-level
simulation now pass. The block skew is 102.4 ps against 100. The remaining
items, with figure and cause, are in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| lane throughput (`bench_lane_gbps`) | at least 256 Gb/s | 256 | sign-off of link-09 and top-14, `test=workload` |
| marker to carrier valid (`bench_marker_latency_cycles`) | at most 24 cycles | 20 | same, `test=latency` |
| coverage, lines / branches | 90% each | link 99.2% / 99.2% | sign-off of link-09 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | link 96.7% / 95% | sign-off of link-09 |
| link sign-off | SIGNOFF PASS | FAIL on electrical only (slew 0.3449 ns at FF, limit 0.32) | link-09 |
| link setup / hold | met at SS, TT, FF | setup +8.5 ps (SS); hold +18.8 (SS), +11.1 (TT), +4.3 ps (FF) | link-09 |
| top setup / hold (link as its views) | met at SS, TT, FF | setup -6.1 ps (func SS, 5 endpoints, `car_ready`); hold met | top-14 |
| flat setup / hold, both levels' SPEF | met at SS and FF | setup -8.6 ps (func SS) and hold -9.4 ps (FF), both on carrier ports; every link boundary met (worst +9.5 ps, scan into `u_link1` at FF) | top-14 with link-09 (`flat-timing`) |
| insertion delay, any sink | at most 595 ps (flat, SS, 5% derate) | 446.1 ps | top-14 with link-09 (`clock-report`) |
| skew over the block | at most 100 ps (flat, SS, derate) | 102.4 ps (missed; 118.6 in top-12) | top-14 with link-09 (`clock-report`) |
| link clock tree, own sinks | 180 to 230 ps, spread 20 ps (plan) | 203.7 to 224.1 ps, spread 20.3 (35.2 in link-08) | link-09 |
| link clock pins matched | within 5 ps (plan) | 4.5 ps routed (15.8 in top-12) | top-14 (`clock-report`) |
| top's own sinks against the link mean | within 5 ps (plan) | 2.6 ps apart (flat, nominal) | top-14 (`clock-report`) |
| hold buffers | under 10% of cell area, per level and in all | link 6.42%, top 5.94% (10.43% in top-12), all 6.35% | `check-targets` |
| SLVT share | at most 28% of cells | link 25.15%, top 21.77%, all 24.60% | `check-targets` |
| link outline | 16,150 to 16,850 um2, 54% placed | 16,536 um2, 53.8% placed, 128.6 by 128.6 um | link-09 |
| top outline, channels | at most 114,500 um2, channels at most 12 um | 112,998 um2, 10.0 um | top-14 |
| link IR drop, DRC, LVS | 1.0% budget, clean | 0.55%, 0 judged violations, pass | link-09 |
| top IR, LVS, routing | 2.0% budget, clean | IR 1.08%, LVS and routing pass; DRC 48 markers (M6.W.3, M7.W.3) on the clock trunk | top-14 |

## Status

RTL freeze: the RTL of both levels is frozen at commit `5267f6b` and was not
changed since.

Closed since the last landing: the link's tree spread (35.2 to 20.3 ps), the
H-tree's match of the link pins (15.8 to 4.5 ps), the top's hold-buffer share
(10.43% to 5.94%, with the kit's hold cells sized down after repair), the
`ring_clk` slew at the ring node, the 28 slew pins and the unbuffered scan
input, and the top's `rtl` check. The DFE's hold offset is fixed per corner
in the constraints and the plan. The held ring data has an assertion
(`make ring-hold`, in CI), and review finding N3 is driven by `test=drops`.

Open, with figures and causes in `signoff/pending`:

- The link's slew on one enable net at FF (8% over). The ECO's route session,
  which can add the buffer, was stopped for time on the link after two
  router passes (`runs/eco_01.rst`); on a copy of top-12 it needed six.
- Top setup, -6.1 ps on five `car_ready` paths into the carrier output
  registers. The route session, which resizes, was killed for memory on
  top-14 and not rerun.
- Top DRC: the clock trunk's double width on M6 and M7 breaks M6.W.3 and
  M7.W.3. The rule is spacing only from this landing on; no run has used it.
- Flat timing: carrier ports miss FF hold by 9.4 ps and SS setup by 8.6 ps,
  where the level meets hold; the two analyses take the port budgets from
  different reference registers.
- Block skew, 102.4 ps: the carrier output registers land up to 19 ps after
  the top's mean, and the top's column registers on non-leaf nets are the
  earliest sinks.
- `make signoff` has not been run as one command from a clean checkout. This
  session's runs were made stage by stage in `build/flow09` and `build/top14`
  with the make targets of the commit named above, and signed off with the
  configuration pointed at those folders.
- The hand-off (`make handoff`) and `doc/integration.rst` still describe
  link-08 and top-12; they have not been rebuilt from link-09 and top-14.

Weaknesses: two mutants survive because their change reaches no port of the
top (the review table gives the reason for each). The exact-latency checks of
the bench pin the current pipeline. Register arrays are mapped as the RTL is
read, which takes them out of ORFS's memory size check. The top's insertion
target takes 7 ps off the link's measured insertion, a figure drawn from one
run (top-12).

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

| target | what it does |
|---|---|
| `make test` | reference model self-test, bench on the RTL at both levels, the held ring data assertion (`ring-hold`), coverage at both levels, mutants, the link flow through placement with the floorplan and scan check, top synthesis, and `signoff run --early` on both levels |
| `make model` | the Murphi models of the grant and credit protocol (needs the `rumur` package, outside CI) |
| `make link-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | every level from a clean checkout to GDS, each through its ECO stage, `signoff` on each, then the project's own checks |
| `make top-grt`, `make top-grt-report` | the top through global route, and its clock latencies, timing and clock slews judged there |
| `make handoff` | each level's views and a manifest in `build/handoff` from the final databases and sign-off runs |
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
