IQR implementation plan
=======================

The IQR block is the multi-carrier IQ deinterleaver and carrier router of a 5G
handset modem's RF interface, built in ASAP7 at 1.0 GHz. Sixteen 16-bit lanes
arrive from the PHY on the south edge, and eight 64-bit carrier streams leave
to the DFE on the north edge. The block is four copies of a hardened link
partition (``iqr_link``) in a row under a top level (``iqr_top``) that holds the
scheduler, the crossbar and the eight carrier buffers. The behaviour at the
ports is specified in ``doc/interface.rst`` and the RTL units in
``doc/units.rst``. This page derives the sizes, the floorplan, the clocking and
the budgets.

Data flow and rates
-------------------

A link takes four lanes, 64 bits per cycle. At 16-bit samples a link word
holds two slots, and at 12-bit samples 64/24 = 2.67 slots, so a link delivers
at most 1.33 words per cycle to its staging banks and the block accepts
16 x 16 bits x 1 GHz = 256 Gb/s. A carrier of 491.52 Msps needs 0.49 samples
per cycle, which the grant spacing (one grant every two cycles, 0.5 words or one
sample per cycle) covers with 2% to spare.

Each link has two read ports of one word per cycle, so the eight read ports
give 8 words per cycle against at most 4 x 1.33 = 5.3 words per cycle of input.

Staging write queues
--------------------

A write queue fills while reads hold its bank. The bank-busy mark stops those
reads late, because it passes through six registers: the mark register in the
link, the scheduler's input register, the eligibility register, the grant
register, the link's grant register and the staging address register. A bank
can therefore be read for six cycles after its queue first holds a word, and
words keep arriving for seven.

In seven cycles a 12-bit link unpacks at most 19 samples. With a half word
held for each of the eight carriers, those complete at most (19 + 8)/2 = 13
words. A carrier's words go to the four banks in turn, so one bank gets at most
one word from each carrier that completes one to four words, which bounds the
writes to a bank by 13. We use 16 entries. After the mark takes effect the
queue drains at one entry per cycle, faster than a bank fills (0.33 words per
cycle on average). The pipeline model checks the bound (``doc/protocol_model.rst``).

Carrier buffer capacity
-----------------------

A carrier buffer holds 256 words in its SRAM, four in its FIFO and one in its
output register, 261 in all. The FIFO depth covers the SRAM's read latency of
two cycles with one word per cycle to the DSP. The credit limit is at most 261,
so the outstanding words of a carrier always fit.

Size
----

The requirements plan 24,000 cells per link and 16,000 in the top's own logic.
The first synthesis of the link (ASAP7, slow corner, before scan) gave 34,585
cells at a deskew depth of 16, and 31,804 at 8. A word of depth costs about 350
cells, not the 160 first estimated, because each of the four lanes adds a
16-bit register with its write enable and a wider read multiplexer. The
largest unit is staging at about 19,900 cells, of which the four 16-entry write
queues take 11,300 and the eight commit units 3,800. The queue depth comes from
the bank-busy lateness above and is not a free choice.

Following the rule of the requirements, the depth is set to 8, the value within
8 to 32 that comes nearest 24,000 placed cells, which tolerates seven cycles of
lane skew. The link is still about 33,000 placed cells, so the planned link size
is corrected to 33,000 cells, and nothing is padded or cut. The per-unit counts
are in ``runs/synth_cells.rst``.

The top's own logic synthesizes to 23,300 cells, against the planned 16,000:
the eight carrier buffers take 9,900 (each a 256-word counter set, a four-word
FIFO and its output stage), the crossbar 5,300 (row and switch registers of
eight 67-bit ports) and the scheduler 4,700. Its planned size is corrected to
24,500 placed cells. The whole block is then about 4 x 33,000 + 24,500 =
157,000 placed cells rather than 112,000.

Link floorplan
--------------

The link's macros are four staging banks (``fakeram_256x64``, 16.72 by 42.0 um,
702 um2 each) and one slot map (``fakeram7_128x64``, 16.72 by 21.6 um, 361 um2),
3,170 um2 in all. The first estimate of 3,200 um2 of standard cells gave a core
of (3,200 + 3,170)/0.54 = 11,800 um2, about 110 by 110 um. The placed link has
about 5,400 um2 of cells with scan, so the core needs (5,400 + 3,170)/0.54 =
15,900 um2 and the outline is about 129 by 129 um.

Data flows from south to north. The lane input registers and deskew FIFOs fill
the south band, under the lane pins. The descrambler, unpack and gather logic
sit in the middle, with the slot map SRAM at the west side of that band. The
staging banks stand along the north edge as two mirrored pairs in the north-west
and north-east corners, with their pins (on the left edge of the macro, M4)
facing the read-port logic between them, which lies under the north pins. Each
SRAM keeps a halo so that its inputs have room for about five hold buffers each.

Pins: lanes on the south edge, lane n of the link under its FIFO. Read ports,
scheduler, ring, clock, resets and scan on the north edge, with ``clk`` at the
centre, ``ring_in_*`` at the west corner and ``ring_out_*`` at the east. Routing
uses M1 to M6.

Top floorplan
-------------

The four links stand in a row along the south edge with channels of 10 um
(at most 12 um), 4 x 129.1 + 3 x 10.0 = 546.6 um plus the core margins, which
gives a die 549.2 um wide. The links sit on a 5.4 um strip of rows that holds
the lane port buffers. Above the row is a band of about 70 um. The eight carrier
buffers stand along the north edge as four mirrored pairs, one pair above each
link, the scheduler at the centre under the ``clk`` port, and the crossbar switch
registers between. The die is 549.2 by 207.1 um, and the flow derives it from
the link's abstract. Routing uses M1 to M7, and
because M7 is vertical, the crossbar's 512-bit horizontal bus runs on M4 and M6
in the band.

Clocking
--------

``clk`` enters at the north centre. A common trunk of about 100 ps runs south
into the band and splits there into an H-tree to the four link clock pins,
matched in length, and a branch for the top's own flops and SRAMs. SRAM clock
pins hang on the register tree, not on a tree of their own.

Skew is judged on the flat extracted design at the slow corner with the 5%
derate, late at the latest sink and early at the earliest. The derate alone
takes 0.05 x 2 x 440 = 44 ps at the 440 ps of insertion that top-12 reached,
and the early analysis also propagates faster slews through the 15 or so
stages of the path, which took another 15 ps there: the nominal spread of
59.4 ps read as 118.6 ps of skew. That leaves about 40 ps of nominal spread
over every sink of the block, shared among four parts.

.. list-table::
   :header-rows: 1

   * - part of the nominal spread (slow corner, no derate)
     - budget
     - what sets it
   * - the link's own sinks, SRAMs included
     - 20 ps, inside 180 to 230 ps from the link clock pin
     - the link's tree, padded below the early clock gates and subtrees
   * - the four link clock pins
     - matched within 5 ps, 140 to 230 ps from the top clock port
     - the H-tree, routed on M6 and M7 with double spacing (a double width broke the M6 and M7 width rules of the deck)
   * - the top's own register groups and SRAMs
     - within 5 ps of the mean link sink
     - the group padding and the delay chain ahead of the top's H-tree
   * - the carrier output stages
     - 15 ps after the top's mean (``IQR_OUTPUT_OFFSET``)
     - ``car_ready`` reaches their enable late in the cycle, and the DFE needs hold after them

With the link's sinks 20 ps apart around their mean, the output stages end
about 25 ps above the earliest link sink, and a pin mismatch of 5 ps brings the
block to about 30 ps of nominal spread, or about 90 ps of skew. The latest
sink stays under 460 ps, which the late derate and the port's driving cell
take to about 510 ps against the 595 ps insertion limit.

The PHY and the DFE are clocked 595 ps after the root, later than the block's
mean sink. The port delays count from the block's mean arrival, so the lane and
ready inputs add that difference to their maximum input delay, and the carrier
outputs take it as a negative minimum output delay.

Link port budgets
-----------------

Every ``clk`` signal that crosses the link boundary leaves a flop on one side
and enters a flop on the other, so each crossing has one whole cycle. Of the
1,000 ps period, 30 ps go to setup uncertainty, and the remaining 970 ps are
split so that the top's side (its flop, the wire across the channel or band
and the link pin's load) takes 600 ps and the link keeps 370 ps from its pin to
its flop or from its flop to its pin. The link's constraints therefore give
every boundary input and output a maximum delay of 600 ps and a minimum of 0,
counted from the mean clock arrival at the link's registers. A minimum of 0
makes the link repair hold on its own short paths as if the top's side added
no delay, so hold across the boundary does not depend on the top.

.. list-table::
   :header-rows: 1

   * - link ports
     - budget outside the link (min, max)
   * - ``lane_*``, ``sched_grant_*`` (inputs)
     - 0, 600 ps
   * - ``rd_*``, ``sched_push``, ``sched_bank_busy`` (outputs)
     - 0, 600 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 0, 5,000 ps (half the ring period)
   * - ``scan_in``, ``scan_out``
     - 0, 500 ps

At the top the lanes and ``car_ready`` arrive from the PHY and the DFE, whose
clocks are 595 ps down the same root. Their port delays count from the block's
mean arrival, so the difference between 595 ps and that mean is added to the
maximum input delays and taken as a negative minimum output delay on the
carrier outputs. With ideal clocks the planned mean of 410 ps gives 185 ps.
The DFE's tree is taken to scale between corners as a BUFx12f does in the kit's
tables (0.75 at TT, 0.60 at FF), so the hold offset on the carrier outputs is
fixed at 185, 139 and 111 ps at SS, TT and FF. A fixed 185 ps would have asked
for about 145 ps of hold delay on each of the 520 carrier outputs.

Hold
----

The fakeram inputs need 50 ps of hold at every corner (typical view), against
about 43 ps of fast clock-to-output plus 8 ps of uncertainty, so each SRAM input
needs a few hold buffers. With 28 SRAMs of about 74 inputs each we expect about
1,700 buffers in the top and 1,800 over the four links, about 6% of cell area
against the 10% limit. The link SDC gives its boundary ports minimum delays as
well as maximum delays, so hold across the boundary is repaired in the level
that owns the short path.

The top times the links through their timing views. ``write_timing_model``
writes the link's nominal delays and leaves the SDC's derates out, and a
setup or hold constraint is no delay that the top could derate again, so
each input's constraints are shifted by what the derates change on its worst
path inside the link (``flow/scripts/view_derate.tcl``). Without that, the
FF view asked 9.4 ps less hold at ``lane_data[28]`` than the link's own
derated timing, the top's sign-off read +8.9 ps on a path that flat timing
read at -1.5 ps (``runs/view_derate_01.rst``). The view still leaves out the
wire and slew at the link's clock pin, about 1 ps on that path, which the
top's hold margin covers.

Power
-----

The link's grid has M1 and M2 rails and M5 and M6 straps, with straps over the
SRAMs, and the link's power pins are its M6 straps. The top adds M7 straps that
join the link straps, and M8 and M9 straps that carry power only. The static
drop limit of 3% per rail is shared as 1.0% in the link and 2.0% in the top,
because the drops add. The SRAMs are taken at 2.0 mW (256 by 64) and 1.2 mW
(128 by 64).

Scan
----

Scan chains are built in the flow by swapping flops for scan flops and
stitching them by location. Each chain holds flops of one clock. A link has
chains 0 to 2 on ``clk`` and chain 3 on ``ring_clk``. The top passes each link
chain to its own ports and adds three ``clk`` chains and one ``ring_clk`` chain
of its own. Clock gates take ``scan_en`` on their test enable, so gated banks
shift too.
