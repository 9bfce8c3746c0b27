Link, first sign-off run (link-06)
==================================

Run link-06 repeated link-05 with the clock tree's root buffers in RVT, which
lifted every sink by about 15 ps: 193.5 to 218.0 ps at SS from the flow's
extracted parasitics, mean 206.5, spread 24.5 (budget 180 to 230 and 30). It was
routed, filled and streamed, and ``signoff run signoff/iqr_link.toml`` was run
on it whole. The verdict was FAIL. Most checks failed only because their pending
rows had nothing left to hold, and five groups had real misses.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +3.3 ps
     - +237.5 ps
     - +271.1 ps
   * - hold WNS, func and shift
     - +21.1 ps
     - +13.8 ps
     - +5.5 ps
   * - clock arrival, mean
     - 206.9 ps
     - 157.2 ps
     - 131.1 ps

Passed: lock, design, bench (11 runs), coverage (99.2% lines, 99.2% branches),
mutants (27 of 30, 18 of 20), size, equiv, structure, placement, macros, grid,
routing (0 router violations), antenna, power (30.2 mW), ir (0.61%, 4.3 mV),
drc (0 judged, 14,796 markers in rules that stock blocks break), lvs, corners,
parasitics, slack, clocks, sdc, constrained and exceptions.

Misses, their causes and what followed:

``gatesim``
  Every run failed from a random start and from all ones::

    [1000] %Error: iqr_sched.sv:335: Assertion failed in iqr_tb.dut.u_sched.g_check[0]

  The assertions judged registers before reset had acted, with the reset
  synchronizer's output starting high. They now wait for an edge with reset
  low, through an assertion-only flag that synthesis removes.

``rtl``
  ``4676 of 7382 registers' next states differ from the RTL``, with 349
  netlist registers and 325 RTL registers unpaired. Synthesis kept register
  arrays as memories, widened some (``occupancy``, ``write_index``,
  ``just_accepted``) and folded address registers into read ports, and ORFS's
  ``opt`` after its renaming left 45 flip-flops unnamed. The three registers
  reported as different were pairs of the same name holding different bits.
  The link's synthesis now maps arrays as the RTL is read and names the
  flip-flops again before mapping; a synthesis so made passed the check with
  every point proved.

``crossings``
  ``358 crossings with no [[crossing]] entry``. The entries now stand in
  ``signoff/iqr_link_crossings.toml``: resets by their synchronizers, the ring
  handshake's two synchronizers, and the held request and answer words as
  qualified by them. The check passes on this run's netlist.

``electrical``
  Five scan-enable pins at FF were over the slew limit by 0.5 ps (0.3205 ns
  against 0.32), where the flow's own parasitics had them 0.75% under. The flow
  now repairs slew with a 10% margin.

``record``
  ``runs/signoff.csv`` has no row yet; it is written by a run with
  ``--record`` once the link passes.

The project's four-state simulation failed on this netlist as well: the
``unreported`` counts of carriers 1, 3 and 5 stayed unknown after reset, because
synthesis folded their reset into the count logic and left ``D = QN & ~QN``. In
silicon the first edge with reset low clears them. The reset now stands as kit
AND gates ahead of those flops, and a synthesis with that change passes.

Every fix above except the slew margin changes the link's netlist, so link-07
(the slew margin alone) was routed from the same synthesis, and link-08 carries
the synthesis changes and the commit unit's reset gates.
