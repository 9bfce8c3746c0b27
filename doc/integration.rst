IQR chip integration
====================

The IQR block is handed to the chip as one hard macro, ``iqr_top``, which
holds four copies of the hardened link partition ``iqr_link`` (``u_link0`` to
``u_link3``) in a row along its south edge. The chip sees only the top's ports.
The link's own views come along because the top's views and sign-off were made
against them, and because its netlist, SPEF and SDC are needed for flat timing
across both levels.

The hand-off of record is written from run top-12 (commit ``5f1a90c``, the
database after its threshold voltage ECO) and run link-08 (commit ``201bd83``).
Link-08 gives SIGNOFF PASS. Top-12 is not signed off, and its misses are listed
under `Open items`_. Every figure on this page names the run that made it.
Times are at the slow corner (SS) without derate unless a table says otherwise.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/iqr_top`` and
``build/handoff/iqr_link``, with a manifest (``build/handoff/MANIFEST.txt``)
that gives each file's size, sha256, run, commit and source. Before it writes
anything, it checks every database, stream and link view against the inputs
that the level's sign-off run recorded, and it fails on any difference. The
constraints are taken from the run's commit.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - files (``L`` is the level)
     - made from
   * - layout
     - ``L.gds``
     - the final database's stream, which for the top contains the link's
   * - abstract
     - ``L.lef``
     - top: ``write_abstract_lef`` on its final database. Link: the abstract
       that the top was built and signed off against
   * - timing models
     - ``L_SS.lib``, ``L_TT.lib``, ``L_FF.lib``
     - top: ``write_timing_model``, one session a corner, on the sign-off
       SPEF. Link: the models that the top was built and signed off against
   * - netlist
     - ``L.v``, ``L.pg.v`` (with supplies)
     - the sign-off run's netlists of the final database
   * - parasitics
     - ``L_SS.spef``, ``L_TT.spef``, ``L_FF.spef``
     - the sign-off run's extraction
   * - constraints
     - ``L_MODE_CORNER.sdc``, modes ``func`` and ``shift``
     - the level's constraints, read on the final database at that corner and
       written with ``write_sdc``
   * - SDC check
     - ``sdc_readback.txt``
     - each SDC read back alone (below)

The streams refer to the SRAM macros (``fakeram_256x64``, ``fakeram7_128x64``)
by name and hold no layout for them, because the kit has only their
abstracts, so the chip merges the macros' layout.

The corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF
at 0.77 V and 0 C. The kit has one RC set, so the three SPEF files of a level
are the same extraction. The models are written from constraints without
``set_driving_cell``, because ``write_timing_model`` would count the clock
port's driver into every arc, and the chip's tree drives the port instead. The
models carry the clock insertion as their clock tree path, with the derates of
the constraints (``clk`` of ``iqr_top_SS.lib``: 329.8 ps early to 408.9 ps late
on the rising edge, top-12).

The block's constraints count their port budgets from the mean clock arrival
at the level's registers, which the sign-off tools measure on the built tree.
Each hand-off SDC has that resolved into a ``-reference_pin``, the register
clock pin nearest the mean at its corner. The pin and the DFE offset below
differ between corners, so each corner has its own file. Every SDC was read in
a fresh OpenSTA session on the hand-off netlist and SPEF alone, and gave the
same worst setup and hold slack as the session that wrote it, over all paths,
from the inputs and to the outputs, in both modes at all three corners (all 72
figures equal to 0.001 ps, top-12 and link-08). The worst slacks over all
paths are also those of the two sign-off runs.

Three points matter when the views are read in OpenSTA. The kit's clock gates
carry a ``when`` condition on their clock arc that stops the gated clocks
while ``scan_en`` is held at 1, so the ``shift`` mode needs the SEQ libraries
without it, as sign-off and our own checks use them. The SPEF files divide
paths with ``|`` and keep the slashes of the flat names. OpenSTA reads them on
the Verilog netlist with its default divider, while OpenROAD on a database
needs the divider set to ``|``. Port loads from the SDC take effect only once the SPEF is read again
after the SDC.

Port budgets
------------

Every budget is counted from the mean clock arrival at the level's registers,
with 30 ps of setup and 8 ps of hold uncertainty on both clocks. Every input
is driven by a BUFx4 in the constraints, and every output sees 4 fF at the link
and 8 fF at the top.

Link ports
^^^^^^^^^^

Every ``clk`` signal that crosses the link boundary leaves a flop on one side
and enters a flop on the other. Of the 1,000 ps period less 30 ps of
uncertainty, the side outside the link (the top's flop, the wire and the pin
load) takes 600 ps and the link keeps 370 ps from pin to flop or flop to pin.
The minimum of 0 makes the link close hold on its own paths as if the top added
no delay.

.. list-table::
   :header-rows: 1
   :widths: 38 8 12 20 22

   * - ports
     - dir
     - clock
     - outside (min, max)
     - inside the link
   * - ``lane_data``, ``lane_valid``, ``sched_grant_valid``,
       ``sched_grant_carrier``
     - in
     - ``clk``
     - 0, 600 ps
     - 370 ps
   * - ``rd_data``, ``rd_valid``, ``rd_carrier``, ``sched_push``,
       ``sched_bank_busy``
     - out
     - ``clk``
     - 0, 600 ps
     - 370 ps
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ``ring_clk``
     - 0, 5,000 ps
     - 4,970 ps
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - ``clk``
     - 0, 500 ps
     - 9,470 ps (shift)
   * - ``scan_in[3]``, ``scan_out[3]``
     - in, out
     - ``ring_clk``
     - 0, 5,000 ps
     - 4,970 ps
   * - ``scan_en``
     - in
     - both
     - 0, 100 ps
     - held in both modes
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - asynchronous
     - 1,000 ps to the synchronizers, no hold check

Top ports
^^^^^^^^^

The lanes and ``car_ready`` come from the PHY and the DFE, whose clocks hang
off the same root 595 ps after the ``clk`` port at SS. The implementation
plan puts the block's mean sink at 410 ps, so those clocks are taken to stand 185 ps after
the reference. The inputs add the 185 ps to their maximum delay. The carrier
outputs must hold until the DFE's later edge, so they take a negative minimum
delay, the DFE offset.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 16 14 16

   * - ports
     - dir
     - clock
     - specification
     - SDC max
     - SDC min
   * - ``lane_data``, ``lane_valid``
     - in
     - ``clk``
     - 350 ps
     - 535 ps
     - 0
   * - ``car_ready``
     - in
     - ``clk``
     - 500 ps
     - 685 ps
     - 0
   * - ``car_data``, ``car_valid``
     - out
     - ``clk``
     - 500 ps
     - 500 ps
     - minus the DFE offset
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ``ring_clk``
     - 5,000 ps
     - 5,000 ps
     - 0
   * - ``scan_in``, chains on ``clk``
     - in
     - ``clk``
     - 500 ps
     - 500 ps
     - 0
   * - ``scan_out``, chains on ``clk``
     - out
     - ``clk``
     - 500 ps (shift)
     - 500 ps shift, 100 ps func
     - 0
   * - ``scan_in``, ``scan_out``, chains 3, 7, 11, 15, 19
     - in, out
     - ``ring_clk``
     - 5,000 ps
     - 5,000 ps
     - 0
   * - ``scan_en``
     - in
     - both
     -
     - 100 ps
     - 0
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - asynchronous
     - 1,000 ps to the synchronizers
     - no hold check

The DFE's tree is taken to scale with the block's between corners, so the DFE
offset is 185/410 of the mean arrival at the top's registers at each corner.
The constraints measure that mean on the routed tree.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival at the top's registers
     - DFE offset (carrier output min delay)
     - PHY and DFE offset on input max delays
   * - SS
     - 381.6 ps
     - 172.2 ps
     - 185 ps
   * - TT
     - 290.8 ps
     - 131.2 ps
     - 185 ps
   * - FF
     - 240.1 ps
     - 108.4 ps
     - 185 ps

These are the values in the hand-off SDC of top-12. Note that they place the
PHY and the DFE 553.8 ps (hold) and 566.6 ps (setup) after the root at SS, not
at 595 ps, because the built tree came out earlier than the planned 410 ps.
`Open items`_ gives what that costs.

Clock latency budgets
---------------------

The ``clk`` port is the root of one tree. It runs to the four link clock pins
through a matched H-tree and to the top's own registers and SRAMs through
column trees padded to the link's insertion. The budgets are those of the
implementation plan to which link-08 and top-12 were built. The measured
columns come from the clock report (``make clock-report``) on the flat design
of top-12 with link-08 and both levels' SPEF, and from the link's own latency
report of link-08. They are to be taken again from the clock report for each
hand-off.

Link instances
^^^^^^^^^^^^^^

The clock report reads a link's clock pin at the first buffer inside the link,
so the wire across the pin counts to the top. The link's own report drives the
pin with a BUFx4, as the link's constraints do, and gives 203.9 to 239.1 ps
(mean 220.0, spread 35.2) for every copy (link-08).

.. list-table::
   :header-rows: 1
   :widths: 16 21 27 20 16

   * - instance
     - ``clk`` port to link pin
     - link pin to its sinks (spread)
     - port to sinks, latest, derated
     - skew, derated
   * - budget
     - 140 to 230 ps, matched within 10
     - 180 to 230 ps (30)
     - 595 ps
     - 100 ps, over the block
   * - ``u_link0``
     - 187.9 ps
     - 180.4 to 213.2 ps (32.8)
     - 421.2 ps
     - 92.8 ps
   * - ``u_link1``
     - 188.5 ps
     - 180.5 to 213.3 ps (32.9)
     - 422.0 ps
     - 93.0 ps
   * - ``u_link2``
     - 203.7 ps
     - 180.3 to 213.1 ps (32.9)
     - 437.7 ps
     - 95.5 ps
   * - ``u_link3``
     - 201.7 ps
     - 180.4 to 213.2 ps (32.8)
     - 435.6 ps
     - 95.4 ps

The four pins are matched within 15.8 ps (missed), and every link's spread is
over 30 ps (missed).

The top's own sinks and the block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's sinks are grouped by the clock gate or column driver above them. The
clock report lists every group with its tap, padding and arrival, and those
rows belong in this table once that report is run on the hand-off's databases.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - sinks
     - budget
     - measured (top-12 with link-08)
   * - the top's own sinks, mean
     - within 15 ps of the mean link sink
     - 392.5 ps against 391.9 ps, 0.5 apart
   * - the top's own sinks, derated
     - 100 ps of skew over the block
     - late 377.8 to 440.2 ps, earliest early 321.6 ps, skew 118.6 ps
   * - each group of the top's own sinks
     - within 15 ps of the mean link sink
     - not yet reported
   * - every sink of the block, spread
     - 50 ps
     - 59.4 ps (missed)
   * - every sink of the block, latest
     - 460 ps
     - 419.3 ps
   * - every sink, latest, derated
     - 595 ps
     - 440.2 ps
   * - skew over the block, derated
     - 100 ps
     - 118.6 ps (missed)

SRAMs
^^^^^

Each SRAM clock pin hangs on the register tree beside it, so it takes the
budget of its level: 180 to 230 ps from the link pin in a link, and that of
the top's own sinks in the top. Every figure here rests on the SRAMs'
typical-only view and is an estimate. The nominal column is from link-08's own
report, the same in every copy. The derated columns, and the skew against the
sinks of the same level or link, are from the clock report (top-12 with
link-08). Each instance is ``SRAM/u_sram/u_ram``.

.. list-table::
   :header-rows: 1
   :widths: 36 19 15 15 15

   * - SRAM
     - nominal, from the level's clock pin
     - late, derated
     - early, derated
     - skew to its level
   * - ``u_link0/u_slot_path/u_slot_map``
     - 227.8 ps
     - 408.6 ps
     - 352.1 ps
     - 80.2 ps
   * - ``u_link0/u_staging/g_bank[0]``
     - 239.1 ps (missed)
     - 421.2 ps
     - 362.3 ps
     - 92.8 ps
   * - ``u_link0/u_staging/g_bank[1]``
     - 237.3 ps (missed)
     - 419.1 ps
     - 360.6 ps
     - 90.8 ps
   * - ``u_link0/u_staging/g_bank[2]``
     - 236.3 ps (missed)
     - 417.9 ps
     - 359.9 ps
     - 89.5 ps
   * - ``u_link0/u_staging/g_bank[3]``
     - 238.5 ps (missed)
     - 420.3 ps
     - 361.9 ps
     - 92.0 ps
   * - ``u_link1/u_slot_path/u_slot_map``
     - 227.8 ps
     - 409.4 ps
     - 352.8 ps
     - 80.4 ps
   * - ``u_link1/u_staging/g_bank[0]``
     - 239.1 ps (missed)
     - 422.0 ps
     - 363.0 ps
     - 93.0 ps
   * - ``u_link1/u_staging/g_bank[1]``
     - 237.3 ps (missed)
     - 419.9 ps
     - 361.4 ps
     - 90.9 ps
   * - ``u_link1/u_staging/g_bank[2]``
     - 236.3 ps (missed)
     - 418.7 ps
     - 360.7 ps
     - 89.7 ps
   * - ``u_link1/u_staging/g_bank[3]``
     - 238.5 ps (missed)
     - 421.1 ps
     - 362.6 ps
     - 92.1 ps
   * - ``u_link2/u_slot_path/u_slot_map``
     - 227.8 ps
     - 425.1 ps
     - 366.1 ps
     - 82.9 ps
   * - ``u_link2/u_staging/g_bank[0]``
     - 239.1 ps (missed)
     - 437.7 ps
     - 376.2 ps
     - 95.5 ps
   * - ``u_link2/u_staging/g_bank[1]``
     - 237.3 ps (missed)
     - 435.6 ps
     - 374.6 ps
     - 93.4 ps
   * - ``u_link2/u_staging/g_bank[2]``
     - 236.3 ps (missed)
     - 434.4 ps
     - 373.9 ps
     - 92.2 ps
   * - ``u_link2/u_staging/g_bank[3]``
     - 238.5 ps (missed)
     - 436.9 ps
     - 375.8 ps
     - 94.7 ps
   * - ``u_link3/u_slot_path/u_slot_map``
     - 227.8 ps
     - 423.0 ps
     - 364.1 ps
     - 82.8 ps
   * - ``u_link3/u_staging/g_bank[0]``
     - 239.1 ps (missed)
     - 435.6 ps
     - 374.3 ps
     - 95.4 ps
   * - ``u_link3/u_staging/g_bank[1]``
     - 237.3 ps (missed)
     - 433.5 ps
     - 372.6 ps
     - 93.3 ps
   * - ``u_link3/u_staging/g_bank[2]``
     - 236.3 ps (missed)
     - 432.3 ps
     - 371.9 ps
     - 92.1 ps
   * - ``u_link3/u_staging/g_bank[3]``
     - 238.5 ps (missed)
     - 434.8 ps
     - 373.8 ps
     - 94.5 ps
   * - ``g_carbuf[0].u_carbuf``
     - not yet reported
     - 411.3 ps
     - 356.3 ps
     - 89.7 ps
   * - ``g_carbuf[1].u_carbuf``
     - not yet reported
     - 412.0 ps
     - 356.9 ps
     - 90.4 ps
   * - ``g_carbuf[2].u_carbuf``
     - not yet reported
     - 439.6 ps
     - 379.4 ps
     - 118.0 ps
   * - ``g_carbuf[3].u_carbuf``
     - not yet reported
     - 438.5 ps
     - 378.5 ps
     - 116.9 ps
   * - ``g_carbuf[4].u_carbuf``
     - not yet reported
     - 422.1 ps
     - 364.2 ps
     - 100.5 ps
   * - ``g_carbuf[5].u_carbuf``
     - not yet reported
     - 422.1 ps
     - 364.2 ps
     - 100.5 ps
   * - ``g_carbuf[6].u_carbuf``
     - not yet reported
     - 433.5 ps
     - 375.4 ps
     - 111.9 ps
   * - ``g_carbuf[7].u_carbuf``
     - not yet reported
     - 433.3 ps
     - 375.1 ps
     - 111.7 ps

What the chip provides
----------------------

Clocks
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - port
     - requirement
   * - ``clk``
     - 1.0 GHz in ``func``, 100 MHz in ``shift``. The root is shared with the
       PHY and the DFE, which are clocked 595 ps after it at SS. The block's
       insertion from the port to any sink is at most 595 ps at SS with
       derate (440.2 ps, top-12 with link-08). The port is driven by a BUFx4
       or stronger, and the constraints allow 30 ps of setup and 8 ps of hold
       uncertainty.
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``, driven by a BUFx4 or stronger

Resets
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - port
     - requirement
   * - ``rst_n``
     - Active low, asserted asynchronously and held low for at least 40 ns
       (four ``ring_clk`` periods) while both clocks run. It is released
       inside on the second rising ``clk`` edge after it rises, and the first
       lane word accepted is the one sampled at the third rising edge.
   * - ``ring_rst_n``
     - As ``rst_n``, on ``ring_clk``. It also returns the configuration to its
       reset values, which stops the data path until the ring master loads it
       again.

Either reset may be asserted at any time, alone or with the other. Inside the
block each reset reaches only its synchronizers, within 1,000 ps of the port.

Register ring
^^^^^^^^^^^^^

The ring master is on the chip. It drives ``ring_in_*`` and samples
``ring_out_*`` on ``ring_clk`` with 5 ns on each side. A transaction is 11
bytes with ``ring_in_valid`` high on consecutive cycles, and ``ring_in_valid``
stays low for at least four cycles between transactions. A byte leaves
``ring_out`` 31 cycles after it enters. The master reads the status byte of
each returned transaction and repeats a refused write. The order that the
master must keep is:

1. After ``ring_rst_n``, each link is brought up by writing page 1 of its slot
   map, requesting a swap in ``PAGE`` and then setting ``CONTROL.enable``.
2. A carrier is granted only once its credit limit (0 to 261, 0 after reset)
   is written.
3. A carrier is moved between links in two steps: maps that stop it on the old
   link first, then, once ``PAGE`` shows that swap done and the carrier's
   ``OCCUPANCY`` has stood below its limit for a frame, maps that start it on
   the new link.

The interface specification gives the transaction format, the addressing and
the registers (section Register ring) and the move (section Moving a carrier
between links).

Scan
^^^^

Scan shifts at 100 MHz with ``scan_en`` high, and ``scan_en`` is held low in
the functional mode. The tester drives ``scan_in`` and samples ``scan_out``
with 500 ps outside the block on ``clk`` chains and 5 ns on ``ring_clk``
chains. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, without
inversion. The reset synchronizers (eight flops in each level) are on no
chain. Chain lengths are from the scan shift simulation of the final netlists
of top-12 and link-08 (``make scan-shift``), which shifted every chain through.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - clock
     - flops per chain
   * - 0, 4, 8, 12
     - chain 0 of ``u_link0`` to ``u_link3``
     - ``clk``
     - 2,504
   * - 1, 5, 9, 13
     - chain 1 of each link
     - ``clk``
     - 2,504
   * - 2, 6, 10, 14
     - chain 2 of each link
     - ``clk``
     - 2,503
   * - 3, 7, 11, 15
     - chain 3 of each link
     - ``ring_clk``
     - 148
   * - 16
     - top
     - ``clk``
     - 1,616
   * - 17, 18
     - top
     - ``clk``
     - 1,615
   * - 19
     - top
     - ``ring_clk``
     - 157

A full load of the longest chain takes 2,504 cycles, 25.0 us at 100 MHz.

Power
^^^^^

The top's supply pins ``VDD`` and ``VSS`` are its M9 straps, and M8 and M9
carry power only. The top's M7 straps join the links' M6 straps, which are the
link's own supply pins. The static drop limit of 3% per rail is shared as 1.0%
in the link and 2.0% in the top, counted from the top's M9 pins, so the chip's
grid brings the supply to those pins. The measured drops take the SRAMs at the
specification's 2.0 mW (256 by 64) and 1.2 mW (128 by 64).

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
   * - link
     - 1.0%
     - 0.59%, 4.1 mV (link-08)
   * - top
     - 2.0%
     - 1.68%, 11.8 mV (top-12)

Open items
----------

Top-12 misses these at hand-off. Link-08 meets every sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - item
     - limit
     - measured
   * - setup, ``func`` SS, ``car_ready[3]`` into carrier buffer 3
     - 0
     - -0.3 ps (top-12 sign-off)
   * - hold, FF, ``scan_in[18]`` into a crossbar register
     - 0
     - -1.8 ps (top-12 sign-off)
   * - hold, FF, carrier outputs, flat with both levels' SPEF
     - 0
     - -4.1 ps (top-12 with link-08)
   * - skew over the block, derated
     - 100 ps
     - 118.6 ps (top-12 with link-08)
   * - hold buffers, share of the top's cell area
     - 10%
     - 10.4% (top-12)
   * - ``ring_clk`` slew at TT, 17 pins of the top's ring node
     - 60 ps
     - 113.7 ps (top-12 sign-off)
   * - data pins over the slew limit at SS
     - 320 ps
     - 28 pins, worst 360.6 ps (top-12 sign-off)
   * - register correspondence with the RTL
     - every register
     - 522 of 4,949 differ (top-12 sign-off)

The PHY and DFE offsets in the constraints of top-12 rest on the planned mean
of 410 ps. Measured from the mean arrival of 381.6 ps at SS, a PHY and a DFE at
595 ps stand 213.4 ps after the reference, and 134.3 ps at FF if their trees
scale with the block's. Against the SDC's 185 ps and 108.4 ps, that would take
28.4 ps from the lane and ``car_ready`` setup at SS (worst today -0.3 ps on
``car_ready``, 179.5 ps on the lanes) and 25.9 ps from the carrier output hold
at FF (worst today 12.6 ps), leaving that hold at about -13 ps. These worst
slacks are from the hand-off views of top-12. Either the chip clocks the PHY
and the DFE at the offsets above, or the block's constraints take their offsets
from the measured mean.

Not run
^^^^^^^

- ``make signoff`` as one command from a clean checkout. The stages were run one
  at a time, and the top's sign-off was not repeated after its open items were
  listed.
- Chip-level timing, LVS or DRC with these views. The top's timing models were
  not compared with its netlist, and its abstract was not compared with its
  stream.
- The link's timing models were written from the flow's own extraction of
  link-08, not from the sign-off SPEF.
- Dynamic IR drop and electromigration.

Estimates from the SRAMs' view
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAM macros have a typical view only (0.70 V, 25 C), which every corner
reads with a 10% derate. The figures that rest on it are estimates:

- every SRAM row of the clock tables above;
- the link's worst setup slack, +9.0 ps at SS (link-08), which ends at a staging
  bank's write data input;
- the top's hold into its SRAMs at FF, +0.6 ps, and its setup into them at
  SS, 409.2 ps (hand-off views, top-12);
- the hold buffers on the SRAM inputs, and so the hold buffer shares;
- every timing arc of the hand-off models that passes through an SRAM.
