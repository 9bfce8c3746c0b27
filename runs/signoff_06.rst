The purge, and the current RTL from one make signoff: link-14 and top-28
=========================================================================

The report order kept four runs of a carrier and gave the order up at a
fifth, so a carrier moved four times while the DSP held it reached the DSP
out of order. ``a2f1d60`` and ``82e8761`` replace that with a purge
(interface specification, Scheduler and credit): the kept runs are granted in
order, and every later word of the carrier is granted without credit once they
are, from the lowest link that holds one, marked through the link's read,
left out at the crossbar's row register and counted in ``ORDER_DROPS``
(``8'h19``). Then the top was laid out again: a development run (top-26)
showed a placement fault, a probe (top-27) checked its fix, and one
``make signoff`` from a fresh clone built link-14 and top-28.

The bench
---------

``test=move_purge`` (carrier 6, limit 11, links 2 and 1, four moves, car_ready
low throughout, then the lanes stop and the DSP takes the carrier) joins the
move run at both levels. On the RTL of ``a131c3b``, before the mend::

  BENCH FAIL at 56406.0 ns (move_purge): carrier 6 word 248: expected a310f87e6a36cae0, got 9022cd6a5183e220, 17 words later; 17 words were lost
  BENCH FAIL at 56458.0 ns (move_purge): carrier 6 word 274: a310f87e6a36cae0 was sent 60 words before the word delivered ahead of it
  BENCH FAIL at 56528.0 ns (move_purge): carrier 6 word 309: 66757c5de98bb056 of a run past the four kept ones reached the DSP

The first mend (``a2f1d60``) discarded a word as soon as no kept run was on its
link. The same test stopped it on the scheduler's own assertion, a carrier
granted on two links in one cycle (a discard on link 2 beside an ordered grant
on link 1, 13 times). ``82e8761`` lets discards start only once the kept runs
are granted, one link at a time. Then every run passes; the test's own line::

  carrier 6: 326 words sent, 308 delivered; ORDER_DROPS 18, DROPS 0 on link 1 and 0 on link 2

The twelve runs take 46 s together on the sign-off command's count (its
guidance is 40 s). A top-level ``signoff run --only lock,design,bench,coverage,mutants``
on ``e74b0a1`` passed all five, mutants 2 of 2 items with the two survivors
of the review table (M2, M3) again.

The Murphi models discard in the same way and check order, loss and the
discard rule (protocol model notes); every configuration passes and every
counterexample target fails as documented.

Top-26: switch registers stretched
----------------------------------

A development checkout of ``34c9436`` built the top from synthesis against
link-13's databases and views, 10 flow threads. At the tree stage every group
of registers came out later than top-24's::

  clock tree: padding round 1, groups 340.3 to 447.7 ps, target 447.7 ps     (top-24: 336.5 to 408.9)
  links      slow    240.3   241.0   241.7 (1.5)                             (top-24: 221.4 mean)
  registers  slow    443.9   454.1   471.4 (27.6)                            (top-24: 426.7 mean)

The latest group was carrier 7's crossbar switch gate. Global placement had
stretched the 64 switch registers of carriers 0, 1, 6 and 7 toward their
carrier buffers (carrier 7's from x 294.8 to 482.3 um, carrier 0's from 62.2
to 274.2 um), where top-24's lay within 25 um of each other beside the row
registers. Their gates' trees were then about 40 ps late, and the padding
took every other group and the link pins along: 172 padding buffers, link
pins 11 ps past the plan's 230 ps. The run was stopped in global route. Its
two far-sink repeaters (``d3653ca`` hangs them on the leaf buffer's input net)
drove switch registers of carriers 1 and 7.

Top-27: the switch registers pulled back
----------------------------------------

``e74b0a1`` pulls each carrier's switch registers to within 15 um of their
clock gate after global placement. A probe applied the same lines to
top-26's global placement and ran the flow through the tree stage:

.. list-table::
   :header-rows: 1

   * - tree stage
     - top-24
     - top-26
     - top-27
   * - groups after one pad each, ps
     - 336.5 to 408.9
     - 340.3 to 447.7
     - 340.1 to 418.9
   * - padding buffers
     - 99
     - 172
     - 115
   * - link pins, mean, ps
     - 221.4
     - 241.0
     - 221.1
   * - registers, mean and max, ps
     - 426.7, 445.6
     - 454.1, 471.4
     - 429.9, 447.8
   * - far-sink repeaters
     - none (rule not yet in)
     - 2
     - 0

Detailed placement moved no cell more than 10.2 um (top-26: 10.2 um).

The clean run
-------------

A fresh clone with an empty ``build/`` ran ``make signoff`` from 04:00 on
2026-12-28 at ``34c9436``, with the Makefile's thread counts (12 for the link's
flow, 10 for the top's, 8 for each sign-off run). During the link's detailed
route, before the top's flow started, the clone was fast-forwarded to
``e74b0a1``, whose only change is the switch register lines in the top's
global placement hook, a file that the link's flow does not read. The make
itself ran without a break.

Link-14 is link-13's database again (``eco/6_final.odb`` SHA-1 ``b3c1d358``
in both builds): the ECO swap session made the same 9 swaps and the route
session found nothing to route. SIGNOFF PASS, 28 checks, setup +8.9 ps at SS,
hold +26.1 / +6.6 ps at SS / FF, mutants 96.7% / 95% with survivors 15 and 109
(M1, M4).

Top-28's tree stage repeated top-27's exactly. Global route: no overflow,
289 hold buffers (top-24: 80), setup left at -58.6 ps on ``u_link0/scan_en``
only, which the flow's constraints leave free. Detailed route: no violation,
37 min 18 s.

The ECO clock session found the top's sinks 98.2 ps apart (latest 441.2 ps),
moved 11 padding buffers to RVT and two of the four output stages' delay
buffers (columns 2 and 3), and held the others back on the skew estimate
(95.7 ps, goal 96). The swap session made 410 swaps on 243 setup misses at SS
(worst -19.99 ps at carrier buffer 2) and 7 hold misses at FF, with none left
on its own timing. The route session added 11 cells (two hold buffers),
ran ``pin_access`` (89 s) and routed 25 nets again: 11,602 markers in the
router's first iteration, then 1,552, 1,235, 69, 7, 3, 3 and 0, in 1,902 s.
It is the first route session on this top to end clean. Its own timing::

  eco: after, func setup slow: worst 0.09 ps at g_carbuf[6].u_carbuf/car_data[53]$_DFFE_PP_/D, 0 endpoints below zero
  eco: after, func hold fast: worst 2.68 ps at g_carbuf[7].u_carbuf/u_sram/u_ram/wd_in[1], 0 endpoints below zero
  eco: after, shift hold fast: worst -1.42 ps at car_data[301], 11 endpoints below zero

Sign-off
--------

``signoff run signoff/iqr_top.toml --record`` at ``e74b0a1``: SIGNOFF PASS,
29 checks (``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record`` not
applicable)::

  setup/func/SS 0.000127 ns (at least 0), car_ready[6] to g_carbuf[6].u_carbuf/car_data[53]$_DFFE_PP_/D
  hold/func/FF 0.002676 ns (at least 0), u_xbar/g_switch[7].word[1]$_DFF_P_/QN to g_carbuf[7].u_carbuf/u_sram/u_ram/wd_in[1]
  slew/func/TT 41.797 ps (at most 60), g_carbuf[4].u_carbuf/car_data[50]$_DFFE_PP_/CLK; 0 of 5551 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - top-24
     - top-25
     - top-28
   * - sign-off
     - FAIL (``clocks``)
     - FAIL (``slack``)
     - PASS, 29 checks
   * - setup SS / TT / FF (func)
     - +0.9 / +69.4 / +102.9 ps
     - -6.3 ps at SS
     - +0.1 / +73.6 / +109.6 ps
   * - hold SS / TT / FF
     - +17.8 / +9.5 / +2.2 ps
     - +14.9 / +8.5 / +2.4 ps
     - +18.0 / +10.5 / +2.7 ps
   * - clock slew (TT)
     - 99.9 ps
     - 48.2 ps
     - 41.8 ps
   * - cells, cell area, power
     - 36,202, 4,994.2 um2, 168.7 mW
     - 36,224, 4,996.3 um2
     - 37,253, 5,155.8 um2, 169.1 mW
   * - IR drop, coverage, mutants
     - 1.71%, pass, pass
     - 
     - 1.71%, 99.52% / 98.99%, 96.7% / 95%

Top-28 has about 1,000 cells more than top-24: the purge's logic and its
discard marks, and 209 more hold buffers at global route. The 0.1 ps of setup
is the ECO's 6 ps target less what sign-off's own extraction takes off; it is
met but leaves nothing.

The project's own checks
------------------------

``make -j3 -k own-checks`` on the sign-off outputs:

- Clock report (``runs/clock_report_top28.txt``): insertion 445.2 ps (limit
  595), skew over the block 95.8 ps (limit 100), both met. Link sinks 416.4 to
  443.2 ps late, the top's 409.4 to 445.2 ps.
- Flat timing, both levels' SPEF (``runs/flat_timing_excerpt_top28.txt``):
  func SS setup +0.13 ps, hold +17.95 ps; func FF setup +109.6 ps, hold
  +2.68 ps (top into ``u_link2``: +3.18 ps); shift SS setup +262.1 ps, hold
  +17.95 ps.
  Shift FF: setup +526.4 ps, hold +2.68 ps. The lane inputs' hold at FF,
  which release 1.0 missed by 1.5 ps, reads +11.4, +10.7, +3.2 and +8.7 ps
  at ``u_link0`` to ``u_link3``.
- Targets: PASS (hold buffers link 6.64%, top 5.51%, all 6.45%; SLVT 24.19%,
  21.80%, 23.74%; channels 10.04 um; link 53.83% placed).
- Scan shift: PASS at both levels. Four-state: the link's RTL and netlist
  pass (11,769 ``clk`` and 1,177 ``ring_clk`` cycles, 0 unknown). The top's
  RTL run fails to compile: Icarus Verilog rejects ``waiting[k][c]`` with the
  loop index ``k`` in the assertion-only ``g_others_quiet`` block of
  ``iqr_sched.sv`` (``Array index expressions must be constant here``), code
  that has stood since ``ae342a2``; this run was not tried on top-24 or
  top-25. The top's netlist run passes: 44,729 ``clk`` and 4,473 ``ring_clk``
  cycles, 0 unknown.

The link's clock latency check missed the plan again, as listed in
``signoff/pending`` (the same database as link-13). Because ``own-checks``
failed, ``make signoff`` stopped with an error before its last step, the link
clock verdict, which was therefore not run in this make.

Not run: ``signoff run --release`` on either level. ``make handoff`` (``HANDOFF_*`` set to link-14, top-28 and
``e74b0a1``) ran beside the own checks in the clean build and wrote every view
and its manifest without error; neither the manifest nor the integration notes
were brought into the repository, so it is not the hand-off of record.
