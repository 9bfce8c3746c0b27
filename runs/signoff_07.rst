The run of record at 8c416c4: link-15 and top-29
=================================================

The previous clean run (``runs/signoff_06.rst``) ended with the top's RTL
four-state run failing to compile, on an assertion-only helper in the
scheduler that indexed two packed arrays with a loop variable. ``adc9f0d``
writes that helper with constant indices, and ``5bc0547`` adds the plan's
segment budgets to the information lines of the clock report. A fresh clone
of ``8c416c4`` with an empty ``build/`` then ran ``make signoff`` from 11:31
on 2026-12-28, with the Makefile's thread counts (12 for the link's flow, 10
for the top's, 8 for each sign-off run).

Link-15
-------

Link-15 is link-13's database again (``eco/6_final.odb`` SHA-1 ``b3c1d358``),
as in the run before. SIGNOFF PASS with 28 checks, and ``signoff run
--release`` on the same outputs SIGNOFF PASS with 29 (``record`` compared
17 of 17 figures)::

  setup/func/SS 0.008876 ns (at least 0), u_slot_path/u_gather/word_carrier[2]$_DFF_P_/QN to u_staging/g_bank[2].u_sram/u_ram/wd_in[12]
  hold/func/FF 0.006554 ns (at least 0), u_slot_path/u_gather/word_data[121]$_DFF_P_/QN to u_staging/g_bank[0].u_queue/g_entry[1].stored[37]$_DFF_P_/SI

The link's own clock check missed the plan as before, and ``signoff/pending``
lists it::

  clock latency: 7535 sinks, 213.7 to 235.3 ps, mean 225.3, spread 21.6
  clock latency from the pin, driven as by the top's tree: 205.1 to 226.7 ps, mean 216.8

Top-29: a new layout, and one clock net over the slew limit
-----------------------------------------------------------

The scheduler's helper feeds only assertions, yet the top's synthesis came
out different: 30,259 cells where top-28 had 30,391 (sign-off's
``synth_cells``). Placement, tree and routing followed from a different
netlist, so top-29 is a new layout, not top-28 again. Its ECO clock session
matched the link pins with two SLVT swaps, found the top's sinks 97.7 ps
apart (latest 440.4 ps) and moved 6 padding buffers and one output stage's
delay buffer to RVT. The swap session made 279 swaps on 156
setup misses at SS (worst -22.96 ps) and 4 hold misses at FF. The route
session added two hold buffers and three resized cells, routed 10 nets
again, and ended with no violation (11,785, 1,600, 1,245, 69, 10, 3, 3 and 0
markers, 2,262 s in all).

``signoff run signoff/iqr_top.toml --record``: SIGNOFF FAIL, 28 checks
passed, ``clocks`` failed on clock slew::

  slew/func/TT 60.718 ps (at most 60), g_carbuf[7].u_carbuf/sram_write_addr[2]$_SDFF_PN0_/CLK; 5 of 5551 pins over
  setup/func/SS 0.002955 ns (at least 0), car_ready[3] to g_carbuf[3].u_carbuf/car_data[12]$_DFFE_PP_/D
  hold/func/FF 0.002553 ns (at least 0), lane_data[120] to u_link1/lane_data[56]

The five pins are SRAM address registers of carrier buffer 7 (63.0 ps at SS,
61.5 ps at FF). They sit in the 12 um channel between the SRAMs of carrier
buffers 6 and 7, and their leaf buffer
``clkbuf_3_3_0_clk_column_3_registers_net`` (a BUFx12f) was placed by the
tree stage at (473.2, 162.0) um, below the macros, so its net runs 28 to 42
um up the channel to 15 sinks. The flow's far-sink repeater acts only past
80 um, and the ECO's route session repairs slew against the library's limit
only, so nothing caught it. Top-28 read 41.8 ps on the same check.

.. list-table::
   :header-rows: 1

   * - figure
     - top-28
     - top-29
   * - sign-off
     - PASS, 29 checks
     - FAIL (``clocks``: slew 60.7 ps at TT on 5 pins)
   * - setup SS / TT / FF (func)
     - +0.1 / +73.6 / +109.6 ps
     - +3.0 / +74.6 / +107.6 ps
   * - hold SS / TT / FF
     - +18.0 / +10.5 / +2.7 ps
     - +18.8 / +11.4 / +2.6 ps
   * - clock slew (TT)
     - 41.8 ps
     - 60.7 ps
   * - synthesized cells, cell area, power
     - 30,391, 5,155.8 um2, 169.1 mW
     - 30,259, 5,140.1 um2, 169.2 mW
   * - IR drop, coverage, mutants
     - 1.71%, 99.52% / 98.99%, 96.7% / 95%
     - 1.71%, 99.51% / 98.99%, 96.7% / 95%

Because the top failed, ``make signoff`` stopped after the top's sign-off.
The own checks (``make -j3 -k own-checks``) and ``make handoff`` were then
run by hand in the same build, at the same commit.

- Clock report (``runs/clock_report_top29.txt``): insertion 444.4 ps (limit
  595), skew over the block 98.0 ps (limit 100), both met. Link sinks 411.9 to
  439.5 ps late, the top's 401.7 to 444.4 ps. Of the plan's segment budgets,
  which the report gives for information, the top's mean sink is 7.8 ps from
  the links' (budget 5), the top's sinks spread over 40.7 ps (budget 40) and
  each link's over 23.2 ps after its pin (budget 20).
- Flat timing, both levels' SPEF (``runs/flat_timing_excerpt_top29.txt``):
  func SS setup +3.0 ps, hold +18.8 ps; func FF setup +107.6 ps, hold +1.8 ps
  (top into ``u_link2``); shift SS setup +263.7 ps, hold +18.8 ps; shift FF
  setup +528.6 ps, hold +1.8 ps.
- Targets: PASS (hold buffers link 6.64%, top 5.33%, all 6.42%; SLVT 24.19%,
  20.76%, 23.54%; channels 10.04 um; link 53.83% placed).
- Scan shift: PASS at both levels, the same chain lengths as before.
  Four-state: PASS on the RTL and the final netlist of both levels, the
  top's RTL for the first time (11,769 ``clk`` and 1,177 ``ring_clk`` cycles,
  0 unknown; the netlist 44,729 and 4,473).
- The link clock verdict (``make link-clock-verdict``): missed, listed in
  ``signoff/pending``.

``make handoff`` with ``HANDOFF_*`` set to link-15, top-29 and ``8c416c4``
wrote every view and its manifest (``runs/handoff_manifest.txt``). Its SDC
read-back gives every worst slack the same as its writer's. The top's models
have 1,248 constraints shifted by the derates, by at most 29.4, 22.7 and 18.6
ps at SS, TT and FF. The manifest says "with local changes": the one changed
file in the clone was ``runs/signoff.csv``, which ``--record`` writes.

The ECO step for far clock leaves
---------------------------------

The route session now moves a clock leaf buffer to the middle of its sinks
when a sink's slew at SS passes ``TOP_ECO_CLOCK_SLEW`` (55 ps, 5 ps under
sign-off's limit, since SS reads about 2 ps above TT here). A probe (top-30)
ran the changed route session on top-29's swap database::

  eco: clock slew 62.9 ps on clknet_3_3_0_clk_column_3_registers_net, clkbuf_3_3_0_clk_column_3_registers_net moved from (473.20, 162.00) to (481.99, 196.97) um
  eco: clock slew 56.6 ps on clknet_3_2_0_clk_column_3_registers_net, clkbuf_3_2_0_clk_column_3_registers_net moved from (467.80, 162.00) to (476.03, 182.25) um

The route session then ended clean (2,521 s). ``signoff run --only
clocks,slack`` on the probe's final database: the clock slew is met, and one
scan hold path misses at FF::

  slew/func/TT 50.934 ps (at most 60), g_carbuf[3].u_carbuf/car_data[16]$_DFFE_PP_/CLK; 0 of 5551 pins over
  setup/func/SS 0.006754 ns (at least 0), car_ready[3] to g_carbuf[3].u_carbuf/car_data[12]$_DFFE_PP_/D
  hold/func/FF -0.00102 ns (at least 0), g_carbuf[7].u_carbuf/sram_write_addr[0]$_SDFF_PN0_/QN to g_carbuf[6].u_carbuf/car_data[53]$_DFFE_PP_/SI; 1 of 12084 endpoints miss

The moved leaf clocks carrier buffer 7's address registers earlier, and the
scan path from one of them into carrier buffer 6 loses hold (at SS from
18.8 to 7.5 ps, and at FF to -1.0 ps). The session's hold repair ran on the
estimates of the database as read, in which the moved clock nets kept their
old parasitics, so it saw +3.1 ps and added no buffer there. The step must
estimate the moved clock nets before the repairs, or run in the swap session
ahead of its hold repair. The probe's database is not a run of record.

Not run: ``signoff run --release`` on top-29, since its sign-off failed, and a
``make signoff`` with the new step.
