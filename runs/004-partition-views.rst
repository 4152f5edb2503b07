Partition views and the sign-off aim
====================================

The partition's LEF and Liberty are written from the final database and its SPEF, one corner in each session, from the constraints less ``set_driving_cell``. The first set of views carried the layout tool's sign-off aim, which is kept in the database, so every arc was scaled by its late share of 1.15. The slow view then gave the partition a minimum period over the clock's:

.. list-table::
   :header-rows: 1

   * - view
     - ``minimum_period`` with the aim
     - without it
   * - slow
     - 8.748 ns
     - 7.585 ns
   * - typical
     - not written
     - 4.619 ns
   * - fast
     - not written
     - 2.934 ns

A view above 8.68 ns would fail the top on a path that sign-off finds met inside the partition. The views are now written with the aim off (the ``abstract`` hook), so that the top is timed on the partition's plain timing, as sign-off times the top.

The plain slow view of the layout that went to sign-off (``part_a``) gives a clock tree path of 1.41 to 1.97 ns (early) and 1.66 to 2.23 ns (late) over its slew table at ``clk_core``, and a minimum period of 7.558 ns. The top's tree builder takes that latency into account: in the routed top (``top_a``, slow corner, estimated wires) the partitions' clock pins are reached at 1.28 to 1.31 ns and the top's registers at up to 3.22 ns.
