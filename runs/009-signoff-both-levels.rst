Sign-off of both levels
=======================

After the RTL gave each partition a reset synchronizer of its own, in place of the top's reset stage, both levels were built again from synthesis to GDS (``part_c`` and ``top_d``, 2 minutes 49 seconds with eight threads) and signed off whole, the partition first.

.. list-table::
   :header-rows: 1

   * - figure
     - ``meb_part`` (``part_c``)
     - ``meb_top`` (``top_d``)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL, 28 passed, ``gatesim`` and ``levels`` failed
   * - setup, slow, ``func``
     - +0.907 ns (``cfg_wdata[11]`` to ``config_data[11]``)
     - +0.877 ns (``adc_valid[2]`` to ``u_part2``)
   * - setup, typical and fast, ``func``
     - +1.492 ns, +1.810 ns
     - +2.358 ns, +3.157 ns
   * - hold, slow, typical and fast, ``func``
     - +0.322 ns, +0.177 ns, +0.087 ns
     - +0.389 ns, +0.257 ns, +0.119 ns
   * - IR drop, VDD and VSS
     - 0.021%, 0.041%
     - 0.026%, 0.029%
   * - power, typical, workload
     - 9.85 mW
     - 54.2 mW, the four partitions' own included
   * - cells, cell area
     - 22,911, 552,067 um2
     - 11,537, 198,171 um2
   * - global route, tracks over
     - 0
     - 10
   * - router violations, DRC markers, LVS faults
     - 0, 0, 0
     - 0, 0, 0
   * - die
     - 1230.72 by 1625.40 um
     - 5023.68 by 1905.12 um
   * - utilization (project's check)
     - 52.07%
     - not judged
   * - run time of the whole sign-off
     - 29 minutes
     - 22 minutes

The top's two misses are not in its layout. ``gatesim`` fails the random run with seed 1 on both the synthesized and the routed netlist, from every start state, at the same time (94,895.6 ns), while the RTL passes that run and the ``rtl`` and ``equiv`` checks prove both netlists equal to the RTL:

.. code-block:: text

   fail synth/test=random,seed=1: fails from seed1, seed2, seed3, ones: %Error: meb_tb.sv:117: Assertion failed in meb_tb.fail: 94895.6 ns: segment of partition 0 of event 213 arrived, but no accepted L1 with that number can deliver it
   fail final/test=random,seed=1: fails from seed1, seed2, seed3, ones: (the same)

``levels`` found the partition's passing run and refused it, because ``rtl/part/meb_ring.sv`` changed after that run started:

.. code-block:: text

   fail meb_part: .../part_full4/report.json says PASS, but changed since: rtl/part/meb_ring.sv

Both were written to ``signoff/pending``. Run 010 built both levels again on the new ring and cleared both, so the rows are gone.

Flat timing of the top with the netlists and SPEF of all four partition copies (``scripts/flat_timing.tcl`` on ``part_c`` and ``top_d``) passed in every mode and corner:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS
     - hold WNS
   * - slow, ``func``
     - +1.082 ns
     - +0.260 ns
   * - slow, ``shift``
     - +2.943 ns
     - +0.260 ns
   * - fast, ``func``
     - +3.298 ns
     - +0.073 ns
   * - fast, ``shift``
     - +5.881 ns
     - +0.073 ns
