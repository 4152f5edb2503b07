Release 2.1, release 2.0's design signed off as main builds it
==============================================================

Release 2.1 is release 2.0's design, with the RTL's function unchanged, signed off and handed off on the layouts that ``make`` builds from the release commit. Release 2.0 (``e8cf0d5``) was signed off, but its commit failed the landing check (the placed partition's tie cells had no supply connections), and the layouts of the commit that mended it (``b01bfd7``) failed the top's ``record`` and were not run through the target scripts or ``make handoff``. Release 2.1 also closes the trunk's balance on the final layout, the two untested cases of design review G29 and G30, and the top's placed-cell goal. The figures below come from the layouts of the release commit in the project's build, from the sign-off runs on them with ``--record`` (the partition's run first and the top's after it had ended) and from the target scripts, unless a row names another run.

Changes since release 2.0
-------------------------

- The placement stage connects the supply pins of the tie cells that it adds (``b01bfd7``). That changes the detail of both final layouts.
- The hold ECO stage of the top reads the ``clk_core`` offset between the partitions' registers and the top's own registers on the extracted routing, at both corners, and moves the trunk's delay buffers until the larger offset is as low as one buffer allows. On these layouts two of the eleven buffers ahead of the top's own tree left it. Each partition's views carry the mean insertion of its registers (``meb_part_slow.insertion``, ``meb_part_fast.insertion``, written beside the Liberty views), which the clock tree stage and the ECO stage read in place of the mean of the view's shortest and longest branch. ``scripts/trunk_offset.tcl`` (``make trunk-offset``, part of ``make signoff``) judges the final layout flat against the Specification's 0.15 ns (section Top clock trunk).
- The top's routed hold ECO leaves paths from the input ports to the clock tree stage's repair and to sign-off (``eco_hold_inputs`` in ``flow/meb_top.cfg.tcl``). After the trunk moved, its repair put 256 hold cells on such paths, 217 of them on the ADC inputs, although the same session read their hold at 0.068 ns or more at the fast corner, over the margin of 0.04 ns. Sign-off reads them at +0.067 ns without those cells.
- ``a_merge_gate_data`` checks that a partition's word is in the merger's input register at the edge after ``merge_enable`` and its ``rd_valid`` were high (G29). Synthesis of the changed RTL gives a netlist equal byte for byte to the one before.
- ``tests/lane_head`` (G30) and ``tests/scan_enable`` are directed tests in ``make test``, and ``doc/verification.rst`` (section Release 2.0 changes and the cases that reach them) gives every case that release 2.0's RTL changes add and the run or test that reaches it.
- The top's placed-cell goal is 10,300 again, where release 2.0 had raised it to 10,500.

The top's setup slack after ``b01bfd7``
---------------------------------------

On release 2.0's layouts the top's worst setup path was ``u_merger.part_select[1]`` to ``u_merger.remaining[5]`` (+1.253 ns). On the layouts of ``b01bfd7`` and of this release it is the configuration readback, ``u_cfg.ack_q[3]`` to ``u_cfg.readback_entry[1][10]``, at +0.857 and +0.859 ns, and the merger path reads +1.383 ns. The same readback path had +1.782 ns on release 2.0's layout. Its clocks moved little (the launch register's clock comes 0.311 ns after the capture register's, against 0.272 ns), and its data path from the launch register's output grew from 5.929 to 6.788 ns. The path crosses the strip from a register beside the partitions' acknowledge pins to the readback multiplexer, and in the new layout it passes through weak cells on long wires (sign-off's report, slow corner, ``func``):

.. code-block:: text

   Fanout    Cap    Slew   Delay    Time   Description
        1  0.003   0.047   0.356   3.240 v u_cfg.ack_q[3]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        3  0.284   0.739   0.555   3.796 v rebuffer2255/X (sg13g2_buf_2)
        3  0.230   0.605   0.568   5.751 v remap3880/X (sg13g2_and2_2)
        8  0.030   0.170   0.397   6.326 v _08492_/X (sg13g2_buf_1)
        1  0.164   1.036   0.861   7.645 ^ rebuffer1570/X (sg13g2_buf_1)
        2  0.066   1.219   1.132   9.443 v _08657_/Y (sg13g2_nand4_1)
                                  10.028   data arrival time
                                   0.859   slack (MET)

The cause is not in the flow's handling of the tie cells. The tie cells' supply connections change nothing that timing reads, but the stages after placement made other choices once the placed database differed, so the partition's final layout, its abstract (pin and obstruction shapes) and its Liberty views (table values within picoseconds) all differ from release 2.0's. The top is laid out again from those views, and its placement and repair come out differently. Repair after the tree runs with no setup margin at the top (``repair_setup_margin``), so it leaves a path with 0.9 ns of slack as placement left it, and a path of the strip can move by tenths of a nanosecond from one layout to the next. The change is therefore the layout's normal variation on a path with positive slack, not a fault, and the flow was not changed for it. The top's setup WNS is +0.859 ns at the slow corner in ``func``, and flat timing reads +0.785 ns.

The trunk's balance on the final layout
---------------------------------------

``trunk_offset.tcl`` reads both levels flat with the parasitics of each copy, and compares the mean latest arrival at the slow corner and the mean earliest at the fast corner of the 23,172 partition register clock pins and the 1,002 of the top (the SRAMs' included). On ``b01bfd7``'s layouts the top's registers saw the clock 0.340 ns after the partitions' at the slow corner, which the script fails. Two causes add up: placement estimates read the trunk's long wires about 0.15 ns slower than extraction does (the leaf pins at 1.128 ns on estimates, 0.978 ns extracted), and the mean of the view's shortest and longest branch (1.77 ns) lay 0.07 ns under the partition registers' mean insertion (1.84 ns). The ECO stage's own reading on the extracted top, -0.333 and -0.060 ns, agreed with the flat one within 7 ps.

.. list-table:: Offset and the crossing paths' margins, flat, ``func`` (``make trunk-offset``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - ``b01bfd7`` slow
     - 2.1 slow
     - ``b01bfd7`` fast
     - 2.1 fast
   * - partitions' registers, mean, ns
     - 2.824
     - 2.826
     - 1.121
     - 1.121
   * - top's own registers, mean, ns
     - 3.164
     - 2.866
     - 1.184
     - 1.074
   * - offset (partitions less top), ns, bound 0.15
     - -0.340
     - -0.040
     - -0.064
     - +0.047
   * - partitions to top: setup, hold, ns
     - 4.916, 0.456
     - 4.653, 0.597
     - 7.031, 0.159
     - 6.921, 0.219
   * - top to partitions: setup, hold, ns
     - 3.051, 0.977
     - 3.352, 0.705
     - 6.333, 0.302
     - 6.455, 0.191

One ``sg13g2_buf_4`` of the chain takes 0.140 ns at the slow corner and 0.052 ns at the fast one, against a ratio of 2.5 between the corners for the trunk and the partitions' trees, so no whole number of buffers brings both offsets to zero. One buffer fewer would have left -0.19 ns at the slow corner. The crossing paths keep at least 0.19 ns of hold at the fast corner.

Before and after
----------------

.. list-table:: Release 2.0 (clean run of ``runs/021``) against release 2.1
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - ``meb_part`` 2.0
     - ``meb_part`` 2.1
     - ``meb_top`` 2.0
     - ``meb_top`` 2.1
   * - setup WNS, slow, ``func``
     - +1.004 ns
     - +1.002 ns
     - +1.253 ns
     - +0.859 ns
   * - hold WNS, fast
     - +0.076 ns
     - +0.068 ns
     - +0.091 ns
     - +0.067 ns
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - flat timing, setup and hold
     -
     -
     - +1.004 ns, +0.092 ns
     - +0.785 ns, +0.074 ns
   * - placed cells
     - 21,034
     - 21,039
     - 10,342
     - 10,181
   * - hold cells, repair buffers
     - 359, 3,079
     - 364, 3,079
     - 238, 1,707
     - 133, 1,756
   * - standard-cell area, um2
     - 524,766
     - 524,841
     - 179,812
     - 175,667
   * - power in sign-off's workload, mW
     - 5.810
     - 5.808
     - 34.391 (block)
     - 34.186 (block)
   * - idle share (``make power-ratio``)
     - 14.8% to 14.9%
     - 14.8% to 14.9%
     - design 14.9% (4.702 of 31.498 mW)
     - design 14.9% (4.670 of 31.281 mW)
   * - ``clk_core`` insertion, slow (``clock_report.tcl``)
     - 1.736 to 2.081 ns
     - 1.717 to 2.081 ns
     - own registers 2.991 ns (flat mean)
     - own registers 2.866 ns (flat mean)
   * - trunk offset, slow and fast (flat)
     -
     -
     - -0.20, +0.04 ns
     - -0.040, +0.047 ns

The design holds 94,337 placed cells against 94,478 (``scripts/cell_classes.py``). The top's placed cells meet the goal of 10,300 that release 2.0 missed: its trunk moved with two delay buffers fewer, and its routed ECO added 62 hold cells where release 2.0's added 190 on ``b01bfd7``'s layout and would have added 318 after the trunk moved.

Checks seen to fail
-------------------

- ``make trunk-offset`` on ``b01bfd7``'s layouts: ``FAIL trunk offset slow: partitions' registers 2.824 ns (23172), own registers 3.164 ns (1002), offset -0.340 ns, bound 0.150 ns``.
- ``a_merge_gate_data`` on a copy of the RTL whose input gates load one cycle late (enable from ``in_valid`` with the data registered once): 10 of the 11 runs of ``tb/run.sh`` fail, the workload run first at 17,278 ns in ``g_merge_check[0]``; ``idle`` reads no segment. ``a_length``, ``a_last_at_count`` and the bench fail too on that copy.
- ``make test-lane-head``: the copy of ``meb_lane.sv`` without the push bypass of ``following_entry`` fails at cycle 5 of the case with one closed cluster, as do four other bad copies; the test fails unless all five do.
- ``make test-scan-enable``: seven bad copies of the test enables fail, 1 to 48 gates each.

Landing check, clean run and hand-off
-------------------------------------

Release 2.1 is commit ``81af7a8``. The landing check (``.ci/run``, the README's ``make test``) passed on a clean export of that commit with an empty home folder, in 25 minutes (exit 0). It ran beside the first half of the clean run.

``make -k -j3 signoff THREADS=8`` in a fresh clone of ``81af7a8`` took 66 minutes and ended with exit 0. Both final DEF files equal those of the project's build byte for byte. The partition's sign-off gave SIGNOFF PASS (29 checks, ``record`` 19 of 19), and the top's, which ``make`` started after the partition's had ended, SIGNOFF PASS (30 checks, ``record`` and ``levels`` included). ``lock`` was not applicable in the clone, which has no locked copy beside it, and passed in the project's build. Every target script passed: ``trunk-offset`` (-0.040 and +0.047 ns), flat timing (setup +0.785 ns, hold +0.074 ns), the idle shares (14.8% to 14.9% a partition, 14.9% the design), the IR sums (0.052% and 0.058%), strict antennas (0 violations), scan shift, X after reset, reset crossings, ``scan_en`` arrival (5.209 and 8.510 ns), the nesting check, the redundancy proof (1,802 of 1,802 decided), the capture test (every gate seen or proved at both values, none in neither class, with the committed targeted patterns), the two model tests and the sky130 reference netlists (11 of 11). ``make handoff`` in the clone then delivered release 2.1: 30 files, with a manifest that names release 2.1, commit ``81af7a8`` and the clone's sign-off runs of both levels.

Not done and weaknesses
-----------------------

- The trunk is balanced by whole ``sg13g2_buf_4`` cells, so the offsets at the two corners cannot both be zero; the ECO takes the smallest shift within 5 ps of the best and needs a gain of 20 ps to move at all.
- The input ports' hold is left to the clock tree stage's repair and to sign-off. The ADC inputs are now the top's worst hold at sign-off (+0.067 ns at the fast corner), where release 2.0's top had +0.091 ns.
- The idle share is 14.9% of the design and 14.8% to 14.9% in the partitions, as in release 2.0. This release does not change the workload's gating.
- The configuration readback path (section The top's setup slack after ``b01bfd7``) is the top's worst setup path, with weak drivers on long wires that repair does not touch at a positive slack.
- ``a_merge_gate_data`` does not see a merger input gate that never closes (a power fault only), and in the workload run 3,136 of its 12,776 checked edges carry the word that the register already held.
- The lane test drives the lane more densely than the former and writer do, and it checks the head entry by its internal name.
- Several cases of the release 2.0 changes are reached by one testbench run alone, and the coverage counters are not kept (``doc/verification.rst``).
- In the flat sessions of ``trunk_offset.tcl`` and ``flat_timing.tcl``, the nets that cross a partition's edge (747 drivers, the four trunk leaf nets among them) get no parasitics, since each level's SPEF holds only its own part of them. On the trunk that leaves out about 60 um of wire; on the data paths that cross the edges it is a weakness of every flat figure since release 1.0.
- ``clock_insertion.tcl`` and ``clock_report.tcl`` read the nominal extraction at every corner, not the one scaled for the corner, so their means at the slow corner sit 0.06 to 0.10 ns under ``trunk_offset.tcl``'s.
- G20 stays open, and ``reset_crossings`` stays in ``signoff/pending``: signoff 1.6d's help still lists reset-domain crossings as not judged.
