Release 2.3, the trigger time at a time reset, a lost ECC_TEST write, the core reset's release and the unconstrained-endpoint check
===================================================================================================================================

Release 2.3 mends three defects of the RTL that no testbench run showed and removes an exemption from the layout check of ``make test``. Both levels are built again from the mended RTL and flow. The figures below come from the layouts of the release commit, from the sign-off runs on them with ``--record`` (the partition's run first, the top's after it had ended) and from the target scripts, unless a row names another run.

Changes since release 2.2
-------------------------

- The frame counter loads 1 where a time reset meets the cycle in which it counts a frame, so the frame falls after the time reset for the counter and for the trigger time alike. In release 2.2 the time reset cleared the counter in that cycle, the frame was counted on neither side, and an event whose opening frame met it carried trigger time 0 (Interface, section Sample path, now states the side).
- A write of ``ECC_TEST`` in the cycle in which the writer applies the previous flip is kept and applies to the next data word. The configuration block marks the cycle after an ``ECC_TEST`` write, clears the flip bits a cycle after a flip only where no write came in the flip's cycle, and shows the applied flip's bits as clear in that cycle. The writer's ``inject_hold`` is gone. In release 2.2 such a write was cleared unapplied, and a write in the next cycle left bit 13 set and every later flip blocked.
- One synchronizer releases the ``clk_core`` domain. The top's logic and each partition take the release through a register of their own that ``rst_core_n`` clears at once, so the whole domain leaves reset at one edge. In release 2.2 each partition had a synchronizer of its own, and first stages that resolved apart could release one partition an edge after another, which then counted one frame fewer. The test-mode bypasses of the reset synchronizers and copies are written as gates (see below).
- The layout check of ``make test`` counts every unconstrained endpoint. Release 2.2 left out those on the clock gates' test pins.
- ``tests/trigger_time``, ``tests/ecc_flip`` and ``tests/core_release`` are part of ``make test``, each with release 2.2's RTL as a bad copy that must fail (Verification, section Directed tests of release 2.3).

Synthesis and the reset bypasses
--------------------------------

With the top's new reset text, synthesis built two of the test-mode bypasses (``u_rst_up`` and ``u_rst_up_core``) as a glitch-free choice, with a consensus term that passes ``rst_up_n`` to the output whatever ``test_mode`` holds (``nand2(test_mode, rst_up_n)``, ``nand2(rst_up_n, stage2)`` and ``nand2(!test_mode, stage2)`` into a ``nand3``). Sign-off's crossing check holds ``test_mode`` low and found the raw reset reaching the uplink clock gates' enables and the framer's registers:

.. code-block:: text

   fail reset/rst_core_n: rst_up_n reaches u_cg_merge.u_cell.GATE, which is no flip-flop, rst_up_n reaches u_cg_up.u_cell.GATE, which is no flip-flop, ...

Release 2.2's netlist had plain multiplexers there. Every bypass is now written as gates (``(test_mode & rst_in_n) | (!test_mode & released)``), which synthesis maps to plain multiplexers, and the check passes on the release layouts.

The partition's clock tree and the idle share
---------------------------------------------

Laid out from the mended RTL with release 2.2's flow, the partition's idle share rose from 14.7% to 15.4%, over its limit of 15%. ``power_ratio.py --branches`` put the difference on the ungated ``clk_core`` tree ahead of the registers on the free clock and of the root gates: 37 registers beside the clock pin (the input registers, the capture block's counters, the configuration's event pulses) must see the edge when the registers behind the gates do, about 1.8 ns after the pin, and the tree builder delays them, and the bank port gates ahead of their macros, with chains of cells that toggle in every cycle. Release 2.2's tree had 9 such cells on the free branch (0.054 mW in ``u_part0``) and 7 ahead of the bank gates (0.037 mW). The tree builder's own trees on the mended RTL gave 11 to 37 and 7 to 10 cells, 0.13 to 0.25 mW together, with no setting that held them: the register tree's latency, to which the free branch is balanced, varied by 0.2 ns between placements of the same netlist. The tree builder also met its leaf slew with pairs of ``sg13g2_inv_1`` where rows had room, 2,334 tree cells against release 2.2's 1,155, which took the placed cells from 21,708 to 22,693 on the first layout of the mended RTL.

Two changes to the partition's flow follow from that. The tree is built of buffers only (``cts_buffers``), and ``flow/meb_part.free_branch.tcl`` builds the free registers' branch: the registers leave the clock pin's net before the tree is built, and then get a root buffer at the pin, a leaf buffer for each eight and, ahead of the root buffer, as many ``sg13g2_dlygate4sd3_1`` as keep them earlier than the other registers' mean at both corners, then ``sg13g2_dlygate4sd1_1`` as long as each brings them closer. On the release layout that is two of each, and the branch lands 0.035 ns late at the slow corner and 0.013 ns early at the fast one (``free branch:`` lines in ``build/meb_part/layout/7_cts.log``). It makes the free branch independent of the tree builder, but the idle share stays over its limit, at 15.1% to 15.3%, because the chain ahead of the bank port gates and the other root gates still comes from the tree builder (12 cells, 0.050 mW).

Each row below is one partition layout, its idle share from ``power_ratio.py --branches`` and its placed cells from the hold ECO stage's DEF (SRAMs left out, as sign-off counts them). The rows above the line share one placement of the release RTL; the last three rows are on the first mended RTL, whose ``ECC_TEST`` write marker was on the free clock.

.. list-table:: Partition layouts and their idle share, ``u_part0``
   :header-rows: 1
   :widths: 44 12 24 20

   * - flow
     - placed cells
     - idle share, idle and workload power
     - free branch and bank-gate chain, idle
   * - release 2.2's RTL and flow (release 2.2)
     - 21,708
     - 14.7%, 0.910 of 6.180 mW
     - 9 cells 0.054 mW, 7 cells 0.037 mW
   * - release 2.2's flow
     - 21,611
     - 15.4%, 0.937 of 6.103 mW
     - 16 cells 0.102 mW, 7 cells 0.036 mW
   * - buffers only
     - 21,260
     - 17.0%, 1.049 of 6.183 mW
     - 37 cells 0.174 mW, 10 cells 0.074 mW
   * - free branch, inverters allowed
     - 21,685
     - 15.8%, 0.971 of 6.143 mW
     - 23 cells 0.100 mW, 12 cells 0.075 mW
   * - free branch, buffers only, ``sg13g2_buf_2`` leaves and ``sg13g2_buf_1`` trims
     - 21,896
     - 15.3%, 0.944 of 6.173 mW
     - 16 cells 0.086 mW, 12 cells 0.050 mW
   * - free branch, buffers only, ``sg13g2_buf_1`` leaves and ``sg13g2_dlygate4sd1_1`` trims (release 2.3)
     - 21,898
     - 15.1%, 0.935 of 6.173 mW
     - 13 cells 0.078 mW, 12 cells 0.050 mW
   * - the same, and the bank port gates on the pin's net with their delay behind them
     - 21,355
     - 15.6%, 0.959 of 6.133 mW
     - 25 cells 0.142 mW together
   * - first mended RTL, buffers only
     - 21,369
     - 15.3%, 0.945 of 6.183 mW
     - 15 cells 0.085 mW, 8 cells 0.042 mW
   * - first mended RTL, no cells of drive 1 in the tree
     - 21,739
     - 15.0%, 0.946 of 6.313 mW
     - 11 cells 0.077 mW, 8 cells 0.054 mW
   * - first mended RTL, sink slew 0.24 ns, skew 0.25 ns, or both
     - 21,079 to 21,407
     - 15.6% to 16.2%
     - 15 to 17 cells 0.104 to 0.118 mW, 7 cells 0.041 to 0.064 mW

Taking the bank port gates off the tree removed their chain, but the tree builder's chains ahead of the other root gates grew by as much, so that change was not kept. A sink slew of 0.24 ns would also break the Specification's derivation of the clock limit (section Design rules). The idle share therefore stays open in this release, with the cause above: the balance of the ungated tree ahead of the root gates, which the tree builder sets and which moves with the placement by more than the limit's margin.

Checks seen to fail
-------------------

- ``make test-trigger-time``, ``make test-core-release`` and ``make test-ecc-flip`` run release 2.2's RTL as a bad copy in every run, and each fails there: trigger time 0 in 24, 68 and 72 events of the three seeds; one partition released an edge late with ``FRAME_COUNT`` 5 of 6 for each of the four partition synchronizers held late; 141 of 200 ``ECC_TEST`` pairs wrong, and each half of the mend alone fails as well.
- ``flow/check_layout.tcl`` on release 2.2's placed partition with one inserted gate's test pin fed from ``test_mode`` (``tests/cases/layout_bad/test_pin.tcl``): ``FAIL constraints: 1 unconstrained endpoints or unclocked registers, see check_setup.rpt`` (``clockgate$_1/SCE``), and with two such pins (``TEST_PINS=2``) ``FAIL constraints: 2 ...``, where release 2.2's check passed the two pins (``layout check: pass``). Its filter of the summary line had caught the single pin only because the summary reads "There is 1 unconstrained endpoint" in the singular. On the undamaged database the check passes.
- Sign-off's crossing check on the top built from the first text of the mended reset logic, whose bypasses synthesis built glitch-free (section Synthesis and the reset bypasses).
- ``make capture-test`` with the targeted patterns of release 2.2: ``FAIL capture meb_top: part_clockgate_822_v0.txt:18: u_part0.u_store.u_writer.inject_hold$_DFFE_PN0P_ is no scan flop of a chain``. Four patterns named registers that release 2.3 no longer has (``inject_hold``, the per-partition synchronizers) or maps otherwise (the framer's ``remaining`` and ``idle_left``), and were written again from the redundancy proof's counterexamples on release 2.3's netlists by ``scripts/witness_pattern.py`` with their earlier options.
- ``make power-ratio`` on every partition layout of this release (section The partition's clock tree and the idle share).

Before and after
----------------

Release 2.2's figures come from ``runs/023``. Release 2.3's come from the recorded sign-off runs and the target scripts on its layouts.

.. list-table:: Release 2.2 against release 2.3
   :header-rows: 1
   :widths: 32 14 14 20 20

   * - figure
     - ``meb_part`` 2.2
     - ``meb_part`` 2.3
     - ``meb_top`` 2.2
     - ``meb_top`` 2.3
   * - setup WNS, slow, ``func`` (sign-off)
     - +1.024 ns
     - +0.798 ns
     - +1.689 ns
     - +1.133 ns
   * - hold WNS, fast (sign-off)
     - +0.058 ns
     - +0.089 ns
     - +0.071 ns
     - +0.087 ns
   * - flat timing, slow ``func``, setup and hold
     -
     -
     - +1.022, +0.261 ns
     - +0.788, +0.274 ns
   * - flat timing, slow ``shift``, setup and hold
     -
     -
     - +1.870, +0.261 ns
     - +1.743, +0.274 ns
   * - flat timing, fast ``func``, setup and hold
     -
     -
     - +3.405, +0.082 ns
     - +3.396, +0.090 ns
   * - flat timing, fast ``shift``, setup and hold
     -
     -
     - +5.581, +0.082 ns
     - +5.558, +0.090 ns
   * - trunk offset, slow and fast (bound 0.15 ns)
     -
     -
     - -0.036, +0.051 ns
     - -0.080, +0.012 ns
   * - crossings, slow, partitions to top, setup and hold
     -
     -
     - 4.127, 0.662 ns
     - 4.335, 0.865 ns
   * - crossings, slow, top to partitions, setup and hold
     -
     -
     - 2.235, 1.310 ns
     - 2.692, 1.451 ns
   * - crossings, fast, partitions to top, setup and hold
     -
     -
     - 6.845, 0.275 ns
     - 6.865, 0.318 ns
   * - crossings, fast, top to partitions, setup and hold
     -
     -
     - 6.131, 0.384 ns
     - 6.262, 0.456 ns
   * - ``scan_en`` arrival, slow, latest
     - 5.606 ns
     - 5.796 ns
     - 8.061 ns
     - 8.493 ns
   * - ``clk_core`` insertion and skew, slow (``clock_report.tcl``)
     - 1.642 to 2.016 ns, 0.374 ns
     - 1.816 to 2.171 ns, 0.355 ns
     - 1.131 to 2.999 ns, 1.867 ns (flat)
     - 1.087 to 3.194 ns, 2.107 ns (flat)
   * - ``clk_core`` insertion and skew, fast
     - 0.696 to 0.805 ns, 0.109 ns
     - 0.726 to 0.907 ns, 0.181 ns
     - 0.495 to 1.279 ns, 0.784 ns
     - 0.470 to 1.398 ns, 0.927 ns
   * - worst data slew, slow, the level alone (sign-off)
     - 0.740 ns
     - 0.655 ns
     - 0.807 ns
     - 0.722 ns
   * - worst clock slew, slow (``clock_report.tcl``, limit 0.25 ns)
     - 0.187 ns
     - 0.225 ns
     - 0.187 ns (flat)
     - 0.225 ns (flat, in ``u_part0``)
   * - placed cells
     - 21,708
     - 21,898
     - 10,005
     - 10,031
   * - standard-cell area, um2
     - 529,313
     - 532,290
     - 175,997
     - 176,987
   * - power in sign-off's workload, mW
     - 5.809
     - 5.799
     - 34.208 (block)
     - 34.345 (block)
   * - idle share (``make power-ratio``)
     - 14.7% to 14.8%
     - 15.1% to 15.3%, over 15%
     - design 14.8% (4.635 of 31.283 mW)
     - design 15.1% (4.741 of 31.461 mW), over 15%; top alone 14.6%
   * - static IR drop, VDD and VSS
     - 0.016%, 0.029%
     - 0.020%, 0.041%
     - 0.040%, 0.025%
     - 0.037%, 0.037%

The hold ECO stages of both levels now leave more hold cells (452 against 322 in the partition, 190 against 122 at the top), since the partition's registers sit about 0.17 ns later behind its pin at the slow corner (1.816 to 2.171 ns against 1.642 to 2.016 ns), and the top's trunk balance and its hold repair follow that. The worst clock slew of 0.225 ns is at the free registers' leaves (``sg13g2_buf_1`` for up to eight flops), inside the limit of 0.25 ns but over the tree builder's sink target of 0.22 ns; sign-off's clock check reads 144.4 ps at the typical corner against its bar of 150 ps.

Sign-off runs
-------------

The partition's run with ``--record`` on the release layouts gave ``SIGNOFF OPEN meb_part (not signed off): 28 passed; open: goals``, the goals' rows of ``signoff/pending`` (placed cells 21,898 against 21,300, cell area 532,290 against 526,000 um2). The top's run, started after the partition's had ended, gave ``SIGNOFF OPEN meb_top (not signed off): 29 passed; open: levels``, because its ``levels`` check reads the partition's open run; its own goals passed (10,031 placed cells against 10,300). Sign-off's mutant check passed at both levels, the top's control logic at its bar (14 of 20 against 70%; 15 of 20 in release 2.2). The partition's clock check read 144.4 ps at the typical corner at ``open_slot[1]``, one of the free registers, against its bar of 150 ps.

Landing check and hand-off
--------------------------

Release 2.3 is commit ``1259cd9``. The landing check (``.ci/run``, the README's ``make test``) passed with an empty home folder on a clean export of ``f80d20d``, whose build inputs, tests and scripts equal the release commit's (the release commit adds the recorded figures, the pending rows and documents), in 29 minutes, the three directed tests of this release among them, and again on a clean export of ``ee531d6``, which adds records only, in 31 minutes. ``make handoff`` in the project's build at ``1259cd9`` delivered release 2.3: 30 files, the manifest naming both runs as OPEN with their open checks (``goals`` at the partition, ``levels`` at the top).

``make -k -j3 signoff`` in a fresh clone of ``1259cd9`` was started and stopped while the partition's sign-off ran, because with the capture test, which takes over an hour on this machine, it could not end within the session. The layouts were therefore not rebuilt and compared in a clean clone for this release. They were built twice from the same inputs in the project's build, in a scratch copy and then by ``make``, and the two final DEF files of the partition are equal.

Not done and weaknesses
-----------------------

- The idle share is over its limit of 15%: 15.1% to 15.3% in the four partition instances (``u_part0`` 0.935 of 6.173 mW) and 15.1% for the whole design (4.741 of 31.461 mW), against 14.7% and 14.8% in release 2.2. ``make power-ratio`` fails. The cause is the tree builder's balance of the ungated tree ahead of the root gates, which moves with the placement (section The partition's clock tree and the idle share). A branch built by the flow for the root gates as well, with the balancing delay behind each gate, was not tried beyond the bank port gates.
- The partition's placed-cell and cell-area goals of release 2.0 stay missed (21,898 against 21,300 and 532,290 against 526,000 um2), in ``signoff/pending``, so the partition's sign-off is SIGNOFF OPEN and the top's ``levels`` with it. The block is not signed off.
- The free registers' leaf buffers (``sg13g2_buf_1`` for up to eight flops) give the worst clock slew, 0.225 ns at the slow corner, inside the limit of 0.25 ns but over the tree's sink target of 0.22 ns, and sign-off's typical-corner reading of 144.4 ps leaves 5.6 ps to its bar.
- Setup at the partition fell from +1.024 to +0.798 ns (the SRAM read path, ``u_store.u_bank0.u_lo.u_macro/B_DOUT[14]`` to ``rd_data[14]``), and the hold cells rose by 130 in the partition and 68 at the top, with the later register tree.
- The top's mutant check passed its control bar with no margin (14 of 20 at 70%), and its survivors were not answered for this release. Two are in the mended logic. Survivor 11 (``meb_part_config.sv:141``, the clear of the flip bits ignoring a write in the flip's cycle) is not caught by ``tests/ecc_flip`` either: run as a bad copy it passed, because every second flip of that bench lands on a data word that another data word follows, and the write is then applied before the clear. A bench with clusters of one data word would reach it; it was not written. Survivor 104 (``ecc_test_written`` without a reset) can change nothing at the ports, by reasoning and not by proof: the marker acts only in the cycle after a flip, a flip needs an ``ECC_TEST`` write, and that write sets the marker. The others are in logic that this release did not change: 2 (a ring entry's ``filled`` bit, answered in the Mutants section), 20 (``merge_wr_rst_n`` without ``rst_core_core_n``, which the copy ``rst_up_core_n`` already holds low outside test mode, since the core reset clears it), 24 (``reset_done``, answered there), 91 (the reader's reads ahead, answered there), 92 and 97 (the window's discard state held), 95 (a lane's assembly case) and 107 (``event_truncated`` without a reset). The partition's survivors are 7, 9, 20, 93 and 97.
- The partition's and the top's pins moved along their north edges with the new synthesis (``doc/integration_pins_meb_part.rst`` and ``doc/integration_pins_meb_top.rst``), so a chip floorplan built on release 2.2's pin tables must take the new ones.
- The directed tests check the event trailers and ``FRAME_COUNT`` with ``adc_data`` at zero (no clusters) and the ``ECC_TEST`` flips at the bank write port only, with the events rejected, so the reader's correction of the flipped words is not checked there. The core release test models a first stage that resolves late, never early.
- ``make capture-test`` fails at the top: ``FAIL capture meb_top: at 0 3554 seen, 0 proved, 0 neither; at 1 3488 seen, 65 proved, 1 neither; of 3554 gates, 2048 random and 84 targeted patterns`` (``scripts/capture_test.py`` with 12 threads, the first run having been stopped to give it more). The gate is ``clockgate$_4`` at 1, which synthesis inserted in this release for four of the framer's idle-count registers (``u_framer.idle_left``, plain registers in release 2.2): ``enable at 0 with its clock running in 79 plain captures, and no known captured value changed``. A targeted pattern written from the redundancy proof's counterexample (``--clock clk_up --repeat 8 --serial``) did not see it when run alone (``--patterns 0``) and was not kept. That run ran no pattern at all, since with no random pattern the script ran no round; ``runs/025`` records the mend and the pattern seeing the gate. The partition's gates were all seen or proved.
- G20 stays open, and ``reset_crossings`` stays in ``signoff/pending``: signoff 1.6d's help still lists reset-domain crossings as not judged. The new release registers are cleared by ``rst_core_n`` and take the synchronizer's output as data; ``make check-reset-crossings`` passes on them (0 of 8 path groups unprotected at the top).
