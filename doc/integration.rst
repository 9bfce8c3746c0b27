IQR chip integration
====================

The IQR block is handed to the chip as one hard macro, ``iqr_top``, which
holds four copies of the hardened link partition ``iqr_link`` (``u_link0`` to
``u_link3``) in a row along its south edge. The chip sees only the top's ports.
The link's own views come along because the top was built and signed off
against them, and because flat timing across both levels needs the link's
netlist, SPEF and SDC.

Every figure on this page comes from one ``make signoff`` run from a fresh
clone of commit ``88c065f`` with an empty ``build/``, which built link-16 and
top-32 (``runs/signoff_08.rst``). Both give SIGNOFF PASS, the link on 28
checks and the top on 29, and ``signoff run --release`` passes on 29 and 30.
Link-16 is the same database as link-15, with the same digest, so the
figures of the link alone are unchanged. `Open items`_ lists what is not
met. Times are at the slow corner (SS) unless a table says otherwise.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/iqr_top`` and
``build/handoff/iqr_link`` with a manifest (``build/handoff/MANIFEST.txt``)
that gives each file's size, sha256, run, commit and source. It first checks
every database, stream and link view against the inputs that the level's
sign-off run recorded, and fails on any difference. A database does not record
its run, so the manifest takes each level's run and commit from the
``HANDOFF_*`` settings of ``flow/handoff.mk``, whose defaults name link-16,
top-32 and ``88c065f``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - files (``L`` is the level)
     - made from
   * - layout
     - ``L.gds``
     - a copy of the final database's stream (ECO stage); the top's holds the
       link's
   * - abstract
     - ``L.lef``
     - top: ``write_abstract_lef -bloat_occupied_layers`` on its final
       database; link: a copy of the abstract that the top was built and
       signed off against
   * - timing models
     - ``L_SS.lib``, ``L_TT.lib``, ``L_FF.lib``
     - top: ``write_timing_model``, one session a corner, on the sign-off
       run's copy of the final database with that corner's sign-off SPEF and
       the constraints that both modes share (``iqr_top.sdc``, which leaves
       ``scan_en`` free) without drivers; link: a copy of the views that the
       top was built and signed off against (the kit's ``slow``, ``typical``
       and ``fast``), written the same way by the top's flow. Both levels'
       models carry the derates on their input constraints. The tool writes
       nominal delays, so each input's setup and hold constraints are then
       shifted by what the SDC's derates change on its worst path: 1,248
       constraints of each top model, by at most 28.9 ps (SS), 22.4 ps (TT)
       and 19.0 ps (FF), and 368 of each link model, by at most 24.0, 18.5 and
       16.8 ps
   * - netlist
     - ``L.v``, ``L.pg.v`` (with supplies)
     - copies of the sign-off run's netlists of the final database
   * - parasitics
     - ``L_SS.spef``, ``L_TT.spef``, ``L_FF.spef``
     - copies of the sign-off run's extraction
   * - constraints
     - ``L_MODE_CORNER.sdc``, modes ``func`` and ``shift``
     - ``write_sdc`` from the level's mode constraints at ``88c065f``, read on
       the sign-off run's copy of the final database with that corner's
       sign-off SPEF, every value resolved
   * - SDC check
     - ``sdc_readback.txt``
     - each SDC read back alone in a fresh session on the hand-off netlist and
       SPEF, without the sign-off helper: every worst slack the same as its
       writer's within 0.1 ps, at both levels

The streams name the SRAM macros (``fakeram_256x64``, ``fakeram7_128x64``)
and hold no layout for them, since the kit has only their abstracts. The
corners are the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at
0.77 V and 0 C, with one RC set, so a level's three SPEF files are the same
extraction. The models are written without the constraints' driving cells,
since ``write_timing_model`` would count the clock port's driver into every
arc.

The constraints count port budgets from a register clock pin near the mean
clock arrival at the level's registers, which sign-off picks on the built tree
at each corner. The hand-off SDC names that pin as ``-reference_pin``, so each
corner has its own file. Reading them in OpenSTA needs three things: the SEQ
libraries without the clock gates' ``when`` condition in the ``shift`` mode,
the SPEF read with the default divider on the Verilog netlist (``|`` in
OpenROAD on a database), and the SPEF read again after the SDC so that the
port loads take effect.

Port budgets
------------

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty. Every input is
driven by a BUFx4 in the constraints, and every output sees 4 fF at the link
and 8 fF at the top. The measured columns are the worst slack over the
group's paths in the flat design of top-32 with link-16 and both levels' SPEF
(``make flat-timing``, ``runs/flat_timing_excerpt_top32.txt``), in ps, over both
modes. Every group meets setup and hold.

Link ports
^^^^^^^^^^

Each ``clk`` signal across the link boundary leaves a flop on one side and
enters one on the other. Of the 1,000 ps period less 30 ps of uncertainty, the
side outside the link takes 600 ps and the link keeps 370 ps. The minimum of 0
makes the link close hold as if the top added no delay.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 18 18

   * - ports
     - clock
     - outside (min, max)
     - setup, SS
     - hold, FF
   * - ``lane_data``, ``lane_valid`` (in)
     - ``clk``
     - 0, 600 ps
     - +132.7
     - +3.7
   * - ``rd_data``, ``rd_valid``, ``rd_carrier`` (out)
     - ``clk``
     - 0, 600 ps
     - +491.1
     - +22.5
   * - ``sched_push``, ``sched_bank_busy`` (out), ``sched_grant_valid``,
       ``sched_grant_carrier`` (in)
     - ``clk``
     - 0, 600 ps
     - +501.9
     - +27.3
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 0, 5,000 ps
     - +9420.6
     - +48.4
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` (chains 0 to 2), ``ring_clk`` (chain 3)
     - 0, 500 ps (``clk``), 0, 5,000 ps (``ring_clk``), ``scan_en`` 0, 100 ps
     - +160.4
     - +4.1
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, 1,000 ps to the synchronizers, no hold check
     - +156.2
     - no check

Top ports
^^^^^^^^^

The lanes and ``car_ready`` come from the PHY and the DFE, whose clocks hang
off the same root 595 ps after the ``clk`` port at SS. The plan puts the
block's mean sink at 410 ps, so those clocks stand 185 ps after the reference
at SS. The inputs add that offset to their maximum delay, and the carrier
outputs, which must hold until the DFE's later edge, take it as a negative
minimum delay. The DFE's tree is taken to scale between corners as a BUFx12f
does in the kit's tables (0.75 at TT, 0.60 at FF), so the offset is fixed per
corner: 185 ps at SS, 139 ps at TT and 111 ps at FF. The same figures stand in
the plan and in the constraints, and the level and the flat analysis use them
alike.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 14 14 10 10

   * - ports
     - dir
     - specification
     - SDC max
     - SDC min
     - setup, SS
     - hold, FF
   * - ``lane_data``, ``lane_valid``
     - in
     - 350 ps
     - 535 ps
     - 0
     - +132.7
     - +3.7
   * - ``car_ready``; ``car_data``, ``car_valid``
     - in; out
     - 500 ps
     - 685 ps; 500 ps
     - 0; -185, -139, -111 ps at SS, TT, FF
     - +9.0
     - +2.8
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 5,000 ps
     - 5,000 ps
     - 0
     - +4633.6
     - +42.5
   * - ``scan_in``, ``scan_out`` on ``clk``; chains 3, 7, 11, 15, 19 on
       ``ring_clk``
     - in, out
     - 500 ps; 5,000 ps
     - 500 ps (``scan_out`` 100 ps in ``func``); 5,000 ps
     - 0
     - +160.4
     - +4.1
   * - ``scan_en``
     - in
     - none
     - 100 ps
     - 0
     - in the scan rows
     - in the scan rows
   * - ``rst_n``, ``ring_rst_n``
     - in
     - asynchronous
     - 1,000 ps to the synchronizers
     - no hold check
     - +156.2
     - no check

The carrier group meets setup at SS by 9.0 ps, on ``car_ready[1]`` into
carrier buffer 1's output registers (the same path as in top-32's own
sign-off), so ``car_ready`` must keep to its 500 ps with little to spare.

The register that each corner takes as the reference of ``clk`` (top-32's
sign-off, and the hand-off SDC) is
``u_xbar/row_select[3][0]$_SDFF_PP0_/CLK`` at SS,
``g_carbuf[2].u_carbuf/sram_read_addr[7]$_SDFF_PN0_/CLK`` at TT and
``g_carbuf[4].u_carbuf/g_fifo_entry[1].word[55]$_DFF_P_/CLK`` at FF, in both modes. The flat
run takes the same register as the top's own sign-off at each corner and mode,
where a flat search for the mean would take the links' registers too.

Clock-latency budgets
---------------------

``clk`` enters at the north centre and is the root of one tree: a trunk, then
an H-tree to the four link clock pins and column trees, padded to the link's
insertion, to the top's own registers and SRAMs. The budgets are those of the
implementation plan (section Clocking). The measured figures come from the
clock report of the flat design with both levels' SPEF at SS
(``make clock-report``, ``runs/clock_report_top32.txt``): late arrivals with
the 5% derate (10% on SRAMs), skew as the latest late less the earliest early
arrival. The link's own latency report gives the insertion from its pin
without derate: 213.7 to 235.3 ps (mean 225.3, spread 21.6) with a BUFx4 at
the pin, and 205.1 to 226.7 ps (mean 216.8) with the pin driven as the top's
H-tree drives it (link-16).

Link instances
^^^^^^^^^^^^^^

A link's pin is read at the first clock buffer inside it, so the wire across
the pin counts to the top.

.. list-table::
   :header-rows: 1
   :widths: 14 20 30 18 18

   * - instance
     - port to pin, late
     - pin to sinks, late: min, mean, max (spread)
     - port to sinks, latest
     - skew of its sinks
   * - budget
     - 140 to 230 ps, matched within 5 ps (nominal)
     - 180 to 230 ps, spread 20 ps (nominal)
     - 595 ps
     - 100 ps over the block
   * - ``u_link0``
     - 216.4 ps
     - 202.6, 215.9, 227.0 ps (24.3)
     - 443.4 ps
     - 84.0 ps
   * - ``u_link1``
     - 213.0 ps
     - 202.5, 215.8, 226.8 ps (24.3)
     - 439.8 ps
     - 83.4 ps
   * - ``u_link2``
     - 215.3 ps
     - 201.8, 215.1, 226.1 ps (24.3)
     - 441.4 ps
     - 82.7 ps
   * - ``u_link3``
     - 211.9 ps
     - 202.1, 215.3, 226.4 ps (24.3)
     - 438.3 ps
     - 82.5 ps

The top's own sinks and the block
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - sinks
     - budget
     - measured
   * - the top's own sinks: late min, mean, max; earliest early
     - mean within 5 ps of the link mean (nominal)
     - late 402.8, 421.4, 445.0 ps; earliest early 350.5 ps; nominal mean
       401.4 ps against the link mean 409.2 ps, 7.8 apart (over the plan's
       5 ps, which the clock report gives for information only)
   * - earliest and latest groups of the top
     - within the block's skew
     - earliest: the SRAMs of carrier buffers 0 and 1 (407.5 and 407.2
       ps), the registers on column 0's driver (from 402.8 ps, the top's
       earliest late arrival), and the crossbar registers under
       ``u_xbar/g_row[5].u_row_gate/u_icg`` and
       ``u_xbar/g_switch[5].u_switch_gate/u_icg`` (early 350.5 ps, the
       block's earliest); latest: ``clk_column_3_outputs``, the carrier
       output registers of column 3 (mean 437.6 ps, up to 445.0 ps, 16 ps
       after the top's mean where 15 was aimed)
   * - every sink of the block, latest late (insertion)
     - 595 ps
     - 445.0 ps (met)
   * - skew over every sink of the block
     - 100 ps
     - 94.5 ps (met)

SRAMs
^^^^^

Each SRAM clock pin hangs on the register tree beside it and takes the budget
of its level. Every figure here rests on the SRAMs' typical-only view and is
an estimate. Each SRAM instance is the row's name followed by ``/u_ram``, and
by ``/u_sram/u_ram`` for the carrier buffers and the slot maps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - SRAM
     - clock buffer's level
     - late
     - early
   * - ``g_carbuf[0].u_carbuf``
     - top
     - 407.5 ps
     - 355.5 ps
   * - ``g_carbuf[1].u_carbuf``
     - top
     - 407.2 ps
     - 355.3 ps
   * - ``g_carbuf[2].u_carbuf``
     - top
     - 418.2 ps
     - 362.4 ps
   * - ``g_carbuf[3].u_carbuf``
     - top
     - 418.0 ps
     - 362.3 ps
   * - ``g_carbuf[4].u_carbuf``
     - top
     - 427.2 ps
     - 373.4 ps
   * - ``g_carbuf[5].u_carbuf``
     - top
     - 427.6 ps
     - 373.7 ps
   * - ``g_carbuf[6].u_carbuf``
     - top
     - 422.5 ps
     - 368.8 ps
   * - ``g_carbuf[7].u_carbuf``
     - top
     - 422.7 ps
     - 369.0 ps
   * - ``u_link0/u_slot_path/u_slot_map``
     - u_link0
     - 428.0 ps
     - 370.6 ps
   * - ``u_link0/u_staging/g_bank[0].u_sram``
     - u_link0
     - 433.7 ps
     - 375.9 ps
   * - ``u_link0/u_staging/g_bank[1].u_sram``
     - u_link0
     - 435.8 ps
     - 378.4 ps
   * - ``u_link0/u_staging/g_bank[2].u_sram``
     - u_link0
     - 425.6 ps
     - 369.4 ps
   * - ``u_link0/u_staging/g_bank[3].u_sram``
     - u_link0
     - 427.1 ps
     - 370.7 ps
   * - ``u_link1/u_slot_path/u_slot_map``
     - u_link1
     - 424.5 ps
     - 367.7 ps
   * - ``u_link1/u_staging/g_bank[0].u_sram``
     - u_link1
     - 430.2 ps
     - 372.9 ps
   * - ``u_link1/u_staging/g_bank[1].u_sram``
     - u_link1
     - 432.3 ps
     - 375.4 ps
   * - ``u_link1/u_staging/g_bank[2].u_sram``
     - u_link1
     - 422.0 ps
     - 366.4 ps
   * - ``u_link1/u_staging/g_bank[3].u_sram``
     - u_link1
     - 423.6 ps
     - 367.7 ps
   * - ``u_link2/u_slot_path/u_slot_map``
     - u_link2
     - 426.0 ps
     - 370.0 ps
   * - ``u_link2/u_staging/g_bank[0].u_sram``
     - u_link2
     - 431.7 ps
     - 375.2 ps
   * - ``u_link2/u_staging/g_bank[1].u_sram``
     - u_link2
     - 433.7 ps
     - 377.7 ps
   * - ``u_link2/u_staging/g_bank[2].u_sram``
     - u_link2
     - 423.5 ps
     - 368.7 ps
   * - ``u_link2/u_staging/g_bank[3].u_sram``
     - u_link2
     - 425.1 ps
     - 370.0 ps
   * - ``u_link3/u_slot_path/u_slot_map``
     - u_link3
     - 422.7 ps
     - 366.9 ps
   * - ``u_link3/u_staging/g_bank[0].u_sram``
     - u_link3
     - 428.5 ps
     - 372.1 ps
   * - ``u_link3/u_staging/g_bank[1].u_sram``
     - u_link3
     - 430.5 ps
     - 374.6 ps
   * - ``u_link3/u_staging/g_bank[2].u_sram``
     - u_link3
     - 420.3 ps
     - 365.6 ps
   * - ``u_link3/u_staging/g_bank[3].u_sram``
     - u_link3
     - 421.8 ps
     - 366.9 ps

What the chip provides
----------------------

Clocks
^^^^^^

- ``clk``: 1.0 GHz in ``func``, 100 MHz in ``shift``. The root is shared
  with the PHY and the DFE, which are clocked 595 ps after it at SS. The
  carrier outputs' hold budget assumes that the DFE is clocked at most 139 ps
  (TT) and 111 ps (FF) after the block's reference register, which is what a
  DFE tree that scales like a BUFx12f gives. The block's insertion from the
  port to any sink is at most 595 ps at SS with derate (445.0 ps, top-32).
  The port is driven by a BUFx4 or stronger.
- ``ring_clk``: 100 MHz, asynchronous to ``clk``, driven by a BUFx4 or
  stronger.

Resets
^^^^^^

- ``rst_n``: active low, asserted asynchronously and held low for at least
  40 ns (four ``ring_clk`` periods) while both clocks run. It is released on
  the second rising ``clk`` edge after it rises, and the first lane word
  accepted is the one sampled at the third rising edge.
- ``ring_rst_n``: as ``rst_n``, on ``ring_clk``. It also returns the
  configuration to its reset values, which stops the data path until the ring
  master loads it again.

Either reset may be asserted at any time, alone or with the other. Inside the
block each reset reaches only its synchronizers, within 1,000 ps of the port.

Register ring
^^^^^^^^^^^^^

The ring master is on the chip. It drives ``ring_in_*`` and samples
``ring_out_*`` on ``ring_clk`` with 5 ns on each side. A transaction is 11
bytes with ``ring_in_valid`` high on consecutive cycles, and ``ring_in_valid``
stays low for at least four cycles between transactions. A byte leaves
``ring_out`` 31 cycles after it enters. The master reads the status byte of
each returned transaction and repeats a refused write, except that a refused
swap request is repeated only as the interface specification describes
(section Status). It keeps this order:

1. After ``ring_rst_n``, each link is brought up by writing page 1 of its slot
   map, requesting a swap in ``PAGE`` and then setting ``CONTROL.enable``.
2. A carrier is granted only once its credit limit (0 to 261, 0 after reset)
   is written.
3. A carrier moves between links in two steps: maps that stop it on the old
   link first, then, once ``PAGE`` shows that swap done, maps that start it on
   the new link.

The interface specification gives the transaction format, the addressing and
the registers (section Register ring) and the move (section Moving a carrier
between links).

Scan
^^^^

Scan shifts at 100 MHz with ``scan_en`` high; ``scan_en`` is held low in the
functional mode. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``
without inversion. The reset synchronizers (eight flops in each level) are on
no chain. The lengths come from the scan shift simulation of the final
netlists (``make scan-shift``), which shifted every chain through.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - clock
     - flops per chain
   * - 0, 4, 8, 12
     - chain 0 of ``u_link0`` to ``u_link3``
     - ``clk``
     - 2,509
   * - 1, 5, 9, 13
     - chain 1 of each link
     - ``clk``
     - 2,509
   * - 2, 6, 10, 14
     - chain 2 of each link
     - ``clk``
     - 2,508
   * - 3, 7, 11, 15
     - chain 3 of each link
     - ``ring_clk``
     - 148
   * - 16
     - top
     - ``clk``
     - 1,812
   * - 17, 18
     - top
     - ``clk``
     - 1,811
   * - 19
     - top
     - ``ring_clk``
     - 157

A full load of the longest chain takes 2,509 cycles, 25.1 us at 100 MHz
(top-32 and link-16 netlists, every chain shifted 512 bits through with none
wrong).

Power
^^^^^

The top's supply pins ``VDD`` and ``VSS`` are its M9 straps; M8 and M9 carry
power only. The top's M7 straps join the links' M6 straps, which are the
link's supply pins. The static drop limit of 3% per rail is shared as 1.0% in
the link and 2.0% in the top, counted from the top's M9 pins, so the chip's
grid brings the supply to those pins. The drops take the SRAMs at the
specification's 2.0 mW (256 by 64) and 1.2 mW (128 by 64): 0.60% (4.2 mV) in
the link (link-16) and 1.71% (12.0 mV) in the top (top-32).

Open items
----------

Both levels give SIGNOFF PASS. One miss of the project's own checks stands in
``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - limit
     - measured
   * - spread of a link's own ``clk`` sinks after its pin, nominal, SS
     - 20 ps within 180 to 230 ps
     - 21.6 ps, and the latest sink 5.3 ps past 230 ps (213.7 to 235.3 ps
       with a BUFx4 at the pin, and 205.1 to 226.7 ps with the pin driven as
       the top's H-tree drives it, link-16). The block's skew of 94.5 ps
       (top-32) is taken flat over every sink, the links' included, so it
       includes this spread. A chip that times a link from its pin must
       allow 21.6 ps

The clock report also misses three of the plan's segment budgets, which it
gives for information only (top-32, nominal, SS). The top's own sinks have a
mean 7.8 ps from the links' where the budget is 5 ps, and a spread of 40.1 ps
against 40 ps. Each link's sinks spread 23.2 ps after its pin against 20 ps.

Not run
^^^^^^^

- Chip-level timing, LVS or DRC with these views. The top's timing models were
  not compared with its netlist, nor its abstract with its stream.
- The link's timing models are written from the flow's own extraction of the
  link's final database, not from the sign-off SPEF.
- Dynamic IR drop and electromigration.

Estimates from the SRAMs' view
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAM macros have a typical view only (0.70 V, 25 C), which every corner
reads with a 10% derate. These figures rest on it and are estimates: every
SRAM row above, the slacks of paths that start or end at an SRAM (the link's
worst setup path ends at a staging bank's write data input), the hold buffers
on SRAM inputs and so the hold-buffer shares, and every arc of the hand-off
models that passes through an SRAM.
