Targets measured by the project
===============================

Sign-off judges timing, the layout, the power grid and the testbench runs of each level. The targets of the Specification that it does not measure, and the scan, reset and hierarchy checks that the design needs besides, are measured by the scripts in ``scripts/``. Each script prints ``PASS`` or ``FAIL`` lines that carry its figure, and exits non-zero on a ``FAIL``. A script that cannot run fails too: a missing file, signal or report section, a line it cannot read, a tool that stops or a simulation that does not end in ``BENCH PASS`` is a failure and never a pass.

Scripts and limits
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - script
     - measures
     - limit
   * - ``check_utilization.py``
     - utilization of a placed level
     - 52% in the partitions (Specification, section Floorplan), read as 49% to 53%
   * - ``check_channels.py``
     - width of each channel between neighbouring partitions in the top
     - at most 40 um (Specification, section Top outline)
   * - ``check_tm2_spacing.py``
     - TopMetal2 space beside lines wider than 5 um (the kit's TM2.bR)
     - 5 um wherever the lines run side by side for more than 50 um, straps and rings included (Specification, section Power)
   * - ``check_ir_sum.py``
     - static IR drop of each rail, partition and top added
     - 3% per rail, shared as 1.5% in the partition and 1.5% in the top (Specification, section Power)
   * - ``reader_turnaround.py``
     - cycles from one trailer read of a reader to the next, in the sustained workload
     - at most 5 core cycles, the SRAM read included (Interface, section Timing rules at the ports)
   * - ``power_ratio.py`` with ``power_ratio.tcl``
     - idle standard-cell power of a level as a share of the sustained workload's
     - at most 15% in the partition (Specification, section Power); the top's share is only reported
   * - ``power_design.py``
     - the same share for the whole design, the four partition instances each at its own activity, and the top
     - at most 15% (Specification, section Power)
   * - ``scan_shift.py``
     - a shift through every scan chain of a netlist
     - every chain returns its pattern after its own length, and the chains hold every scan flop
   * - ``xprop_reset.sh``
     - a four-state simulation of a netlist through reset
     - no unknown value on ``slot_closed``, ``rd_valid``, ``rd_last`` and ``cfg_ack`` (partition) or ``ul_valid`` and ``ul_data`` (top) after reset
   * - ``clock_report.tcl``
     - insertion delay, skew and the slew at every clock-network pin of a level, the top read flat with the partitions
     - the constraints' ``set_max_transition -clock_path``, where they set one
   * - ``flat_timing.tcl``
     - setup and hold of the top, flat with the netlists of all four partition copies and the parasitics joined across their pins
     - no negative slack at the slow and fast corners, in ``func`` and ``shift``
   * - ``flat_design.tcl``, in each flat session
     - drivers that ``report_parasitic_annotation`` finds unannotated or partially annotated in the flat design
     - none whose net has a load (a cell input or an output port)
   * - ``trunk_offset.tcl``
     - the mean ``clk_core`` arrival at the partitions' registers against that at the top's own registers, flat with the netlists and parasitics of both levels, latest arrivals at the slow corner and earliest at the fast corner; the worst setup and hold of the paths between the two groups are reported
     - at most 0.15 ns either way at both corners (Specification, section Top clock trunk)
   * - ``check_reset_crossings.py``
     - paths from a register that one domain's reset clears into a register or clock gate of another clock that the reset does not clear, in the final netlists
     - every such path ends in a synchronizer's first stage or a qualified entry of ``scripts/reset_crossings.toml``
   * - ``check_antenna_strict.py``
     - the kit's antenna rules on the top's GDS, with every protection diode left out
     - no violation of the kit's antenna ratios
   * - ``ir_sources.py --check``
     - the partition's supply feed points in ``signoff/meb_part.sources.toml`` against the top's final DEF
     - the file holds exactly the points where the top's TopMetal2 straps join the partition's TopMetal1 pins
   * - ``gate_redundancy.py`` (``tests/proofs``)
     - for each clock gate of both levels and each value, whether an enable stuck at that value can change a flop or macro port below it at a capture edge, by the SAT solver on the gate's fan-in cone
     - every (gate, value) proved or refuted, none undecided
   * - ``capture_test.py``
     - clock gates whose enable, forced to the value it did not have at the first capture edge of a pattern that keeps the scan test rules, changes a known captured flop, in the top's final netlist with the partition's below it, in four states
     - every gate at each value seen or proved redundant by ``gate_redundancy.py`` on the same netlists, none both; with ``--expect-none``, on release 1.0, no gate seen at either value
   * - ``scan_en_arrival.tcl``
     - the latest arrival of ``scan_en`` at any scan flop's scan enable or clock gate's test enable at the slow corner, from the pin with no input delay, the top flat with the partitions' netlists and the joined parasitics
     - 20 ns, from the falling edge of the shift clock at which the tester changes ``scan_en`` to the next rising edge (Specification, section Clock gates in scan), with every such pin reached from ``scan_en``
   * - ``check_gate_nesting.py``
     - for each clock gate below another on its clock path, whether the upper gate's enable implies the lower one's over every state of the flops, macro outputs and inputs with ``scan_en`` low, by the SAT solver on both cones
     - no implied pair, none undecided (Specification, section Clock gates in scan)
   * - ``compare_models.py`` (``tests/clock_gate_model``)
     - the project's clock gate model against the kit's cell model, side by side, every sequence of six changes of the clock, enable and test enable from every reachable state and 500,000 random ones, with unknown values where the kit's model defines them
     - no step at which the models differ, or the project's is known where the kit's is unknown with a known clock, and each of six wrong copies of the model fails
   * - ``macro_pessimism.py`` (``tests/macro_pessimism``)
     - the capture test's pessimism of the three macro kinds: a port conflict, an unknown enable or clock and an unknown address leave the word and the read data unknown, and clean accesses do not
     - all 54 checks pass, and the 30 that rely on the pessimism fail with it left out
   * - ``buffer_groups.py``
     - the repair buffers, port buffers and hold cells of the final netlists, traced through buffers and inverters to the driver of each tree and grouped by source, with the least count that the fanout limit of 8 needs for each tree's sinks
     - report only
   * - ``power_split.py``
     - the standard-cell power of each level in the workload and idle windows, split into clock network, registers and other logic, from the activity of ``power_ratio.py``
     - report only

The partition's height is derived by the floorplan script for the planned utilization (``target_utilization`` in ``flow/meb_part.cfg.tcl``), and the limits hold the outline as a goal on the die area. ``check_utilization.py`` judges the final layout.

Running the scripts
-------------------

The Python scripts run with ``python3`` from the project's root, and ``check_tm2_spacing.py`` needs the ``klayout`` Python module. The Tcl scripts run in OpenROAD, and take their inputs from the environment. They read the flow's run-time kit views in ``build/platform/ihp`` and, by default, the final layout of a level in ``build/LEVEL/final``. ``PART_BUILD`` and ``TOP_BUILD`` name other folders of the two levels, and ``TARGETS_OUT`` another folder for the work files. The flat sessions read the joined parasitics in ``build/flat``, which ``make`` writes before it runs them, and ``FLAT_BUILD`` names another folder of them.

.. code-block:: sh

   python3 scripts/check_utilization.py meb_part build/meb_part/final/meb_part.def build/platform/ihp/lef/*.lef
   python3 scripts/check_channels.py build/meb_top/final/meb_top.def build/meb_part/abstract/meb_part.lef
   python3 scripts/check_tm2_spacing.py build/meb_top/final/meb_top.gds
   python3 scripts/check_ir_sum.py build/signoff/meb_part/report.json build/signoff/meb_top/report.json
   python3 scripts/reader_turnaround.py
   python3 scripts/power_ratio.py meb_part
   python3 scripts/power_ratio.py meb_top --report
   python3 scripts/power_design.py build/targets/power/meb_part/power.log build/targets/power/meb_top/power.log
   python3 scripts/scan_shift.py meb_part build/meb_part/final/meb_part.v
   python3 scripts/scan_shift.py meb_top build/meb_top/final/meb_top.v build/meb_part/final/meb_part.v
   scripts/xprop_reset.sh meb_part build/meb_part/final/meb_part.v
   scripts/xprop_reset.sh meb_top build/meb_top/final/meb_top.v build/meb_part/final/meb_part.v
   CLOCK_LEVEL=meb_part openroad -exit -no_init scripts/clock_report.tcl
   for corner in "" _slow _fast; do
       python3 scripts/join_spef.py build/meb_top/final/meb_top$corner.spef build/meb_part/final/meb_part$corner.spef \
           --netlist build/meb_top/final/meb_top.v --out build/flat/meb_top_flat$corner.spef
   done
   CLOCK_LEVEL=meb_top openroad -exit -no_init scripts/clock_report.tcl
   openroad -exit -no_init scripts/flat_timing.tcl
   openroad -exit -no_init scripts/trunk_offset.tcl
   python3 scripts/check_antenna_strict.py build/meb_top/final/meb_top.gds --top meb_top --out build/targets/antenna
   python3 scripts/ir_sources.py build/meb_top/final/meb_top.def build/meb_part/final/meb_part.def \
       --out signoff/meb_part.sources.toml --check

Work folders are kept under ``build/targets``. The simulations build with four threads (``THREADS`` changes it).

Utilization
-----------

``check_utilization.py`` adds the area of every standard cell in the DEF, taps, buffers, tie cells and antenna diodes included, and the area of every macro (LEF class ``BLOCK``). Cells of class ``CORE SPACER`` and cells named as fill or decap are left out. The sum is divided by the core area, which is the bounding box of the DEF's rows, as OpenROAD reports it. An unplaced component is a failure. The top has no utilization target, so its figure is only reported.

Channels
--------

``check_channels.py`` finds the four instances of ``meb_part`` in the top's DEF, places their outlines from the partition's LEF, and measures the gap between each pair of neighbours from west to east. Partitions that overlap, or that do not stand side by side, fail. The gaps at the die's ends and the channel between the partitions and the top strip are not judged, and whether a channel holds cells is not checked.

TopMetal2 space
---------------

``check_tm2_spacing.py`` reads layer 134/0 of the GDS, merges it, and keeps the parts of lines wider than 5 um by shrinking and regrowing the layer by 2.5 um, so a line of exactly 5 um is not wide. It then checks the space between those parts and every TopMetal2 shape with the projection metric, counting only pairs that face each other over more than 50 um. A pair is reported once, with its place, and the closest pairs under 20 um are listed even where they pass. A GDS with no TopMetal2 fails, because the top's straps must be on that layer. Inductor exclusions are not applied, since the design has none.

IR drop across the levels
-------------------------

``check_ir_sum.py`` reads sign-off's ``report.json`` of each level and takes the drop of each rail from the items ``drop/NET`` of the check ``ir``. The worst rail must equal the report's figure ``ir_drop_pct``, so that a change in the report's wording fails instead of being misread. The drops of a rail at the two levels are added and held to 3%. Each level's own share is judged by sign-off and is only printed here. The sum adds the worst point of each level wherever it lies, so it is an upper bound on the drop that a cell in a partition sees.

Reader turnaround
-----------------

``reader_turnaround.py`` builds the testbench on the RTL with Verilator and tracing on, runs ``+test=workload`` and traces the core clock and four signals of each partition's ``meb_reader``. The trailer-read strobe is ``issue_trailer``, which is high in the cycle before a trailer address is registered at port B. An interval is the number of core cycles between two strobes of one reader with no ``start`` between them. Where the reader wanted a read but had no buffer credit (``issue_wanted`` high with ``credits`` at zero) within an interval, the merger was holding ``rd_ready`` low, and the interval is reported apart and not judged, since the limit concerns the loop and not the downstream back-pressure. A run without a free interval fails. ``--vcd`` reads a given trace instead of simulating.

Idle power
----------

``power_ratio.py`` simulates the testbench with the level's newest netlist in place of its RTL: the final layout's netlist, else the placed one, else the synthesized netlist, and it prints which. The cells come from the typical Liberty through Yosys's ``read_liberty``. The clock gate comes from ``tb/models/sg13g2_slgcp_1.v``, because ``read_liberty`` leaves out cells whose function is a latch without a data pin. The SRAMs use the kit's models. Each run is first made without a trace, for its verdict and its window. The idle run must print ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``, and only that window is traced. The workload run is traced over ``FIGURE workload_start_ns`` to ``workload_end_ns`` where it prints them, else over the span of its throughput figure, from the first to the last uplink word of the sustained phase (the line ``workload: ... from T1 ns to T2 ns``), and over the whole run where it prints neither. The whole run would include the power-up, the 14 frames before the first window and the drain at its end, none of which is sustained work.

``power_ratio.py meb_top --report`` measures the top's own cells, with the partitions left out, and prints its share with ``REPORT`` in place of a verdict. The partition's run traces all four instances, ``u_part0`` to ``u_part3``, in one simulation, prices each on the partition's layout with its own activity, and judges each instance's share against 15%. ``power_design.py`` reads the two ``power.log`` files and adds the four instances' figures to the top's, for idle and for the workload. That sum is the design's figure, and it is judged against 15%. It fails on a log that lacks an instance or names one twice.

``power_ratio.tcl`` then reads the layout, its parasitics and the constraints in ``func`` at the typical corner, reads each trace under each of the level's scopes (``meb_tb/dut/u_part0`` to ``u_part3`` for the partition, ``meb_tb/dut`` for the top) and runs ``report_power``. Standard-cell power is the design's total less every instance whose LEF class is not a core class, which leaves out the SRAMs and, in the top, the partitions. A trace that gives the activity of fewer than 95% of the pins fails. The simulator names signals with identifiers of up to four printable characters, and OpenSTA's trace reader takes an identifier that starts with ``#`` after a vector or real value for a time and stops, so ``power_ratio.py`` puts tildes in front of each such identifier in the traces it writes. Without a layout the netlist is read alone and wires add only their pins' load, so such a figure is an early estimate. Glitches are not counted, since the simulation has no delays.

Scan shift
----------

``scan_shift.py`` simulates a netlist in four states from unknown flops, with the kit's cell models, in shift mode (``scan_en`` and ``test_mode`` high, resets released, every clock at 25 MHz and in phase, since each chain lies in one clock domain). Each chain first shifts zeros for one more cycle than the netlist has scan flops, then a 64-bit pattern of its own that opens with a one. A chain's length is the number of shifts until that one appears at its ``scan_out``, and the whole pattern must follow, with zeros after it. The lengths of all chains must add up to the number of scan flops. The top is simulated with the partition's netlist below it, so chains 0 to 15 are traced through the partitions. Capture cycles are not simulated. A chain whose ``scan_out`` is still unknown after the flush fails. ``--cut`` first ties the scan input of one flop in the middle of a chain low, in a copy of the netlist.

Values after reset
------------------

``xprop_reset.sh`` runs a harness, ``scripts/xprop_reset_part.sv`` or ``scripts/xprop_reset_top.sv``, on the netlists in the four-state simulator, through its wrapper in ``tools/``, with the kit's Verilog cell models and their timing off. Every register starts unknown. The resets are held for 100 ns, the longest minimum length in the Interface chapter (section Resets), and released together. ADC frames run throughout, ``ul_ready`` is high, and every other input is held at its idle value. The outputs are sampled in each of 240 core cycles (partition) or 400 uplink cycles (top) after the release. Gate-level models can be pessimistic about unknowns where logic reconverges, so an unknown found here is traced in the netlist before it is taken as a design fault. No traffic is applied.

Clock report
------------

``clock_report.tcl`` runs one OpenROAD session for each corner (slow, typical, fast) and mode (``func``, ``shift``), because a session with several corners mixes their clock latencies. At ``meb_part`` it reads the partition's DEF and SPEF (one file, or one a corner named ``meb_part_CORNER.spef``). At ``meb_top`` it reads both levels flat with the joined parasitics of the corner (see Flat design), so that the trunk and the partitions' trees are timed together and every register clock pin in the partitions is a sink of the top. It then reads the SDC with the clocks propagated. For each clock it reports the earliest, latest and mean arrival at the register and macro clock pins, which is the insertion delay, and their spread, which is the skew. It then reads the larger of the rising and falling slew at every pin of every clock network, the clock ports included. Each ``set_max_transition -clock_path`` in the SDC is noted as it is read, and a pin of a clock that it names (or of any clock, where it names none) over that value fails. Without such a limit the slews are reported and nothing is judged. ``CLOCK_DEF`` and ``CLOCK_SPEF`` replace the partition's layout and are refused at ``meb_top``, and ``CLOCK_SDC`` replaces the constraints.

Flat design
-----------

The scripts that time both levels together (``flat_timing.tcl``, ``trunk_offset.tcl``, ``clock_insertion.tcl``, and ``scan_en_arrival.tcl`` and ``clock_report.tcl`` at ``meb_top``) read the design with ``read_flat_design`` from ``scripts/flat_design.tcl``. It reads the technology, cell and macro LEF, the corner's Liberty and both final netlists, links ``meb_top`` flat and reads the joined SPEF of the corner. That is ``build/flat/meb_top_flat_slow.spef`` or ``meb_top_flat_fast.spef``, whose capacitance is scaled for the corner as sign-off scales it, and ``meb_top_flat.spef`` from the nominal extraction at the typical corner. In the flat netlist the partitions' instances are named ``u_part0/...`` to ``u_part3/...``, and a net that crosses a partition's edge takes the top's name.

Each level's extraction stops at the partition's edge. The top's SPEF holds the outer part of a net that crosses it, up to the partition pin, and the partition's SPEF the inner part, up to the port. ``join_spef.py`` writes one SPEF of the flat design from the two files of a corner. A net that crosses an edge becomes one net under the top's name, made of the top's part and the inner part of each copy on it. The top's node on the partition pin and the copy's node on the port become one internal node, whose ground capacitance is the sum of the two. The pin and the port leave the connections, every resistor and capacitor of both parts is kept, and the net's total is the sum of its parts. Internal nodes are renumbered where parts share a net, and coupling capacitors that name a moved node are renamed with it. Every other net of the partition is written once for each copy, with its net, instance and node names under the copy's name. The name map is kept, and the indices of each copy are offset by a power of ten above the largest index of either file (100000 for ``u_part0``, 200000 for ``u_part1`` and so on).

The top's netlist names the net on each partition pin. It places the parts that the top's SPEF leaves out: ``rd_last`` of each copy drives a top net with no wire and no load, so its inner part is written under that net's name (``_00067_`` for ``u_part0``). A port that the top leaves open would stay a net of the copy, with its port node made internal. The script checks that the netlist and the top's SPEF name the same net on every pin. It stops on units or name delimiters that differ between the two files, a partition net with two or more ports, and any line that it cannot read. A port that the partition's SPEF has no net for has no wire inside (sign-off's extraction of the partition writes none for ``test_mode``, which drives nothing there), so the top's part of that net is written with the port's node alone from the partition, and the script says so. It prints the nets written, the nets joined and the copies. ``make`` writes the three files before the flat scripts run. On the final layouts of release 2.1 each file holds 94,350 nets, 746 of them joined, and took 9 to 13 s to write, two at a time.

After the parasitics are read, the report of ``report_parasitic_annotation -report_unannotated`` is read in full. A driver whose net has a load (a cell input or an output port) and that is unannotated or partially annotated fails the session, and up to ten of them are listed. Drivers without a load are counted and not judged. On the final layouts of release 2.1 they are the 479 unused ``A_DOUT`` outputs of the two-port SRAMs, which have no net in either SPEF. A report line that the script cannot read fails too. The check prints ``annotation LABEL: N drivers, N unannotated with a load, N partial, N without a load (passed)``, or the same figures in the script's ``FAIL`` line.

``FLAT_PARASITICS=levels`` reads the parasitics as release 2.1 did, with the hierarchy kept, the top's SPEF and then the partition's once for each copy with ``read_spef -path``. That reading leaves each net across an edge with no parasitics or with part of them, and it fails the check. Both readings of the final layouts of release 2.1 are compared below.

.. list-table:: Annotation at the slow corner in ``func``, final layouts of release 2.1 (``flat_timing.tcl``)
   :header-rows: 1

   * - reading
     - drivers
     - unannotated with a load
     - partial
     - without a load
   * - joined
     - 94,829
     - 0
     - 0
     - 479
   * - ``FLAT_PARASITICS=levels``
     - 94,829
     - 264
     - 478
     - 483

In the reading by levels the 264 are the partitions' output buffers and hold cells, whose nets reach the top, and the partial drivers are the top's drivers into the partitions' inputs, the four trunk leaf nets among them. The four ``rd_last`` buffers have no load in either reading.

Flat timing
-----------

``flat_timing.tcl`` reads both levels flat (see Flat design), then the top's SDC in each mode, on the built tree, with the clocks propagated, at the slow and the fast corner in sessions of their own. It prints the setup and hold WNS and TNS of each, and up to three failing endpoints of each path group. Crosstalk is not analysed. ``FLAT_NO_PARASITICS=1`` runs it before there are parasitics, says so and checks no annotation. ``FLAT_PART_NETLIST``, ``FLAT_TOP_NETLIST`` and ``FLAT_SDC`` replace the default inputs.

Trunk offset
------------

``trunk_offset.tcl`` reads both levels as ``flat_timing.tcl`` does, in ``func``, at the slow and the fast corner in sessions of their own. It takes every register clock pin of ``clk_core`` that OpenSTA finds, the SRAMs' included, splits them into those below ``u_part0`` to ``u_part3`` and the rest, and averages the latest arrival at the slow corner and the earliest at the fast corner in each group. The offset is the partitions' mean less the top's, and a magnitude over ``TRUNK_OFFSET_BOUND`` (0.15 ns by default) fails. It also prints each partition's mean and the worst setup and hold slack of the paths from the partitions' registers to the top's and back, which are the paths that the offset moves. ``PART_BUILD`` and ``TOP_BUILD`` name other layouts.

Supply feed points of the partition
-----------------------------------

Sign-off feeds a block's supply nets over all of their pins unless it is given feed points, which for the partition would treat every TopMetal1 strap as ideal over its whole length. In the top, the partition's straps are fed only where a TopMetal2 strap crosses them, through the vias that the top's grid places there. ``ir_sources.py`` reads those vias from the top's final DEF, checks that all four copies are fed at the same points of the partition, and writes them as the ``[power]`` feed points of ``signoff/meb_part.sources.toml``, which ``signoff/meb_part.toml`` includes. With ``--check`` it only compares the committed file with the layout and fails where they differ, so a change of the top's grid that moves the vias stops ``make signoff`` until the file is written again.

Antennas through the partitions' edges
--------------------------------------

The kit's deck passes most nets that reach a gate through a higher metal, because it takes a gate as protected wherever a diode shares its net, even one that only the higher metal joins. The partition's abstract carries the gate, diffusion and metal areas of each pin, and since release 2.2 the top relies on the router's check and repair for the nets across the partitions' edges, with no diode of its own beside every partition pin, so this check is the one that would show a gate that those areas leave unprotected. ``check_antenna_strict.py`` writes a copy of the kit's ``antenna.drc`` under the work folder in which no diode protects any gate, runs it on the merged GDS in KLayout and fails on any marker. The copy is made by three substitutions in the kit's text, and the script fails if any of them does not apply exactly once, so a changed deck is never run half-edited. It took ten minutes on the GDS of ``top_e`` with 15 threads.

Reset crossings
---------------

``check_reset_crossings.py`` reads a level's final netlist, with the partition's netlist below the top, and the slow Liberty of the cells and macros. It holds ``scan_en`` and ``test_mode`` low and propagates the constants, so the scan inputs of the flops and the test arm of each reset synchronizer drop out. Each register, latch, clock gate and macro port gets its clock by tracing forward from the clock ports through buffers, inverters, clock gates and any other logic, and each asynchronous reset is traced back through the logic to the registers that release it and on to the outside reset pins. A register released by a register of another clock fails, and so does one cleared straight from an outside reset pin unless it is a stage of a reset synchronizer (a chain fed by a constant). The script then follows every data input, and every clock gate's enable, back to the registers that drive it. A path is listed where the driver is cleared by a reset of another domain that the reader does not share, or where the driver has a reset and runs on another clock. It passes only into the first stage of a synchronizer, whose output feeds exactly one flip-flop of the same clock and nothing else, or where an entry of ``scripts/reset_crossings.toml`` names it as qualified. The first entry whose ``from`` and ``to`` names match a path judges it, and an entry name that matches nothing fails. A qualified entry is taken on its written reason and is not checked further. The script prints the domains, every register cleared by another domain's reset with the synchronizers that release it, and each listed path grouped by register names with its verdict. Shift mode is not analysed, because the tester holds the resets still while it shifts.

On ``part_e`` the partition has one clock and one reset and no listed path. On ``top_f``, whose far-side reset copies asserted at once, 56 path groups were listed and 32 of them passed neither a synchronizer nor a qualification. The copies now assert and release in step with the far clock (Specification, section Resets), and on the rebuilt top no listed path is unprotected.

Seen to fail
------------

Each script was run once on an input that breaks its limit. The inputs are in ``tests/cases``, except the broken scan chain, which ``scan_shift.py --cut`` makes in ``build``. The VCD and GDS cases are written by the Python file of the same name beside them.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - script
     - input
     - line printed
   * - ``check_utilization.py``
     - ``targets_utilization.def`` and ``.lef``: 12 cells and a macro in a 100 um core
     - ``FAIL utilization meb_part 72.00% (target 52%, band 49% to 53%)``
   * - ``check_channels.py``
     - ``targets_channels.def`` and ``.lef``: one gap of 60 um
     - ``FAIL channel u_part1 to u_part2 60.00 um wide over 120.00 um (at most 40 um)``
   * - ``check_tm2_spacing.py``
     - ``targets_tm2_spacing.py`` draws two 8 um lines 3 um apart over 60 um
     - ``FAIL TM2.bR 1 place under 5 um beside lines wider than 5 um over more than 50 um, closest 3.000 um``
   * - ``check_ir_sum.py``
     - ``targets_ir_sum_part.json`` and ``targets_ir_sum_top.json``: 1.45% and 1.62% on VDD
     - ``FAIL ir drop VDD 3.070% = partition 1.450% (share 1.5%) + top 1.620% (share 1.5%), at most 3%``
   * - ``check_reset_crossings.py``
     - ``targets_reset_crossings.v`` and ``.toml``: a register cleared by a far-side reset copy read by one that only its own reset clears, and a ``clk_b`` register released in ``clk_a``
     - ``FAIL reset crossings reset_case: 1 of 2 path groups unprotected, 1 reset release groups failed``
   * - ``reader_turnaround.py --vcd``
     - ``targets_reader_turnaround.vcd``: one interval of 6 cycles
     - ``FAIL reader turnaround 6 core cycles worst over 3 intervals (at most 5)``
   * - ``power_ratio.py`` with given traces
     - ``targets_power_ratio.v``, ``.sdc``, ``_idle.vcd`` and ``_workload.vcd``: the same activity in both traces
     - ``FAIL idle power 0.023 mW is 100.0% of the workload's 0.023 mW (at most 15%) in dut``
   * - ``scan_shift.py --cut``
     - the netlist of a trial placement of the partition by the flow, with the scan input of one flop in chain 1 tied low
     - ``FAIL chain 1: the pattern never came out (output stuck at 0)``
   * - ``xprop_reset.sh``
     - ``targets_xprop_reset.v``: ``rd_last`` from a flop that reset does not reach
     - ``FAIL xprop rd_last unknown in 240 of 240 cycles after reset``
   * - ``clock_report.tcl``
     - ``targets_clock_report.def`` and ``.sdc``: 0.2 ns of clock slew against a limit of 0.1 ns
     - ``FAIL clocks meb_part slow func: 3 of 3 clock-network pins over the -clock_path slew limit``
   * - ``flat_timing.tcl``
     - ``targets_flat_timing_top.v``, ``_part.v``, ``_top.spef``, ``_part.spef`` and ``.sdc``: a 0.3 ns clock through four partition copies
     - ``FAIL flat timing slow func: setup WNS -7.222 ns TNS -29.019 ns, hold WNS 0.047 ns TNS 0.000 ns``
   * - ``flat_design.tcl`` in ``flat_timing.tcl``
     - the final layouts of release 2.1 read by levels (``FLAT_PARASITICS=levels``), as release 2.1 read them
     - ``FAIL flat timing: annotation slow func: 94829 drivers, 264 unannotated with a load, 478 partial, 483 without a load``, and the same figures at each corner and mode
   * - ``join_spef.py``
     - the top's SPEF of the slow corner with the partition's nominal SPEF
     - ``FAIL join spef: *C_UNIT differs: '1.12 PF' in build/meb_top/final/meb_top_slow.spef, '1 PF' in build/meb_part/final/meb_part.spef``
   * - ``trunk_offset.tcl``
     - the final layouts of commit ``b01bfd7``, whose delay buffers were set from placement estimates only
     - ``FAIL trunk offset slow: partitions' registers 2.824 ns (23172), own registers 3.164 ns (1002), offset -0.340 ns, bound 0.150 ns``
   * - ``check_antenna_strict.py``
     - ``targets_antenna_strict.py`` draws one gate whose poly joins a 20 by 20 um Metal1 plate
     - ``FAIL strict antenna: 7 violations in build/targets/antenna_bad.gds (38 rules run)``
   * - ``power_design.py``
     - the partition's ``power.log`` of the release 1.1 layout, with ``targets_power_design_bad_top.log``, a top at 8 of 10 mW (the case ``targets_power_design_top.log``, a top at 0.5 of 10 mW, passes at 10.0%)
     - ``FAIL idle power of the design 12.286 mW is 25.6% of the workload's 48.031 mW (at most 15%)``
   * - ``capture_test.py``
     - release 1.0's final netlists without ``--expect-none``, with release 1.0's proof result and 48 patterns, whose gates are all open in capture
     - ``FAIL capture meb_top: at 0 0 seen, 0 proved, 4189 neither; at 1 0 seen, 25 proved, 4164 neither; of 4189 gates, 48 random and 0 targeted patterns``
   * - ``gate_redundancy.py``
     - a gate name that the netlists do not hold (``--gate 'u_part0.clockgate$_99999'``)
     - ``FAIL redundancy: no clock gate u_part0.clockgate$_99999 in the netlists``
   * - ``witness_pattern.py``
     - a counterexample file without the proof's header line
     - ``FAIL witness: ... does not open with the proof's header line``
   * - ``scan_en_arrival.tcl``
     - the final layout of ``part_f`` (release 1.0), whose clock gates take ``test_mode``, and the ECO partition with a window of 5 ns (``SCAN_EN_WINDOW=5``)
     - ``FAIL scan_en arrival: meb_part: 1044 of 6829 pins have no arrival from scan_en`` on ``part_f``, and ``FAIL scan_en arrival meb_part slow: latest 9.997 ns at clockgate$_859/SCE, 6829 of 6829 pins reached (window 5 ns from a falling to the next rising edge)`` on the ECO
   * - ``check_gate_nesting.py``
     - the final netlists of release 1.2, built at commit ``f44da7e``, whose ring entries each carry sixteen gates with the entry gate's enable
     - ``FAIL nesting meb_top: 1220 pairs, 192 implied, 1028 not implied, 0 undecided``
   * - ``compare_models.py``
     - six wrong copies of the clock gate model written at run time (latch open while the clock is high, test enable ignored, no latch, enable and test enable joined by AND, unknown taken as 0, output equal to the enable), in every run
     - each copy fails, and the run fails unless all six do
   * - ``macro_pessimism.py``
     - the same testbench generated without the pessimism, in every run
     - the 30 checks that rely on it fail, and the run fails unless they do
   * - ``buffer_groups.py``
     - ``targets_buffer_groups_unknown.v``: a cell that the kit does not have
     - ``FAIL buffer groups: tests/cases/targets_buffer_groups_unknown.v:6: cannot read ... (unknown cell sg13g2_nand2_9)``
   * - ``ir_sources.py --check``
     - ``targets_ir_sources.toml``: one feed point on each net, against the final layouts of ``part_e`` and ``top_f``
     - ``FAIL ir sources: tests/cases/targets_ir_sources.toml differs from the feed points of build/meb_top/final/meb_top.def (VDD 320, VSS 320)``

The commands for the cases follow. Those that name release 1.0's or 1.1's layouts (``part_f``, ``build/*_eco1``, ``build/targets_eco1``) or release 1.2's netlists were run at commit ``f44da7e``, which builds them. ``trunk_offset.tcl`` was run on the layouts that commit ``b01bfd7`` builds. The cases of ``flat_timing.tcl`` and ``trunk_offset.tcl`` were run with the reading by levels, before the flat sessions read the joined parasitics and checked their annotation, and the flat timing case named its two SPEF files in ``FLAT_PART_SPEF`` and ``FLAT_TOP_SPEF``, which are gone. That case now stops before timing. Its hand-written SPEF files name the partitions' cells from the top and hold no port nets, so ``join_spef.py`` stops on them, and read by levels they fail the annotation check with 13 of 21 drivers unannotated.

.. code-block:: sh

   python3 scripts/check_utilization.py meb_part tests/cases/targets_utilization.def tests/cases/targets_utilization.lef
   python3 scripts/check_channels.py tests/cases/targets_channels.def tests/cases/targets_channels.lef
   $PYTHON_EXE tests/cases/targets_tm2_spacing.py build/targets/tm2_bad.gds
   python3 scripts/check_tm2_spacing.py build/targets/tm2_bad.gds
   python3 scripts/check_ir_sum.py tests/cases/targets_ir_sum_part.json tests/cases/targets_ir_sum_top.json
   python3 scripts/reader_turnaround.py --vcd tests/cases/targets_reader_turnaround.vcd
   python3 scripts/power_ratio.py meb_part --netlist tests/cases/targets_power_ratio.v --top counter \
       --sdc tests/cases/targets_power_ratio.sdc --scope bench/dut \
       --lef build/platform/ihp/lef/sg13g2_tech.lef --lef build/platform/ihp/lef/sg13g2_stdcell.lef \
       --lib build/platform/ihp/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
       --idle-vcd tests/cases/targets_power_ratio_idle.vcd --workload-vcd tests/cases/targets_power_ratio_workload.vcd
   python3 scripts/scan_shift.py meb_part build/meb_part/layout/6_place.v --cut
   scripts/xprop_reset.sh meb_part tests/cases/targets_xprop_reset.v
   CLOCK_LEVEL=meb_part CLOCK_DEF=tests/cases/targets_clock_report.def CLOCK_SDC=tests/cases/targets_clock_report.sdc \
       openroad -exit -no_init scripts/clock_report.tcl
   FLAT_PART_NETLIST=tests/cases/targets_flat_timing_part.v FLAT_TOP_NETLIST=tests/cases/targets_flat_timing_top.v \
       FLAT_PART_SPEF=tests/cases/targets_flat_timing_part.spef FLAT_TOP_SPEF=tests/cases/targets_flat_timing_top.spef \
       FLAT_SDC=tests/cases/targets_flat_timing.sdc openroad -exit -no_init scripts/flat_timing.tcl
   openroad -exit -no_init scripts/trunk_offset.tcl
   FLAT_PARASITICS=levels openroad -exit -no_init scripts/flat_timing.tcl
   python3 scripts/join_spef.py build/meb_top/final/meb_top_slow.spef build/meb_part/final/meb_part.spef \
       --netlist build/meb_top/final/meb_top.v --out build/targets/meb_top_flat_bad.spef
   $PYTHON_EXE tests/cases/targets_antenna_strict.py build/targets/antenna_bad.gds
   python3 scripts/check_antenna_strict.py build/targets/antenna_bad.gds --top antenna_plate --out build/targets/antenna_bad
   python3 scripts/ir_sources.py build/meb_top/final/meb_top.def build/meb_part/final/meb_part.def \
       --out tests/cases/targets_ir_sources.toml --check
   python3 scripts/power_design.py build/targets_eco1/power/meb_part/power.log tests/cases/targets_power_design_bad_top.log
   python3 tests/proofs/gate_redundancy.py build/meb_top/final/meb_top.v build/meb_part/final/meb_part.v --all --json build/targets/redundancy_release.json
   python3 scripts/capture_test.py meb_top build/meb_top/final/meb_top.v build/meb_part/final/meb_part.v \
       --proof build/targets/redundancy_release.json --patterns 48 --round 48
   python3 tests/proofs/gate_redundancy.py build/meb_top_eco1/final/meb_top.v build/meb_part_eco1/final/meb_part.v --gate 'u_part0.clockgate$_99999'
   SCAN_EN_LEVEL=meb_part openroad -exit -no_init scripts/scan_en_arrival.tcl
   SCAN_EN_LEVEL=meb_part SCAN_EN_WINDOW=5 PART_BUILD=build/meb_part_eco1 openroad -exit -no_init scripts/scan_en_arrival.tcl
   python3 scripts/check_gate_nesting.py meb_top build/meb_top_eco1/final/meb_top.v build/meb_part_eco1/final/meb_part.v
   python3 scripts/buffer_groups.py meb_part --netlist tests/cases/targets_buffer_groups_unknown.v
