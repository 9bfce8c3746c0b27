First full bench run
====================

The first run of all eleven bench runs on the complete RTL passed eight and
failed three.

``latency`` measured 21 against the design value of 20, and ``reset_core``
saw a lane word taken at the second clock edge after ``rst_n`` rose, against
the third in the specification. A testbench of the link alone showed every
stage on the latency table's edge (frame start 2, payload 4, gathered word 7,
SRAM write and push 8, read port 16), so the extra edge was in the bench. Its
clock-edge block called the method that computes the lane words and then
copied them from class members to the ports, and Verilator at ``-O1`` ordered
the copies ahead of the call. The ports therefore carried the previous cycle's
words. The bench now takes the lane and ready values from the methods' return
values, which Verilator cannot reorder, and both runs pass.

``staging`` dropped 70 words in six frames on a 12-bit link with carriers on
contiguous runs of 192 slots, one sample per cycle, which is the grant cap.
Each carrier then needs 96 of the 97 grant slots of a frame, and bank-busy marks
take more than one of them, so its queue grows every frame until it overflows.
A scratch scheduler that ignores the marks passed the same run. This is a limit
of the design, not a bug, and it is recorded as review finding N3: the
specification now guarantees delivery without drops up to half a sample per
cycle, above the 0.49 needed at 491.52 Msps, and the run uses contiguous runs of
96 slots.

.. list-table::
   :header-rows: 1

   * - run
     - first run
     - after the fixes
   * - ``latency``
     - FAIL, 21 cycles
     - PASS, ``FIGURE marker_latency_cycles 20``
   * - ``reset_core``
     - FAIL at its last check
     - PASS
   * - ``staging``
     - FAIL, 70 drops
     - PASS, no drops
   * - all eleven, ``signoff --only bench`` (top)
     -
     - 15 of 15 items, 34 s of simulation

The contiguous case at the full cap is not run, so drops above half a sample
per cycle are specified but not tested.
