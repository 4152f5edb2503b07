Partition global route
======================

The first global route of ``meb_part`` used the layer adjustments that shorten detailed routing on IHP (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and left 10 tracks over the adjusted capacity on 9 gcell edges, all of them vertical:

.. code-block:: text

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   Metal2          107698         41454           38.49%             0 /  2 /  8
   Metal4          262835         63845           24.29%             0 /  1 /  2

The report placed them in the spine, at the height of the south macro row (x 749 to 792 um, y 907 to 950 um), where the staging words run up to the writer, and at the top of the spine around the clock port (x 749 to 756 um, y 1498 to 1512 um), where the five root clock gates stood 15 um below the north edge among the 110 pins. Each step below changed one thing, in that order:

.. list-table::
   :header-rows: 1

   * - change
     - tracks over
     - edges
     - where
   * - Metal2 0.65, Metal3 0.5, Metal4 0.15 (start)
     - 10
     - 9
     - spine, south row and clock port
   * - Metal2 0.6
     - 7
     - 7
     - the same
   * - Metal4 0.1
     - 3
     - 3
     - one in the spine, two at the clock port
   * - root gates 40 um below the edge, in place of 15 um
     - 1
     - 1
     - spine, south row
   * - ``-congestion_iterations 100`` given to the router
     - 83
     - 73
     - spread; the router stopped after 6 rounds, so this was taken back
   * - Metal2 0.5 (kept)
     - 2 to 4
     - 2 to 4
     - single tracks in the spine and over the south-west macro

Two builds with the same settings gave 1 and 4 tracks, because the placement and repair are not repeatable to the cell from one build to the next. Every edge over its adjusted capacity had free tracks, and no edge was short of real tracks in any run, so the adjusted overflow was left at this level. Detailed routing then ended with no violation in under 10 s, with no antenna violation left after 4 to 11 diodes on the global routes.

The kept settings are Metal2 0.5, Metal3 0.5, Metal4 0.1, Metal5 and TopMetal1 0.15, and the root clock gates stand 40 um below the north edge.
