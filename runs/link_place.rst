Link placement and the deskew depth
===================================

The first synthesis of the whole link gave 34,585 cells at a deskew depth of 16,
far above the planned 24,000. The depth was set to 8, the value within 8 to 32
nearest the plan, and the planned size was corrected (plan, Size). At depth 8 the
link synthesizes to 34,078 cells and places to 32,757.

The outline follows the cell area: ``CORE_UTILIZATION`` of 50.5 gives a square
129.14 um core, and placement adds about 7% of area, so the placed utilization
lands at 53.77% against the 54% target. The floorplan check passes on it.

The first placement at depth 8 missed setup by 17.2 ps on 20 endpoints, all in
the commit units of staging::

  u_slot_path/u_gather/word_carrier[1] -> u_staging accept logic (12 levels)
    -> u_staging/g_carrier[4].u_commit -> commit register, 964 ps against 947

The staging unit was revised to hold the late lane decision for a cycle in
per-lane arrival registers, which took it off the commit counts. The placement
after that change (link-04) meets setup.

.. list-table::
   :header-rows: 1

   * - run
     - placed cells
     - utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - link-02
     - 32,848
     - 53.73%
     - -17.2
     - -128
     - 26.7%
   * - link-04
     - 32,757
     - 53.77%
     - +11.0
     - 0
     - 25.0%

The worst paths of link-04 still end in ``u_staging/g_carrier[*].u_commit``
(+11.0 ps from a write-queue head to ``unreported``). A register between the
accept decision and the commit units would give margin if they grow after the
clock tree. Global placement takes about 5.5 minutes with 4 threads, and the
whole placement about 13.
