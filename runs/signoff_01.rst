make signoff from a clean checkout (link-10, top-15)
=====================================================

``make signoff`` ran once from a fresh clone of commit ``778181f`` with an
empty ``build/`` (a link to an empty folder under ``/var/cache``), started at
07:30 and @@end@@. It ran the link's flow, the link's ECO, then the link's
sign-off beside the top's flow and ECO, then the top's sign-off and the own
checks. Link-10 and top-15 are its builds. Flow threads: 12 for the link, 10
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
     - setup +8.5 ps at SS before the ECO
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
     - @@link_first@@
   * - top flow to GDS
     - 09:25 to @@top_flow_end@@
     - @@top_flow@@
   * - top ECO
     - @@top_eco_time@@
     - @@top_eco@@
   * - top sign-off
     - @@top_signoff_time@@
     - @@top_first@@
   * - own checks
     - @@own_time@@
     - @@own@@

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
to those commits at 09:46, while the top's flow was in global route. Besides
``signoff/pending`` and ``runs/signoff.csv`` they bring commit ``e5da116``: the
flat timing script, and a branch in the top's SDC that only the flat timing
takes (it names the reference registers when ``::iqr_reference_pins`` is set).
The top's later flow steps and its ECO read that SDC, with the same result as
before, since the flow never sets the variable.
@@top_pending@@

Link-10
-------

SIGNOFF PASS (sign-off run of 10:04, ``build/signoff/iqr_link``), and
``signoff run --release``: @@link_release@@.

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
     - 39,400, 6,144.8 um2, 58.8% of the core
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

@@top_section@@

Own checks
----------

@@own_section@@
