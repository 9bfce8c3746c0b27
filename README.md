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

**The run of record gives SIGNOFF PASS at both levels** (release 1.0). The
latest top built from the current scripts and RTL, top-18 in a development
checkout, misses setup by 0.047 ps at one endpoint and slew at FF on one net
(below). The table's figures come from one `make signoff`
run from a clean checkout of commit `778181f` with an empty `build/`, which
built link-10 and top-15 (`runs/signoff_01.rst`). Two things in that run were
done by hand and are recorded there: the pending rows that the run had closed
were removed (which `signoff` requires; the top's setup and DRC rows before its
sign-off run, on the ECO's own timing and the fixed clock rule) and the link's
sign-off was run again on the same database; and the top's ECO, whose route session had stopped with
a router error on needless input buffers, was run again with the fixed script
of commit `2b8ba55` (`make top-eco-run`), which left the swap session's
database as the result. The top was signed off at commit `ce45984`.

In that run the project's own checks missed two targets:
the block's clock skew is 101.8 ps against 100 (the third attempt, after 118.6
and 102.4), and flat timing misses hold at FF by 1.5 ps on the lanes into
`u_link1` (0.8 ps into `u_link2`), which the top's sign-off reads as met
through the link's timing view. `signoff/pending` now holds the latest runs'
figures (top-16 and top-18 with link-11, below).

| target | limit | measured | run |
|---|---|---|---|
| lane throughput (`bench_lane_gbps`) | at least 256 Gb/s | 256 | sign-off of link-10 and top-15, `test=workload` |
| marker to carrier valid (`bench_marker_latency_cycles`) | at most 24 cycles | 20 | same, `test=latency` |
| coverage, lines / branches | 90% each | link 99.2% / 99.2%, top 99.4% / 99.1% | sign-off of link-10 and top-15 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | link 96.7% / 95%, top 100% / 95% | sign-off of link-10 and top-15 |
| sign-off | SIGNOFF PASS | link PASS (28 checks), top PASS (29 checks); `--release`: link PASS (29 checks), top PASS (30 checks) | link-10, top-15 |
| link setup / hold | met at SS, TT, FF | setup +8.3 ps (SS); hold +23.7 (SS), +12.9 (TT), +4.3 ps (FF) | link-10 |
| top setup / hold (link as its views) | met at SS, TT, FF | setup +3.7 ps (SS); hold +19.9 (SS), +10.2 (TT), +3.3 ps (FF) | top-15 |
| flat setup / hold, both levels' SPEF | met at SS and FF, both modes | setup +3.7 ps (SS); hold -1.5 ps (FF) on `lane_data` into `u_link1` (-0.8 into `u_link2`), every other class met (carrier ports +3.3 ps at FF) | top-15 with link-10 (`flat-timing`) |
| insertion delay, any sink | at most 595 ps (flat, SS, 5% derate) | 453.9 ps | top-15 with link-10 (`clock-report`) |
| skew over the block | at most 100 ps (flat, SS, derate) | 101.8 ps (missed; 118.6 in top-12, 102.4 in top-14) | top-15 with link-10 (`clock-report`) |
| link clock tree, own sinks | 180 to 230 ps, spread 20 ps (plan) | 206.7 to 228.9 ps, spread 22.2 | link-10 |
| link clock pins matched | within 5 ps (plan) | 3.7 ps (late, derated), 3.5 ps nominal | top-15 with link-10 (`clock-report`) |
| top's own sinks against the link mean | within 5 ps (plan) | 1.6 ps apart (flat, nominal) | top-15 with link-10 (`clock-report`) |
| hold buffers | under 10% of cell area, per level and in all | link 6.42%, top 6.18%, all 6.38% | `check-targets` on link-10 and top-15 |
| SLVT share | at most 28% of cells | link 25.19%, top 21.99%, all 24.67% | `check-targets` |
| link outline | 16,150 to 16,850 um2, 54% placed | 16,536 um2, 53.8% placed, 128.6 by 128.6 um | link-10 |
| top outline, channels | at most 114,500 um2, channels at most 12 um | 112,998 um2, 10.0 um | top-15 |
| IR drop | link 1.0%, top 2.0% | link 0.56%, top 1.71% | link-10, top-15 |
| DRC, LVS, routing | clean | both levels: 0 judged DRC violations, LVS and routing pass, 0 router violations | link-10, top-15 |
| scan shift, four-state | every chain shifts, no unknown control output | pass on both final netlists (top netlist four-state: pass) | `scan-shift`, `xcheck` |

## Latest development runs (top-16 and top-18, with link-11)

Not clean runs, and not the run of record: the table above stays as
`runs/signoff_01.rst` gave it. A second `make signoff` from a clean checkout
(commit `13b18a9`) signed off link-11 (SIGNOFF PASS, 28 checks) and was
stopped in the top's detailed route, because the global router had sent the
clock trunk's last net round the strip between the link row and the SRAMs
(`runs/signoff_02.rst`). The top's global route now routes the clock's nets
first and the signals around them (`runs/clock_route_01.rst`); top-16 was
built with that fix (`runs/top_route_04.rst`). The ECO now starts with a
clock session that balances the routed clock by threshold voltage swaps of
clock buffers (`runs/eco_clock_01.rst`), and the carrier buffer's head word is
a kept net, so that `car_ready` meets only the pop's select beside each output
register (`runs/top_route_05.rst`). Top-18 was built with both against
link-11's views in a development checkout, with 4 and 5 flow threads, and
signed off there on its swap session's database. A third `make signoff` from a
clean checkout of commit `029888b` (the clock session, without the head-word
change; `runs/signoff_03.rst`) built link-12, identical to link-11, and signed
it off (SIGNOFF PASS, 28 checks), and top-17, identical to top-16 up to its
ECO: SIGNOFF OPEN, 28 passed, open `slack` (setup -12.2 ps at SS on
`car_ready`, 24 endpoints; hold +15.3 / +10.7 / +3.2 ps). Its flat clock report
meets the skew for the first time in a clean run: 93.9 ps, insertion
443.6 ps. Its own checks: flat timing fails on
that setup only (hold met at SS and FF in both modes, worst +3.2 ps at FF);
`check-targets`, scan shift and the RTL and link netlist four-state runs
pass; the top netlist's four-state run had not finished.

| figure | top-18 with link-11 | top-16 with link-11 | run of record (top-15 with link-10) |
|---|---|---|---|
| top sign-off | SIGNOFF FAIL, 26 passed; failed: `electrical`, `levels` (the reused link-11 sign-off predates the RTL change); open: `slack` | SIGNOFF OPEN, 28 passed; open: `slack` | SIGNOFF PASS |
| top setup, SS; hold SS / TT / FF | -0.047 ps at one endpoint (`car_ready[6]` into carrier buffer 6's output register); +17.8 / +8.5 / +3.5 ps | -13.5 ps (`car_ready[1]`, 50 endpoints); +17.8 / +10.2 / +1.9 ps | +3.7 ps; +19.9 / +10.2 / +3.3 ps |
| global route, setup and TNS (func SS) | -20.4 ps, -906.5 ps | -36.9 ps, -6,092.5 ps | not judged there |
| electrical | 30 pins over 0.32 ns at FF on one register file net (0.336 ns) | pass | pass |
| after the ECO's route session (`signoff --only slack,electrical`) | setup +2.5 ps, hold +3.1 ps, electrical met; the rest of sign-off not run on it | route session stopped on DRT-1231, not used | no route session |
| flat timing and clock report after the route session | flat timing PASS (setup +2.5 ps SS, hold +3.1 ps FF, both modes); skew 92.9 ps (met), insertion 446.2 ps | not run | not run |
| `check-targets` after the route session | PASS: hold buffers link 6.42%, top 6.19%, all 6.38%; SLVT link 25.19%, top 22.49%, all 24.75% | PASS (top 6.44%, 21.82%) | PASS |
| flat timing, both levels' SPEF | setup -0.0 ps at SS (the same endpoint); hold met at SS and FF in both modes, worst +3.5 ps at FF | setup -13.5 ps at SS; hold met, worst +1.9 ps at FF | setup +3.7 ps; hold -1.5 ps at FF on the lanes into `u_link1` |
| clock report (flat, SS, derate) | skew 92.8 ps (met); insertion 446.2 ps | skew 103.1 ps (missed); insertion 447.8 ps | skew 101.8 ps; insertion 453.9 ps |

The derated link views (`runs/view_derate_01.rst`) close the flat FF hold on
the lanes into the links that the run of record missed; the clock session
closes the block's skew in top-18's flat clock report.

## Status

RTL freeze: the RTL of both levels was frozen at commit `5267f6b`. One change
since, quoting the report line that called for it: commit `c9d578c` keeps the
carrier buffer's head word as a net of its own (top-16's setup path on
`car_ready`, `runs/top_route_05.rst`); the bench, the ring hold assertion,
coverage and mutants pass on it.

Closed in the run of record (`runs/signoff_01.rst`):

- Link slew: the flow repairs slews with 20% to spare, since the 64-load
  enable net of the staging unit read 10% higher at FF than at SS; link-10's
  electrical check passes without an ECO buffer.
- Top setup on `car_ready`: +3.7 ps at SS after 61 threshold voltage swaps
  (-6.1 ps in top-14).
- Top DRC: 0 violations; the clock rule on the trunk and H-tree is spacing
  only (a double width broke M6.W.3 and M7.W.3 in top-14).
- Top levels and record: the link's run passes, and `make signoff` records
  each level's figures.
- Flat hold on the carrier ports at FF: +3.3 ps (-9.4 in top-14). The flat run
  now takes the port budgets' reference register from the top's own sign-off
  at each corner and mode, so the level and the flat analysis judge the same
  budget.

Open (`signoff/pending` is empty: top-18's last runs closed its rows; figures of
the development runs above, each named):

- Block skew (`clock-report`): 92.8 ps in top-18 (met), 103.1 ps in top-16
  and 101.8 ps in the run of record. After detailed routing the H-tree's west
  branch reached `u_link0` and `u_link1` about 6 ps after the east (top-16:
  `u_link1` 218.7 ps, `u_link3` 209.5 ps at the H-tree's output), and the
  groups with one padding buffer kept registers 7 to 10 ps early. The ECO's
  clock session now matches the link pins and lifts those groups by
  threshold voltage swaps (top-16's database: pins 8.7 -> 2.5 ps apart). The
  clean run of `029888b` met it too (top-17, 93.9 ps), so the clock-report
  class is closed; the row stays off `signoff/pending`.
- Top setup on `car_ready` and slew at FF: closed in top-18 by the kept head
  word and the ECO's route session (`signoff --only slack,electrical` on its
  result: setup +2.5 ps, hold +3.1 ps, no slew violation), but neither a full
  sign-off of that database nor a clean run has shown it. On the swap
  session's database sign-off read -0.047 ps at one endpoint, where the ECO's
  own timing read +3.1 ps (sign-off extracts with its own via resistances);
  the ECO's setup margin is now 6 ps.
- The ECO's route session stops on a pin without access point when the
  router reworks nets that it did not change: DRT-1231 twice in top-16's ECO,
  each time on a net it had not touched; top-18's routed clean in one
  attempt. After a second stop the session keeps the swap session's database
  and says so in its log.

The hand-off (`make handoff`) was built from link-10 and top-15 in the clean
checkout (`runs/handoff_manifest.txt`), and `doc/integration.rst` gives the
port and clock-latency budgets with their measured figures.

Weaknesses: two mutants survive because their change reaches no port of the
top (the review table gives the reason for each). The exact-latency checks of
the bench pin the current pipeline. Register arrays are mapped as the RTL is
read, which takes them out of ORFS's memory size check. The top's insertion
target takes 7 ps off the link's measured insertion, a figure drawn from one
run (top-12). The ECO's route session reroutes every tile of the level even
for a few new cells (the router here has no incremental mode), so each use
costs about 35 to 50 minutes. The link's views were 6 to 9 ps
optimistic at FF because `write_timing_model` leaves out the SDC's derates;
they now carry them on their input constraints (`runs/view_derate_01.rst`),
which the flat run of top-16 confirms (+5.9 ps on the lanes into `u_link1`),
but the shift is measured per pin on the link alone, not against the flat
design pin by pin. The clock-first global route routes the signals in the
router's incremental mode, which prints no overflow figure of its own; top-16's
detailed route (0 violations) is the only evidence that it left none. The link
clock pins' match holds at global route (0.6 ps) but not through detailed
routing (9.2 ps in top-16); the ECO's clock session measures and corrects it
on the flow's extraction, and counts the links' latest sinks as their pin's
arrival plus a fixed 222 ps taken from one run (link-11 in top-16's flat
clock report). The padding balances the groups at SS only. The flow repairs
slew at SS, and a net just under the limit there can break it at FF, where
the input pins load it more (top-18).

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
| `make signoff` | every level from a clean checkout to GDS, each through its ECO stage, `signoff` on each (recording its figures in `runs/signoff.csv`), then the project's own checks |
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
| `doc/` | specification (`interface.rst`), plan, units, review, model notes and chip integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
