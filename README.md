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
`ce45984`. The RTL has changed since (Status, below). A clean `make signoff`
of the current RTL, commit `0d88944` (`runs/signoff_04.rst`), signed off the
link (link-13, SIGNOFF PASS) and stopped in the top's global route (top-19),
so **the top of the current RTL is not signed off**, and the table's right
column has no top sign-off figures.

| target | limit | release 1.0 (link-10, top-15) | current RTL (link-13, top-19) |
|---|---|---|---|
| lane throughput (`bench_lane_gbps`) | at least 256 Gb/s | 256 (`test=workload`) | 256 (link-13's sign-off) |
| marker to carrier valid (`bench_marker_latency_cycles`) | at most 24 cycles | 20 (`test=latency`) | 20 (link-13's sign-off) |
| coverage, lines / branches | 90% each | link 99.2% / 99.2%, top 99.4% / 99.1% | link 99.25% / 99.25% (link-13); top 99.40% / 98.70% (`--only coverage`, RTL and bench of `ec8942e`, development) |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | link 96.7% / 95%, top 100% / 95% | link 96.7% / 95% (link-13, full bench list); top 96.7% / 95% (`--only mutants`, RTL and bench of `ec8942e`, development) |
| sign-off | SIGNOFF PASS | link PASS (28 checks), top PASS (29 checks); `--release`: link PASS (29), top PASS (30) | link PASS (28 checks; 29 with the full bench list); top not reached |
| link setup / hold | met at SS, TT, FF | setup +8.3 ps (SS); hold +23.7 / +12.9 / +4.3 ps | setup +8.9 ps (SS); hold +26.1 (SS), +14.5 (TT), +6.6 ps (FF) |
| top setup / hold (link as its views) | met at SS, TT, FF | setup +3.7 ps (SS); hold +19.9 / +10.2 / +3.3 ps | not reached (after the tree: setup -31.9 ps, hold -8.2 ps) |
| flat setup / hold, both levels' SPEF | met at SS and FF, both modes | setup +3.7 ps; hold -1.5 ps (FF) on `lane_data` into `u_link1` | not run |
| insertion delay, any sink | at most 595 ps (flat, SS, 5% derate) | 453.9 ps | not run |
| skew over the block | at most 100 ps (flat, SS, derate) | 101.8 ps (missed) | not run |
| link clock tree, own sinks | 180 to 230 ps, spread 20 ps (plan) | 206.7 to 228.9 ps, spread 22.2 (missed) | 213.7 to 235.3 ps, spread 21.6 (missed, `signoff/pending`) |
| hold buffers | under 10% of cell area, per level and in all | link 6.42%, top 6.18%, all 6.38% | link 6.6% (flow's figure); top not reached |
| SLVT share | at most 28% of cells | link 25.19%, top 21.99%, all 24.67% | link 24.2% (flow's figure); top not reached |
| link outline | 16,150 to 16,850 um2, 54% placed | 16,536 um2, 128.6 by 128.6 um | 16,558.5 um2, 128.68 by 128.68 um |
| top outline, channels | at most 114,500 um2, channels at most 12 um | 112,998 um2, 10.0 um | 113,076 um2, 10.04 um (floorplan) |
| IR drop | link 1.0%, top 2.0% | link 0.56%, top 1.71% | link 0.60%; top not reached |
| DRC, LVS, routing | clean | both levels clean | link clean; top not reached |
| scan shift, four-state | every chain shifts, no unknown control output | pass on both final netlists | not run |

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

Open:

- Top-19's global route did not converge (`runs/signoff_04.rst`), and the
  run was stopped there. The double-spaced clock nets no longer fit near the
  links' north edge, which link-13, 0.08 um taller than link-10, puts at
  135.16 um: 336 overflows after three iterations on its tree-stage database,
  none with the links 0.08 or 0.27 um lower or without the H-tree rows'
  double spacing. A link row one row lower (top-20) overflowed the lane
  buffers' south strip, the band's M6 straps 0.108 um higher (top-21) made the
  clock routes worse, and with the H-tree rows single spaced (top-22) the
  clock nets routed cleanly but the global route hook's incremental route of
  the signals still did not end; all three are taken back. Until a fix holds, the top of
  the current RTL has no routed database, no sign-off, no flat timing or
  clock report, and the hand-off is not rebuilt from it.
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
cells, and can stop on DRT-1231 on untouched pins, after which it keeps the
swap session's database. The padding balances the groups at SS only, and the
flow repairs slew at SS, so a net just under the limit there can break it at
FF (top-18). The bench's twelve runs take 30 to 45 s together depending on the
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
