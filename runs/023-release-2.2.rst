Release 2.2, every net's parasitics across the hierarchy and design rules in the constraints
============================================================================================

Release 2.2 is release 2.1's RTL and floorplan with two changes to how the design is judged and built. The flat sessions that time both levels together read one network for every net that crosses a partition's edge, and fail on a driver without parasitics. Both levels' constraints state a maximum transition and capacitance, and the layouts are built to them. The figures below come from the layouts of the release commit, from the sign-off runs on them with ``--record`` (the partition's run first, the top's after it had ended) and from the target scripts, unless a row names another run.

Changes since release 2.1
-------------------------

- ``scripts/join_spef.py`` writes one SPEF of the flat design for each corner from the two levels' extraction, and ``scripts/flat_design.tcl`` links both netlists flat, reads it and checks the annotation. ``flat_timing.tcl``, ``trunk_offset.tcl``, ``scan_en_arrival.tcl`` (top), ``clock_insertion.tcl`` and ``clock_report.tcl`` (top) use it, each with the extraction scaled for its corner. The top's clock report is now flat, so the trunk and the partitions' trees are measured where the trunk drives them (28,392 clock-network pins against 1,660).
- ``trunk_offset.tcl`` also prints the mean arrival at the top's own registers as the port budgets take it.
- Both SDC files state ``set_max_transition 1.0`` on the design, ``set_max_transition -clock_path 0.25`` on every clock, and ``set_max_capacitance`` of 0.6 pF on the data inputs and 0.15 pF on the clock inputs (Specification, section Design rules). Layout repairs to them after the clock tree and on the extracted routing in the hold ECO stage.
- The top estimates wires from the kit's extraction rules in every stage (``estimate_from_extraction_rules``).
- The top puts a diode beside a partition input only where its net spans more than 80 um (161 diodes), where release 2.1 put one beside every partition input and every gate that a partition drives (765).
- ``make handoff`` accepts a sign-off run whose verdict is SIGNOFF OPEN and lists its open checks in the manifest.

Every net's parasitics in the flat sessions
-------------------------------------------

Each level's extraction stops at the partitions' edges, and release 2.1's flat sessions read the two files by hierarchy (``read_spef`` of the top, then ``read_spef -path`` for each copy). OpenSTA then keeps neither part of a net that crosses an edge. Read that way, the final layouts of release 2.1 give:

.. code-block:: text

   FAIL flat timing: annotation slow func: 94829 drivers, 264 unannotated with a load, 478 partial, 483 without a load

The 264 are the partitions' output buffers and hold cells, the 478 the top's drivers into the partitions (the four trunk leaf buffers among them), and the drivers without a load are the 479 unused ``A_DOUT`` pins of the two-port SRAMs and the four ``rd_last`` buffers, whose top net has no load. ``join_spef.py`` writes each such net as one network under the top's name: the top's node on the partition pin and the copy's node on its port become one internal node, whose ground capacitance is the sum of the two, the pin and the port leave the connections, and every other resistor and capacitor of both parts stays. The flat netlist is linked flat, so a net across an edge takes the top's name. On the same layouts the joined reading gives 0 unannotated and 0 partial drivers with a load, and an independent tally of the file against its inputs (capacitance sum, resistor count and sum, instance pins) matched top plus four partitions. Each joined file took 9 to 13 s to write, and reading it about 35 s. The final layouts of release 2.2 give ``annotation slow func: 97933 drivers, 0 unannotated with a load, 0 partial, 479 without a load (passed)``.

Sign-off's extraction of the partition writes no net for ``test_mode``, whose port drives nothing inside, so ``join_spef.py`` joins a port without a net as the port's node alone. With that, the sign-off files of release 2.1 joined too (94,350 nets, 746 joined, annotation passed), which is what chip integration needs from the hand-off's per-level SPEF files (integration notes, section Deliverables).

The hand check below is on the final layouts of release 2.2, slow corner, ``func``, latest arrivals, in three sessions: flat with the joined parasitics, the top alone with the partition's Liberty view and the top's SPEF, and the partition alone with its own SPEF and constraints.

.. list-table:: ``u_part0`` output ``rd_data[0]``, driven by ``u_part0/output6048`` (``sg13g2_buf_1``), into ``rebuffer559/A`` at the top
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - rise, ns
     - fall, ns
   * - flat: wire delay from the driver to the top's load
     - 0.0078
     - 0.0078
   * - partition alone: driver to port, with 20 fF on the port
     - 0.0014
     -
   * - top alone: partition pin to the load
     - 0.0052
     - 0.0051
   * - flat: arrival at the top's load
     - 3.7083
     - 3.6722
   * - top alone: pin at 1.0106 (trunk) plus the view's arc (2.6971 rise) plus the top's wire
     - 3.7129
     - 3.6746

The flat wire delay is 1.2 ps more than the two levels' parts added, because in the flat design the partition's port wire drives the top's wire and load where the partition's own run loads it with 20 fF. The flat arrival at the load lies 4.6 ps (rise) and 2.4 ps (fall) before the top's own reading, in which the view's arc is read at the view pin's load and the partition's inner wire is part of the arc.

.. list-table:: Trunk leaf net from ``clktrunk_leaf_0`` into ``u_part0``
   :header-rows: 1
   :widths: 52 48

   * - figure
     - ns
   * - flat: ``clktrunk_leaf_0/X`` to ``u_part0/clkbuf_0_clk_core/A``
     - 1.0089 to 1.0133 (0.0044)
   * - top alone: ``clktrunk_leaf_0/X`` to the pin ``u_part0/clk_core``
     - 1.0092 to 1.0106 (0.0014)
   * - partition alone: port ``clk_core`` to ``clkbuf_0_clk_core/A``
     - 0.0247 with the constraints' ``sg13g2_buf_4`` driving the port, 0.0021 with an ideal edge at the port (the views' constraints)

The leaf buffer's output is read alike in both sessions (0.3 ps apart). The flat net delay is 0.9 ps more than the top's part and the partition's wire from an ideal edge added, since the leaf buffer drives the partition's inner wire and both loads through the pin. Both checks agree within 5 ps, which is what sign-off at the top reads with the views against what flat timing reads with every wire.


The top's mean clock arrival
----------------------------

Release 2.1's record compared two means of the ``clk_core`` arrival at the top's own registers: 2.712 ns from sign-off, on which the port budgets count, and 2.866 ns from ``trunk_offset.tcl``. They are not the same figure. ``trunk_offset.tcl`` takes each register's latest arrival at the slow corner, which carries the 5% late derate, because the offset compares the partitions' registers with the top's on the same footing. Sign-off's mean (``at_mean_arrival``) lies midway between each register's earliest and latest arrival and leaves out macros and registers that drive a clock. The rest comes from the extraction: sign-off extracts the layout itself, with its own via resistances, where the flat sessions read the layout's extraction. The joined parasitics change nothing here, because no net of the top's own tree crosses a partition's edge (on an intermediate build of this release the flat and the top-alone readings agreed within 0.1 ps at every such register).

.. list-table:: Mean ``clk_core`` arrival at the top's own registers, slow corner, ``func``, release 2.1's layouts
   :header-rows: 1
   :widths: 64 18 18

   * - reading
     - pins
     - ns
   * - flat, joined parasitics, latest (as ``trunk_offset.tcl``)
     - 1,002
     - 2.866
   * - the same, midway between earliest (2.593) and latest
     - 1,002
     - 2.729
   * - the top alone with sign-off's extraction, midway
     - 1,002
     - 2.709
   * - the flat design with sign-off's extraction of both levels, joined, midway
     - 1,002
     - 2.709
   * - sign-off's mean
     - 998
     - 2.712

Of the 0.154 ns, 0.137 ns is the definition and 0.020 ns the extraction, with 3 ps left over between a mean that keeps the four SRAM clock pins and sign-off's, which leaves them out. ``trunk_offset.tcl`` now prints the mean as the port budgets take it beside its own: on release 2.2's layouts 2.652 ns over 998 pins against 2.781 ns latest over 1,002 (``note slow: own registers at 2.652 ns (998), midway between earliest and latest, as the port budgets count``). Sign-off reads 2.635 ns on the same layouts (the mean of the 998 ``sink`` lines in ``build/signoff/meb_top/timing/func/slow_1p08V_125C/sta.tsv``), 17 ps under the flat midway mean, which is the extraction's share. The kit's SRAM views do not mark the macros as such, so the script leaves them out by the database's master class.

The top's port budgets (ADC 3.5 ns, downlink 12.5 ns, uplink 5.6 ns) rest on sign-off's reference register at each corner, the one nearest its own mean, with sign-off's extraction. Nothing in this release changes that reference or the budgets, and no port margin moves with the joined parasitics, because the ports' paths end at the top's own registers or, for the ADC inputs, at the partitions' input pins, whose timing the views give. The crossing paths between the partitions' registers and the top's do change with the joined reading, since their wires cross the edges (section Before and after).


Design rules and the layouts
----------------------------

The Specification (section Design rules) derives the limits from the period of 8.68 ns, the clock tree's sink slew target of 0.22 ns and the kit's table ranges. The data limit of 1.0 ns keeps every pin below the tables' point at 1.263 ns, above which delays and setup times are read from the last interval, 1.24 ns wide, with about 20% for the difference between the layout's extraction and sign-off's. The clock limit of 0.25 ns is the tree's sink target at sign-off's capacitance scale (0.22 x 1.12). The kit's own maximum capacitance of each cell is the end of its tables and stays. The constraints add it only where the kit says nothing, at the input ports, from what ``sg13g2_buf_4`` (the assumed driver) drives within each transition limit: 0.6 pF for data and 0.15 pF for clocks.

On release 2.1's layouts, read against the new constraints at the slow corner, the partition had 126 pins over 1.0 ns (worst 1.414 ns at ``clockgate$_85/GATE``) and the top 497 (worst 1.732 ns at ``remap3914/A2``), and no clock pin over 0.25 ns. Layout already repaired design rules after placement, against the Liberty's 2.5 ns. Release 2.2 repairs them after the clock tree too, and once more on the extracted routing in the hold ECO stage, in the same round as the hold cells. No routed database had a miss left for that repair (``eco: routed design rules, 0 slew and 0 capacitance misses`` at both levels). On the final layouts the worst data slew is 0.740 ns in the partition and 0.807 ns in the top, timed alone.

The repair costs cells. With the flow of release 2.1 and the new constraints the partition grew from 21,039 to 21,708 placed cells and the top from 10,181 to 10,901, which misses the release 2.0 goals of 21,300 and 10,300. In the partition 252 of the 669 cells are in the ``scan_en`` tree, which repair builds as chains of small inverters up to 19 levels deep (1,402 cells for 6,668 pins), and the rest are repeaters on nets that the placement estimates read over the limit and routing leaves well under it. At the top the repeaters sit on the strip's long nets, and the FIFO macros' constant pins took 112 tie cells more. The attempts and their results:

.. list-table:: Layouts built with the design rules (flow's final report and ``make power-ratio`` where run)
   :header-rows: 1
   :widths: 46 14 14 26

   * - flow
     - placed cells
     - cell area, um2
     - other result
   * - partition, release 2.1's flow (release 2.2's layout)
     - 21,708
     - 529,313
     - idle share 14.7% to 14.8%
   * - partition, wire estimates from the kit's extraction rules, the tree's leaves aimed at 0.20 ns
     - 20,764
     - about 521,800
     - idle share 15.6%, over 15%
   * - partition, wire estimates from the extraction rules alone
     - 22,532
     - about 532,200
     - the tree took 1,294 leaf buffers against 738
   * - partition, a balanced ``scan_en`` tree of 955 buffers built before placement
     - 22,559
     - about 534,700
     - the tree took 1,294 leaf buffers
   * - partition, placement without the placer's kept repairs
     - 21,806
     -
     - setup -0.793 ns
   * - top, release 2.1's flow
     - 10,901
     -
     - on views of the partition built with the rules
   * - top, wire estimates from the extraction rules
     - 10,651
     -
     -
   * - top, and no diode beside every partition pin
     - 9,828
     -
     - sign-off's antenna check failed 4 nets
   * - top, and a diode beside each partition input on a net that spans more than 80 um (release 2.2)
     - 10,005
     -
     - sign-off's antenna check passed

The extraction rules make the estimates follow the layers that a net will be routed on, where the platform's single value reads every wire as Metal2 or Metal3 (2.07 ohm/um against 0.63 to 0.68 ohm/um on Metal4 and Metal5). At the top they took 250 cells off the repair and are kept. In the partition they took 525 cells off placement, but the clock tree stage then had room to aim every leaf at 0.176 ns and built 1,294 leaf buffers where 738 had served. Aimed at 0.20 ns the tree took 464 leaves and the partition met both goals, but the free tree's leaves beside the root came out as ``sg13g2_buf_8`` and ``sg13g2_buf_16``, and its idle power rose from 0.054 to 0.086 mW (``power_ratio.py --branches``), while the workload's fell by 0.14 mW, so the idle share went to 15.6%. An aim of 0.19 or 0.18 ns gave 1,179 and 1,221 leaves, and a buffer list without ``sg13g2_buf_8`` and ``sg13g2_buf_16`` doubled the tree's latency to 3.0 ns. The partition therefore keeps release 2.1's flow, and its placed-cell and cell-area goals stand in ``signoff/pending`` with these figures. A data limit of 1.2 ns was tried once and gave 21,416 cells, still over the goal, and the Specification's derivation was not changed for it.

Release 2.1 put an antenna diode beside every partition input and every gate that a partition drives (765), because an abstract was taken to carry no antenna values. The partition's abstract carries the gate, diffusion and metal areas of each pin, so the top was routed without them: the layout tool's check found no violation, and the kit's deck with every diode left out (``make check-antenna-strict``) passed, but sign-off's check failed four ``cfg_wdata`` nets on the cumulative ratio (204.59 to 243.83 against 200, on Metal3 and Metal4 at the pins of ``u_part0``, ``u_part1`` and ``u_part3``). Those nets run along the strip on Metal3 and Metal4 to all four partitions. The kit's cumulative limit over an input's gate area of 0.18 um2 is 36 um2 of metal, about 180 um of minimum-width wire, so a partition input whose net spans more than 80 um gets a diode (161 of them), and sign-off's check passes.


Before and after
----------------

Release 2.1's figures come from its clean run (``runs/022``), with the flat sessions read by levels as release 2.1 read them. Release 2.2's come from the recorded sign-off runs and the target scripts on its layouts, the flat sessions with the joined parasitics.

.. list-table:: Release 2.1 against release 2.2
   :header-rows: 1
   :widths: 32 14 14 20 20

   * - figure
     - ``meb_part`` 2.1
     - ``meb_part`` 2.2
     - ``meb_top`` 2.1
     - ``meb_top`` 2.2
   * - setup WNS, slow, ``func`` (sign-off)
     - +1.002 ns
     - +1.024 ns
     - +0.859 ns
     - +1.689 ns
   * - hold WNS, fast (sign-off)
     - +0.068 ns
     - +0.058 ns
     - +0.067 ns
     - +0.071 ns
   * - flat timing, slow ``func``, setup and hold
     -
     -
     - +0.785, +0.237 ns
     - +1.022, +0.261 ns
   * - flat timing, slow ``shift``, setup and hold
     -
     -
     - +2.366, +0.237 ns
     - +1.870, +0.261 ns
   * - flat timing, fast ``func``, setup and hold
     -
     -
     - +3.601, +0.074 ns
     - +3.405, +0.082 ns
   * - flat timing, fast ``shift``, setup and hold
     -
     -
     - +5.824, +0.074 ns
     - +5.581, +0.082 ns
   * - trunk offset, slow and fast (bound 0.15 ns)
     -
     -
     - -0.040, +0.047 ns
     - -0.036, +0.051 ns
   * - crossings, slow, partitions to top, setup and hold
     -
     -
     - 4.653, 0.597 ns
     - 4.127, 0.662 ns
   * - crossings, slow, top to partitions, setup and hold
     -
     -
     - 3.352, 0.705 ns
     - 2.235, 1.310 ns
   * - crossings, fast, partitions to top, setup and hold
     -
     -
     - 6.921, 0.219 ns
     - 6.845, 0.275 ns
   * - crossings, fast, top to partitions, setup and hold
     -
     -
     - 6.455, 0.191 ns
     - 6.131, 0.384 ns
   * - ``scan_en`` arrival, slow, latest
     - 5.209 ns
     - 5.606 ns
     - 8.510 ns
     - 8.061 ns
   * - ``clk_core`` insertion and skew, slow (``clock_report.tcl``)
     - 1.717 to 2.081 ns, 0.365 ns
     - 1.642 to 2.016 ns, 0.374 ns
     - 0.984 to 2.928 ns, 1.943 ns (1,006 sinks, partitions as views)
     - 1.131 to 2.999 ns, 1.867 ns (24,174 sinks, flat)
   * - ``clk_core`` insertion and skew, fast
     - 0.716 to 0.854 ns, 0.138 ns
     - 0.696 to 0.805 ns, 0.109 ns
     - 0.455 to 1.231 ns, 0.777 ns
     - 0.495 to 1.279 ns, 0.784 ns
   * - worst data slew, slow, the level alone
     - 1.414 ns
     - 0.740 ns
     - 1.732 ns
     - 0.807 ns
   * - worst clock slew, slow (limit 0.25 ns)
     - 0.178 ns
     - 0.187 ns
     - 0.169 ns (views)
     - 0.187 ns (flat, in ``u_part0``)
   * - placed cells
     - 21,039
     - 21,708
     - 10,181
     - 10,005
   * - standard-cell area, um2
     - 524,841
     - 529,313
     - 175,667
     - 175,997
   * - power in sign-off's workload, mW
     - 5.808
     - 5.809
     - 34.186 (block)
     - 34.208 (block)
   * - idle share (``make power-ratio``)
     - 14.8% to 14.9%
     - 14.7% to 14.8%
     - design 14.9%
     - design 14.8% (4.635 of 31.283 mW)
   * - static IR drop, VDD and VSS
     - 0.021%, 0.033%
     - 0.016%, 0.029%
     - 0.030%, 0.025%
     - 0.040%, 0.025%

Read on release 2.1's own layouts, the joined parasitics alone moved flat timing's fast ``func`` setup from +3.601 to +3.419 ns and its hold from +0.074 to +0.095 ns, and the crossing paths' slow setup margins by -0.3 ns and their hold margins by +0.07 to +0.27 ns: the reading by levels left the wire out of exactly these paths, which made their setup look better and their hold worse. The trunk's leaf pins moved by 5 ps (0.980 to 0.986 ns against 0.985 to 0.991 ns). Every flat figure of release 2.2 passes, and no bound was changed. The design holds 96,837 placed cells against 94,337 (``scripts/cell_classes.py``).


Checks seen to fail
-------------------

- ``flat_timing.tcl`` with ``FLAT_PARASITICS=levels`` (release 2.1's reading) on release 2.1's layouts: ``FAIL flat timing: annotation slow func: 94829 drivers, 264 unannotated with a load, 478 partial, 483 without a load``, and the same at each corner and mode.
- ``join_spef.py`` on the top's slow SPEF with the partition's nominal one: ``FAIL join spef: *C_UNIT differs: '1.12 PF' in build/meb_top/final/meb_top_slow.spef, '1 PF' in build/meb_part/final/meb_part.spef``.
- ``clock_report.tcl`` with the top's clock limit lowered to 0.15 ns in a copy of its SDC, on release 2.2's final layouts read flat (slow, ``func``): ``FAIL clocks meb_top slow func: 7243 of 28392 clock-network pins over the -clock_path slew limit`` (worst 0.187 ns at ``u_part0/g_lane[5].u_lane.data_fifo[3][21]$_DFFE_PP_/CLK``). Its case of ``doc/targets.rst`` (0.2 ns against 0.1 ns) fails too: ``FAIL clocks meb_part slow func: 3 of 3 clock-network pins over the -clock_path slew limit``.
- Sign-off's antenna check on the top without a diode beside every partition input: ``fail nets: 4 nets break an antenna rule: net1040 on Metal3 at u_part0/cfg_wdata[12] (ratio 243.83, at most 200.00)`` and three more.
- ``make power-ratio`` on the partition built with the extraction-rule estimates and the leaves aimed at 0.20 ns: ``FAIL idle power 0.941 mW is 15.6% of the workload's 6.043 mW (at most 15%) in u_part0``.


Sign-off runs
-------------

The partition's run with ``--record`` on the release layouts gave ``SIGNOFF OPEN meb_part (not signed off): 27 passed; open: goals``, the goals' rows of ``signoff/pending`` holding the two misses. The top's run, started after it had ended, gave ``SIGNOFF OPEN meb_top (not signed off): 28 passed; open: levels``: its ``levels`` check reads the partition's run (``build/signoff/meb_part/report.json says OPEN``), and its goals passed (10,005 placed cells against 10,300). The antenna, slew, capacitance and DRC checks of both levels passed. The partition's first recorded run on these layouts was made before its GDS was written again by a stray rebuild, and since the GDS is not byte for byte reproducible its checksum no longer matched, so both runs were made again on the files that stand in the build.


Landing check, clean run and hand-off
-------------------------------------

Release 2.2 is commit ``672f323``. The landing check (``.ci/run``, the README's ``make test``) passed on a clean export of that commit with an empty home folder, in 24 minutes (exit 0). It ran beside the first half of the clean run.

``make -k -j3 signoff THREADS=8`` in a fresh clone of ``672f323`` took 69 minutes and ended with exit 0. Both final DEF files equal those of the project's build byte for byte. The partition's sign-off gave SIGNOFF OPEN (28 checks passed, ``record`` included, ``goals`` open on the two rows of ``signoff/pending``), and the top's, which ``make`` started after the partition's had ended, SIGNOFF OPEN (29 passed, ``record`` and ``goals`` included, ``levels`` open because the partition's run is open). Every target script passed: the flat scripts with the joined parasitics (flat timing setup +1.022 ns and hold +0.082 ns, ``trunk-offset`` -0.036 and +0.051 ns, ``scan_en`` arrival 5.606 and 8.061 ns, the clock reports at every clock pin against 0.25 ns), the idle shares (14.7% to 14.8% a partition, 14.8% the design), the IR sums, strict antennas (0 violations), scan shift, X after reset, reset crossings, the nesting check, the redundancy proof (1,802 of 1,802 decided), the capture test (every gate seen or proved at both values, none in neither class), the model tests and the sky130 reference netlists. ``make handoff`` in the clone then delivered release 2.2: 30 files, with a manifest that names release 2.2, commit ``672f323`` and both levels' runs as OPEN with their open checks (``goals`` and ``levels``).

Not done and weaknesses
-----------------------

- The partition's placed-cell and cell-area goals of release 2.0 are missed (21,708 against 21,300 and 529,313 against 526,000 um2), so the partition's sign-off is SIGNOFF OPEN and it is not signed off. The ``scan_en`` tree holds 1,402 cells where a balanced tree of 955 would do, but every leaner placement let the clock tree stage spend the room on leaf buffers, and the one flow that met both goals raised the idle share over 15%.
- The idle share is 14.7% to 14.8% of each partition and 14.8% of the design, close to its limit of 15%, and it moves with the clock tree's leaf buffers more than with anything else that layout chooses.
- The top's antenna diodes sit on nets that span more than 80 um, a rule derived from the minimum wire width and a detour of at most twice the span, not from each net's routed metal. Sign-off's check and the kit's deck with every diode left out both pass on the final layout.
- The layout tool's antenna check passed four nets into the partitions that sign-off's check failed, so the flow's own check is not enough at a block's pins.
- ``trunk_offset.tcl`` counts the SRAMs' clock pins among the top's own registers in the offset itself (1,002 pins), where the budgets' mean leaves them out (998).
- The hand check covers one data net and one trunk leaf net at the slow corner, latest arrivals, in ``func``. The fast corner and the earliest arrivals were not checked by hand.
- The joined files of the flat scripts are written from the layout's own extraction, not from sign-off's. The hand-off's files of release 2.2, which are sign-off's, join too (97,454 nets, 762 joined) and pass the annotation check at the slow corner; the other corners of the hand-off were not joined.
- Crosstalk is not analysed in the flat sessions, and OpenSTA grounds the coupling capacitance that the joined file keeps.
- G20 stays open, and ``reset_crossings`` stays in ``signoff/pending``: signoff 1.6d's help still lists reset-domain crossings as not judged.

