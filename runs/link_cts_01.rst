First clock tree of the link
============================

The stock tree builder (``-sink_clustering_enable -repair_clock_nets``) on the
link-04 placement gave insertion delays of 156 to 357 ps, 202 ps of spread
against the plan's 180 to 230 ps and 30 ps. The earliest sinks were the read
port data registers, the latest the write-queue entries behind their 64 clock
gates and the staging SRAM clock pins, which the builder puts on a tree of
their own. A second try with the clock wire estimated on M5 and balanced levels
gave 138 to 331 ps.

With that spread, hold repair found 5,186 failing endpoints, added 7,369
buffers and stopped at its buffer limit (RSZ-0060) with hold still at -54.6 ps
on a scan input of a commit unit. No database was kept.

The tree has to be built to the budget: SRAM clock pins taken off the macro
tree and hung on the register tree, and the gated branches balanced against
the free ones. That work is the next link run.
