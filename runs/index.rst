Runs
====

Each layout below was built by ``make`` from the RTL and settings of its day and kept apart under ``build/held`` (``part_a``, ``top_a`` and so on) for sign-off, so that a later build could not change it during a run. Timing is given twice where both exist. The flow's figures are those of its own stage report. Up to ``part_e`` and ``top_f`` the layout tool's sign-off aim (``tools/README.rst``) read the SRAM read paths about 1.2 ns worse than sign-off did, which ``014`` found and mended. Sign-off's figures come from ``signoff run`` on the same files, with extracted parasitics at the slow corner for setup and the fast corner for hold.

Overflow is the global router's count of tracks over the adjusted capacity. No run had an edge short of real tracks. Router violations are those left by detailed routing. Cell area counts standard cells without fill, and utilization counts them with the macros over the core.

Partition ``meb_part``
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 14 9 14 8 6 10 8

   * - record
     - layout
     - stage
     - setup WNS / TNS, flow (ns)
     - hold WNS, flow (ns)
     - sign-off setup / hold (ns)
     - overflow
     - router
     - cells (um2)
     - util.
   * - 001
     - first tree, before repair
     - tree
     - -0.316 / -8.713
     - -0.355
     - not run
     - -
     - -
     - 521,858
     - 54%
   * - 002
     - Metal2 0.65 (start)
     - global route
     - -0.160 / -8.214
     - -0.083
     - not run
     - 10
     - -
     - 531,055
     - 54%
   * - 002
     - Metal2 0.6, Metal4 0.1, gates at 40 um
     - global route
     - -0.244 / -14.034
     - -0.035
     - not run
     - 1
     - -
     - not read
     - 54%
   * - 003
     - first route, no port buffers
     - final
     - -0.072 / -2.835
     - +0.013
     - +1.092 / +0.004
     - 4
     - 0
     - 532,835
     - 54.14%
   * - 003, 007
     - ``part_a``, port buffers
     - final
     - -0.008 / -0.019
     - +0.044
     - +0.885 / +0.087
     - 2
     - 0
     - 547,557
     - 54.12%
   * - 007
     - ``part_b``, outline for 52%
     - final
     - -0.025 / -0.351
     - -0.024
     - +0.954 / +0.076
     - 1
     - 0
     - 547,829
     - 51.86%
   * - 009
     - ``part_c``, RTL with the partitions' own reset synchronizers
     - final
     - -0.096 / -4.158
     - +0.025
     - +0.907 / +0.087
     - 0
     - 0
     - 552,067
     - 52.07%
   * - 010
     - ``part_d``, RTL with the one-hot ring pointer
     - final
     - -0.125 / -6.666
     - +0.003
     - +1.017 / +0.106
     - 0
     - 0
     - 548,286
     - 51.88%
   * - 011
     - ``part_e``, macro port gates, ungated registers beside the root
     - final
     - -0.312 / -14.797
     - +0.006
     - +0.902 / +0.110
     - 2
     - 0
     - 548,825
     - 51.91%
   * - 016
     - ``part_f``, flow timed as sign-off, leaf slew aim
     - final
     - +1.059 / 0
     - +0.010
     - +1.101 / +0.004
     - 2
     - 0
     - 530,641
     - 50.99%
   * - 018
     - partition ECO of release 1.1 on ``part_f``, gate test enables from ``scan_en``
     - ECO, final
     - -6.395 / -2383.7, ``scan_en`` timed at the functional period
     - +0.010
     - +1.101 / +0.004
     - -
     - 0
     - 530,641
     - 50.99%
   * - 021
     - release 2.0: lanes' gates, tie cells, hold ECO, height for 52%
     - hold ECO, final
     - +1.004 / 0
     - +0.100
     - +1.004 / +0.076
     - -
     - 0
     - 524,766
     - 51.66%
   * - 022
     - release 2.1: tie cells' supply connected at placement
     - hold ECO, final
     - +0.999 / 0
     - +0.081
     - +1.002 / +0.068
     - -
     - 0
     - 524,841
     - 51.66%
   * - 023
     - release 2.2: design rules in the constraints, repaired after the tree and on the routing
     - hold ECO, final
     - +1.022 / 0
     - +0.082
     - +1.024 / +0.058
     - -
     - 0
     - 529,313
     - 51.89%
   * - 023
     - release 2.2's rules with wire estimates from the extraction rules and the tree's leaves aimed at 0.20 ns (not kept: idle share 15.6%)
     - hold ECO, final
     - +0.986 / 0
     - +0.046
     - not run
     - -
     - 0
     - about 521,800
     - -
   * - 024
     - release 2.3: mended RTL, the free registers' clock branch built by the flow, the tree of buffers only (idle share 15.1% to 15.3%, over 15%)
     - hold ECO, final
     - +0.779 / 0
     - +0.091
     - +0.798 / +0.089
     - -
     - 0
     - 532,290
     - 52.04%
   * - 024
     - the mended RTL with release 2.2's flow (not kept: idle share 15.4%, 21,611 placed cells)
     - hold ECO, final
     - +1.015 / 0
     - +0.080
     - not run
     - -
     - 0
     - not read
     - -
   * - 025
     - root gates at the pin with their delay behind them, first layout (not kept: the window gate behind the fanout buffer, idle share 14.4% to 14.6%)
     - hold ECO, final
     - +0.676 / 0
     - +0.097
     - +0.686 / +0.051
     - -
     - 0
     - 533,069
     - 52.08%
   * - 025
     - release 2.4: root gates at the pin with their delay behind them, the window gate left on the pin, the free branch trimmed again (idle share 14.4% to 14.5%)
     - hold ECO, final
     - +0.771 / 0
     - +0.093
     - +0.774 / +0.092
     - -
     - 0
     - 532,510
     - 52.06%


Top ``meb_top``
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 14 9 14 8 6 10 8

   * - record
     - layout
     - stage
     - setup WNS / TNS, flow (ns)
     - hold WNS, flow (ns)
     - sign-off setup / hold (ns)
     - overflow
     - router
     - cells (um2)
     - util.
   * - 005
     - ADC buffers above the partitions
     - placement
     - -12.437 / -2374.5
     - -0.214
     - not run
     - -
     - -
     - not read
     - 90%
   * - 005
     - rows under the partitions
     - placement
     - +0.724 / 0
     - -0.205
     - not run
     - -
     - -
     - not read
     - 88%
   * - 006
     - first route
     - final
     - -0.616 / -3.583
     - -0.002
     - not run
     - 15,268
     - 0
     - not read
     - 89%
   * - 006
     - ``top_a``, lighter adjustments
     - final
     - -1.065 / -11.176
     - -0.010
     - +1.102 / +0.116
     - 1,675
     - 0
     - 204,002
     - 88.66%
   * - 006
     - ``top_b``, strip with the channel
     - final
     - -0.785 / -215.670
     - +0.025
     - +1.149 / +0.143
     - 30
     - 0
     - 200,620
     - 87.71%
   * - 007
     - ``top_c`` on ``part_b``
     - final
     - -0.828 / -32.952
     - +0.017
     - +1.294 / +0.137
     - 2
     - 0
     - 199,250
     - 88.07%
   * - 009
     - ``top_d`` on ``part_c``
     - final
     - -0.493 / -11.068
     - +0.079
     - +0.877 / +0.119
     - 10
     - 0
     - 198,171
     - 88.05%
   * - 010
     - ``top_e`` on ``part_d``
     - final
     - -0.225 / -0.234
     - +0.003
     - +1.304 / +0.149
     - 7
     - 0
     - 197,610
     - 88.05%
   * - 011
     - ``top_f`` on ``part_e``
     - final
     - -0.650 / -56.550
     - +0.033
     - +0.899 / +0.159
     - 14
     - 0
     - 199,560
     - 88.07%
   * - 016
     - ``top_h`` on ``part_f``, top clock gates, free sinks beside the root
     - final
     - +1.262 / 0
     - +0.026
     - +1.297 / +0.007
     - 2
     - 0
     - 178,178
     - 87.84%
   * - 017
     - ``top_j`` on ``part_f``, scan input delay cells, clk_dn root gates buffered
     - final
     - +1.304 / 0
     - +0.029
     - +1.360 / +0.013
     - 2
     - 0
     - 177,691
     - 87.84%
   * - 018
     - top ECO of release 1.1 on ``top_j``, with the partition ECO
     - ECO, final
     - -6.413 / -23.8, ``scan_en`` timed at the functional period
     - +0.029
     - +1.343 / +0.013
     - -
     - 0
     - 177,691
     - 87.84%
   * - 021
     - release 2.0 on its partition: ``clk_core`` trunk, merge input and downlink gates, hold ECO
     - hold ECO, final
     - +1.229 / 0
     - +0.092
     - +1.253 / +0.091
     - -
     - 0
     - 179,813
     - 87.70%
   * - 022
     - release 2.1 on its partition: trunk balanced on the extracted routing, input ports out of the hold ECO
     - hold ECO, final
     - +0.784 / 0
     - +0.068
     - +0.859 / +0.067
     - -
     - 0
     - 175,667
     - 87.65%
   * - 023
     - release 2.2 on its partition: design rules, wire estimates from the extraction rules, diodes only beside partition inputs on nets over 80 um
     - hold ECO, final
     - +1.673 / 0
     - +0.082
     - +1.689 / +0.071
     - -
     - 0
     - 175,997
     - 87.66%
   * - 023
     - the same without any diode beside the partition inputs (not kept: sign-off's antenna check failed 4 nets)
     - hold ECO, final
     - +1.832 / 0
     - +0.089
     - antenna failed, rest not judged
     - -
     - 0
     - -
     - -
   * - 024
     - release 2.3 on its partition: one core reset synchronizer with a release register for the top and each partition, bypasses written as gates
     - hold ECO, final
     - +1.037 / 0
     - +0.090
     - +1.133 / +0.087
     - -
     - 0
     - 176,987
     - 87.67%
   * - 025
     - release 2.4 on its partition, a repeater on the trunk from the port to its centre
     - hold ECO, final
     - +1.076 / 0
     - +0.084
     - +1.166 / +0.084
     - -
     - 0
     - 177,437
     - 87.67%


The top's utilization counts the four partitions as macros, so it is only reported.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - run
     - layout
     - checks
     - verdict and misses
   * - ``part_tl1``
     - first route
     - timing, layout
     - ``electrical`` failed on 68 ports without a buffer (003)
   * - ``part_tl3``
     - ``part_a``
     - timing, layout
     - every check passed
   * - ``part_full2``
     - ``part_a``
     - all, 32 minutes
     - FAIL: 27 passed, DRC and LVS among them. ``mutants`` failed only because the pending row ``meb_part:mutants`` no longer covers a failure, and ``record`` because ``runs/signoff.csv`` had no row yet
   * - ``part_tl4``
     - ``part_b``
     - timing, layout
     - every check passed
   * - ``part_full3``
     - ``part_b``
     - all, 22 minutes, ``--record``
     - FAIL: 27 passed, DRC and LVS among them. ``mutants`` failed only on the stale pending row (008)
   * - ``part_full4``
     - ``part_c``
     - all, 29 minutes, ``--record``
     - SIGNOFF PASS, 28 checks (009)
   * - ``top_full1``
     - ``top_c`` on ``part_b``
     - all
     - FAIL: ``mutants`` on a stale pending row, ``gatesim``, and ``levels`` on RTL that had changed since the partition's build
   * - ``top_full2``
     - ``top_d`` on ``part_c``
     - all, 22 minutes, ``--record``
     - FAIL: 28 passed, ``gatesim`` (random run, seed 1, netlists before and after layout) and ``levels`` (``meb_ring.sv`` changed after ``part_full4``), both in ``signoff/pending`` (009)
   * - ``part_full5``
     - ``part_d``
     - all, 23 minutes, ``--record``
     - SIGNOFF PASS, 28 checks (010)
   * - ``top_full3``
     - ``top_e`` on ``part_d``
     - all, 14 minutes, ``--record``
     - FAIL: 29 passed, ``gatesim`` failed only on its own pending row, which covered a failure that no longer occurs and was then removed (010)
   * - ``top_full4``
     - ``top_e`` on ``part_d``
     - all, 14 minutes
     - SIGNOFF PASS, 31 checks (010)
   * - ``part_full6``
     - ``part_e``
     - all, 23 minutes, ``--record``, partition fed at the top's vias
     - SIGNOFF PASS, 28 checks (011)
   * - ``top_full5``
     - ``top_f`` on ``part_e``
     - all, 16 minutes, ``--record``
     - SIGNOFF PASS, 30 checks, ``levels`` included (011)
   * - clean ``meb_part``
     - rebuilt by ``make -k signoff``, equal to ``part_e``
     - all, with ``record`` compared
     - SIGNOFF PASS, 28 checks (012)
   * - clean ``meb_top``
     - rebuilt, equal to ``top_f``
     - all, with ``record`` compared
     - SIGNOFF PASS, 30 checks (012)
   * - ``top_tl1``
     - ``top_a`` on ``part_a``
     - timing, layout
     - every check passed
   * - ``top_tl2``
     - ``top_b`` on ``part_a``
     - timing, layout
     - every check passed
   * - ``top_tl3``
     - ``top_c`` on ``part_b``
     - timing, layout
     - every check passed
   * - ``part_f_phys``, ``part_f_func``
     - ``part_f``
     - layout and timing, then the function checks
     - every check passed (016)
   * - ``top_g_phys``
     - ``top_g`` on ``part_f``
     - layout and timing, without DRC
     - hold -0.011 ns at a FIFO macro's data pin, clk_dn port fanout 10, rtl stopped on a multi-clock memory (017)
   * - ``top_h_func``
     - ``top_h`` on ``part_f``
     - function checks
     - every check passed (016)
   * - ``top_j_quick``
     - ``top_j`` on ``part_f``
     - timing, electrical, equivalence, clocks
     - every check passed (017)
   * - ``meb_part`` in ``build/signoff``
     - ``part_f``
     - all, ``--record``
     - SIGNOFF PASS, 28 checks (017)
   * - ``meb_top`` in ``build/signoff``
     - ``top_j`` on ``part_f``
     - all, ``--record``
     - every check but DRC passed; stopped in the DRC deck when the clean run started, so its figures were recorded by ``top_j_rec`` (017)
   * - ``top_j_rec``
     - ``top_j`` on ``part_f``
     - the groups that give the recorded figures, ``--record``
     - every check passed; its power figure lacked the partitions, which the whole run counts (017)
   * - clean ``meb_part`` and ``meb_top``, ``d9257a1``
     - rebuilt by ``make -k signoff``, equal to ``part_f`` and ``top_j``
     - all, with ``record`` compared
     - ``meb_part`` SIGNOFF PASS (29 checks); ``meb_top`` failed ``record`` on the power figure only (017)
   * - clean ``meb_part`` and ``meb_top``, ``7cc3d81``
     - rebuilt by ``make -k signoff``, equal to ``part_f`` and ``top_j``
     - all, with ``record`` compared
     - SIGNOFF PASS at both levels (29 and 30 checks), every target script passed, ``make handoff`` passed at ``b6e0ab1`` (017)
   * - ``meb_part_eco1`` and ``meb_top_eco1``
     - the ECO of release 1.1 on ``part_f`` and ``top_j``
     - all, ``--record``
     - SIGNOFF PASS at both levels (30 and 31 checks, ``frozen``, ``goals`` and at the top ``levels`` included) (018)
   * - clean, ``cee05de``
     - release 1.0 rebuilt by ``make -k signoff``, then the ECO
     - all four runs, with ``record`` compared
     - SIGNOFF PASS at all four (29, 30, 30 and 31 checks), release 1.0 rebuilt byte for byte, every target script passed but the capture test's listed miss, ``make handoff`` passed at ``df40ffb`` (018)
   * - clean, ``f44da7e``
     - release 1.0 rebuilt by ``make -k signoff``, then the ECO of release 1.1, handed off as release 1.2
     - all four runs, with ``record`` compared
     - SIGNOFF PASS at all four (29, 30, 30 and 31 checks), both releases rebuilt byte for byte, every target script passed, the redundancy proof and the capture test included, ``make handoff`` passed at ``f44da7e`` (019)
   * - ``meb_part`` and ``meb_top``, release 2.0
     - the layouts of ``runs/021``, built in the project's build folder
     - all, ``--record``
     - ``meb_part`` SIGNOFF PASS (29 checks); ``meb_top`` failed ``drc`` (a deck killed for lack of memory), ``lvs`` and ``levels`` (the partition's report read while its run was still writing it), and wrote its figures, of which the power was replaced by the clean run's (021)
   * - clean, ``3fa58a3``
     - release 2.0 rebuilt by ``make -k signoff``
     - all, with ``record`` compared
     - rebuilt equal to the project's build; after the recorded figures and four targeted patterns (``d3161e7``), SIGNOFF PASS at both levels (29 and 30 checks, ``record`` and ``levels`` included), every target script passed (021)
   * - ``meb_part`` and ``meb_top``, release 2.1
     - the layouts of ``runs/022``, built in the project's build folder
     - all, ``--record``, the top's run started after the partition's had ended
     - SIGNOFF PASS at both levels (29 and 30 checks, ``levels`` included at the top) (022)
   * - clean, ``81af7a8``
     - release 2.1 rebuilt by ``make -k signoff``, equal to the project's build
     - all, with ``record`` compared
     - SIGNOFF PASS at both levels (29 and 30 checks, ``record`` and ``levels`` included), every target script passed, ``make handoff`` passed at ``81af7a8`` (022)

   * - ``meb_part`` and ``meb_top``, release 2.2
     - the layouts of ``runs/023``, built in the project's build folder
     - all, ``--record``, the top's run started after the partition's had ended
     - SIGNOFF OPEN at both levels: the partition's goals (placed cells, cell area) open and 27 checks passed, the top's ``levels`` open and 28 passed (023)
   * - clean, ``672f323``
     - release 2.2 rebuilt by ``make -k signoff``, equal to the project's build
     - all, with ``record`` compared
     - SIGNOFF OPEN at both levels (28 and 29 checks passed, ``record`` included; the partition's goals and the top's ``levels`` open), every target script passed, ``make handoff`` passed at ``672f323`` (023)
   * - ``meb_part`` and ``meb_top``, release 2.3
     - the layouts of ``runs/024``, built in the project's build folder
     - all, ``--record``, the top's run started after the partition's had ended
     - SIGNOFF OPEN at both levels: the partition's goals (placed cells, cell area) open and 28 checks passed, the top's ``levels`` open and 29 passed (024)
   * - ``meb_part`` and ``meb_top``, first layout of release 2.4's flow
     - the layouts of commit ``1e2db7d``, replaced before the release (``runs/025``)
     - all, ``--record``, the top's run started after the partition's had ended
     - SIGNOFF OPEN at both levels, the same open checks; its figures in ``runs/signoff.csv`` were overwritten by the release's runs
   * - ``meb_part`` and ``meb_top``, release 2.4
     - the layouts of ``runs/025``, built in the project's build folder
     - all, ``--record``, the top's run started after the partition's had ended
     - SIGNOFF OPEN at both levels: the partition's goals (placed cells, cell area) open and 28 checks passed, the top's ``levels`` open and 29 passed (025)

The sign-off folders are ``build/signoff_runs/RUN``. ``runs/signoff.csv`` is written by ``signoff run --record`` and holds the figures of the whole runs on release 2.4's layouts. A run of the timing and layout groups took 5 to 10 minutes on the shared machine. The flow itself took about 90 s for the partition and 90 s for the top, from the floorplan to the GDS and views, with four to eight threads.
