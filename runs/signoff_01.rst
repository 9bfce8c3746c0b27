make signoff from a clean checkout (link-10, top-15)
=====================================================

``make signoff`` ran once from a fresh clone of commit ``778181f`` with an
empty ``build/`` (a link to an empty folder under ``/var/cache``), started at
07:30 and stopped at 11:01 in the top's ECO (below). It had run the link's
flow, the link's ECO, then the link's sign-off beside the top's flow. The
remaining steps were run by hand with the make targets named here, and the
last of them ended at 12:11. Link-10 and top-15 are its builds. Flow threads: 12 for the link, 10
for the top, 8 for each sign-off run.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - link flow to GDS
     - 07:30 to 08:43 (detailed route 43 min, 0 violations)
     - setup -2.5 ps at SS on two SRAM write data paths (the ECO's extraction)
   * - link ECO, swap session
     - 3 min
     - 17 threshold voltage swaps, 2 SRAM write data paths from -2.5 ps to met
   * - link ECO, route session
     - 33 min
     - ``repair_design`` put two wire buffers on the staging unit with no
       slew or capacitance violation, and the router then rerouted every
       tile: 836, 761, 757, 2 and 0 violations over five passes; 38,790 of
       39,205 unchanged nets kept their wires
   * - link sign-off
     - 09:25 to 09:45
     - every check passed; FAIL on two stale pending rows (below)
   * - top flow to GDS
     - 09:25 to 10:33 (detailed route 37 min, 0 violations)
     - setup -6.7 ps at global route (``car_ready``), -1.5 ps after routing on the ECO's extraction
   * - top ECO
     - 10:33 to 11:01; again 11:16 to 11:23
     - 61 swaps (setup -1.51 and FF hold -3.45 ps to met). The route session buffered 126 lane inputs that sit behind delay cells and stopped in the router's third pass with DRT-1231, which ended ``make signoff`` (``runs/eco_01.rst``). With commit ``2b8ba55`` (a delay cell counts as an input's buffer) ``make top-eco-run`` made the same 61 swaps, and its route session found nothing to change
   * - top sign-off
     - 11:23 to 11:56 (``make signoff-top-run`` at commit ``ce45984``)
     - SIGNOFF PASS, 29 checks passed
   * - own checks
     - 11:33 to 12:11 (``make -j3 own-checks``; ``check-targets`` on its own after ``clock-report`` had stopped the parallel make)
     - xcheck and scan shift pass at both levels; check-targets pass; clock-report fail (skew 101.8 ps); flat-timing fail (FF hold -1.5 ps on two link lane inputs)

Pending rows
------------

``signoff`` fails a check whose pending row has nothing failing under it, so
a row must go in the run that closes it. The clean run started with the rows
of link-09 and top-14 in ``signoff/pending``. Link-10's first sign-off run
passed every check but failed ``electrical`` and ``record`` on their stale
rows (``nothing fails under the pending row iqr_link:electrical: remove the
row``). The two rows were removed (commit ``fe498ba``, together with the top's
``record`` row, since ``make signoff`` now records) and ``make
signoff-link-run`` signed off the same link database again: SIGNOFF PASS, 28
checks passed, at 10:04. The top's ``levels`` row then went too (commit
``dec6019``), before the top's sign-off. The clean checkout was fast-forwarded
to ``fe498ba`` at 09:46, while the top's flow was in global route, to
``dec6019`` at 10:04, to ``ce45984`` at 11:15 and to ``2a02c78`` (the hand-off's
runs of record) at 11:23. Besides
``signoff/pending`` and ``runs/signoff.csv`` they bring commit ``e5da116``: the
flat timing script, and a branch in the top's SDC that only the flat timing
takes (it names the reference registers when ``::iqr_reference_pins`` is set).
The top's later flow steps and its ECO read that SDC, with the same result as
before, since the flow never sets the variable.
For the top, the rows of setup and DRC went before its sign-off run (commit ``ce45984``), since the ECO's swap session had met setup on its own extraction and the clock rule's width, the cause of the DRC markers, had been taken off since top-14; its run then passed every check.

Link-10
-------

SIGNOFF PASS (sign-off run of 10:04, ``build/signoff/iqr_link``), and
``signoff run --release``: SIGNOFF PASS, 29 checks passed (``build/signoff/iqr_link-release``, 10:04 to 10:30).

.. list-table::
   :header-rows: 1

   * - figure
     - link-10
     - link-09
   * - setup, SS / TT / FF
     - +8.3 / +230.7 / +268.5 ps
     - +8.5 ps at SS
   * - hold, SS / TT / FF
     - +23.7 / +12.9 / +4.3 ps
     - +18.8 / +11.1 / +4.3 ps
   * - slew
     - every pin within 0.32 ns at every corner
     - 0.3449 ns at FF on 41 pins
   * - clock tree from the pin, nominal (own latency report)
     - 206.7 to 228.9 ps, mean 215.7, spread 22.2; 196.7 to 218.9 ps (mean
       205.7) with the pin driven as the top's tree drives it
     - 203.7 to 224.1 ps, spread 20.3
   * - placed cells, cell area, utilisation
     - 39,400, 6,144.8 um2, 53.8% placed (58.8% routed)
     - 39,326
   * - die
     - 16,536 um2 (128.6 by 128.6 um)
     - the same
   * - IR drop, DRC, LVS, router violations
     - 0.56% (3.9 mV), 0, pass, 0
     - 0.55%, 0, pass, 0
   * - power (sign-off workload)
     - 30.6 mW
     - 30.1 mW (link-08)
   * - coverage lines / branches, mutants all / control
     - 99.2% / 99.2%, 96.7% / 95%
     - the same

The link's slew closed at its cause: the flow repairs slews with 20% to spare
(10% in link-09), since the 64-load enable net of the staging unit read 10%
higher at FF than at SS.

Top-15
------

SIGNOFF PASS (``build/signoff/iqr_top``, commit ``ce45984``), and
``signoff run --release``: SIGNOFF PASS, 30 checks passed (``build/signoff/iqr_top-release``, 11:23 to 12:05).

.. list-table::
   :header-rows: 1

   * - figure
     - top-15
     - top-14
   * - setup, SS / TT / FF
     - +3.7 / +79.3 / +114.6 ps
     - -6.1 ps at SS (``car_ready``)
   * - hold, SS / TT / FF
     - +19.9 / +10.2 / +3.3 ps
     - met
   * - DRC, LVS, routing, router violations
     - 0, pass, pass, 0
     - 48 width markers on the clock trunk
   * - IR drop
     - 1.71% (12.0 mV)
     - 1.08%
   * - placed cells, cell area
     - 30,530, 4,329.0 um2
     - 30,296
   * - die, channels
     - 112,998 um2 (547.1 by 206.6 um), 10.0 um
     - the same
   * - power (sign-off workload)
     - 167.8 mW
     - 164.7 mW (top-12)
   * - coverage lines / branches, mutants all / control
     - 99.4% / 99.1%, 100% / 95%
     -

Global route read -6.7 ps on the ``car_ready`` paths, as in top-14; the
detailed route ended at -1.5 ps, and 61 threshold voltage swaps met it.

Own checks
----------

Run at the clean checkout's commit ``2a02c78`` on the sign-off outputs of
link-10 and top-15. The flat timing takes the top's reference registers from
its sign-off run (commit ``e5da116``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``xcheck`` (four-state, RTL and final netlists)
     - link RTL, link netlist, top RTL pass; top netlist pass (44,729 clk and 4,473 ring_clk cycles, no unknown)
   * - ``scan-shift``
     - pass at both levels: all 20 chains of the top (16 of them the links')
       shift 512 bits through with none wrong
   * - ``check-targets``
     - pass: hold buffers link 6.42%, top 6.18%, all 6.38%; SLVT link
       25.19%, top 21.99%, all 24.67%; link 53.81% placed, aspect 1.000;
       channels 10.03 um
   * - ``clock-report``
     - FAIL: insertion 453.9 ps (limit 595), skew 101.8 ps (limit 100).
       Link pins 224.5 to 228.2 ps (3.7 apart); inside each link 192.5 to
       219.5 ps late (spread 26.7); the top's sinks 409.2 to 453.9 ps late,
       earliest early 352.1 ps (``runs/clock_report.txt``)
   * - ``flat-timing``
     - FAIL: setup +3.7 ps (SS), hold -1.5 ps (FF) on ``lane_data`` into
       ``u_link1`` and -0.8 ps into ``u_link2``; carrier ports +3.3 ps hold
       at FF and +3.7 ps setup at SS; scan into the links +3.9 ps at FF
       (``runs/flat_timing_excerpt.txt``)

The skew has now missed three well-founded attempts (118.6, 102.4 and 101.8
ps) and stays open with its figure. In top-15 the column 1 output registers
got a fifth group pad, where the other columns' output stages got four, and
landed 6 to 9 ps after them: the group padding moves in steps of about 25 ps,
which the fine padding below it does not take back.

Hand-off
--------

``make -j4 handoff`` in the clean checkout (commit ``2a02c78``, with
``runs/signoff.csv`` as the top's sign-off run had rewritten it) wrote every
view of both levels from link-10 and top-15 after checking each database,
stream and link view against the inputs that the sign-off runs recorded. Every
hand-off SDC read back alone gave the same worst slacks as the session that
wrote it. The manifest is ``runs/handoff_manifest.txt``.
