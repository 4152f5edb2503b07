Sign-off on the RTL with the one-hot ring pointer
=================================================

``part_c`` was synthesized from the ring with a binary write pointer (4 registers), and ``rtl/part/meb_ring.sv`` took a one-hot pointer (12 registers) three minutes into that partition's sign-off run. That run still passed, and the top's ``levels`` check later took it as current, so its PASS does not describe the ring of the RTL. Both levels were therefore built again on the RTL with the one-hot pointer (``part_d`` and ``top_e``, 1 minute 40 seconds with eight threads) and signed off whole. The RTL did not change during these runs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``meb_part`` (``part_d``, run ``part_full5``)
     - ``meb_top`` (``top_e``, run ``top_full3``)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - 29 passed, ``gatesim`` failed on a pending row only (below)
   * - setup, slow / typical / fast, ``func``
     - +1.017 / +1.589 / +1.868 ns
     - +1.304 / +2.675 / +3.374 ns
   * - hold, slow / typical / fast, ``func``
     - +0.242 / +0.162 / +0.106 ns
     - +0.425 / +0.258 / +0.149 ns
   * - setup and hold, ``shift``, slow and fast
     - +32.337 ns, +0.106 ns
     - met, as in ``func``
   * - port skew, slow, ``clk_core``
     - 0.120 ns (limit 0.5 ns)
     - 0.044 ns (limit 0.5 ns)
   * - clock slew, typical
     - 63.4 ps (limit 150 ps)
     - 59.5 ps (limit 150 ps)
   * - IR drop, VDD / VSS
     - 0.020% / 0.034%
     - 0.024% / 0.027%
   * - power, typical, workload
     - 9.29 mW
     - 52.1 mW, the four partitions' own included
   * - global route, tracks over
     - 0
     - 7
   * - router violations, DRC markers, LVS faults, antennas
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - cells, cell area, utilization
     - 22,652, 548,286 um2, 51.88%
     - 11,492, 197,610 um2, not judged
   * - whole sign-off run
     - 23 minutes
     - 14 minutes

The random run with seed 1, which had failed on the top's netlists (run 009), passed on these netlists once the testbench's drain waited for the last L2 accept, so the pending row written for it no longer covered a failure and made ``gatesim`` fail:

.. code-block:: text

   FAIL  gatesim      20 of 21 items passed, 272 s
           fail pending/*/test=random,seed=1: nothing fails under the pending row meb_top:gatesim:*/test=random,seed=1: remove the row
   PASS  levels       1 of 1 items passed, 0 s

The row was removed from ``signoff/pending`` after the run, and ``signoff run --only gatesim,levels`` on the same files then passed both (run ``top_gatesim1``, 20 of 20 and 1 of 1). Every other check of the top passed in ``top_full3``, ``levels`` with the partition's passing run on the same GDS and RTL. A whole run of the top without the row followed (``top_full4``, 14 minutes) and gave SIGNOFF PASS, 31 checks passed:

.. code-block:: text

   SIGNOFF PASS meb_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's own scripts that were run on these two layouts:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``check_utilization.py``
     - PASS, 51.88%
   * - ``flat_timing.tcl``
     - PASS, setup WNS +1.022 ns (slow, ``func``), hold WNS +0.047 ns (fast), TNS 0 in all four runs
   * - ``check_channels.py``, ``check_tm2_spacing.py``, ``check_ir_sum.py``, ``clock_report.tcl``
     - PASS on the previous layouts of the same outline (``top_d``, ``part_b`` and run 009), not repeated here

``scan_shift.py``, ``xprop_reset.sh``, ``power_ratio.py`` and ``reader_turnaround.py`` were not run, and ``make signoff`` does not exist yet. The IR figures come from sign-off's default feed over every TopMetal1 or TopMetal2 pin shape, since the configurations name no supply sources, so they are a lower bound.
