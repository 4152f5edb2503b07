Release layouts and the clean run
=================================

``part_f`` and ``top_j`` are the layouts of release 1.0. They were built from the RTL with the top's clock gates and synchronous far-side reset copies (``016``), with the flow timing what sign-off times (``014``). Sign-off and flat timing on the first builds found four more items, each closed at its cause before the release.

.. list-table:: Closure of the top after the gating build
   :header-rows: 1
   :widths: 16 44 40

   * - layout
     - found
     - fix
   * - ``top_g``
     - sign-off's RTL read stopped on a memory with eight write clocks, the command FIFO's array after its entries got gates of their own
     - each entry is a register of its own generate block, and the crossing entry names ``u_cmd_fifo.g_entry*.word*``
   * - ``top_g``
     - hold -0.011 ns at a FIFO macro's data pin (``u_merge_fifo.wr_data_q[0]`` to ``A_DIN[0]``), where the flow read +0.005 ns
     - the top's hold repair margin from 0.1 to 0.15 ns; ``top_h`` read +0.007 ns
   * - ``top_h``
     - flat timing hold -0.002 ns at the fast corner, from ``scan_in[17]`` to the first flop of its chain, where the top's own sign-off read a few ps more. The flow picks the port budget's reference register for both corners at once and read this path far better, so a margin of 0.25 ns added 1,591 hold cells and still left -0.034 ns.
     - one delay cell before the first flop of each of the top's own chains (``scan_in_delay_cell``); flat hold +0.010 ns
   * - ``top_h``
     - the ``clk_dn`` port drove 10 pins (the eight entry gates, which the tree builder leaves on the port's net) against the kit's fanout limit of 8
     - root gates beyond the limit go behind a buffer of their own after the tree (``flow/cts.tcl``)

.. code-block:: text

   SIGNOFF PASS meb_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS meb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS flat timing slow func: setup WNS 1.096 ns TNS 0.000 ns, hold WNS 0.064 ns TNS 0.000 ns
   PASS flat timing fast func: setup WNS 3.528 ns TNS 0.000 ns, hold WNS 0.010 ns TNS 0.000 ns
   PASS reset crossings meb_top: 0 of 8 path groups unprotected, 0 reset release groups failed
   PASS idle power of the design 5.416 mW is 12.0% of the workload's 45.272 mW (at most 15%)

Clean run
---------

A first clean run from ``d9257a1`` rebuilt both layouts equal to ``part_f`` and ``top_j`` and passed every check and target script but the top's ``record``: ``runs/signoff.csv`` held the top's power as 11.5965 mW from a recorded run of some groups only, without the partition's report, while the whole run counts the partitions in and reads 47.011 mW. The same run's landing check also failed the partition's layout check on the clock gates' test pins, which the flow no longer times from ``test_mode``. Both were mended (``b69b101``, ``7cc3d81``), and the run was made again from ``7cc3d81``.

From a clean clone of ``7cc3d81``, with an empty ``build`` folder, ``make -k -j3 signoff THREADS=8`` took 47 minutes and ended with status 0. ``make handoff`` then stopped at the partition's constraints, because ``handoff.mk`` was included ahead of the Makefile's variables and its rules took an empty path. ``b6e0ab1`` includes it last and changes nothing else that the build reads. In the same clone, checked out at ``b6e0ab1``, ``make handoff THREADS=8`` took 3 minutes, ended with status 0 and wrote 30 files, and its manifest names ``b6e0ab1`` and the two sign-off runs below. The rebuilt final DEFs are byte for byte the held ones, so every figure of the README's table applies to this run:

.. code-block:: text

   meb_part: DEF equal to part_f
   meb_top: DEF equal to top_j
   SIGNOFF PASS meb_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS meb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   PASS utilization meb_part 50.99% (target 52%, band 49% to 53%)
   PASS reader turnaround 5 core cycles worst over 1556 intervals (at most 5)
   PASS chains hold 5785 of 5785 scan flops
   PASS xprop cfg_ack unknown in 0 of 240 cycles after reset
   PASS xprop rd_last unknown in 0 of 240 cycles after reset
   PASS xprop rd_valid unknown in 0 of 240 cycles after reset
   PASS xprop slot_closed unknown in 0 of 240 cycles after reset
   overall             76.7 s  PASS, 11 of 11 runs
   PASS TM2.bR 0 places under 5 um beside lines wider than 5 um over more than 50 um, closest 11.280 um
   PASS channel u_part0 to u_part1 20.16 um wide over 1625.40 um (at most 40 um)
   PASS chains hold 24767 of 24767 scan flops
   PASS xprop ul_data unknown in 0 of 400 uplink cycles after reset
   PASS xprop ul_valid unknown in 0 of 400 uplink cycles after reset
   PASS flat timing fast func: setup WNS 3.528 ns TNS 0.000 ns, hold WNS 0.010 ns TNS 0.000 ns
   PASS ir sources: signoff/meb_part.sources.toml holds the VDD 320, VSS 320 feed points of build/meb_top/final/meb_top.def
   PASS reset crossings meb_top: 0 of 8 path groups unprotected, 0 reset release groups failed
   PASS strict antenna: 0 violations in build/meb_top/final/meb_top.gds (31 rules run)
   PASS idle power of the design 5.416 mW is 12.0% of the workload's 45.272 mW (at most 15%)
   PASS ir drop VDD 0.046% = partition 0.022% (share 1.5%) + top 0.024% (share 1.5%), at most 3%
   PASS ir drop VSS 0.067% = partition 0.035% (share 1.5%) + top 0.032% (share 1.5%), at most 3%

Every line of the README's table is the same in this run. Not done from this clone: the landing check, which ran on a copy of ``d9257a1`` and again, for its layout, floorplan, proof and early-constraint steps, with the layout check of ``b69b101`` (all passed).

