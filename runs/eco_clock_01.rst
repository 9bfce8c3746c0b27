Clock balance on the routed top (ECO clock session)
===================================================

Run: the ECO's new clock session (``flow/scripts/eco_clock.tcl``) and the swap
session after it, on top-16's routed database (``eco_in.odb``, development
checkout, commit ``4104b68`` plus these scripts), at SS in the functional mode
with the SDC's derates, on the flow's own extraction (``6_final.spef``).
Nothing here was signed off: the figures are the session's own log. The flat
clock report was not run on the result.

Cause
-----

The flat clock report of top-16 read the block's skew as 103.1 ps: the latest
sinks in ``u_link1`` (447.8 ps late) and the earliest under one FIFO entry gate
of carrier buffer 7 (344.7 ps early). Two parts of that are set only once the
clock is routed.

- The four link clk pins agreed within 0.6 ps at global route. After detailed
  routing the west branch of the H-tree reached them about 6 ps later than the
  east. The top's timing of top-16 at SS, without derate, from the sign-off
  parasitics::

    clk_link_h_west_1/A   late 120.6 ps, slew 31.3 ps
    clk_link_h_east_1/A   late 116.4 ps, slew 24.1 ps
    clk_link_h_west_1/Y   late 148.0 ps
    clk_link_h_east_1/Y   late 141.6 ps

  Both branches run the same 70 um on M6 (``clk_link_h_west_0_net`` 69.5 um,
  ``clk_link_h_east_0_net`` 68.5 um, two via stacks each), so the difference
  is in the extracted load and coupling of the routed wires, not in their
  length.
- The padding puts each group's mean at its goal, in steps of about 25 ps
  and a fine balance of about 12 ps. The groups with one padding buffer under
  carrier buffer 7's and 5's FIFO entry gates kept their earliest registers
  7 to 10 ps ahead of the rest.

Fix
---

A session ahead of the swaps, with the slow corner alone, swaps threshold
voltage flavours of clock buffers only, so every wire stays as routed:

1. Link pins: each round tries every one-step faster or slower flavour of the
   buffers between the trunk and a link pin, and keeps the one that narrows the
   four pins' spread most without making the latest one later.
2. Early groups: every register whose early arrival is more than the window
   (92 ps) before the top's latest late arrival gets the first LVT buffer of
   its group's padding chain in RVT.
3. Output stages: an output stage with a setup miss at SS gets one more RVT
   padding buffer while the block's estimated skew stays within 96 ps (the
   link's sinks counted as their pin's late arrival plus 222 ps, link-11's
   latest sink after its pin).

Figures (session log, ``6_0_eco_clock``)
----------------------------------------

::

  eco clock: before, link clk pins u_link0 224.3, u_link1 225.8, u_link2 219.5, u_link3 217.1 ps late, spread 8.7 ps
  eco clock: round 1, clk_link_h_west_0 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, spread 8.7 -> 2.5 ps
  eco clock: after, link clk pins u_link0 218.1, u_link1 219.7, u_link2 219.5, u_link3 217.2 ps late, spread 2.5 ps
  eco clock: top sinks 441.4 ps latest late, 344.8 ps earliest early, 96.6 ps apart; window 92.0 ps
  eco clock: padding round 1, 8 chains below 349.4 ps, 8 buffers to RVT; top sinks 349.6 to 441.4 ps
  eco clock: estimated block skew 92.0 ps (goal 96.0)
  eco clock: clk_pad_clk_column_2_outputs_0 to RVT, setup -7.16 -> -0.55 ps, skew 93.9 ps
  eco clock: clk_pad_clk_column_3_outputs_0 to RVT, setup -32.92 -> -26.34 ps, skew 93.9 ps
  eco clock: clk_pad_clk_column_0_outputs_0 kept LVT, skew would be 98.5 ps, setup -27.56 -> -21.00 ps
  eco clock: clk_pad_clk_column_1_outputs_0 kept LVT, skew would be 99.9 ps, setup -22.09 -> -14.84 ps
  eco clock: estimated block skew 93.9 ps after the output stages

The session took 42 s. The swap session after it (``6_0_eco``, both corners):

::

  eco: before, setup slow: 214 endpoints below zero, worst -29.17 ps
  eco: before, hold fast: 8 endpoints below zero, worst -8.38 ps
  eco: after, setup slow: 49 endpoints below zero, worst -14.98 ps
  eco: after, hold fast: 0 endpoints below zero, worst 0.00 ps

Without the clock session the swap session had ended at -13.06 ps on the same
database: the worst endpoints are carrier buffer 1's output registers under
``clk_column_0_outputs``, which the skew goal kept in LVT, and the port
budgets' reference register sits about 2 ps later once the early groups are
lifted.

Open
----

- The estimate of 93.9 ps is the top's own timing with the flow's extraction
  and a fixed link figure; the flat clock report on sign-off's parasitics is
  the judge and was not run on this database.
- ``car_ready`` setup is not closed by the clock: the two latest output
  stages are the top's latest sinks, so the skew goal stops them. The route
  session's resizing is still needed, and its detailed route stopped twice with
  DRT-1231 in top-16. It now falls back to the swap session's database after
  the second stop, with the reason in its log, in place of stopping the flow.
