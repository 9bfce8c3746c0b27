# Weft-IQR

IQR is the multi-carrier IQ deinterleaver and carrier router of a 5G handset
modem's RF interface, in ASAP7 at 1.0 GHz. It takes sixteen 16-bit lanes from
the PHY, aligns, descrambles and checks them in four hardened link partitions
(`iqr_link`, instances `u_link0` to `u_link3`), and the top (`iqr_top`) routes
up to eight component carriers by credit to eight 64-bit sample streams for the
front-end DSP. A byte-wide register ring on its own clock loads slot maps,
credit limits and link settings.

<img src="runs/top_routed.png" width="640" alt="Routed top, run top-15: the four links along the south edge, the carrier buffer pairs along the north edge">

## Targets and results

**The signed-off design is still release 1.0.** Its run of record, one `make
signoff` from a clean checkout of commit `778181f` (`runs/signoff_01.rst`),
built link-10 and top-15 and gave SIGNOFF PASS at both levels, with the two
steps done by hand that the record gives; the top was signed off at commit
`ce45984`. The RTL has changed since (Status, below). For the current RTL,
the link is signed off (link-13, SIGNOFF PASS), and the top is routed and
signed off except for one check in each of two runs (`runs/signoff_05.rst`):
top-24 gave **SIGNOFF FAIL on `clocks` alone**, two clock pins of the core
reset synchronizer at 99.9 ps of slew at TT against 60; top-25, with a
repeater for those pins (`f0d466b`), passed `clocks` and gave **SIGNOFF FAIL
on `slack` alone**, -6.3 ps of setup at SS from `car_ready[7]` into carrier
buffer 7's output registers. So **the top of the current RTL is not signed
off** and the hand-off is not rebuilt from it.

Top-24 is the clean checkout's build of `runs/signoff_04.rst` carried on:
fast-forwarded to `6acdff5`, the top's build emptied, `make signoff` again
(link-13 signed off again, the top from synthesis), then its ECO stage run
again at `50d3160` and `c272448`, the last step of which was done by hand
(`runs/signoff_05.rst`). It is not one uninterrupted `make signoff`.

| target | limit | release 1.0 (link-10, top-15) | current RTL (link-13, top-24; top-25 where named) |
|---|---|---|---|
| lane throughput (`bench_lane_gbps`) | at least 256 Gb/s | 256 (`test=workload`) | 256 (both sign-offs) |
| marker to carrier valid (`bench_marker_latency_cycles`) | at most 24 cycles | 20 (`test=latency`) | 20 (both sign-offs) |
| coverage, lines / branches | 90% each | link 99.2% / 99.2%, top 99.4% / 99.1% | link 99.25% / 99.25% (link-13); top: pass in top-24's sign-off; 99.40% / 98.70% (`--only coverage`, RTL and bench of `ec8942e`, development) |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | link 96.7% / 95%, top 100% / 95% | link 96.7% / 95% (link-13); top: pass in top-24's sign-off; 96.7% / 95% (`--only mutants`, `ec8942e`, development) |
| sign-off | SIGNOFF PASS | link PASS (28 checks), top PASS (29 checks); `--release`: link PASS (29), top PASS (30) | link PASS (28 checks); top-24 FAIL: 28 passed, `clocks` failed; top-25 FAIL: 28 passed, `slack` failed |
| link setup / hold | met at SS, TT, FF | setup +8.3 ps (SS); hold +23.7 / +12.9 / +4.3 ps | setup +8.9 ps (SS); hold +26.1 (SS), +14.5 (TT), +6.6 ps (FF) |
| top setup / hold (link as its views) | met at SS, TT, FF | setup +3.7 ps (SS); hold +19.9 / +10.2 / +3.3 ps | top-24: setup +0.9 ps (SS), hold +17.8 / +9.5 / +2.2 ps; top-25: setup -6.3 ps (SS, missed), hold +14.9 / +8.5 / +2.4 ps |
| clock slew at the top's sinks | at most 60 ps (sign-off's `clocks`) | met | top-24: 99.9 ps at two pins at TT (missed); top-25: 48.2 ps (met) |
| flat setup / hold, both levels' SPEF | met at SS and FF, both modes | setup +3.7 ps; hold -1.5 ps (FF) on `lane_data` into `u_link1` | setup +0.9 ps; hold +2.8 ps (FF, `lane_data` into `u_link1`) (top-24, `runs/flat_timing_excerpt_top24.txt`) |
| insertion delay, any sink | at most 595 ps (flat, SS, 5% derate) | 453.9 ps | 433.5 ps (top-24, `runs/clock_report_top24.txt`) |
| skew over the block | at most 100 ps (flat, SS, derate) | 101.8 ps (missed) | 94.5 ps (top-24, met) |
| link clock tree, own sinks | 180 to 230 ps, spread 20 ps (plan) | 206.7 to 228.9 ps, spread 22.2 (missed) | 213.7 to 235.3 ps, spread 21.6 (missed, `signoff/pending`) |
| hold buffers | under 10% of cell area, per level and in all | link 6.42%, top 6.18%, all 6.38% | link 6.64%, top 5.41%, all 6.43% (top-24) |
| SLVT share | at most 28% of cells | link 25.19%, top 21.99%, all 24.67% | link 24.19%, top 23.86%, all 24.13% (top-24) |
| link outline | 16,150 to 16,850 um2, 54% placed | 16,536 um2, 128.6 by 128.6 um | 16,558.5 um2, 128.68 by 128.68 um, 53.83% placed |
| top outline, channels | at most 114,500 um2, channels at most 12 um | 112,998 um2, 10.0 um | 113,076 um2, 10.04 um |
| IR drop | link 1.0%, top 2.0% | link 0.56%, top 1.71% | link 0.60%, top 1.71% (top-24) |
| DRC, LVS, routing | clean | both levels clean | both levels clean (top-24) |
| scan shift, four-state | every chain shifts, no unknown control output | pass on both final netlists | not run on top-24 |

<img src="runs/top24_routed.png" width="640" alt="Routed top, run top-24: the four links along the south edge, the carrier buffer pairs along the north edge">

## Status

RTL freeze was at commit `5267f6b`. Changes since, each with the bench's
report line on the RTL before it:

- `c9d578c`: the carrier buffer's head word is a kept net, for top-16's setup
  path on `car_ready` (`runs/top_route_05.rst`).
- `ae342a2`: the slot map holds the frame's page from position 0, so a
  `ring_rst_n` in mid frame no longer looks the frame's last rows up in page
  0 (`carrier 5: unexpected word e85a6b026b9c785f (word 1)`, the test
  `ring_reset_page`).
- `ae342a2`: a carrier's half word is dropped and counted in `DROPS` at the
  end of a frame that gives the carrier no slot (`link 0 DROPS after its half
  word of carrier 3 ... reads 0000000000000000, expected 0000000000000001`,
  the test `move_half_word`).
- `ae342a2`, `f0273ab`, `edda18b`: the scheduler keeps each carrier's report
  order over the links as runs and grants only the oldest run's link, so a
  carrier moved under back-pressure, and moved back, keeps its order (`carrier
  3 word 5338: cb59b13ae164d0f0 was sent 681 words before the word delivered
  ahead of it`, the tests `move_backpressure` and `move_back`). Step 1 of the
  move waits only for `PAGE`.

The bench has the new tests in its twelve runs at both levels, and the Murphi
models check the report order, the move and the move back
(`doc/protocol_model.rst`). The link clock check holds the plan's 20 ps of
spread, and `make signoff` now fails at its end when the link misses it
unless `signoff/pending` lists the miss.

Flow changes for the current RTL's top, each judged on a run:

- `6acdff5`: one global route over every net, without the clock-first hook,
  and the H-tree rows to the link pins single spaced: no overflow (top-23
  probe, `runs/top_route_06.rst`; top-24).
- `50d3160`: the ECO clock session takes back a padding swap that makes the
  top's latest sink later (estimated block skew 111.5 -> 94.5 ps; top-24's
  flat clock report 94.5 ps).
- `c272448`: an ECO route session that ends with routing violations keeps the
  swap session's database, as two DRT-1231 stops already did.
- `f0d466b`: registers more than 80 um from their clock buffer get a repeater
  halfway (top-24's two slew misses); top-25's sign-off passed `clocks`, but
  the two registers behind the repeater became the top's latest sinks
  (441.3 ps against 434.4 ps next), which raised the ECO clock session's skew
  estimate to 103.9 ps and kept the output stages' delay buffers out.

Open:

- The top of the current RTL has no sign-off: top-24 misses clock slew at two
  pins, top-25 setup by 6.3 ps at SS on `car_ready[7]` (10 endpoints of
  carrier buffer 7). The own checks' four-state and scan shift runs were not
  run on either, top-25's own checks not at all, and the hand-off is not
  rebuilt; `make handoff` on top-24's outputs, as a trial, wrote every view in
  31 minutes.
- The ECO route session cannot finish on this top: on top-24 it ended with
  422 Metal Spacing markers (clock nets against the rails on M1 and M2, from
  its first iteration on, where the base route of the same wires had none),
  and top-25's went the same way. Its result would be the setup margin that
  top-25 lacks. The failed database's wires at the clock pins lack the
  base route's `TAPER`, so the clock rule's double spacing applies there; why
  is not found. The session keeps the swap session's database meanwhile.
- Next: the ECO route session leaves the base route's pin access points in
  place after its edits; with `pin_access` run first, a probe's router read
  11,473 markers in its first iteration, as a fresh route does, against 571
  without it, and ended with none, setup +1.61 ps at SS on its own timing
  (`runs/signoff_05.rst`); the session now runs `pin_access` first, not yet
  in a signed-off run. Feed far-sink repeaters at the leaf's
  depth, or let the ECO clock session speed them up, so that they do not set
  the top's latest sink; then one clean `make signoff`, the own checks and the
  hand-off.
- The link's own clock tree misses the plan's budget (`signoff/pending`):
  213.7 to 235.3 ps with 21.6 ps of spread in link-13, against 180 to 230 ps
  and 20 ps (link-10 spread 22.2 ps).
- The hand-off of record is still release 1.0's, whose timing models were
  written before the derate shift that the integration notes describe
  (`runs/view_derate_01.rst`); the current scripts write the shifted models,
  and the hand-off is to be built again from the next signed-off top.

Weaknesses: the report order keeps four runs a carrier, and a fifth (four
moves while the carrier's oldest word waits) gives up the order until no link
holds its words. The Murphi models have two links and, for the move back, one
bank and one word of credit; the pipeline model does not check the move back.
Two top mutants survive with no port effect (M2, M3 in the review table), and
two link mutants (M1, M4). The exact-latency checks of the bench pin the
current pipeline. Register arrays are mapped as the RTL is read, which takes
them out of ORFS's memory size check. The top's insertion target takes 7 ps off
the link's measured insertion, a figure drawn from one run (top-12), and the
ECO's clock session adds 1 ps to the link's latest sink, from link-10 alone.
The ECO's route session reroutes every tile of the level even for a few new
cells (43 minutes on top-24), and can stop on DRT-1231 on untouched pins or
end with violations, after which it keeps the swap session's database; the
setup margin that it would add is then missing (top-24's sign-off: +0.9 ps
at SS). The padding balances the groups at SS only, and the
flow repairs slew at SS, so a net just under the limit there can break it at
FF (top-18). The repeater rule for far clock sinks is a distance, 80 um, set
between top-24's failing sinks (95 um) and its farthest passing ones (74 um).
The project's own target check reads no clock slew limit from the SDC, so
only sign-off's `clocks` check catches clock slew. The bench's twelve runs take 30 to 45 s together depending on the
machine's load, around the sign-off command's 40 s guidance.

## Release 1.0

Release 1.0 is the commit tagged `v1.0` (a local tag on the landing of this
section; its hash is in the closing note of the landing). Its
design is the RTL frozen at `5267f6b`, built by `make signoff` from commit
`778181f` with the two steps noted above, and signed off as link-10 and
top-15: SIGNOFF PASS at both levels, and `signoff run --release`: SIGNOFF PASS at
both levels. The hand-off is `build/handoff` as
`make handoff` writes it (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF
per corner and a resolved SDC per mode and corner for each level, with a
manifest); `doc/integration.rst` is the chip lead's guide to it. The block
misses two of the project's own targets (clock skew by 1.8 ps, flat FF hold on
two link lane inputs by up to 1.5 ps), which the integration notes state with
what the chip must allow for them.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

| target | what it does |
|---|---|
| `make test` | reference model self-test, bench on the RTL at both levels, the held ring data assertion (`ring-hold`), coverage at both levels, mutants, the link flow through placement with the floorplan and scan check, top synthesis, and `signoff run --early` on both levels |
| `make model` | the Murphi models of the grant and credit protocol (needs the `rumur` package, outside CI) |
| `make link-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | every level from a clean checkout to GDS, each through its ECO stage, `signoff` on each (recording its figures in `runs/signoff.csv`), then the project's own checks; it fails at its end when the link's clock tree misses its budget and `signoff/pending` does not list the miss |
| `make top-grt`, `make top-grt-report` | the top through global route, and its clock latencies, timing and clock slews judged there |
| `make handoff` | each level's views and a manifest in `build/handoff` from the final databases and sign-off runs |
| `make own-checks` | four-state and scan shift simulations, flat timing, the clock report and the targets that `signoff` does not measure, on the sign-off outputs |

The ECO scripts (`flow/scripts/eco_clock.tcl`, `eco_hold.tcl`, `eco_route.tcl`)
are stages of `make signoff` at both levels; no ECO script or patch is kept
outside the build.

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
| `doc/` | specification (`interface.rst`), plan, units, review, model notes and chip integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
