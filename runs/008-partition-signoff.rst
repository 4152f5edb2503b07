Partition sign-off
==================

``signoff run signoff/meb_part.toml`` ran whole twice, on ``part_a`` (run ``part_full2``, 32 minutes) and on ``part_b`` (run ``part_full3``, 22 minutes, with ``--record``, which wrote ``runs/signoff.csv``). On ``part_b`` 27 checks passed and one failed:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 1148 s
           fail pending/*: nothing fails under the pending row meb_part:mutants: remove the row
   PASS  drc          3 of 3 items passed, 1331 s
   SIGNOFF FAIL meb_part (not signed off): 27 passed; failed: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

The mutant scores themselves pass (27 of 30 caught, and 18 of 20 control mutants). The failing item is the pending row ``meb_part:mutants``, which records a workload failure on the RTL as Yosys reads it. That failure no longer occurs on this RTL, so the row covers nothing and must go. The three surviving mutants are listed in the run's notes (``meb_ecc_decode.sv`` line 40, ``meb_event_store.sv`` line 67, ``meb_reader.sv`` line 106), for better tests.

.. list-table::
   :header-rows: 1

   * - figure (``part_b``)
     - value
   * - setup, slow, ``func``
     - +0.954 ns (``cfg_wdata[15]`` to ``config_data[15]``)
   * - hold, fast, ``func`` and ``shift``
     - +0.076 ns (``u_writer.bank_wr_en[0]`` to ``u_reader.ring[7][8]``)
   * - setup, slow, ``shift``
     - +32.274 ns
   * - port skew, slow
     - 0.142 ns (limit 0.5 ns), 915 port registers, mean clock arrival 1.717 ns
   * - clock slew, typical
     - 60.2 ps worst (limit 150 ps), 5,777 register clock pins
   * - IR drop
     - 0.016% on VDD, 0.024% on VSS, over the TopMetal1 pins
   * - power, typical, workload
     - 9.32 mW
   * - DRC (862 KLayout rules), LVS, antennas, router
     - no marker, no fault
   * - die
     - 1230.72 by 1625.40 um, 22,741 cells, 547,829 um2 of cells

What was not checked: the kit's density rules (the configuration does not ask for them, and the run notes that), the SRAMs' insides (the kit's black boxes), the scan outputs in the equivalence checks, and 43 of 18,386 compare points of the RTL check, which rest on random simulation. The RTL under ``rtl/part`` changed while ``part_full3`` ran (two files at 2 and 3 minutes into the run), after its equivalence check had passed, and the later RTL, bench and mutant checks read the new files.
