sky130 reference netlists of the frozen RTL
===========================================

``make synth-ref THREADS=4`` in the project found both reference netlists up to date, because the hashes of their inputs had not changed since they were built from the RTL of ``03f3043``. The same target with ``BUILD`` set to an empty folder made the sky130 kit views and both netlists again in 4.3 s, and the netlists are equal byte for byte to those in ``build/ref`` (MD5 ``f2d55463...`` for ``meb_part`` and ``7d3a06b4...`` for ``meb_top``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``meb_part``
     - ``meb_top``, partitions as instances
   * - cells
     - 13,412
     - 4,954
   * - registers
     - 5,785
     - 1,628
   * - area, macros included
     - 1,315,461 um2
     - 440,568 um2
   * - slack by the estimate of the layout
     - -0.21 ns
     - +0.01 ns
   * - worst and total slack, ideal clocks, no buffering
     - -6.033 ns, -1945.7 ns
     - -6.083 ns, -458.7 ns

Synthesis estimates the layout's wires, clock tree and port buffers, and by that estimate it misses the 8.68 ns clock of the partition by 0.21 ns (2.4%) and meets that of the top with 0.01 ns to spare. The last row takes ideal clocks and wire loads by fan-out alone, with the 45 nets of the partition and the 3 of the top that drive many register pins still unbuffered. Both rows are at ``ss_100C_1v60`` with the typical views of the SRAM macros, so both are estimates.

The testbench ran from an export of commit ``630bf11``, so that the committed bench was the one measured, with ``make ref-gatesim THREADS=4`` on the netlists above:

.. code-block:: text

   build              157.7 s
   workload             2.3 s  PASS
   idle                 0.2 s  PASS
   random,seed=1        2.1 s  PASS
   random,seed=2        1.7 s  PASS
   resets               2.1 s  PASS
   review_a             3.9 s  PASS
   review_b             7.4 s  PASS
   review_c             0.6 s  PASS
   protocol_a          13.1 s  PASS
   protocol_b          18.9 s  PASS
   overall             52.3 s  PASS, 10 of 10 runs

.. list-table::
   :header-rows: 1

   * - check
     - netlists
     - RTL, sky130 models (``REF_DESIGN=rtl``)
   * - runs passed
     - 10 of 10
     - 10 of 10
   * - time of the ten runs, after a build of
     - 52.3 s, 157.7 s
     - 11.7 s, 110.4 s
   * - ``+verbose`` transcripts, every word and command with its time
     - equal to the RTL's in all ten runs
     -
   * - random start states (``+verilator+rand+reset+2``, seeds 1 to 3)
     - 10 of 10 for each seed
     - not run
   * - ``workload`` figures
     - ``uplink_gbps`` 3.2000, ``sample_gbps`` 2.5388, 16,519 cycles
     - the same

The check was then run on a copy of the top netlist in which the ``nand3_1`` ``_05206_`` that drives the D pin of ``u_framer.ul_data[5]`` was made a ``nor3_1``. It printed ``FAIL, 9 of 10 runs failed`` and exited 1, with only ``idle`` passing. With a partition netlist that does not exist it printed ``FAIL, cannot run`` and exited 2.

Not checked in this run: timing beyond synthesis' estimate (no layout, no delays in the simulation), the constraints' driving cell, which names an IHP cell that the sky130 libraries lack and which synthesis therefore dropped, unknown values (the simulation has two states), scan, and a comparison of the transcripts with those of the IHP RTL.
