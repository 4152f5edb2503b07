Integration
===========

Cunner-MEB enters the chip as one hard block, ``meb_top``, which holds the top logic, the two merge FIFO macros and four placed copies of the hardened partition ``meb_part``. The chip reaches it through signal pins on its north and south edges and feeds it through TopMetal2 straps that cross the whole block from the west edge to the east edge. Nothing of the chip may be routed over it.

The figures in this chapter come from the layouts of release 2.4, which ``make`` builds from the release commit in ``build/meb_part`` and ``build/meb_top``, and from the whole sign-off runs on them in ``build/signoff/meb_part`` and ``build/signoff/meb_top`` (SIGNOFF OPEN, 28 checks passed and the goals open at the partition, 29 passed and ``levels`` open at the top), recorded in ``runs/025``. The block is therefore not signed off: the partition misses its placed-cell and cell-area goals, which stand in ``signoff/pending``. Every other check passed at both levels. Each table names the run or script behind it, and `Refreshing the figures`_ gives the commands that write them again after a rebuild.

Release 2.4 is release 2.3's design with the partition's root gates moved to its clock pin, their balancing delay behind them (Specification, section Clock structure), which brings the idle share under its limit, and with a repeater on the top's clock trunk between the clock port and the trunk's centre (Specification, section Top clock trunk). Its outline, straps and pins are release 2.3's, and the pin tables written from its final DEF files equal release 2.3's.

Release 2.3 is release 2.2's design with three defects of the RTL mended (the trigger time at a time reset, an ``ECC_TEST`` write during a flip, and the core reset's release, which now reaches every partition at the same edge) and laid out again, the partition's clock tree with it (Specification, section Clock structure). Its outline and straps are release 2.2's. Both levels' pins sit at new positions along their north edges, as the pin tables give them, since the pins are placed again with each synthesis.

Release 2.2 is release 2.1's design laid out again to the design rules that both levels' constraints now state (Specification, section Design rules): at most 1.0 ns of transition on data, 0.25 ns on clock paths, 0.6 pF on the data inputs and 0.15 pF on the clock inputs, at every corner and mode. A chip-level run that reads the constraints of the block finds them there. Its boundary is that of release 2.1: the outline, the pins and the straps in the pin tables written from its final DEF files equal release 2.1's. Release 2.1 was release 2.0's design laid out again, with the supply connections of the placed tie cells mended and the trunk balanced on the extracted routing (Specification, section Top clock trunk).

Release 2.0 laid out both levels again from a changed RTL and flow, where releases 1.1 and 1.2 kept the layouts of release 1.0 under a metal-only ECO. At the boundary of the block it differed from release 1.2 in its height, which is 30.24 um less and leaves one full VDD strap fewer, in the positions of its north pins, and in the partitions' clock, which the top's ``clk_core`` now reaches through a trunk of its own (Specification, section Top clock trunk). The test enable of every clock gate is ``scan_en`` in the RTL itself, as the ECO of release 1.1 made it (Specification, section Clock gates in scan). The constraints, the port budgets and the test program are those of release 1.2. Releases 1.0 to 1.2 are no longer built by this tree, and are built from commit ``f44da7e``.

Deliverables
------------

``make handoff`` gathers the views of both levels of release 2.4 from their layouts, once both have been through sign-off, into ``build/handoff`` and lists each file with its checksum, the release, the commit and the sign-off runs on those layouts in ``MANIFEST.json``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``meb_top.gds``, ``meb_part.gds``
     - the block, with the partitions, the kit's cells and the SRAM macros merged in, and the partition alone
   * - ``meb_top.lef``, ``meb_part.lef``
     - abstracts: pins on their layers, obstructions by layer, the top's TopMetal2 supply pins and the partition's TopMetal1 supply pins
   * - ``meb_top_{slow,typical,fast}.lib``, ``meb_part_{slow,typical,fast}.lib``
     - timing views in ``func``, each written in a session of its own corner
   * - ``meb_top.v``, ``meb_part.v``
     - final netlists, one partition netlist for all four instances
   * - ``meb_top_{slow,typical,fast}.spef``, ``meb_part_{slow,typical,fast}.spef``
     - parasitics of each level at each extraction corner, as sign-off extracted them
   * - ``meb_top_{func,shift}_{corner}.sdc``, ``meb_part_{func,shift}_{corner}.sdc``
     - constraints by mode and corner that read no other file, every budget as a number

The timing views of both levels and the top's abstract are written by ``make handoff`` from the final databases with sign-off's parasitics. The partition's abstract is the one that the top was built and signed off with, and it must equal one written again from the partition's database. The layouts that ``make handoff`` delivers are ``build/meb_part`` and ``build/meb_top``, signed off in ``build/signoff/meb_part`` and ``build/signoff/meb_top``, and it refuses a run whose verdict is neither PASS nor OPEN. An OPEN run, in which every failed check is on the pending list, is delivered with its open checks listed in ``MANIFEST.json``. On release 2.4's layouts both runs are SIGNOFF OPEN: the partition's on its goals, and the top's on ``levels``, which reads the partition's run. The top's run judges the partition's GDS inside the block through the partition's own run. The delivered constraints are plain SDC and read no other file. Each port budget is written as a number against the clock pin of one register of the level, the one whose arrival lies nearest the mean clock arrival at that corner (``-reference_pin``), which ``make handoff`` picks on the routed layout with the parasitics of the same corner, as sign-off does (see `Clocks`_). A chip-level timing run reads the timing views, which need no constraints of the block. Where the block itself is timed, the constraints of one mode and corner are read with the level's final netlist and the parasitics of that corner, and the top with the partition's timing view of the same corner, as ``make handoff`` checks each file. The DEF and the GDS share their origin at the lower-left corner of the die, and the GDS carries the die outline on the kit's boundary layer (189/4).

Each level's SPEF stops at the partitions' edges. The top's file holds the outer part of every net that enters or leaves a partition, up to the partition pin, which it names as a pin of the copy (``u_part0:rd_data[0]``), and the partition's file holds the inner part from its port. A chip-level run on the timing views needs nothing more, because each view holds the inside of its level. A flat run of the block, with the partition's netlist linked into each copy, needs each such net as one network, and a timer that reads the two files by hierarchy (``read_spef -path`` for each copy) keeps neither part of it: on release 2.1's layouts 264 of the partitions' output drivers and 478 of the top's drivers into the partitions were left with no or partial parasitics. ``scripts/join_spef.py`` joins the two files of one corner: the top's node on the partition pin and the copy's node on the port become one internal node, whose ground capacitance is the sum of the two, the pin and the port leave the connections, and every other net of the partition is written once for each copy under its name. It reads the top's netlist for the net on each partition pin and joins the hand-off's files as well as the layout's own. The project's flat scripts read the joined files in ``build/flat`` and fail when a driver with a load has no parasitics (``doc/targets.rst``, section Flat design).

Outline and pins
----------------

The block is 5023.68 by 1874.88 um, and each partition 1230.72 by 1595.16 um. The four partitions stand in a row along the south edge with ``u_part0`` at the west, and the top logic fills a strip along the north edge with the two FIFO macros at its middle. The ADC pins lie on the south edge straight below each partition's own ADC pins, channel 0 of each partition at its west end. Every other pin is on the north edge: the uplink between the FIFO macros, and the clocks, resets, downlink and scan west of them. Signal pins are on Metal2 and Metal4, which both run vertically, and on the north edge a Metal2 pin and a Metal4 pin often share one x position.

.. include:: integration_pins_meb_top.rst

The partition's own pins and straps, which the top's wiring reaches inside the block, are listed for reference.

.. include:: integration_pins_meb_part.rst

Layers and routing over the block
---------------------------------

Both levels may route signals on Metal1 to TopMetal1 anywhere in their outlines, and TopMetal2 carries the supply straps across the whole die. The chip may therefore route nothing over the outline, on any layer, and takes it as a blockage from Metal1 to TopMetal2. Pins are reached from outside the outline on their own layer. No signal passes through the block.

Supply
------

The supply pins of ``meb_top`` are its TopMetal2 straps. They are 10 um wide and horizontal, with VDD and VSS alternating every 50 um, so each net repeats at a pitch of 100 um (``flow/meb_top.grid.tcl`` with the widths and pitches of ``flow/meb_top.cfg.tcl``). In the strip they join the top's own TopMetal1 straps (6 um wide, 60 um pitch per net) and through them its rails. The final DEF of the top holds 18 full straps of VDD and 19 of VSS. The 16 straps of each net that lie wholly over a partition join its vertical TopMetal1 supply pins, 20 of each net, through 320 vias per net in each partition, which are the 320 feed points per net of the partition's sign-off. The straps are listed in the last table of `Outline and pins`_. One further VDD strap, 5 um wide at y = 10 um, stops 0.48 um inside each edge. It is tied to the grid below by its own 83 vias and needs no connection from the chip.

The chip's grid must join each of the 37 full straps, 18 of VDD and 19 of VSS, at the west edge, the east edge or both. Because VDD and VSS alternate on the same layer, one TopMetal2 line along an edge cannot take them all, and each strap needs its own extension to a supply of its net outside the outline. A chip TopMetal2 line wider than 5 um keeps 5 um from the straps wherever it runs beside one for more than 50 um (the kit's rule TM2.bR).

The specification limits the static drop of each rail to 3%, shared as 1.5% in the partition and 1.5% in the top. Both levels measure their drop with the TopMetal2 straps held at the supply over their whole length, so the drop along the straps and in the chip's grid lies outside both shares, and the specification keeps no share for it. The chip's feed may take what the two levels leave of 3%.

.. list-table:: Static IR drop, sign-off of release 2.4 (``build/signoff/meb_part`` and ``build/signoff/meb_top``, summed by ``scripts/check_ir_sum.py``)
   :header-rows: 1
   :widths: 12 20 20 16 32

   * - rail
     - partition
     - top
     - sum
     - left of 3% for the chip's feed
   * - VDD
     - 0.014% (0.170 mV)
     - 0.032% (0.382 mV)
     - 0.046%
     - 2.954% (35.4 mV)
   * - VSS
     - 0.049% (0.585 mV)
     - 0.044% (0.526 mV)
     - 0.093%
     - 2.907% (34.9 mV)

The sums are of the unrounded drops. A later layout may use more of each level's 1.5%, so the chip's share is taken again from the sum of each rebuild. The drop along one strap can be estimated from the kit's sheet resistance of TopMetal2 (0.0145 ohm per square). A strap is 502 squares long, 7.3 ohm. The block draws 34.26 mW in sign-off's workload at the typical corner, the partitions at the power of their own run included (see `Power`_), and spread over the 18 VDD straps that gives 1.6 mA a strap. Fed from both ends, its middle sits about 1.4 mV (0.12%) below the ends, and fed from one end, its far end sits about 5.8 mV (0.48%) below. This is an estimate from the figures named and was not measured.

Clocks
------

The three clocks are asynchronous to one another. Every path between them ends on a two-stage synchronizer or on a command FIFO entry that is read only after its pointer has crossed, and each is bounded to 8.0 ns, so the chip needs no phase or frequency relation between them and need not balance their trees against each other.

.. list-table:: Constraints of the clocks
   :header-rows: 1
   :widths: 16 16 20 20 28

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - shift period
   * - ``clk_core``
     - 8.680 ns
     - 0.26 ns
     - 0.05 ns
     - 40 ns
   * - ``clk_up``
     - 12.5 ns
     - 0.38 ns
     - 0.05 ns
     - 40 ns
   * - ``clk_dn``
     - 25.0 ns
     - 0.75 ns
     - 0.05 ns
     - 40 ns

Cell and net delays are derated by 5% early and late. The block's timing was signed off with these uncertainties, so the jitter of the chip's clocks at the block's pins must fit within them. The insertion delay below runs from the block's clock pin to the clock pins of its registers and macros, timed flat with the netlists of the top and of all four partition copies and the parasitics of both levels joined at the partition pins, each corner with its own scaled extraction (the nominal one at the typical corner). The FIFO macros' column holds their clock pins on that clock.

.. list-table:: Insertion delay in ns, final layouts of release 2.4 (``scripts/clock_insertion.tcl``)
   :header-rows: 1
   :widths: 14 12 26 22 26

   * - clock
     - corner
     - top registers
     - FIFO macros
     - partition registers and SRAMs
   * - ``clk_core``
     - slow
     - 3.115 to 3.191
     - 3.082 to 3.091
     - 2.924 to 3.329
   * - ``clk_core``
     - typical
     - 1.942 to 2.020
     - 1.945 to 1.958
     - 1.856 to 2.109
   * - ``clk_core``
     - fast
     - 1.281 to 1.390
     - 1.329 to 1.345
     - 1.240 to 1.410
   * - ``clk_up``
     - slow
     - 1.081 to 1.182
     - 1.031 to 1.045
     -
   * - ``clk_up``
     - typical
     - 0.664 to 0.790
     - 0.667 to 0.685
     -
   * - ``clk_up``
     - fast
     - 0.432 to 0.571
     - 0.467 to 0.485
     -
   * - ``clk_dn``
     - slow
     - 0.732 to 0.786
     -
     -
   * - ``clk_dn``
     - typical
     - 0.452 to 0.495
     -
     -
   * - ``clk_dn``
     - fast
     - 0.294 to 0.332
     -
     -

The slow corner is 1.08 V and 125 C, typical 1.2 V and 25 C, and fast 1.32 V and -40 C. The partitions take ``clk_core`` from the trunk (Specification, section Top clock trunk). The clock tree stage's placement estimates put the partitions' clock pins at 1.102 to 1.114 ns at the slow corner and 0.503 to 0.510 ns at the fast corner (``build/meb_top/layout/7_cts.log``). Timed alone, each partition's own tree gives 1.845 to 2.239 ns at the slow corner and 0.745 to 0.906 ns at the fast corner from an ideal edge at its pin (``scripts/clock_report.tcl`` on the partition, the extraction of each corner).

The top's own tree starts behind 12 delay buffers (``sg13g2_buf_4``) at the clock port. The clock tree stage placed them on placement estimates, and the hold ECO stage kept them after it had read the offset between the partitions' and the top's registers on the extracted routing. On the final layouts the partitions' registers see the clock 0.021 ns before the top's own registers on average at the slow corner (3.122 against 3.143 ns, latest arrivals) and 0.016 ns after them at the fast corner (1.225 against 1.209 ns, earliest arrivals), within the Specification's bound of 0.15 ns (``make trunk-offset``). One buffer moves the offset by 0.134 ns at the slow corner but only 0.050 ns at the fast corner (``build/meb_top/layout/13_eco.log``), so no whole number of buffers brings both offsets to zero.

Port budgets count from the clock edge at the block's own registers, at the mean of their arrivals, which sign-off reports for release 2.4's top as follows (the mean of its ``sink`` lines in ``build/signoff/meb_top/timing/func/CORNER/sta.tsv``).

.. list-table:: Mean clock arrival at the top's registers in ns, ``func``, sign-off of release 2.4 (``build/signoff/meb_top``)
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 2.981
     - 1.873
     - 1.269
   * - ``clk_up``
     - 1.085
     - 0.723
     - 0.518
   * - ``clk_dn``
     - 0.716
     - 0.446
     - 0.295

Port budgets
------------

Each budget is the chip's share of the cycle at the block's pin. An input delay bounds when the pin may change after the clock edge at the block's registers, so the chip's launching register, wires and buffers deliver the data within the maximum at the slow corner and no sooner than the minimum at the fast corner. An output delay is the time that the chip may take from the pin to its own capturing register, setup included, and its minimum of 0 ns leaves the hold time of that register to the chip's own wiring from the pin. Every input is timed as driven by ``sg13g2_buf_4`` and every output with 20 fF of load, so the chip drives each input at least that strongly and loads each output with no more.

.. list-table:: Budgets of the chip at the pins of ``meb_top`` (``flow/constraints/meb_top.sdc``)
   :header-rows: 1
   :widths: 16 30 12 14 14 14

   * - interface
     - ports
     - clock
     - input delay, max / min
     - output delay, max / min
     - block's share
   * - ADC
     - ``adc_data[319:0]``, ``adc_valid[3:0]``
     - ``clk_core``
     - 3.5 / 0 ns
     -
     - 4.92 ns
   * - downlink
     - ``dl_data[7:0]``
     - ``clk_dn``
     - 12.5 / 0 ns
     -
     - 11.75 ns
   * - uplink
     - ``ul_ready``
     - ``clk_up``
     - 5.6 / 0 ns
     -
     - 6.52 ns
   * - uplink
     - ``ul_data[39:0]``, ``ul_valid``
     - ``clk_up``
     -
     - 5.6 / 0 ns
     - 6.52 ns
   * - scan, chains 0 to 17
     - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 4.0 / 0 ns
     - 4.0 / 0 ns
     -
   * - scan, chain 18
     - ``scan_in[18]``, ``scan_out[18]``
     - ``clk_up``
     - 4.0 / 0 ns
     - 4.0 / 0 ns
     -
   * - scan, chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_dn``
     - 4.0 / 0 ns
     - 4.0 / 0 ns
     -
   * - test control
     - ``scan_en``, ``test_mode``
     - ``clk_core``
     - 2.0 / 0 ns
     -
     -
   * - resets
     - ``rst_core_n``, ``rst_up_n``, ``rst_dn_n``
     - none
     - asynchronous
     -
     -

The block's share is the period less the budget and the setup uncertainty. The scan budgets hold in both modes, at 40 ns in shift and at the functional periods otherwise. ``scan_en`` and ``test_mode`` are held at fixed values in both sign-off modes, so their budget is used only by layout, and there only for ``scan_en`` (see `Scan`_). In functional use a reset pin may be asserted and released at any time, and in a scan test only as section Test program allows. Inside the block each reset pin reaches its own domain's synchronizer, the far-side copies and, for ``rst_core_n``, the release registers of the ``clk_core`` domain within 8.0 ns, and every register that it clears in another domain is cleared through such a copy, in step with that domain's clock.

Resets
------

Each clock domain has its own reset input, active low. The Interface chapter (section Resets) gives what each reset clears and its full behaviour, and the table below gives what the chip must keep.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum length
     - a reset of this domain alone
   * - ``rst_core_n``
     - 100 ns (4 ``clk_dn`` cycles)
     - The partitions, slots, configuration and merger are cleared, open slots and their data are lost, and ADC samples are ignored until the release. Commands in the command FIFO are lost. A command is lost if its last byte is sampled before the first ``clk_dn`` edge after ``rst_core_n`` rises, and can be lost if its last byte is sampled at that edge, where the rise falls within the edge's setup window. An unknown command byte counts as a command of one byte here, and is counted in ``DL_ERRORS`` only when it is taken. ``ul_valid`` falls within three ``clk_up`` edges of the assertion, so up to three more words can move, and it stays low until the release has reached ``clk_up``. A frame on the uplink is then completed with filler words of reason 3. The downlink keeps its packet alignment.
   * - ``rst_up_n``
     - 50 ns (4 ``clk_up`` cycles)
     - ``ul_valid`` falls at once and the merge FIFO is emptied. After the release the framer sends 264 link idle words before it resumes at a frame header. Slots and events are kept, apart from the frame that was being sent and the entries dropped before the next header.
   * - ``rst_dn_n``
     - 100 ns (4 ``clk_dn`` cycles)
     - Commands in the command FIFO are lost, and the receiver ignores ``dl_data`` until it has seen eight idle bytes in a row. The sender sends at least ten idle bytes after the release before its first command.

The minimum is four cycles of the slowest clock that the reset reaches. A reset reaches the far domain of every FIFO that its domain shares through a copy that asserts and releases two or three edges of the far clock after the pin changes. During shift the tester holds every reset still, since ``test_mode`` bypasses the synchronizers and the copies.

Scan
----

The block has 20 scan chains, each inside one clock domain, so shift needs no lockup latch. ``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n.

.. list-table:: Scan chains of release 2.4 (``scripts/scan_shift.py``)
   :header-rows: 1
   :widths: 22 26 16 36

   * - chains
     - registers
     - clock
     - length in flops
   * - 0 to 15
     - chain i of ``u_partp`` is chain 4p + i
     - ``clk_core``
     - 1,446, 1,446, 1,446 and 1,447 in each partition
   * - 16, 17
     - the top's ``clk_core`` registers
     - ``clk_core``
     - 497 and 498
   * - 18
     - the top's ``clk_up`` registers
     - ``clk_up``
     - 330
   * - 19
     - the top's ``clk_dn`` registers
     - ``clk_dn``
     - 299

The chains hold all 24,764 scan flops. In shift, ``scan_en`` and ``test_mode`` are high and every clock runs at 25 MHz from the tester. The longest chain therefore loads in 1,447 cycles, 57.9 us. ``scan_en`` opens every clock gate of both levels, so every flop shifts, and the tester lowers it for each capture edge, at which every gate follows its own enable as in functional use. ``test_mode`` is raised before the first shift and held high to the end of the test. It bypasses the reset synchronizers and copies, so the reset pins reach every register directly, and it has no other function. In functional use both pins are held low. Chains 16 and 19 have a delay cell behind the pin's input buffer, added for hold at the fast corner, so those inputs need nothing from the chip beyond the budget's minimum of 0 ns.

Sign-off times the shift and the functional mode each with ``scan_en`` and ``test_mode`` held, so the switch of either pin is not timed at sign-off. The tester changes ``scan_en`` only at a falling edge of the shift clock, 20 ns after one rising edge and 20 ns before the next, and raises ``test_mode`` at least one shift period before the first shift edge. A change at the falling edge reaches every clock gate while the clock is low, so no clock pulse is shortened, and it comes long after the hold window of the edge before. In the release 2.4 layouts the latest arrival of ``scan_en`` at any scan flop's scan enable or clock gate's test enable, from the block's pin with no input delay at the slow corner, is 8.996 ns over all 28,318 such pins (24,764 scan enables and 3,554 test enables), against the 20 ns window (``scripts/scan_en_arrival.tcl`` on the top, flat with the joined parasitics, as ``make scan-en-arrival`` runs it). A lane register of ``u_part1`` (``g_lane[6].u_lane.data_fifo[6][0]``) is the latest. The partition alone gives 6.019 ns over its 6,668 pins. Layout times ``scan_en`` against that window, with a maximum delay of 14.0 ns from the pin, and not at the functional period of ``clk_core``, which sign-off never applies to this pin. Layout disables timing from ``test_mode``, since sign-off times no path from it, so the switch of ``test_mode`` is timed nowhere.

Test program
~~~~~~~~~~~~

A scan test of the block is applied in this order, and every step keeps to the rules of the Interface chapter, section Scan, whose reasons the Specification gives (section Clock gates in scan).

#. With every clock low, raise ``test_mode`` and hold the three reset pins high, then wait at least 40 ns before the first clock edge.
#. For each pattern, raise ``scan_en`` with every clock low, at least 20 ns from any rising edge, and shift 1,447 cycles with the three clocks in phase at 25 MHz, rising at the start of each 40 ns cycle. The response of the pattern before comes out while the next one loads, one bit for each rising edge, the first one already at ``scan_out`` before the first shift edge.
#. Lower ``scan_en`` at the middle of a cycle, with every clock low.
#. Apply one to three capture edges, each of a single clock with the other two low, each at least 40 ns after the last rising edge of any clock. The capture test's patterns use one ``clk_core``, ``clk_up`` or ``clk_dn`` edge, two or three ``clk_core`` edges, or a ``clk_core`` edge followed by two ``clk_up`` edges. A pattern that tests a reset changes the reset pin after ``scan_en`` has fallen, with every clock low and at least 40 ns before the next edge.
#. Start the next shift at least 40 ns after the last capture edge.
#. To end the test, stop every clock, lower the three reset pins, then lower ``test_mode`` and ``scan_en``. The reset nets then move from the pins to the synchronizers, which the last pattern loaded, and the resets must stay low for their minimum length (section Resets) with the clocks running, so that every domain leaves reset through its own synchronizer.

The chip must let the tester drive each of the three clock pins on its own, hold any of them low while another pulses, and shift all three in phase. A chip that feeds the three pins from one test clock cannot apply a pattern of this program.

The macros are in no chain, their BIST inputs are tied inactive, and the tester can neither set nor read their arrays. Every shift writes them, so the pattern generator must simulate the whole program in four states from power-up and take as unknown every word whose last write had an unknown enable, address or data, and the read data of any read whose address or enable was unknown or whose address the other port wrote at the same edge. The bank port gates and the merge FIFO's ports are observed only by the sequences of the Specification's table Sequential patterns for the macro ports. The targeted patterns of the capture test in ``tests/cases/capture`` give loaded states that reach the bank write and read gates, with the reasoning behind each.

Power
-----

The figures are standard-cell power at the typical corner, with the SRAMs and the FIFO macros left out, from the bench's ``idle`` run (ADCs running, no triggers) and its ``workload`` run over the sustained span of its throughput figure.

.. list-table:: Standard-cell power of release 2.4 (``scripts/power_ratio.py``, ``scripts/power_design.py``)
   :header-rows: 1
   :widths: 34 14 16 12 24

   * - level
     - idle
     - sustained workload
     - idle share
     - run
   * - ``meb_part``, ``u_part0``
     - 0.885 mW
     - 6.143 mW
     - 14.4%
     - Runs, *Release 2.4, the partition's root gates at the clock pin*
   * - ``meb_top``, its own cells
     - 1.010 mW
     - 6.700 mW
     - 15.1%
     - the same
   * - ``meb_part``, ``u_part1`` to ``u_part3``
     - 0.889 to 0.896 mW
     - 6.163 to 6.173 mW
     - 14.4 to 14.5%
     - the same
   * - whole design, four partitions and the top
     - 4.570 mW
     - 31.351 mW
     - 14.6%
     - the same

The whole design meets the specification's idle limit of 15%, at 14.6%, and so does each partition instance, at 14.4% to 14.5%. The top's own cells are only reported, at 15.1%, because the limit is applied to the design as a whole. The whole-design figure takes each partition instance, ``u_part0`` to ``u_part3``, at its own activity in the testbench: 4.570 of 31.351 mW on the final layouts of release 2.4 (``make power-ratio``, logs in ``build/targets/power``). Sign-off's own power check of the workload, over the whole run and with the macros included, gives 5.768 mW for a partition and 34.26 mW for the block, the four partitions at the power of their own run and all macros included (``build/signoff/meb_part`` and ``build/signoff/meb_top``).

Physical verification
---------------------

.. list-table:: State of the delivered GDS, sign-off of release 2.4 (``build/signoff/meb_part`` and ``build/signoff/meb_top``)
   :header-rows: 1
   :widths: 24 22 22 32

   * - check
     - ``meb_part``
     - ``meb_top``
     - note
   * - DRC, the kit's KLayout deck
     - 0 markers
     - 0 markers
     - density rules not run; the SRAM and FIFO macros are taken as the kit's black boxes
   * - LVS
     - 0 faults
     - 0 faults
     - macro insides not compared; the partition inside the block by the partition's own run
   * - antennas, sign-off's check
     - 0 nets
     - 0 nets
     - diodes inserted by layout after global routing, with a margin of 30% under the kit's ratios, and at the top beside each partition input whose net spans more than 80 um
   * - antennas, every diode left out (``scripts/check_antenna_strict.py`` on the final GDS)
     -
     - 0 violations
     - the kit's antenna deck (31 rules) on the merged GDS, partitions included
   * - router violations
     - 0
     - 0
     -
   * - fill
     - filler cells only
     - filler cells only
     - the kit's decap cells break Metal1 spacing (M1.b) and are not used

The following is left to chip assembly:

- Density fill of every layer that the kit's density rules cover, and those rules, which no level ran.
- Routing to the top's TopMetal2 supply pins, which lie under the abstract's TopMetal2 obstruction. The chip joins them by its own straps over the same tracks.
- DRC and LVS of the chip with the block in place, with the joins to the TopMetal2 straps and the pins.
- The seal ring, the pads and the chip's own supply grid.

Refreshing the figures
----------------------

After a rebuild the pin tables and the measured figures are written again from the new layouts in ``build/meb_part`` and ``build/meb_top``:

.. code-block:: sh

   python3 scripts/pin_table.py build/meb_part/final/meb_part.def --out doc/integration_pins_meb_part.rst
   python3 scripts/pin_table.py build/meb_top/final/meb_top.def --block meb_part --out doc/integration_pins_meb_top.rst
   make build/flat/meb_top_flat.spef build/flat/meb_top_flat_slow.spef build/flat/meb_top_flat_fast.spef
   openroad -exit -no_init scripts/clock_insertion.tcl
   CLOCK_LEVEL=meb_part openroad -exit -no_init scripts/clock_report.tcl
   python3 scripts/scan_shift.py meb_top build/meb_top/final/meb_top.v build/meb_part/final/meb_part.v
   SCAN_EN_LEVEL=meb_top openroad -exit -no_init -threads 4 scripts/scan_en_arrival.tcl
   python3 scripts/check_antenna_strict.py build/meb_top/final/meb_top.gds --top meb_top --out build/targets/antenna
   python3 scripts/check_ir_sum.py build/signoff/meb_part/report.json build/signoff/meb_top/report.json
   make power-ratio

The first four commands are also ``make integration-tables``, which writes the joined parasitics first. ``clock_insertion.tcl`` runs one session a corner and ``clock_report.tcl`` one for each corner and mode, each with four threads, and both read the final layouts under ``build``. ``clock_insertion.tcl`` prints one line for each clock and group of sinks, and ``make integration-tables`` took about 4 minutes on the final layouts of release 2.2, with the joined parasitics. The IR drops, the mean clock arrivals, the block's power and the physical checks are read from the two sign-off reports (``report.json``, figures ``ir_drop_pct``, ``clock_arrival_CLOCK_func_CORNER_ns`` and ``power_mw``, and the checks ``ir``, ``drc``, ``lvs`` and ``antenna``), and the standard-cell power from ``make power-ratio``. The straps and their vias are counted in the ``SPECIALNETS`` of the top's final DEF.
