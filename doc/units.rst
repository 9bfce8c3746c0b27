IQR units and their boundaries
==============================

This page lists the RTL modules and the signals between them. The behaviour
seen at the block's ports is in ``doc/interface.rst``, and edge numbers below
are those of its latency table.

Conventions
-----------

Every module is in ``rtl/NAME.sv``, one module per file. Internal modules take
``clk`` and a synchronous active-low ``reset_n`` that the level has already
synchronized. A unit that holds clock gates also takes ``scan_en`` for their
test enable. Configuration flops take ``config_reset_n`` instead, which is
``ring_rst_n`` synchronized into ``clk``. Only the reset synchronizers have an
asynchronous reset, so every other flop can become a scan flop.

Shared modules
--------------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - notes
   * - ``iqr_reset_sync``
     - ``clk``, ``async_reset_n``, ``reset_n``
     - two flops, asynchronous assertion, release on the second rising edge
   * - ``iqr_sync``
     - ``clk``, ``d``, ``q`` (parameter ``WIDTH``)
     - two-flop synchronizer for a level or a handshake bit, no reset
   * - ``iqr_clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gated_clk``
     - wraps ``ICGx1_ASAP7_75t_R``. Used only on register banks of 32 flops
       or more that share one enable
   * - ``iqr_sram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - wraps ``fakeram_256x64``. ``rdata`` is valid after the edge that
       samples a read
   * - ``iqr_sram_128x64``
     - as above with ``addr[6:0]``
     - wraps ``fakeram7_128x64``, whose model is ``sim/fakeram7_128x64.sv``
   * - ``iqr_ring_node``
     - ring side: ``ring_clk``, ``ring_reset_n``, ``core_reset_ring_n``,
       ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``,
       ``ring_out_valid``. Clock side: ``clk``, ``reset_n``,
       ``config_reset_n``, ``cfg_req``, ``cfg_op[1:0]``, ``cfg_addr[7:0]``,
       ``cfg_wdata[63:0]``, ``cfg_ack``, ``cfg_refused``, ``cfg_rdata[63:0]``
     - forwards the ring with six cycles of delay, frames
       transactions and writes the status byte. ``cfg_req`` is a one-cycle
       pulse in ``clk``. The register block answers with a one-cycle
       ``cfg_ack`` within six ``clk`` cycles, with ``cfg_refused`` and
       ``cfg_rdata`` valid in that cycle
   * - ``iqr_ring_crossing``
     - inside ``iqr_ring_node``
     - four-phase request and acknowledge with held data. Its ring half is
       reset by ``ring_reset_n`` or ``core_reset_ring_n``, its clock half by
       ``reset_n`` or ``config_reset_n``

``core_reset_ring_n`` is ``rst_n`` synchronized into ``ring_clk``. Each level has
four reset synchronizers: ``rst_n`` and ``ring_rst_n`` into each clock.

Link units
----------

.. list-table::
   :header-rows: 1

   * - module
     - inputs
     - outputs
   * - ``iqr_link_rx``: lane input registers, hunt, deskew FIFOs
       (``iqr_deskew_fifo``), alignment and lock, descrambler
       (``iqr_descrambler``), CRC check (``iqr_crc16``)
     - ``lane_data[63:0]``, ``lane_valid[3:0]`` (the link's ports),
       ``enable``, ``width``
     - edge 2: ``frame_start`` (pulse at each position 0 read),
       ``frame_width`` (width taken at that position 0). Edge 4:
       ``payload_valid``, ``payload_index[7:0]`` (position minus 1),
       ``payload_data[63:0]`` (descrambled). ``locked``, pulses
       ``crc_error[3:0]``, ``marker_error``, ``deskew_error``
   * - ``iqr_slot_path``: slot map (``iqr_slot_map``), unpack
       (``iqr_unpack``), gather (``iqr_gather``)
     - ``frame_start``, ``frame_width``, ``payload_*``, ``locked``,
       ``swap_request`` (pulse), ``map_write_valid``, ``map_write_row[6:0]``,
       ``map_write_data[63:0]``
     - ``active_page``, ``swap_pending``, ``map_write_done`` (pulse). Edge 7:
       ``word_valid[2:0]``, ``word_carrier[8:0]`` (3 bits each),
       ``word_data[191:0]`` (64 bits each), lane 0 the oldest in slot order.
       Edge 5 of each position 0: ``half_drop_count[3:0]`` (half words
       discarded because the frame before gave their carrier no slot)
   * - ``iqr_staging``: per-carrier counts, write queues
       (``iqr_write_queue``), four banks, commit and push, grant and read
       port registers
     - ``word_*``, ``sched_grant_valid[1:0]``, ``sched_grant_carrier[5:0]``
       (the link's ports)
     - ``rd_data[127:0]``, ``rd_valid[1:0]``, ``rd_carrier[5:0]``,
       ``sched_push[7:0]``, ``sched_bank_busy[3:0]`` (the link's ports, from
       flops), ``drop_count[1:0]`` (words dropped this cycle),
       ``queue_peak[4:0]``
   * - ``iqr_link_regs``: configuration and counters of the link node
     - ``cfg_req``, ``cfg_op``, ``cfg_addr``, ``cfg_wdata``, ``locked``,
       error pulses, ``drop_count``, ``half_drop_count``, ``queue_peak``, ``active_page``,
       ``swap_pending``, ``map_write_done``
     - ``cfg_ack``, ``cfg_refused``, ``cfg_rdata``, ``enable``, ``width``,
       ``swap_request``, ``map_write_*``
   * - ``iqr_link``
     - the link's ports
     - the link's ports. Holds the four reset synchronizers, the ring node and
       the units above. ``scan_out`` is tied low until the flow stitches the
       chains

``swap_pending`` and ``active_page`` are configuration flops inside
``iqr_slot_map``. At a ``frame_start`` with ``swap_pending`` set, the page flips
and ``swap_pending`` clears, and that frame already uses the new page. The
frame's page and width are held in flops without a reset from its
``frame_start``, so ``ring_rst_n`` does not change them for the words already
read.

Top units
---------

.. list-table::
   :header-rows: 1

   * - module
     - inputs
     - outputs
   * - ``iqr_sched``: input registers, per-link counts, report order over
       the links (``iqr_sched_order``, one per carrier), credit, two-stage
       match
     - every link's ``sched_push`` and ``sched_bank_busy``, ``pop[7:0]`` from
       the carrier buffers, ``credit_limit`` (9 bits per carrier)
     - every link's ``sched_grant_valid`` and ``sched_grant_carrier`` (from
       flops), ``sched_grant_discard[7:0]`` (a purge's grants, one per read
       port), ``occupancy`` (9 bits per carrier)
   * - ``iqr_xbar``: row registers and switch registers
     - every link's ``rd_*``, ``rd_discard[7:0]`` (``sched_grant_discard``
       five edges later, with the word's ``rd_valid``)
     - ``xbar_valid[7:0]``, ``xbar_data[511:0]`` (edge 18)
   * - ``iqr_carbuf`` (eight copies): SRAM, bypass, FIFO, output register
     - ``xbar_valid[c]``, ``xbar_data``, ``car_ready[c]``
     - ``car_valid[c]``, ``car_data``, ``pop`` (a transfer, registered in the
       buffer and again in the scheduler's input register),
       ``overflow`` (pulse)
   * - ``iqr_top_regs``: credit limits and top counters
     - ``cfg_*`` from node 0, ``occupancy``, ``overflow``, ``rd_discard``
     - ``credit_limit``, ``cfg_ack``, ``cfg_refused``, ``cfg_rdata``
   * - ``iqr_top``
     - the top's ports
     - the top's ports. Holds the reset synchronizers, node 0, the four links,
       the ring output register, the discard marks' five registers and the
       units above
