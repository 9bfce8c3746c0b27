The purge's end laid out: top-31, then link-16 and top-32
=========================================================

The scheduler's purge now ends once one link is left with words of the
carrier (``82ce9db``, ``cca1fdc``), which changes the top's RTL, so the top
was laid out again. The link's RTL and flow inputs did not change, so link-15
(the database of the clean run of ``8c416c4``, ``runs/signoff_07.rst``) was
kept. The runs below used that run's build folder: a fresh clone with every
tracked file dated at its last commit, so that make redid exactly the stages
whose inputs had changed since (the top from synthesis on, and no link
stage). The Makefile's thread counts were kept (10 for the top's flow and
ECO).

Top-31 (commit ``a765feb``)
---------------------------

Synthesis gave 32,586 cells against 30,271 for top-29 (Yosys' count). Global
routing needed several rounds of extra iterations and took off the non-default
rule of six clock nets (one for top-29), 1,681 s against 313 s for top-29, and detailed
routing ended clean. The final report read setup -24.1 ps at SS (top-29
-26.4 ps). The ECO clock and swap sessions ran as before (141 swaps). The
route session found one clock leaf over its slew threshold and moved it::

  eco: clock slew 66.7 ps on clknet_4_15__leaf_clk_column_1_outputs_net, clkbuf_4_15__f_clk_column_1_outputs_net moved from (208.01, 169.83) to (233.81, 203.58) um

It added 12 hold buffers, and its own extraction after routing read hold
-10.2 ps at FF on carrier buffer 3's output register ``car_data[59]``, which
it had left for want of setup room (+25.8 ps at SS there). ``signoff run
signoff/iqr_top.toml --record``: SIGNOFF FAIL::

  hold/func/FF -0.008746 ns (at least 0), car_ready[3] to g_carbuf[3].u_carbuf/car_data[59]$_DFFE_PP_/D; 3 of 12180 endpoints miss
  output_hold/func/FF -0.002313 ns (at least 0), g_carbuf[3].u_carbuf/car_data[20]$_DFFE_PP_/QN to car_data[212]; 8 of 549 endpoints miss
  pending/slew/func/TT: nothing fails under the pending row iqr_top:clocks:slew/func/TT: remove the row

The clock slew is met after the leaf move, so the pending rows for it had to
go. The hold miss at ``car_data[59]`` comes from the output stage's clock:
the ECO clock session had clocked the stage late for setup, so
``car_ready[3]`` reaches the D pin's OA21 through a short branch (an OR2
straight into its A2) 10 ps too early at FF, while the setup path takes a
buffer and a NAND2 more into the same cell. The output misses are the
registers behind the moved leaf, whose clock now arrives earlier. The route
session put no buffer on either: at the D pin the setup slack had no room,
and output ports were left out of its hold repair.

The route session now walks a hold path back from such an endpoint to the
first cell input whose own setup slack has room, and repairs output ports in
the functional mode, whose budget matches sign-off's, with a buffer on the
port's output buffer input (``6744689``; ``IQR_ECO_HOLD_BRANCH``, which only
the top's session sets). On top-31's swap database it put the buffer of
``car_data[59]`` on ``g_carbuf[3].u_carbuf/_1990_/A2`` (setup there +103.5
ps) and 13 buffers ahead of ``car_data`` outputs.

Link-16 and top-32: make signoff of ``88c065f``
-----------------------------------------------

A fresh clone of ``6744689`` with an empty ``build/`` ran ``make signoff``
from 14:33 on 2026-12-29, with the Makefile's thread counts (12 for the
link's flow, 10 for the top's, 8 for each sign-off run). During the link's
detailed route, before any sign-off run or any stage of the top, the clone
was fast-forwarded to ``88c065f``. That adds the bench test ``purge_turn``
and documents; no file that the flow reads changed, and
``signoff/pending`` was the same. The make ran without a break.

Link-16 is link-13's database again (``eco/6_final.odb`` SHA-1
``b3c1d358``): SIGNOFF PASS with 28 checks, and ``signoff run --release`` on
the same outputs SIGNOFF PASS with 29 (``record`` compared 17 of 17
figures). Its figures equal link-15's, and its own clock spread is the same
miss (``signoff/pending``).

Top-32 repeated top-31 up to the ECO: the same final report (setup -24.11
ps at SS), the same 141 swaps, and the same clock leaf moved. Global route
took 2,180 s and detailed route 41 min, with no violation. The route
session of ``6744689`` then put the hold buffers where top-31 had missed::

  eco: hold -10.12 ps at port car_data[222], buffer on its path at output588/A
  eco: hold -10.75 ps at g_carbuf[3].u_carbuf/car_data[59]$_DFFE_PP_/D, setup slack 25.76 ps there, buffer on the branch at g_carbuf[3].u_carbuf/_1990_/A2
  eco: hold -10.75 ps at g_carbuf[3].u_carbuf/car_data[59]$_DFFE_PP_/D, setup slack 103.46 ps, buffer added
  eco: hold round 1, 30 buffers
  eco: hold round 2, 8 buffers
  eco: detailed route ended with 0 violations
  eco: 38 hold buffers, 57 new or resized cells, 159 nets routed again, 2273 s in all

The first round put 13 buffers ahead of ``car_data`` outputs of carrier
buffer 3, 5 on short branches (carrier buffers 1 to 4) and 12 at other
endpoints, and the second
round a further buffer on 7 of those outputs and on the ``car_data[59]``
branch. The router took 12,158, 1,516, 1,233, 55, 3, 3 and 0 markers over
its passes (1,927 s). The session's own extraction left 5 shift-mode output
ports up to 2.25 ps short of hold at FF, which it does not repair because
sign-off judges them by the functional budget. Sign-off read them met.

``signoff run signoff/iqr_top.toml --record``: SIGNOFF PASS, 29 checks::

  setup/func/SS 0.009023 ns (at least 0), car_ready[1] to g_carbuf[1].u_carbuf/car_data[57]$_DFFE_PP_/D
  hold/func/FF 0.002735 ns (at least 0), u_xbar/g_switch[3].word[53]$_DFF_P_/QN to g_carbuf[3].u_carbuf/u_sram/u_ram/wd_in[53]
  output_hold/func/FF 0.003794 ns (at least 0), g_carbuf[5].u_carbuf/car_data[4]$_DFFE_PP_/QN to car_data[324]
  slew/func/TT 48.498 ps (at most 60), g_carbuf[4].u_carbuf/car_data[3]$_DFFE_PP_/CLK; 0 of 5599 pins over

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - top-29 (``8c416c4``)
     - top-31 (``a765feb``)
     - top-32 (``88c065f``)
   * - verdict
     - FAIL (clock slew)
     - FAIL (hold)
     - PASS, 29 checks
   * - setup at SS
     - +3.0 ps
     - met
     - +9.0 ps
   * - hold at FF, registers
     - +2.6 ps
     - -8.7 ps (3 endpoints)
     - +2.7 ps
   * - hold at FF, output ports
     - met
     - -2.3 ps (8 ports)
     - +3.8 ps
   * - clock slew at TT
     - 60.7 ps (5 pins over 60)
     - met
     - 48.5 ps
   * - placed cells, cell area
     - 36,988, 5,140.1 um2
     - not recorded
     - 39,081, 5,353.2 um2

The top mutants check kept the same three survivors as a mutants run on the
RTL before ``purge_turn`` was added: survivor 3 (M3 in the review table),
survivor 109 (M2) and survivor 90, the discard turn of carrier 1's report
order unit, which ``purge_turn`` was written for and does not catch. The
drawn mutant inverts bit 1 of the turn only where no discard of link 3 is
granted, which includes every edge without a discard, so with links 0 and 3
holding words the pick mostly comes out the same. The test
``purge_turn_middle`` (``20256bc``, after the run) purges carrier 1 with
links 2 and 1 holding words, where the inverted turn keeps picking link 1.
On an RTL copy with the same inversion it fails (``ORDER_DROPS reads 42
after a fifth run of 17 words beside a full link, expected 33 to 35``), and
``signoff run --only mutants`` on the RTL at ``20256bc`` catches survivor
90: 29 of 30 (96.7%) and 19 of 20 control (95%), with survivors 3 and 109
left.

Own checks, release runs and hand-off
-------------------------------------

The make's own checks ran on the same outputs. The flat clock report gives
445.0 ps of insertion and 94.5 ps of skew over the block, both met
(``runs/clock_report_top32.txt``; top-29 444.4 and 98.0 ps), and flat timing
with both levels' SPEF meets setup and hold in both modes at SS and FF,
+9.0 ps setup at SS on the same ``car_ready[1]`` path as sign-off and +2.7 ps
hold at FF (``runs/flat_timing_excerpt_top32.txt``). The targets check
passes (hold buffers 6.41% of cell area in all, SLVT 23.40% of cells), as do
the scan shift at both levels and the four-state runs on the RTL and the
final netlists of both levels (the top's netlist over 44,729 ``clk`` cycles
with no unknown control output). ``make signoff`` ended with status 0 at
20:16. The link
clock verdict found the link's own spread missed (21.6 ps) and listed in
``signoff/pending``.

The plan's segment budgets, which the clock report gives for information,
are missed as in top-29: the top's mean sink 7.8 ps from the links' (budget
5), its sinks spread over 40.1 ps (budget 40) and each link's sinks over
23.2 ps after its pin (budget 20).

``signoff run --release`` on the same outputs: SIGNOFF PASS on link-16 with
29 checks and on top-32 with 30 (``record`` compared 17 of 17 figures at
each level). ``make handoff`` rebuilt the hand-off from link-16 and top-32
(``runs/handoff_manifest.txt``). Its manifest says "with local changes":
the clone's one changed file was ``runs/signoff.csv``, which the
``--record`` runs write.

``purge_turn_middle`` came after the run, so ``signoff run --only gatesim``
ran again on the same outputs from a clone of ``17fb585``, which has the
test: 24 of 24 at each level.

Not run at the commits after ``88c065f``: ``make signoff`` (they change the
bench and documents only), and the Murphi models, last run in full at
``bc95730`` on the same RTL (protocol model notes).
