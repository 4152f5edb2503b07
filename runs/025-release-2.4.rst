Release 2.4, the partition's root gates at the clock pin
=========================================================

Release 2.4 completes release 2.3. It keeps release 2.3's RTL and changes the partition's clock tree, so that the idle share meets its limit again, and it mends the capture test's targeted patterns and the directed test of an ``ECC_TEST`` write, each of which left a miss of release 2.3 open. Both levels are built again. The figures below come from the layouts of the release commit, from the sign-off runs on them with ``--record`` (the partition's run first, the top's after it had ended) and from the target scripts, unless a row names another run.

Changes since release 2.3
-------------------------

- After the tree is built, each of the partition's root gates moves to the clock pin, or, for the five gates of the configuration input registers, to the free branch's delay chain through a buffer of their own, and the delay that the tree builder had put ahead of the gate goes behind it (``flow/meb_part.gate_taps.tcl``, Specification, section Clock structure). The 15 buffers ahead of the root gates are gone. Eight of the moved gates share a buffer on the pin for the kit's fanout limit, an ``sg13g2_buf_2`` in the partition, where the top keeps ``sg13g2_buf_8``. The free branch's last trim cell is then taken out, or replaced by an ``sg13g2_buf_1``, while that brings the free registers closer to the others.
- The top's trunk has a repeater on the run from the clock port to its centre, which is about 1,600 um long (``trunk_span`` in ``flow/meb_top.cfg.tcl``).
- ``scripts/capture_test.py`` runs the targeted patterns when no random pattern is asked for (``--patterns 0``). It ran none there and reported each as not seen. Targeted patterns for the top's ``clockgate$_4`` at 1 and for ``u_part3.clockgate$_6`` at 0, written by ``scripts/witness_pattern.py`` from the redundancy proof's counterexamples, are in ``tests/cases/capture``.
- ``tests/ecc_flip`` has a second phase with single data words, and a bad copy whose flip bits clear in the cycle after a flip even where ``ECC_TEST`` was written in the flip's cycle (Verification, section Directed tests of release 2.3).
- ``scripts/cell_classes.py`` counts the cells that the flow puts behind and ahead of the root gates (``clkgate_``) as clock tree.

The root gates and the idle share
---------------------------------

In release 2.3's partition the tree builder had put chains of buffers ahead of the root gates to balance the shallow gated branches against the deep ones: up to nine buffers ahead of the bank port gates and of the five gates of the configuration input registers, 15 buffers in all, each toggling in every cycle. ``power_ratio.py --branches`` put 0.050 mW of ``u_part0``'s idle power on them, and the idle share was 15.1% to 15.3%.

The move is meant to keep every register's arrival. For each root gate the flow reads the clock arrival and the enable's setup slack, and takes the earliest tap, the pin or a net of the free branch's chain, at which the slack keeps 0.5 ns and which is no later than where the gate was. Then a buffer, delay cells (``sg13g2_dlygate4sd3_1``) while the gate's loads stay early at both corners, and trim cells (``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_1``) while each brings them closer, go in between the gate and its loads. On the release layout (``build/meb_part/layout/7_cts.log``):

.. code-block:: text

   gate taps: clk_core 0.000 ns, clkfree_delay_net7217 0.603 ns, clkfree_delay_net7218 1.200 ns, ...
   gate taps: u_gate_capture.u_cell from 0.555 ns to clk_core, enable slack 1.081 ns before
   gate taps: clockgate$_62 from 1.363 ns to clkfree_delay_net7218, enable slack 1.115 ns before
   gate taps: u_store.u_bank0.u_read_gate.u_cell from 1.364 ns to clk_core, enable slack 6.630 ns before
   gate taps: 14 root gates moved, 15 buffers left without loads removed
   gate taps: u_gate_window.u_cell stays, clock 0.018 ns, enable slack 3.863 ns
   gate taps: u_store.u_bank1.u_read_gate.u_cell, cells behind it 1+1+2+0, its loads early by -0.052 ns slow, -0.034 ns fast
   free branch: the last trim cell became sg13g2_buf_1
   free branch: 0 trim cells removed, its registers earlier than the others by 0.029 ns slow, 0.039 ns fast

The configuration input's gates take their enable from ``cfg_valid`` within the input budget (1.115 ns of slack where they were). On the pin they would have missed setup, and in a trial with them on the chain's first net, 0.6 ns after the pin, hold repair put a delay cell on ``cfg_valid`` and the routed slack of their enable fell to +0.196 ns. They now sit on the chain's second net, behind a buffer placed beside the chain cell, and their registers land 0.110 ns later at the slow corner than before, 0.064 ns at the fast one.

The first layout of the move let the fanout buffer on the pin take the window gate too, which had not moved and so was not balanced, and its branch (the lanes and the former, the latest registers) came 0.2 ns late at the slow corner; the buffer for the configuration gates, placed by the tool among the gates 60 um away, loaded the chain so that the free registers came 0.081 ns late. Both were mended before the release layout, and the partition's skew at the slow corner went from 0.519 ns in that layout back to 0.394 ns (release 2.3: 0.355 ns). That layout passed sign-off and every target script that was run on it, and was replaced.

The trials below share release 2.3's RTL and the placement of this release, and differ only from the tree on (``power_ratio.py --branches`` on each final layout). The release row is the layout that ``make`` builds.

.. list-table:: Root-gate trials, ``u_part0`` unless named
   :header-rows: 1
   :widths: 40 14 22 24

   * - flow
     - routed setup, hold
     - idle share, the four instances
     - ungated tree ahead of the gates, idle
   * - release 2.3
     - +0.779, +0.091 ns
     - 15.1% to 15.3%
     - 12 cells 0.050 mW
   * - gates on the first tap with 0.4 ns of enable slack, no buffer at the chain's net
     - +0.948, +0.055 ns, 7 slew misses
     - 14.5% to 14.6%
     - 1 cell 0.017 mW
   * - the same, a buffer at the chain's net
     - +0.787, +0.089 ns
     - 14.5% to 14.7%
     - 1 cell 0.017 mW
   * - the same, an ``sg13g2_buf_2`` for the eight gates on the pin
     - +0.196, +0.101 ns
     - not measured
     -
   * - 0.5 ns of enable slack and no later than before
     - +0.676, +0.097 ns
     - 14.4% to 14.6%
     - 1 cell 0.011 mW
   * - the same, the window gate left on the pin, the configuration gates' buffer beside the chain, the free branch trimmed again (release 2.4)
     - +0.771, +0.093 ns
     - 14.4% to 14.5%
     - 1 cell 0.011 mW

In the trial without a buffer, the five gates hung on a delay cell's output broke the slew limit at their clock pins (0.28 ns against 0.25 ns). In the trial with +0.196 ns, a delay cell that hold repair put on ``cfg_valid`` ahead of the configuration gates' enables set the routed setup slack.

The capture test's targeted patterns
------------------------------------

Release 2.3's record says that a targeted pattern from the redundancy proof's counterexample for ``clockgate$_4`` at 1 did not see the gate when run alone. That run ran no pattern: with ``--patterns 0`` the script's loop over rounds of random patterns ran no round, and the targeted patterns, which ride on the first round, never ran, while the script still reported them as not seen. The script now always runs its first round. Run alone on release 2.3's netlists, the same pattern sees the gate:

.. code-block:: text

   targeted top_clockgate_4_v1 (clk_up, 8 loads): clockgate$_4 at 1: seen

The gate's enable is ``ul_ready``, and it clocks ``idle_left[8:5]``, the upper bits of the framer's idle count. A difference needs ``ul_ready`` low with an idle word at the output and bits 4 to 0 of the count at zero, so that the decrement that the open gate would take borrows into bit 5. Bits 3 and 8 of the count reset to 1, and synthesis keeps them inverted in their flops, which a pattern written by hand from the RTL must allow for.

On release 2.4's netlists the capture test passed:

.. code-block:: text

   PASS capture meb_top: at 0 3554 seen, 0 proved, 0 neither; at 1 3489 seen, 65 proved, 0 neither; of 3554 gates, 1792 random and 96 targeted patterns

A first run on these netlists saw every gate and value but one within 1,536 random patterns: ``u_part3.clockgate$_6`` at 0, a gate of the configuration's window length, which the other three copies showed. It was stopped, and a targeted pattern for that copy, written by ``scripts/witness_pattern.py`` from the proof's counterexample (``--instance u_part3``), saw the gate when run alone and is now in ``tests/cases/capture``. The run above, with it, took 54 minutes on 12 threads (``make capture-test``).

Sign-off runs
-------------

The partition's run with ``--record`` on the release layouts gave ``SIGNOFF OPEN meb_part (not signed off): 28 passed; open: goals``, the goals' rows of ``signoff/pending`` (placed cells 21,874 against 21,300, cell area 532,510 against 526,000 um2). The top's run, started after the partition's had ended, gave ``SIGNOFF OPEN meb_top (not signed off): 29 passed; open: levels``, because its ``levels`` check reads the partition's open run; its own goals passed (10,166 placed cells against 10,300). Sign-off's mutant check passed at both levels, the top's control logic at its bar (14 of 20 against 70%), the partition's with 18 of 20. The partition's clock check read 148.9 ps at the typical corner at ``open_slot[1]``, one of the free registers, against its bar of 150 ps (144.4 ps in release 2.3).

The first layout of the move, replaced before the release, gave ``SIGNOFF OPEN`` at both levels with the same open checks, with the partition's hold at +0.051 ns: the input ``rd_ready`` into ``read_ready``, a free register, against a budget that counts from a register behind the window gate, which that layout had put behind the fanout buffer.

Before and after
----------------

Release 2.3's figures come from ``runs/024``. Release 2.4's come from the recorded sign-off runs and the target scripts on its layouts.

.. list-table:: Release 2.3 against release 2.4
   :header-rows: 1
   :widths: 32 14 14 20 20

   * - figure
     - ``meb_part`` 2.3
     - ``meb_part`` 2.4
     - ``meb_top`` 2.3
     - ``meb_top`` 2.4
   * - setup WNS, slow, ``func`` (sign-off)
     - +0.798 ns
     - +0.774 ns
     - +1.133 ns
     - +1.166 ns
   * - hold WNS, fast (sign-off)
     - +0.089 ns
     - +0.092 ns
     - +0.087 ns
     - +0.084 ns
   * - flat timing, slow ``func``, setup and hold
     -
     -
     - +0.788, +0.274 ns
     - +0.780, +0.248 ns
   * - flat timing, slow ``shift``, setup and hold
     -
     -
     - +1.743, +0.274 ns
     - +1.078, +0.248 ns
   * - flat timing, fast ``func``, setup and hold
     -
     -
     - +3.396, +0.090 ns
     - +3.322, +0.084 ns
   * - flat timing, fast ``shift``, setup and hold
     -
     -
     - +5.558, +0.090 ns
     - +5.358, +0.084 ns
   * - trunk offset, slow and fast (bound 0.15 ns)
     -
     -
     - -0.080, +0.012 ns
     - -0.021, +0.016 ns
   * - crossings, slow, partitions to top, setup and hold
     -
     -
     - 4.335, 0.865 ns
     - 4.065, 0.904 ns
   * - crossings, slow, top to partitions, setup and hold
     -
     -
     - 2.692, 1.451 ns
     - 2.068, 1.497 ns
   * - crossings, fast, partitions to top, setup and hold
     -
     -
     - 6.865, 0.318 ns
     - 6.812, 0.320 ns
   * - crossings, fast, top to partitions, setup and hold
     -
     -
     - 6.262, 0.456 ns
     - 6.033, 0.472 ns
   * - ``scan_en`` arrival, slow, latest
     - 5.796 ns
     - 6.019 ns
     - 8.493 ns
     - 8.996 ns
   * - ``clk_core`` insertion and skew, slow (``clock_report.tcl``)
     - 1.816 to 2.171 ns, 0.355 ns
     - 1.845 to 2.239 ns, 0.393 ns
     - 1.087 to 3.194 ns, 2.107 ns (flat)
     - 1.031 to 3.329 ns, 2.298 ns (flat)
   * - ``clk_core`` insertion and skew, fast
     - 0.726 to 0.907 ns, 0.181 ns
     - 0.745 to 0.906 ns, 0.162 ns
     - 0.470 to 1.398 ns, 0.927 ns
     - 0.467 to 1.410 ns, 0.943 ns
   * - worst data slew, slow, the level alone (sign-off)
     - 0.655 ns
     - 0.664 ns
     - 0.722 ns
     - 0.902 ns
   * - worst clock slew, slow (``clock_report.tcl``, limit 0.25 ns)
     - 0.225 ns
     - 0.231 ns
     - 0.225 ns (flat)
     - 0.231 ns (flat, in ``u_part0``)
   * - sign-off's clock slew, typical (bar 150 ps)
     - 144.4 ps
     - 148.9 ps
     -
     -
   * - placed cells
     - 21,898
     - 21,874
     - 10,031
     - 10,166
   * - standard-cell area, um2
     - 532,290
     - 532,510
     - 176,987
     - 177,437
   * - power in sign-off's workload, mW
     - 5.799
     - 5.768
     - 34.345 (block)
     - 34.259 (block)
   * - idle share (``make power-ratio``)
     - 15.1% to 15.3%, over 15%
     - 14.4% to 14.5%
     - design 15.1% (4.741 of 31.461 mW), over 15%; top alone 14.6%
     - design 14.6% (4.570 of 31.351 mW); top alone 15.1%, no limit of its own
   * - static IR drop, VDD and VSS
     - 0.020%, 0.041%
     - 0.014%, 0.049%
     - 0.037%, 0.037%
     - 0.032%, 0.044%

The trunk's repeater makes the partitions' pins 0.07 ns later at the slow corner (1.102 to 1.114 ns against 1.032 to 1.042 ns), and the top's own tree follows with 12 delay buffers where it had 11. The top's own cells draw more in idle (1.010 against 0.981 mW), since the trunk and the delay buffers run in every cycle; the limit applies to the design, which is at 14.6%. The partition's hold cells fell from 452 to 404 and the top's rose from 190 to 225.

Landing check and hand-off
--------------------------

Release 2.4 is commit ``e9dcecf``. The landing check (``.ci/run``, the README's ``make test``) passed with an empty home folder on a clean export of ``681bcd0``, whose build inputs, tests and scripts equal the release commit's (the release commit adds the targeted capture pattern for ``u_part3.clockgate$_6``, which ``make test`` does not run), in 29 minutes. ``make handoff`` in the project's build delivered release 2.4: 30 files, the manifest naming both runs as OPEN with their open checks (``goals`` at the partition, ``levels`` at the top).

``make -k signoff`` in a fresh clone was not run for this release. A fresh clone of ``d2b5594``, whose build inputs equal the release commit's, built both levels with ``make -k -j3 gds views`` from the RTL in 4 minutes, and its final DEF files and the partition's abstract are byte for byte those of the project's build (the GDS files differ only in the time stamp of their header). The sign-off runs and the target scripts ran in the project's build only.

Not done and weaknesses
-----------------------

- The partition's placed-cell and cell-area goals of release 2.0 stay missed (21,874 against 21,300 and 532,510 against 526,000 um2), in ``signoff/pending``, so the partition's sign-off is SIGNOFF OPEN and the top's ``levels`` with it. The block is not signed off.
- Sign-off's typical-corner clock check at the partition reads 148.9 ps against its bar of 150 ps, at a free register's leaf buffer (``sg13g2_buf_1`` for up to eight flops), and the worst clock slew at the slow corner is 0.231 ns there (limit 0.25 ns, the tree's sink target 0.22 ns). The margin is 1.1 ps, so a later layout may fail that check; the leaf buffers were not made stronger in this release.
- The configuration input registers land 0.110 ns later than before at the slow corner and 0.064 ns at the fast one, because the buffer for their five gates on the free branch's chain takes longer than the flow's estimate of 0.12 ns (``gate_tap_buffer_delay``), which is a setting and not measured.
- The top's worst data transition at sign-off is 0.902 ns (``rebuffer1292/A``), against the limit of 1.0 ns and 0.722 ns in release 2.3.
- The top's own cells draw 15.1% of their workload power in idle. Only the design as a whole has a limit, which it meets at 14.6%.
- Survivor 11 of the top's mutant draw (``meb_part_config.sv:141``) still survives sign-off's mutant check, which runs the locked testbench; ``tests/ecc_flip`` now fails on it. The other survivors and their answers are those of release 2.3 (``runs/024``), and the draw is the same: top 2, 11, 20, 24, 91, 92, 95, 97, 104 and 107, partition 7, 9, 20, 93 and 97. The top's control logic passed its bar with no margin (14 of 20 at 70%).
- The capture test needed a targeted pattern for one copy of a partition gate that the other copies showed under random patterns, so a later netlist may again leave a gate to chance; the test fails then, as it must.
- G20 stays open, and ``reset_crossings`` stays in ``signoff/pending``: sign-off 1.6d's help, read again for this release, still lists reset-domain crossings as not judged; ``make check-reset-crossings`` passes on release 2.4's layouts (0 of 8 path groups unprotected at the top).
