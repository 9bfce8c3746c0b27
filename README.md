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

@@status_intro@@

| target | limit | measured | run |
|---|---|---|---|
@@targets@@

## Status

RTL freeze: the RTL of both levels is frozen at commit `5267f6b` and was not
changed since.

@@status@@

Weaknesses: two mutants survive because their change reaches no port of the
top (the review table gives the reason for each). The exact-latency checks of
the bench pin the current pipeline. Register arrays are mapped as the RTL is
read, which takes them out of ORFS's memory size check. The top's insertion
target takes 7 ps off the link's measured insertion, a figure drawn from one
run (top-12). The ECO's route session reroutes every tile of the level even
for a few new cells (the router here has no incremental mode), so each use
costs about 35 to 50 minutes. At FF the link's timing view asks 6.3 ps less
hold at the scan inputs into the links than the flat design does, so the top
meets hold there that flat timing misses. The view is written with no
transition at the link's clock pin: a view written with 44 ps there moved its
clock tree path by 3.7 ps, and the rest of the gap is not explained.

## Release 1.0

@@release@@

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
