Top placement and clock tree
============================

The top was first placed with a stand-in scheduler, because the scheduler's RTL
waited for the protocol models. The die follows the measured link, 549.2 by
207.1 um, with 10.0 um channels and a 5.4 um strip of rows under the links for
the lane port buffers.

Run top-05 missed setup by 119 ps on two paths, both ``car_ready`` through the
carrier buffer's combinational pop to the scheduler's input register about
200 um away. The pop is now registered in the buffer, which only delays
returned credit by a cycle. The flow's combined constraints also timed
``scan_en`` at 1 GHz with 234 buffers in a chain to 4,876 loads (-654 ps). The
flow now builds a balanced ``scan_en`` tree right after global placement (372
buffers, five levels), and both sign-off modes hold ``scan_en`` by case
analysis.

The stock tree builder (top-06) put the 56 clock gates on a tree of their own,
clocked the link ``ring_clk`` pins 500 ps late, and ran out of hold buffers
(RSZ-0060 after 6,378). The tree is now built by hand: a trunk from the
north-centre ``clk`` port, an H-tree to the four link clock pins, a second
H-tree to one column node above each link, and padding that brings every group
of registers and gates to the latest group's mean.

.. list-table::
   :header-rows: 1

   * - tree (slow corner, no derate)
     - link clock pins (ps)
     - top registers min / mean / max (ps)
     - SRAM clock pins (ps)
   * - stock builder, trunk and H by hand (top-06)
     - 210
     - 377 / 408 / 475
     - 439 to 478
   * - own tree (top-07, stand-in scheduler)
     - 214.6 to 215.9
     - 411 / 427 / 445
     - 432 to 447
   * - own tree (top-08, real scheduler)
     - 231.8 to 234.3
     - 432 / 449 / 486
     - 454 to 463

Top-07 routed globally with no overflow (406,925 um of wire), but its hold
repair took 6,271 buffers, 10.5% of the top's cell area, mostly on the carrier
outputs at the fast corner. The DFE's offset had been taken as 185 ps at both
corners, while the DFE's own tree scales with ours. The offset is now 0.45
times the block's mean arrival at each corner (185 ps with ideal clocks, about
115 ps at FF), and the locked port limits still hold.

Top-08 places the real scheduler. Timed first with the tester's 500 ps on the
scan outputs at the functional period, it missed by 129.6 ps on
``scan_out[*]``, which carry no data in that mode. The functional mode now gives
them 100 ps outside the block, and the shift mode keeps 500 ps. Re-timed on the
same placed database (slow corner, placement parasitics, ideal clocks)::

  worst slack max -6.70
  tns max -6.70
  g_carbuf[6].u_carbuf/pop$_SDFF_PN0_/D   928.41  935.10   -6.70 (VIOLATED)
  g_carbuf[7].u_carbuf/fifo_count[2]$_SDFF_PN0_/D  946.83  902.56  44.27 (MET)
  scan_out[15] (output, ring_clk)  4970.00  386.37  4583.63 (MET)

The remaining miss is ``car_ready`` (685 ps of budget with the DFE offset)
through the buffer's transfer logic into its pop register. Its tree spreads the top's
own registers over 54 ps and its latest sink is 486 ps against the plan's
460, so the tree's padding has to be redone before routing. The first stage
after the tree showed -373.6 ps of setup, which is still being diagnosed. The
detailed route of top-07 had not converged when this record was written.
