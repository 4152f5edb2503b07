Partition outline for 52% utilization
=====================================

The floorplan sizes the partition from the synthesized cell area, the area that the scan swap adds and a growth allowance, at 52% utilization over the core with the macros counted. With an allowance of 6% the routed partition ``part_a`` came out at 54.12%, which the project's utilization check fails:

.. code-block:: text

   outline: cells 393939 um2, scan swap 83854 um2, planned 506461 um2, macros 478263 um2, die 1230.72 x 1557.36 um
   standard cells 22682, 547557 um2 (taps and buffers included)
   FAIL utilization meb_part 54.12% (target 52%, band 49% to 53%)

The 189 port buffers, the clock tree of 1,315 buffers and 456 hold buffers grew the 477,793 um2 of synthesized and swapped cells by 14.6%. The allowance is now 15%, so the die is 1230.72 by 1625.40 um and the routed partition ``part_b`` reads 51.86%:

.. list-table::
   :header-rows: 1

   * - layout
     - allowance
     - die height
     - standard cells
     - utilization
     - global route, tracks over
     - router violations
   * - ``part_a``
     - 6%
     - 1557.36 um
     - 547,557 um2
     - 54.12%
     - 2
     - 0
   * - ``part_b``
     - 15%
     - 1625.40 um
     - 547,829 um2
     - 51.86%
     - 1
     - 0

The top grows with the partition, to 5023.68 by 1905.12 um (``top_c``). The Specification's outline of 1,230 by 1,280 um was set from the first estimates; the figures above rest on the RTL as built for these runs and move when it changes.
