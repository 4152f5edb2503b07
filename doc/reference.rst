sky130 reference
================

The RTL of Cunner-MEB is also synthesized on sky130 as a reference for the IHP build. Both levels are built, the partition and the top, with the sky130 wrappers in ``rtl/sky130`` in place of the IHP ones, so the event banks and the merge FIFO use the kit's 1RW+1R macros and the clock gates use ``sky130_fd_sc_hd__sdlclkp_1`` (Specification, section Memories and wrappers). The reference is synthesized only and has no layout. Its figures are estimates, because the kit's SRAM macros have typical views only.

Build
-----

``make synth-ref`` synthesizes ``meb_part`` and then ``meb_top`` with the same synthesis script and constraints as the IHP build (see ``tools/``). It reads the kit's slow cell library (``ss_100C_1v60``) and the typical views of the two macros. The top is built with the partition as a black box, so the top netlist holds four instances of ``meb_part`` and the partition netlist fills them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - output
     - contents
   * - ``build/ref/meb_part/synth/meb_part.v``
     - partition netlist
   * - ``build/ref/meb_top/synth/meb_top.v``
     - top netlist, partitions as instances
   * - ``build/ref/*/synth/results.txt``, ``cells.txt``
     - cell counts and areas

Size
----

The counts and areas are those of ``results.txt`` and ``cells.txt`` of the synthesis run whose netlists are checked in `Results`_. Areas are cell and macro areas in um², before placement.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 26 26

   * - level
     - cells
     - registers
     - macros
     - area (um²)
   * - ``meb_part``
     - 13,412
     - 5,785
     - 4 × ``sky130_sram_2kbyte_1rw1r_32x512_8``, 1,138,154
     - 1,315,461
   * - ``meb_top`` without partitions
     - 4,954
     - 1,628
     - 2 × ``sky130_sram_1kbyte_1rw1r_32x256_8``, 381,425
     - 440,568

The cell count of the top includes the four partition instances, which count no area there. The whole chip therefore holds 440,568 + 4 × 1,315,461 = 5.70 mm² of cells and macros, of which 4.93 mm² are the 18 macros and 0.77 mm² standard cells (177,307 um² in each partition and 59,143 um² in the top). The partition holds 551 clock gates and the top 3. These figures are those of the RTL of commit ``03f3043``.

Testbench on the netlists
-------------------------

``make ref-gatesim`` builds the netlists if they are out of date and runs ``scripts/ref_gatesim.sh``. The script builds the self-checking testbench ``meb_tb`` in Verilator around the top netlist, with the four partitions as the partition netlist, and runs every entry of the run list in ``tb/run.sh`` with the same plusargs and the same period of ``clk_core``. It prints one line per run with its wall time and ``PASS`` or the first error, then an overall verdict. A run passes only if its last line is ``BENCH PASS`` and no ``%Error`` or ``%Fatal`` appears, and a run is stopped after an hour and fails. The script exits 1 when a run fails and 2 when it cannot run: a missing tool, netlist, model or run name, a cell without a model, or a build that fails. Named runs can be given as arguments, as with ``tb/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - setting
     - effect
   * - ``REF_DESIGN=rtl``
     - builds the RTL with the sky130 wrappers and the same models in place of the netlists, to tell a synthesis fault from a model or testbench fault
   * - ``REF_PART_NETLIST``, ``REF_TOP_NETLIST``
     - other netlists, such as a copy with a fault
   * - ``REF_CELL_MODELS=kit``
     - the kit's Verilog cell models instead of the Liberty ones (see below)
   * - ``REF_GATESIM_BUILD``
     - build folder, ``build/ref/gatesim/netlist`` or ``build/ref/gatesim/rtl`` by default
   * - ``REF_GATESIM_TIMEOUT``
     - limit of one run in seconds, 3600 by default
   * - ``TB_ARGS``
     - further plusargs for every run

The bench is rebuilt when the hash of a source or an option changes. Every model is taken from the kit at run time, and copies are made under the build folder only.

Models
~~~~~~

The cell models are made from the kit's typical Liberty by Yosys (``read_liberty``). Its flip-flops become ``always`` blocks with nonblocking assignments, as in RTL. ``read_liberty`` leaves out ``sdlclkp_1``, so the script writes a model of it: a latch that is open while ``CLK`` is low and holds ``GATE | SCE``, and ``GCLK = CLK & latch``.

The kit's own Verilog models (``-DFUNCTIONAL -DUNIT_DELAY=``, with ``primitives.v``) build in Verilator 5.046 but cannot be used. Their flip-flops are user-defined primitives, which Verilator updates at once and in evaluation order, so a value can pass through two flip-flops at one clock edge. With them every run fails at 395.6 ns with "ul_valid rose before the reset release had passed the clk_up synchronizer", because both stages of the ``clk_up`` reset synchronizer rise at the first edge after the release. Two ``dfrtp_1`` in a chain show the same alone: after the first edge Icarus Verilog 13 gives the second flop 0 and Verilator gives 1, and ``-DUNIT_DELAY=#1`` changes nothing in Verilator.

The SRAM models are the kit's behavioural models from ``sky130_sram_macros/verilog``, copied with ``VERBOSE = 0`` so that they do not print every access. They register their inputs on the rising edge, write and read on the falling edge and give read data 3 ns after it, and set the outputs unknown 1 ns after every rising edge. The partition captures the bank output and the top captures the FIFO output at the next rising edge, inside that window. Their warning for a write and a read of one address in one cycle did not appear in any run.

Results
-------

The netlists were synthesized from the RTL of commit 5321878, and the testbench was the one of that day, with ``protocol_a`` and ``protocol_b`` in its run list. The wall times are for Verilator 5.046 with 4 threads, on a machine shared with other jobs. The netlists of the RTL of commit ``03f3043`` passed all ten runs again with 3 threads (57 s of runs in all). The uplink columns below were not compared for them. A build took 150 s to 310 s for the netlists and 170 s to 200 s for the RTL, depending on the load.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 16 14 20

   * - run
     - netlist
     - wall time
     - RTL, sky130 models
     - wall time
     - uplink as on IHP RTL
   * - ``workload``
     - PASS
     - 3.6 s
     - PASS
     - 0.8 s
     - identical
   * - ``idle``
     - PASS
     - 0.2 s
     - PASS
     - 0.1 s
     - identical
   * - ``random,seed=1``
     - FAIL
     - 1.7 s
     - FAIL
     - 0.4 s
     - from 73,476.9 ns on
   * - ``random,seed=2``
     - PASS
     - 2.3 s
     - PASS
     - 0.7 s
     - from 30,076.9 ns on
   * - ``resets``
     - PASS
     - 3.4 s
     - PASS
     - 0.8 s
     - identical
   * - ``review_a``
     - PASS
     - 7.2 s
     - PASS
     - 1.6 s
     - identical
   * - ``review_b``
     - PASS
     - 8.7 s
     - PASS
     - 2.5 s
     - identical
   * - ``review_c``
     - PASS
     - 1.3 s
     - PASS
     - 0.2 s
     - from 8,376.9 ns on
   * - ``protocol_a``
     - PASS
     - 23.4 s
     - PASS
     - 3.9 s
     - identical
   * - ``protocol_b``
     - PASS
     - 30.8 s
     - PASS
     - 6.6 s
     - identical
   * - total
     - 9 of 10
     - 82.6 s
     - 9 of 10
     - 17.7 s
     -

The netlist and the RTL with the sky130 models give the same uplink transcript in every run (``+verbose``, every word and command with its time), so the netlists behave as the RTL on these runs. The ``workload`` figures are those of the RTL: ``uplink_gbps`` 3.2000, ``sample_gbps`` 2.5388 and 16,519 cycles.

The last column compares the netlist's transcript with that of the IHP RTL. Seven runs match word for word and in every printed time. In the other three the testbench's own stimulus parts from the IHP run first at the time given, with the uplink identical until then. Each of these times is an edge of ``clk_core`` and of ``clk_up`` at once (they coincide every 2,712.5 ns), and the first difference is in ``adc_data``. The testbench draws every random value from one generator in several processes, and at a shared edge the simulator's order of those processes decides which process gets which value. That order differs between builds, so the two builds see different stimuli from there on.

The failing run
~~~~~~~~~~~~~~~

``random,seed=1`` fails on the netlist and on the RTL with the sky130 models alike, and the cause is in the testbench::

   94895.6 ns: segment of partition 0 of event 213 arrived, but no accepted L1 with that number can deliver it

The L1 for event 213 is sent at 87,615.6 ns without being sure of a slot, and its L2 accept is sent late, at 94,165.6 ns. The slot is still closed and waiting, since the L2 timeout of 256 units is about 9.1 ms, so the L2 accept is valid and the event is read out. Its first segment header reaches the uplink at 94,483.1 ns, 317.5 ns after the L2. The random test's ``drain`` ended in between, at 94,415.6 ns, and ``resolve_records`` then marked the event as never arrived. ``drain`` waits for the uplink to be quiet for 2 us, for the last L1 to be old and for every sure event, but not for an event released by an L2 accept that was sent just before, so the arrival finds no open record. The run stays in the list as a failure of the testbench, and the IHP RTL passes it only because its stimulus parts from this one at 73,476.9 ns.

The testbench's drain has since been made to wait after the last L2 accept too, and ``ul_ready`` now draws from a generator of its own. A later ``make ref-gatesim`` on reference netlists synthesized again from the committed RTL (13,443 cells for ``meb_part`` and 4,954 for ``meb_top``) passed all ten runs, in 58 s after a 200 s build. The table above is from the earlier run and is kept as it was measured.

A netlist fault
~~~~~~~~~~~~~~~

To see the check fail on a wrong netlist, one gate of a copy of the top netlist under ``build/`` was changed: the ``nand3_1`` (``_05206_``) that drives the D pin of ``u_framer.ul_data[5]`` became a ``nor3_1``. The copy is not kept.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - result on the faulty netlist
   * - ``idle``
     - PASS, as it carries no event
   * - ``workload``
     - FAIL: data word 3 of channel 6 bin 80 is f005105918, expected f2de2ee121
   * - ``review_b``
     - FAIL: data word 0 of channel 4 bin 11 is 2388d23883, expected 2388d238a3
   * - the other seven
     - FAIL on a cluster trailer or data word of partition 0

The script printed ``FAIL, 9 of 10 runs failed`` and exited 1. With a partition netlist that does not exist it printed ``FAIL, cannot run`` and exited 2.

What is not checked
-------------------

- Timing. The cell models have no delays and the runs use no SDF, so the check covers function only. Synthesis also estimates the slack of the reference, and that estimate is not checked.
- The testbench failure in ``random,seed=1`` remains, as described above.
- Start states other than all zeros are not part of the check. Three probe runs from random start states (``+verilator+rand+reset+2``, seeds 1 to 3) gave the same result as above, 9 of 10 with ``random,seed=1`` failing. One earlier probe, on an older testbench and RTL, failed ``protocol_a`` with "L2_IGNORED reads 4, expected BUSY_REJECTS (780) plus 4 other ignored L2s" from seed 1. It was not reproduced and not explained.
- The four-state simulator was not run on the reference netlists, so unknown values are not propagated. Verilator turns them into fixed values.
- No equivalence proof and no layout are made for the reference.
- Scan is not exercised, as in every run of the testbench.
