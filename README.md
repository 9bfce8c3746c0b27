# Weft-IQR

IQR is the multi-carrier IQ deinterleaver and carrier router of a 5G handset
modem's RF interface, in ASAP7 at 1.0 GHz. It takes sixteen 16-bit lanes from
the PHY, aligns, descrambles and checks them in four hardened link partitions
(`iqr_link`, instances `u_link0` to `u_link3`), and the top (`iqr_top`) routes
up to eight component carriers by credit to eight 64-bit sample streams for the
front-end DSP. A byte-wide register ring on its own clock loads slot maps,
credit limits and link settings.

The layout picture will be added with the first placed run of both levels.

## Targets and results

No target has been measured on a routed design yet. Figures so far come from
placement with ideal clocks (`runs/index.rst`).

| target | limit | measured | run |
|---|---|---|---|
| link placed cells | planned 33,000 (corrected from 24,000) | 32,757 | link-04 |
| link utilization | 54% | 53.8% | link-04 |
| link setup WNS at SS, placed | within 5% of the period | +11.0 ps | link-04 |
| SLVT share (link) | at most 28% | 25.0% | link-04 |

## Status

Work in progress, not signed off. The RTL of both levels, the link's
constraints and flow through placement, and the top's flow through placement
are in place. The scheduler RTL, the testbench, the protocol models and the
clock trees are not finished. Nothing has been routed.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

| target | what it does |
|---|---|
| `make test` | reference model self-test, bench on the RTL at both levels, mutants, the link flow through global placement, the floorplan and scan check, and `signoff run --early` on both levels |
| `make model` | the Murphi models of the grant and credit protocol (needs the `rumur` package, outside CI) |
| `make link-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on each |

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3. `build/` holds every generated file and is never committed.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the behavioural model of `fakeram7_128x64` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | vectors made by the reference model, with their generator |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, plan, units, review and model notes |
| `runs/` | the table of runs and a record of each run that decided something |
