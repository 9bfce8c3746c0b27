Clock nets routed first (top-16 at global route)
=================================================

The second clean run's top (``runs/signoff_02.rst``) was stopped after its
global route had sent the trunk's last net round the strip between the link
row and the SRAMs. This record finds the cause on the same database and the
fix that followed. Top-16 is the top built from commit ``6785be7`` against
link-11's views; its flow up to the tree stage gave the same figures as the
clean run's top (tree stage: link pins 240.4 to 241.6 ps, registers 425.3 to
453.3 ps), so its global route reproduced the clean run's.

Tool lines
----------

The judge at global route (``make top-grt-report``, ``5_1_grt_judge.rpt``)
now reports each hand-built clock net's global route against the half
perimeter of its pins, from the guides the router leaves in the database.
Before the fix::

  clock route clk_trunk_2_net  half perimeter 142.9 um, global route 212.6 um, ratio 1.49 DETOUR
  clock route clk_link_h_west_0_net  half perimeter 70.2 um, global route 79.2 um, ratio 1.13

  links      slow    245.7   250.7   255.6 (9.9)
  registers  slow    437.2   452.3   517.1 (79.9)
  setup WNS -70.5 ps, TNS -13787.4 ps; hold WNS -25.0 ps
  clock pin slew 215.5 ps g_carbuf[5].u_carbuf/sram_write_addr[7]$_SDFF_PN0_/CLK

The guides of ``clk_trunk_2_net`` (five pins: the root buffer at (273.8,
149.3) um and the first buffers of the two H-trees at x = 204.2 and 342.9 um)
leave the root northwards on M7 to y = 167 um, run east on M6 there, and come
back down in a staircase of M6 and M7 steps to y = 152 um; the west half
climbs and falls in 0.6 um steps all the way.

Cause
-----

The clock's nets above the leaves route on M6 and M7 only
(``MIN_CLK_ROUTING_LAYER``), so M6 is the only horizontal layer they have.
The three H-tree rows and the trunk's last net run along the strip between
the link row and the SRAMs (y = 135 to 163 um), which is where all of the
top's logic and its horizontal signals lie, and the global router routes
clock and signal nets together. Where the signals had filled M6 on the root's
row, the clock net went round. The same scripts against link-10's views
routed the net straight, so the outcome turned on the placement around it.

Two routes were tried on the tree-stage database, in a scratch session that
runs only the router (no repair):

.. list-table::
   :header-rows: 1

   * - route
     - ``clk_trunk_2_net``
     - link pins, SS nominal
     - registers, SS nominal
   * - as built (M6 and M7, all nets together)
     - 212.6 um (ratio 1.49)
     - the flow's judge: 245.7 to 255.6 ps
     - 437.2 to 517.1 ps
   * - M4 to M7 for the clock's nets
     - 172.1 um (ratio 1.20)
     - 252.8 to 263.4 ps
     - 439.3 to 480.7 ps
   * - clock nets first, then the signals around them
     - no detour
     - 229.8 to 230.4 ps
     - 411.1 to 448.7 ps

A second horizontal layer only halved the detour, and put the east branch
10 ps behind the west one.

Fix
---

A global route hook (``flow/iqr_top/pre_global_route.tcl``) does the flow's
first full global route in two passes: the signal nets lose their pins for a
moment, so the clock nets (the 1,125 that the router finds) are routed alone
on the whole capacity; then the signals get their pins back and are routed
incrementally around the clock routes, which stay as they are. Later calls,
the repair steps' incremental routes, go to the router unchanged. Both passes
take 18 s, against 86 s for the single route.

Figures after
-------------

Top-16's flow at global route with the hook (the judge, ``5_1_grt_judge.rpt``):

- every hand-built clock net within 4% of its half perimeter
  (``clk_trunk_2_net`` 145.9 um), no DETOUR line;
- link pins 229.8 to 230.4 ps (0.6 ps apart), SRAMs 420.1 to 437.4 ps,
  registers 411.1 to 448.7 ps, nominal at SS;
- worst clock pin slew 62.3 ps (215.5 before: the leaf nets of the carrier
  buffers' address registers had gone round too);
- hold WNS +8.5 ps (-25.0 before);
- setup WNS -36.9 ps, TNS -6092.5 ps (-70.5 and -13787.4 before). All 355
  failing endpoints start at ``car_ready``: the carrier output registers of
  column 3 arrive 41 ps before the reference register of the port budget,
  almost all of it the 5% derate on 430 ps of clock on each side (an input
  delay taken from a reference pin gets no common path credit), and the
  enable path carries a 55 ps hold buffer that drives 11 loads. That class
  is open (``signoff/pending``).

Detailed routing, the ECO and sign-off of top-16 are in ``runs/index.rst``.
