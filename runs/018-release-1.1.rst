Release 1.1, clock gates' test enables from scan_en
===================================================

Release 1.0 tied the test enable of every clock gate to ``test_mode``, so every gate was open at a scan capture edge and no enable logic could be observed by scan (design review, G7). Release 1.1 takes every gate's test enable from ``scan_en`` (Specification, section Clock gates in scan). The RTL change is ``eco/clock_gate_test_enable.patch``, which ``make`` applies to a copy of the frozen RTL under ``build/eco1`` and synthesizes only as the reference of the equivalence check. The layouts are made by a metal-only ECO stage, ``flow/eco_test_enable.tcl``, on release 1.0's routed databases ``part_f`` and ``top_j``, which ``make`` rebuilds unchanged first.

The ECO
-------

The stage finds the clock gates and the ``test_mode`` buffer tree by query. A branch of the tree that serves only gate test pins is moved whole onto the nearest ``scan_en`` net of the same polarity that still has a free load under the fanout limit of 8, and a test pin on a net that also feeds other loads is moved alone. Loads that need ``test_mode`` itself, the reset synchronizers' and copies' bypass and the partitions' pins, stay on its tree with their drivers. Only the nets whose loads changed lose their wires; the router then routes them again after an incremental global route. No cell is added, removed, moved or resized, so no buffer was needed and the fill cells stand as they were.

.. list-table:: The ECO at each level
   :header-rows: 1
   :widths: 28 36 36

   * -
     - ``meb_part``
     - ``meb_top``
   * - clock gates, test pins on the ``test_mode`` tree before
     - 1,044 of 1,044, on a tree of 209 nets
     - 13 of 13, on a tree of 27 nets
   * - connections moved
     - 1 branch: the whole tree, at the input of the ``test_mode`` port buffer, onto the ``scan_en`` port net (20.8 um away)
     - 4 branches and 3 single test pins (``u_cg_cfg`` and two command FIFO entry gates) on nets that also feed the reset bypass muxes
   * - nets routed again (sign-off's ``nets_rerouted``)
     - 2 (``scan_en``, ``test_mode``)
     - 22: the 13 touched nets and 9 neighbours that the router moved to clear 17 violations of its first pass
   * - layers changed
     - Metal1 to Metal4, Via1 to Via3
     - Metal1 to TopMetal1, Via1 to TopVia1 (TopMetal1 and TopVia1 on one ``scan_en`` net only)
   * - layers held by ``[frozen]``, unchanged
     - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - TopVia2, TopMetal2
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0

The testbench needed no change, since it holds ``scan_en`` and ``test_mode`` low, and runs unchanged on the patched RTL in both ECO configurations and in ``make test``. The partition's ``test_mode`` pin now drives nothing, which its sign-off configuration lists as an unread input. The partition's LEF differs from release 1.0's only in the antenna areas of the ``scan_en`` pin, and the top's ECO reads it with the partition's new Liberty, written one corner a session as before.

Sign-off
--------

``signoff/meb_part_eco1.toml`` and ``signoff/meb_top_eco1.toml`` include the same locked limits. Their ``[frozen]`` tables start from release 1.0's routed DEFs and keep ports, pins, pin order, outline, placement, the clock tree and the base layers, and their goals allow no added, removed, moved or resized cell. Logic and netlist are not kept, because the change is functional, and equivalence is proved against the patched RTL, resynthesized.

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 100 s
   PASS  goals        5 of 5 items passed, 0 s
           note: nets_rerouted = 2, with no bound
   SIGNOFF PASS meb_part_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       9 of 9 items passed, 88 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 22, with no bound
   SIGNOFF PASS meb_top_eco1: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Release 1.0 against release 1.1, whole sign-off runs
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - ``part_f``
     - partition ECO
     - ``top_j``
     - top ECO
   * - setup WNS, slow corner
     - +1.101 ns
     - +1.101 ns
     - +1.360 ns
     - +1.343 ns
   * - hold WNS, fast corner
     - +0.004 ns
     - +0.004 ns
     - +0.013 ns
     - +0.013 ns
   * - power, sign-off's workload (the top with its partitions and macros)
     - 8.854 mW
     - 8.854 mW
     - 47.011 mW
     - 47.012 mW
   * - flat timing, slow ``func`` setup / fast hold
     - +1.096 / +0.010 ns
     -
     - the same
     -
   * - idle share, design (each partition instance at its own activity)
     - 5.426 of 45.331 mW, 12.0%
     -
     - the same
     -

Layout's own report of the ECO, which times ``scan_en`` as a ``clk_core`` input at the functional period, now misses setup by 6.4 ns at the clock gates' test pins. Sign-off holds ``scan_en`` in both modes, and scan needs the change only within the 20 ns from the falling edge at which the tester moves it to the next rising edge:

.. code-block:: text

   PASS scan_en arrival meb_part slow: latest 9.997 ns at clockgate$_859/SCE, 6829 of 6829 pins reached (window 20 ns from a falling to the next rising edge)
   PASS scan_en arrival meb_top slow: latest 11.642 ns at u_part1/clockgate$_859/SCE, 28956 of 28956 pins reached (window 20 ns from a falling to the next rising edge)

On release 1.0 the same report reaches the 5,785 scan flops of the partition by 1.965 ns and fails, since no clock gate's test pin hangs on ``scan_en`` there.

Every target script passed on the ECO layouts (``make eco1-...``): flat timing in both modes at both corners, scan shift through all 4 and all 20 chains, the four-state reset check at both levels, reset crossings (0 of 8 path groups unprotected), IR (VDD 0.046%, VSS 0.067% with both levels added), TopMetal2 spacing, channels, the strict antenna deck (0 violations), utilization (50.99%) and idle power (each partition instance 11.2 to 11.3%, design 12.0%).

Capture test
------------

``scripts/capture_test.py`` runs the top's final netlist with the partition's below it, 4,189 clock gates in all (1,044 in each partition and 13 at the top). Each of 2,048 patterns loads the chains, drops ``scan_en`` with ``test_mode`` high and pulses one capture edge on every clock. The captured flops and the macros' arrays and read registers are compared with runs of the same pattern in which the enable pins of gates are forced to the value they did not have, one nesting depth of gates at a time, which after one edge is the same as forcing each gate alone. A gate is seen at a value when forcing it there changes state below it. The scan shift simulation already shows that every scan flop shifts in and out, so the captured flops are read directly. On release 1.0's netlists (``make eco1-capture-test-release``, ``--expect-none``, and once by hand without that option, which fails) no gate changes anything, since every gate is open in capture, and on release 1.1's every gate is seen at 0 but 852 are not seen at 1 (``make eco1-capture-test``), so the test fails and stays in as a listed miss:

.. code-block:: text

   release 1.0, plain run:
   FAIL capture meb_top: 0 of 4189 gates seen at 0, 0 of 4189 at 1, in 2048 patterns
   release 1.0, --expect-none:
   PASS capture meb_top: 0 of 4189 gates show a difference at either value in 2048 patterns, where none may
   release 1.1:
   FAIL capture meb_top: 4189 of 4189 gates seen at 0, 3337 of 4189 at 1, in 2048 patterns

.. list-table:: Gates of release 1.1 not seen at 1, by what the runs showed
   :header-rows: 1
   :widths: 12 48 40

   * - gates
     - where
     - what the runs showed
   * - 768
     - inserted gates below another gate, 192 in each partition, most of them inside the ring entries, whose RTL repeats the entry gate's condition
     - the enable was low only while a gate above was closed, so forcing it open passes no edge
   * - 56
     - in each partition the ring gate, the capture gate and the 12 ring entry gates
     - the enable was low with the clock running in hundreds of captures, and no state below changed: every gate or register below has an enable that implies this gate's
   * - 16
     - the bank write and read gates, four in each partition
     - each clocks only the ports of two macros whose port enable is the gate's own enable net, so a forced edge finds the port disabled
   * - 9
     - the top's command gate and the eight command FIFO entry gates
     - no state below changed with the enable low; each entry repeats ``entry_write`` inside its gate
   * - 2
     - ``clockgate$_45`` in ``u_part1`` and ``u_part3``, the upper bits of the frame counter
     - no state below changed with the enable low, which is the carry out of the lower bits
   * - 1
     - the top's frame gate ``u_cg_up``
     - its enable was never low, because the framer's busy flags are seldom all clear in a loaded state

Every gate of the RTL takes as its enable the OR of all conditions under which a register behind it would change (Specification, section Clock gates of the top), and synthesis gives a register's enable its own gate. Where an enable holds exactly that condition, or repeats the condition of the gate above it, a forced 1 lets through an edge at which nothing would change, so such a gate's enable stuck at 1 can cost power but no function, and no single capture edge can see it.

``tests/proofs/gate_redundancy.py`` (``make eco1-gate-redundancy``, 8 s, added after the release commit and run on the ECO netlists of the project's build, whose DEFs equal the clean run's) proves this gate by gate with the SAT solver of Yosys on each gate's fan-in cone, with every flop state, macro output and input free, ``scan_en`` low, ``test_mode`` high and the resets inactive: with the enable at 0, no flop or macro port that an edge through the gate reaches can change. Each partition gate is proved once on the partition's netlist, and the top's with the partitions as black boxes. 219 of the 221 distinct gates are proved, which covers 849 of the 852 instances. Two are refuted, and their three instances are gates that the patterns missed: ``clockgate$_45`` (the upper bits of the frame counter, seen at 1 in ``u_part0`` and ``u_part2`` but not in ``u_part1`` and ``u_part3``) and the top's frame gate ``u_cg_up``, whose enable falls only where some 35 flop bits line up. With ``--all`` every gate that the capture test saw at 1 comes out refuted and none proved, so the proof and the simulation agree on every gate, and a gate seen at 1 (``u_part0.clockgate$_100``) given alone fails the proof.

.. code-block:: text

   meb_part RTL gates on the root clock: 2 PROVED, 0 REFUTED, 0 UNDECIDED
   meb_part RTL macro port gates: 4 PROVED, 0 REFUTED, 0 UNDECIDED
   meb_part RTL nested gates: 12 PROVED, 0 REFUTED, 0 UNDECIDED
   meb_part inserted nested gates: 192 PROVED, 1 REFUTED, 0 UNDECIDED
   meb_top RTL gates on the root clock: 9 PROVED, 1 REFUTED, 0 UNDECIDED
   FAIL redundancy: 219 of 221 gates proved redundant at 1

The 192 inserted gates are redundant only because the gate above them is closed whenever they are. The proof takes the flops' and macros' functions from the Liberty and the kit's behavioural SRAM model, and it covers one capture edge, as the test does.

Clean run
---------

From a clean clone of ``cee05de``, with an empty ``build`` folder, ``make -k -j3 signoff THREADS=8`` took 94 minutes. It rebuilt release 1.0 with final DEFs byte for byte those of ``part_f`` and ``top_j``, then the ECO with final DEFs byte for byte those of the ECO runs above, and ended with status 2 for ``eco1-capture-test`` alone, the listed miss. All four sign-off runs passed with ``record`` compared, and every other target script passed at both releases. In the same clone, checked out at ``df40ffb``, which changes only documents, ``make handoff THREADS=8`` took 3 minutes, ended with status 0 and wrote 30 files, and its manifest names release 1.1, ``df40ffb`` with no local change, the ECO's layouts and its two sign-off runs.

.. code-block:: text

   SIGNOFF PASS meb_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS meb_part_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS meb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS meb_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
   PASS scan_en arrival meb_top slow: latest 11.642 ns at u_part1/clockgate$_859/SCE, 28956 of 28956 pins reached (window 20 ns from a falling to the next rising edge)
   PASS capture meb_top: 0 of 4189 gates show a difference at either value in 2048 patterns, where none may
   FAIL capture meb_top: 4189 of 4189 gates seen at 0, 3337 of 4189 at 1, in 2048 patterns
   PASS idle power of the design 5.426 mW is 12.0% of the workload's 45.331 mW (at most 15%)
   PASS strict antenna: 0 violations in build/meb_top_eco1/final/meb_top.gds (31 rules run)
   make: *** [eco.mk:195: eco1-capture-test] Error 1
   build/handoff/MANIFEST.json: release 1.1, 30 files, commit df40ffb1fa65

``lock`` is not applicable in a clone outside the project's folder, where the locked copy is not found, as in ``017``.

Not done or open
----------------

- The layout picture is release 1.0's: the ECO moved no cell and changed the wires of 2 and 22 nets.
- The capture test pulses every clock at the one capture edge together in a zero-delay simulation, so paths between clocks are taken as simultaneous (design review, G12). It reads the macros' arrays directly, which a tester cannot (G10).
- Three gate instances not seen at 1 are not redundant (``clockgate$_45`` in two partitions and ``u_cg_up``): the random patterns missed them, and no targeted pattern was added. The capture test and ``make eco1-gate-redundancy`` both fail on them.
