# Weft-IQR

IQR is the multi-carrier IQ deinterleaver and carrier router of a 5G handset
modem's RF interface, in ASAP7 at 1.0 GHz. It takes sixteen 16-bit lanes from
the PHY, aligns, descrambles and checks them in four hardened link partitions
(`iqr_link`, instances `u_link0` to `u_link3`), and the top (`iqr_top`) routes
up to eight component carriers by credit to eight 64-bit sample streams for the
front-end DSP. A byte-wide register ring on its own clock loads slot maps,
credit limits and link settings.

<img src="runs/top32_routed.png" width="640" alt="Routed top, run top-32: the four links along the south edge, the carrier buffer pairs along the north edge">

## Targets and results

**The current RTL is signed off.** One `make signoff` from a fresh clone
with an empty `build/`, at commit `88c065f` (`runs/signoff_08.rst`), built
link-16 and top-32. Both give **SIGNOFF PASS** (28 and 29 checks), and
`signoff run --release` gives SIGNOFF PASS at both levels (29 and 30
checks). The project's own checks passed on the same outputs. One item of
the implementation plan is missed and listed in `signoff/pending`: the
link's own clock tree spreads over 21.6 ps against 20. The hand-off in
`build/handoff` was rebuilt from link-16 and top-32
(`runs/handoff_manifest.txt`). Every figure in the current column comes
from that run. Commits after `88c065f` change documents and the bench only
(the test `purge_turn_middle`), and are not in that run.

| target | limit | release 1.0 (link-10, top-15) | current (link-16, top-32, `88c065f`) |
|---|---|---|---|
| lane throughput (`bench_lane_gbps`) | at least 256 Gb/s | 256 | 256 (both levels) |
| marker to carrier valid (`bench_marker_latency_cycles`) | at most 24 cycles | 20 | 20 (both levels) |
| coverage, lines / branches | 90% each | link 99.2% / 99.2%, top 99.4% / 99.1% | link 99.25% / 99.25%, top 99.53% / 99.02% |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | link 96.7% / 95%, top 100% / 95% | link 96.7% / 95%, top 96.7% / 90% (95% with `purge_turn_middle`, a mutants run at `20256bc`) |
| sign-off | SIGNOFF PASS | PASS at both levels, `--release` too | PASS at both levels (28 and 29 checks), `--release` PASS (29 and 30) |
| link setup / hold | met at SS, TT, FF | setup +8.3 ps (SS); hold +23.7 / +12.9 / +4.3 ps | setup +8.9 ps (SS); hold +26.1 (SS), +14.5 (TT), +6.6 ps (FF) |
| top setup / hold (link as its views) | met at SS, TT, FF | setup +3.7 ps (SS); hold +19.9 / +10.2 / +3.3 ps | setup +9.0 ps (SS, `car_ready[1]`); hold +15.0 (SS), +9.4 (TT), +2.7 ps (FF) |
| clock slew at the top's sinks | at most 60 ps (sign-off's `clocks`) | met | 48.5 ps at TT (met) |
| flat setup / hold, both levels' SPEF | met at SS and FF, both modes | setup +3.7 ps; hold -1.5 ps (FF) on `lane_data` into `u_link1` | setup +9.0 ps (SS); hold +15.0 ps (SS), +2.7 ps (FF); met in func and shift at SS and FF (`runs/flat_timing_excerpt_top32.txt`) |
| insertion delay, any sink | at most 595 ps (flat, SS, 5% derate) | 453.9 ps | 445.0 ps (`runs/clock_report_top32.txt`) |
| skew over the block | at most 100 ps (flat, SS, derate) | 101.8 ps (missed) | 94.5 ps (met) |
| link clock tree, own sinks | 180 to 230 ps, spread 20 ps (plan) | 206.7 to 228.9 ps, spread 22.2 (missed) | 213.7 to 235.3 ps, spread 21.6 (missed, `signoff/pending`) |
| hold buffers | under 10% of cell area, per level and in all | link 6.42%, top 6.18%, all 6.38% | link 6.64%, top 5.34%, all 6.41% |
| SLVT share | at most 28% of cells | link 25.19%, top 21.99%, all 24.67% | link 24.19%, top 20.17%, all 23.40% |
| link outline | 16,150 to 16,850 um2, 54% placed | 16,536 um2, 128.6 by 128.6 um | 16,558.5 um2, 128.68 by 128.68 um, 53.83% placed |
| top outline, channels | at most 114,500 um2, channels at most 12 um | 112,998 um2, 10.0 um | 113,076 um2, 10.04 um |
| IR drop | link 1.0%, top 2.0% | link 0.56%, top 1.71% | link 0.60%, top 1.71% |
| DRC, LVS, routing | clean | both levels clean | both levels clean |
| scan shift, four-state | every chain shifts, no unknown control output | pass on both final netlists | scan shift pass at both levels; four-state pass on the RTL and the final netlist of both levels (top netlist 44,729 `clk` cycles, 0 unknown) |

Top-32: 39,081 placed cells, 5,353.2 um2 of cells, 169.2 mW. Link-16 is
link-13's database again (the same digest).

### Repairs since the RTL freeze

RTL freeze was at commit `5267f6b`. The repairs below are in the RTL of
link-16 and top-32, and their tests pass on the RTL at both levels and, in
sign-off's `gatesim`, on the final netlists. `purge_turn_middle` came after
the run of `88c065f`, and `signoff run --only gatesim` on the same outputs
at `17fb585` passes with it at both levels (24 of 24 each).

| bug | rule (interface specification) | repair | tests |
|---|---|---|---|
| A purge never ends while the carrier's link keeps a backlog of it, so every later word of the carrier is discarded | Moving a carrier between links; Scheduler and credit | `82ce9db`, `cca1fdc`: the purge ends once the kept runs are granted and at most one link holds the carrier's words, whose words are then delivered in order; while two or more links hold words, the discards take them in turn | `purge_full_link`, `purge_lower_link`, `purge_turn`, `purge_turn_middle`, `move_purge` |
| Step 1 of the move passes while the old link still holds the carrier's words, and the lower link's newer words overtake them | Moving a carrier between links | `ae342a2`, `f0273ab`, `edda18b`: the scheduler keeps each carrier's report order over the links as runs and grants only the oldest run's link | `move_backpressure`, `move_back` |
| A half word left on a link when a swap takes its carrier's slots away is lost uncounted, and later paired with a new sample | Carrier words; Throughput | `ae342a2`: dropped and counted in `DROPS` | `move_half_word` |
| After `ring_rst_n` in mid frame, the frame's later rows are read from page 0 | Slot map | `ae342a2`: the slot map holds the frame's page from position 0 | `ring_reset_page` |
| A carrier moved four times while the DSP holds it gives up its order | Moving a carrier between links; Scheduler and credit | `a2f1d60`, `82e8761`: a report past the four kept runs starts a purge, counted in `ORDER_DROPS` (`8'h19`); its end as in the first row | `move_purge` |

Two further changes alter no port behaviour: `c9d578c` keeps the carrier
buffer's head word as a net for a setup path on `car_ready`, and `adc9f0d`
writes an assertion-only helper of the scheduler with constant indices so
that Icarus Verilog compiles the top's RTL. The Murphi models check the
report order, the move, the move back and the purge
(`doc/protocol_model.rst`).

## Status

Open:

- The link's own clock tree misses the implementation plan's budget
  (`signoff/pending`): 213.7 to 235.3 ps with 21.6 ps of spread in link-16
  (link-13's database), against 180 to 230 ps and 20 ps. The flat skew of the
  block, 94.5 ps against 100, includes it.

Weaknesses:

- Top-32 meets setup at SS by 9.0 ps (`car_ready[1]` into carrier buffer 1's
  output registers) and hold at FF by 2.7 ps. The purge's end made each of
  the top's eight report order units about 313 cells larger (913 against 600
  in top-31's synthesis), and the top's global route took 2,180 s in top-32
  against 313 s in top-29.
- A purge goes on while two or more links hold words of the carrier, so a
  carrier mapped on two links at once, against the move procedure, with both
  reporting faster than their discards, keeps it going.
- The Murphi models reach a purge only with one or three runs kept (the RTL
  keeps four), two links and queues of at most two words, so they never skip
  an empty link in the discard turn; they have, for the move back, one bank
  and one word of credit, and `pipe_grants` runs past the five-minute limit
  with 3 threads (protocol model notes, Results).
- Two top mutants survive with no port effect (M2, M3 in the review table),
  and two link mutants (M1, M4). The exact-latency checks of the bench pin
  the current pipeline. The bench's twelve runs took 53 s at the top and
  74 s at the link in the sign-off runs of `88c065f`, over the sign-off
  command's 40 s guidance.
- Register arrays are mapped as the RTL is read, which takes them out of
  ORFS's memory size check. A change of assertion-only RTL changes the top's
  synthesized netlist and so its whole layout (top-29 against top-28).
- The top's insertion target takes 7 ps off the link's measured insertion, a
  figure drawn from one run (top-12), and the ECO's clock session adds 1 ps
  to the link's latest sink, from link-10 alone. The clock report gives the
  plan's segment budgets for information, and top-32 misses three of them:
  the top's mean sink 7.8 ps from the links' (budget 5), its sinks spread
  over 40.1 ps (budget 40), and each link's sinks over 23.2 ps after its pin
  with the derate (budget 20).
- The ECO's route session reroutes every tile of the level even for a few
  new cells (38 minutes on top-29 and on top-32, 57 on top-31). The padding balances the
  groups at SS only, and the flow repairs slew at SS, so a net just under the
  limit there can break it at FF (top-18).
- The clock leaf move judges slew at SS against a threshold of 55 ps and
  moves the buffer to its sinks' centre. The session then estimates the
  moved leaf nets from placement, while the buffer's input net keeps its
  extracted parasitics from before the move; on top-30's database the
  session's hold figure for the scan path into carrier buffer 6 was some
  8 ps more pessimistic than sign-off's (-1.0 ps at FF). In top-32 the
  session's own extraction left 5 shift-mode outputs up to 2.25 ps short of
  hold at FF, which it leaves because sign-off judges them by the functional
  budget, and which sign-off reads met (+3.8 ps).
- The repeater rule for far clock sinks is a distance, 80 um, set between
  top-24's failing sinks (95 um) and its farthest passing ones (74 um). The
  switch register pull is 15 um, judged on one placement. The project's own
  target check reads no clock slew limit from the SDC, so only sign-off's
  `clocks` check catches clock slew.

## Release 1.0

Release 1.0 is the commit tagged `v1.0` (a local tag on the landing of this
section; its hash is in the closing note of the landing). Its
design is the RTL frozen at `5267f6b`, built by `make signoff` from commit
`778181f`, whose last steps were run by hand with its make targets
(`runs/signoff_01.rst`), and signed off as link-10 and
top-15: SIGNOFF PASS at both levels, and `signoff run --release`: SIGNOFF PASS at
both levels. The hand-off is `build/handoff` as
`make handoff` writes it (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF
per corner and a resolved SDC per mode and corner for each level, with a
manifest). The integration notes describe a later hand-off, not this one.

A chip that uses release 1.0 must allow for the following, which the
project's own checks of that build report (runs/signoff_01.rst and
runs/view_derate_01.rst).

| Item | Release 1.0 | Target | What the chip must allow |
|---|---|---|---|
| Clock skew over the block, flat | 101.8 ps | 100 ps | 1.8 ps more skew in the chip's clock budget for the block's sinks |
| Flat hold at FF, `lane_data` into `u_link1` | -1.5 ps | 0 ps | 2 ps of hold margin on those inputs at the PHY side, or flat timing of the inputs with the block's netlists and SPEF |
| Flat hold at FF, `lane_data` into `u_link2` | -0.8 ps | 0 ps | as for `u_link1` |
| Link clock spread after the pin (link-10) | 22.2 ps | 20 ps | nothing further: the flat skew above includes it |
| Top timing models (Liberty) | `write_timing_model` output, no derate shift | input constraints shifted by the SDC's derates | the derate shift added to each input's setup and hold constraint, or timing with the netlists and SPEF |
| Link timing models (Liberty) | link-10's views from before the derate shift | as above | the shift added. On the FF view it is up to 18.8 ps on 368 constraints, for example `lane_data[28]` falling hold 81.26 ps against 90.73 ps of derated timing |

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
