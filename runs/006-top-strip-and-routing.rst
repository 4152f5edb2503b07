Top strip and global route
==========================

The first routed top went through the partition's kept settings: Metal2 and Metal3 at 0.5, Metal4 at 0.1, Metal5 and TopMetal1 at 0.15, and the kit's 0.8 on Metal1. Its global route left 15,268 tracks over the adjusted capacity on 4,971 edges, worst on Metal1 (8,859) and Metal3 (4,857), and over 80% of the edges lay in the middle of the strip (x 1,500 to 3,250 um, y 1,600 to 1,700 um):

.. code-block:: text

   [INFO GRT-9010] 4971 gcell edges exceed the adjusted capacity by 15268 tracks; all have free tracks.
   Metal1           44695         18162           40.64%            12 /  0 / 8859
   Metal3          191916         58935           30.71%             8 /  0 / 4857

The strip was 219.24 um from the partitions' north edge to the die's. The partitions' 20 um halo and the FIFO macros' own halo above and below them (137 um of macro, 20 um to the die edge) left about 22 um of rows under the FIFO macros, which is where the merger meets the FIFO's south-facing pins and the partitions' readout pins. The plan has a 20 um channel between the partitions and a 220 um strip, so the halo had taken the channel out of the strip.

Two changes followed, each judged at global route:

.. list-table::
   :header-rows: 1

   * - top
     - strip
     - adjustments (Metal1 to TopMetal1)
     - tracks over, edges
     - router violations
     - setup, slow (flow)
   * - first route
     - 219.24 um
     - 0.8, 0.5, 0.5, 0.1, 0.15, 0.15
     - 15,268 on 4,971
     - 0
     - -0.616 ns
   * - ``top_a``, lighter adjustments
     - 219.24 um
     - 0.5, 0.2, 0.2, 0.1, 0.1, 0.1
     - 1,675 on 1,323
     - 0
     - -1.065 ns
   * - ``top_b``, strip with the channel
     - 238.14 um
     - 0.5, 0.2, 0.2, 0.1, 0.1, 0.1
     - 30 on 30
     - 0
     - -0.785 ns

The detailed router ends clean in every case, in 8 to 23 s, so the top's adjustments only hold back what the global router's model needs, and the lighter set is kept at this level. The 30 tracks of ``top_b`` lie under the east FIFO macro (x 2,800 to 3,200 um), 19 of them on TopMetal1, which the macro grid's straps take there. Every edge over its adjusted capacity had free tracks.

The flow's setup figures are read under the layout tool's aim and are worse than sign-off's, as in the partition: sign-off's timing of ``top_a`` found +1.102 ns of setup at the slow corner (``adc_valid[3]`` to ``u_part3``) and +0.116 ns of hold at the fast corner. The die of ``top_b`` is 5,023.68 by 1,837.08 um.

Before global routing the top puts a diode beside each input pin of the four partitions and beside each gate that a partition drives, 760 in all, because the partition's abstract states no antenna values. The ADC inputs get one too, beside the partition pin behind their port buffer. These diodes are outside what sign-off's antenna check sees, and the kit's stricter antenna deck was not run on the top's GDS.
