Constraints
===========

Each level has one constraint file, ``flow/constraints/meb_part.sdc`` for the partition and ``flow/constraints/meb_top.sdc`` for the top. Sign-off reads it once for each mode, with the mode's name in ``SIGNOFF_MODE``. Synthesis and layout read the same file with no mode set. They then time every clock at its functional period and leave ``scan_en`` and ``test_mode`` free, so that the scan paths get hold repair along with the functional ones. At the top, the four partitions are hardened blocks and are timed through their Liberty views.

Every port budget counts from the mean clock arrival at the level's own registers (``at_mean_arrival``). Every minimum delay is 0. Every input, clock inputs included, is driven by ``sg13g2_buf_4``, and every output is loaded with 20 fF. Cell and net delays are derated by 5%, early and late, in every mode.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 18

   * - clock
     - ``func`` period
     - ``shift`` period
     - setup uncertainty
     - hold uncertainty
   * - ``clk_core``
     - 8.680 ns
     - 40.0 ns
     - 0.26 ns
     - 0.05 ns
   * - ``clk_up``
     - 12.5 ns
     - 40.0 ns
     - 0.38 ns
     - 0.05 ns
   * - ``clk_dn``
     - 25.0 ns
     - 40.0 ns
     - 0.75 ns
     - 0.05 ns

The three clocks are asynchronous to one another in both modes. The uncertainties are the same in both modes.

.. list-table:: Case analysis
   :header-rows: 1
   :widths: 14 12 12 62

   * - mode
     - ``scan_en``
     - ``test_mode``
     - what is timed
   * - ``func``
     - 0
     - 0
     - the functional paths at the functional periods
   * - ``shift``
     - 1
     - 1
     - the scan chains at 40 ns, with every clock gate open and, at the top, the reset synchronizers bypassed so that the reset pins reach every register directly
   * - none (synthesis, layout)
     - free
     - free
     - both sets of paths at the functional periods

No mode holds ``scan_en`` and ``test_mode`` at the values that they take between shift and capture, so the switch of ``scan_en`` is not timed at sign-off. Layout times both pins as ordinary inputs, which gives each a buffer tree.

Design rules
------------

Both levels state the same design rules, in every mode. The Specification derives them (section Design rules).

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - command
     - value
     - objects
   * - ``set_max_transition``
     - 1.0 ns
     - the design
   * - ``set_max_transition -clock_path``
     - 0.25 ns
     - every clock
   * - ``set_max_capacitance``
     - 0.6 pF
     - inputs other than clocks
   * - ``set_max_capacitance``
     - 0.15 pF
     - clock inputs

Layout repairs to these limits after placement, after the clock tree and once more on the extracted routing in the hold ECO stage. Sign-off's slew and capacitance checks judge them at both corners, and ``scripts/clock_report.tcl`` judges the clock limit at every clock pin.

Top port budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 32

   * - ports
     - clock
     - input delay
     - output delay
     - source
   * - ``adc_data[319:0]``, ``adc_valid[3:0]``
     - ``clk_core``
     - 3.5 ns
     -
     - specification
   * - ``dl_data[7:0]``
     - ``clk_dn``
     - 12.5 ns
     -
     - specification
   * - ``ul_ready``
     - ``clk_up``
     - 5.6 ns
     -
     - specification
   * - ``ul_data[39:0]``, ``ul_valid``
     - ``clk_up``
     -
     - 5.6 ns
     - specification
   * - ``scan_in``, ``scan_out`` of chains 0 to 17
     - ``clk_core``
     - 4.0 ns
     - 4.0 ns
     - tester
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``clk_up``
     - 4.0 ns
     - 4.0 ns
     - tester
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_dn``
     - 4.0 ns
     - 4.0 ns
     - tester
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - 2.0 ns
     -
     - tester, held in both sign-off modes
   * - ``rst_core_n``, ``rst_up_n``, ``rst_dn_n``
     -
     -
     -
     - asynchronous, see `Crossings and resets`_

The same budgets apply in ``shift``. The scan budgets hold in ``func`` too, where the chain ends are ordinary register paths.

Partition port budgets
----------------------

The partition's budgets are derived from the top's, so that a path that meets both levels' budgets also meets the top's. Every partition input other than ``adc_data`` and ``adc_valid`` is registered at the partition edge, and every output comes from a register, so a path across the north edge runs from a register on one side to a register on the other within one ``clk_core`` cycle. With the setup uncertainty that leaves 8.680 - 0.26 = 8.42 ns.

On the way in, the partition's share is a port buffer, up to about 100 um of spine and the setup time of the input register, for which 2.42 ns is given (input delay 6.0 ns). On the way out the register sits in the band between the macro rows, up to about 500 um below the north pins, so the partition gets 3.42 ns (output delay 5.0 ns). The top keeps 6.0 ns and 5.0 ns for the clock-to-output or setup time of its own register and up to about 2.5 mm of buffered wire across the strip.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - ports
     - input delay
     - output delay
     - derivation
   * - ``adc_data[79:0]``, ``adc_valid``
     - 3.8 ns
     -
     - the top's 3.5 ns, plus 0.3 ns for the top's input buffer and its wire of under 50 um to the partition's south pin
   * - ``rst_n``
     - 4.0 ns
     -
     - the top's release register for the partition, test-mode multiplexer and wire get 4.0 ns, and the partition's reset tree gets 4.42 ns
   * - trigger, readout and configuration inputs
     - 6.0 ns
     -
     - the north edge split above
   * - ``slot_closed``, ``rd_data``, ``rd_valid``, ``rd_last``, ``cfg_rdata``, ``cfg_ack``
     -
     - 5.0 ns
     - the north edge split above
   * - ``scan_in[3:0]``
     - 6.0 ns
     -
     - the top's 4.0 ns, plus 2.0 ns for the top's wire from its north pins to the partition
   * - ``scan_out[3:0]``
     -
     - 6.0 ns
     - as ``scan_in``, in the other direction; the chains end near the north edge
   * - ``scan_en``, ``test_mode``
     - 4.0 ns
     -
     - the top's 2.0 ns, plus 2.0 ns for the top's wire, which leaves 4.42 ns for the buffer tree to every scan flop, and in release 1.0 to every clock gate through ``test_mode``. In release 1.1 ``scan_en`` also reaches every clock gate's test enable, through the tree that ``test_mode`` had, and layout's report misses this budget there, since it times ``scan_en`` at the functional period. Scan needs only the 20 ns between a falling and a rising edge of the shift clock (Specification, section Clock gates in scan), which the report of ``scan_en`` arrivals checks.

The 0.3 ns on the ADC inputs covers an ``sg13g2_buf_2`` with 20 fF of load at the slow corner, about 0.16 ns by the cell Liberty table, and the difference between the top's and the partition's mean clock arrival. The budgets hold each level to its share and no more. Whether the levels' clock arrivals line up is shown only by flat timing of the routed top with the routed partitions.

Crossings and resets
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 52 20

   * - from
     - to
     - structure
     - crossing scheme
   * - ``clk_dn``
     - ``clk_core``
     - command FIFO write pointer (4-bit Gray) through ``meb_sync``
     - synchronizer
   * - ``clk_dn``
     - ``clk_core``
     - command FIFO entries (8 words of 27 bits), read only after the write pointer has crossed
     - qualified
   * - ``clk_core``
     - ``clk_dn``
     - command FIFO read pointer (4-bit Gray) through ``meb_sync``
     - synchronizer
   * - ``clk_core``
     - ``clk_up``
     - merge FIFO write pointer (9-bit Gray) through ``meb_sync``
     - synchronizer
   * - ``clk_up``
     - ``clk_core``
     - merge FIFO read pointer (9-bit Gray) through ``meb_sync``
     - synchronizer
   * - reset pins
     - every domain that each reaches
     - ``rst_core_n``, ``rst_up_n`` and ``rst_dn_n`` into the reset synchronizer of their own domain (three in all), the far-side copies (four) and, for ``rst_core_n``, the five release registers of the ``clk_core`` domain
     - reset, in ``func``

Every path between two clocks is bounded by ``set_max_delay -ignore_clock_latency`` of 8.0 ns, and its hold check is removed. The bound is below the shortest source period (8.680 ns), so the bits of a Gray pointer never arrive a whole source cycle apart, and a command FIFO entry, which is written no later than its pointer, is settled long before the two synchronizer stages and the empty flag let it be read. The reset pins are bounded to 8.0 ns from the pin in the same way, because a release must reach every synchronizer and release register (in ``shift``, every register) within one cycle of the fastest clock. The same bound keeps each far-side reset copy, which now samples the raw reset as data in the far clock, within one edge of the pointer synchronizers beside it. In ``shift`` the tester holds the resets still while it shifts, so the bypassed synchronizers need no crossing structure there, and the crossing search leaves that mode out because every register in it only shifts.

The words of the merge FIFO cross inside the two 256x32 macros, whose port A is clocked by ``clk_core`` and port B by ``clk_up``. Timing sees no path through a macro, so the rule that an entry is read only after its write pointer has crossed rests on the read stage's comparison with the synchronized pointer and on the testbench.

Exceptions
----------

These are all the exceptions. There are no clock groups, no multicycle paths, no false paths within one clock and no disabled timing arcs.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - level, mode
     - exception
     - reason
   * - both, ``func``
     - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - functional operation holds both low
   * - both, ``shift``
     - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - shift takes every scan input and opens every clock gate, and at the top bypasses the reset synchronizers
   * - top, all
     - ``set_max_delay 8.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_core_n``, ``rst_up_n`` and ``rst_dn_n``
     - the reset pins are asynchronous to every clock, see `Crossings and resets`_
   * - top, all
     - ``set_max_delay 8.0 -ignore_clock_latency`` and ``set_false_path -hold`` between ``clk_dn`` and ``clk_core`` and between ``clk_core`` and ``clk_up``, both ways
     - the clocks are asynchronous and every path between them ends on a synchronizer or a qualified FIFO entry, see `Crossings and resets`_

Sign-off holds each level's constraints to these budgets: the specification's for the top, and the partition's own configuration for the partition.
