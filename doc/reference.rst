sky130 reference
================

The RTL of Cunner-MEB is also synthesized on sky130 as a reference for the IHP build. Both levels are built, the partition and the top, with the wrappers in ``rtl/sky130`` in place of the IHP ones. The reference is synthesized only and has no layout. The timing figures in this chapter are estimates, because the kit's SRAM macros have typical views only. Every figure comes from the netlists of the RTL of commit ``2ef685f``, the RTL of the release layouts, unless a section names an earlier run.

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - wrapper
     - sky130 macro or cell
     - use
   * - ``meb_sram_512x32``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - event bank, bits 31 to 0; port 0 writes with every byte enabled, port 1 reads
   * - ``meb_sram_512x16``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - event bank, bits 47 to 32; the upper 16 bits are written as zero and never read
   * - ``meb_sram_256x32``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - merge FIFO; port 0 writes in ``clk_core``, port 1 reads in ``clk_up``
   * - ``meb_clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - clock gate; ``en`` drives ``GATE`` and ``test_en`` drives ``SCE``

Each partition holds four 2-kbyte macros, two per bank, and the top holds the two 1-kbyte macros of the merge FIFO. The macros' chip selects are active low and take the inverted enables, and port 0's write enable is tied low, so port 0 only writes. The 512x16 wrapper uses a whole 32-bit macro for 16 bits, so half of each such macro is unused.

Build
-----

``make synth-ref`` synthesizes ``meb_part`` and then ``meb_top`` with the same synthesis script and constraints as the IHP build (see ``tools/``). It reads the kit's slow cell library (``ss_100C_1v60``) and the typical views of the two macros (``TT_1p8V_25C``). The top is built with the partition as a black box, so the top netlist holds four instances of ``meb_part`` and the partition netlist fills them. The constraints' driving cell is an IHP cell, which the sky130 libraries lack, so the reference's inputs are timed with ideal transitions.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - output
     - contents
   * - ``build/ref/meb_part/synth/meb_part.v``
     - partition netlist
   * - ``build/ref/meb_top/synth/meb_top.v``
     - top netlist, partitions as instances
   * - ``build/ref/*/synth/results.txt``, ``cells.txt``, ``paths.txt``
     - cell counts, areas and the slowest paths

Synthesis of both levels takes about 5 s of processor time. Two builds from the same inputs, on the RTL of commit ``03f3043``, gave netlists equal byte for byte.

Size
----

Areas are cell and macro areas in um², before placement.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 26 16

   * - level
     - cells
     - registers
     - clock gates
     - macros
     - area (um²)
   * - ``meb_part``
     - 13,412
     - 5,785
     - 551
     - 4 × ``sky130_sram_2kbyte_1rw1r_32x512_8``, 1,138,154
     - 1,315,461
   * - ``meb_top`` without partitions
     - 4,738
     - 1,627
     - 13
     - 2 × ``sky130_sram_1kbyte_1rw1r_32x256_8``, 381,425
     - 441,122

The cell count of the top includes the four partition instances, which count no area there. The whole design therefore holds 441,122 + 4 × 1,315,461 = 5.70 mm² of cells and macros, of which 4.93 mm² are the 18 macros and 0.77 mm² standard cells (177,307 um² in each partition and 59,697 um² in the top).

Timing estimate
---------------

Synthesis times each level against the same constraints as the IHP build, at 8.68 ns for ``clk_core``, on the slow cell library with the macros' typical views.

.. list-table::
   :header-rows: 1
   :widths: 18 28 28 26

   * - level
     - slack by the estimate of the layout
     - worst and total slack before buffering
     - latest path of the layout estimate
   * - ``meb_part``
     - -0.21 ns (2.4% of the period)
     - -6.033 ns, -1945.7 ns
     - ``u_config.cfg_ack`` to the ``cfg_ack`` output
   * - ``meb_top``
     - +0.03 ns
     - -6.640 ns, -482.1 ns
     - ``u_cfg.l2_timeout[1]`` to ``u_slot_mgr.state[2][2]``

The estimate of the layout adds wires, a clock tree and port buffers to the netlist. The other column takes ideal clocks and wire loads by fan-out alone, and leaves unbuffered the nets that drive many register pins (45 in the partition, such as those that drive 56 data pins each of a staging lane's registers, and 11 in the top), which layout would buffer. Neither figure is checked, since the reference has no layout.

Testbench on the netlists
-------------------------

``make ref-gatesim`` builds the netlists if they are out of date and runs ``scripts/ref_gatesim.sh``. The script runs the self-checking testbench ``meb_tb`` around the top netlist in the four-state simulator (``tools/README.rst``), which compiles the bench at the start of each run, with the four partitions as the partition netlist, and runs every entry of the run list in ``tb/run.sh`` with the same plusargs and the same period of ``clk_core``. It prints one line per run with its wall time and ``PASS`` or the first error, then an overall verdict. A run passes only if its last line is ``BENCH PASS`` and no ``%Error`` or ``%Fatal`` appears, and a run is stopped after an hour and fails. The script exits 1 when a run fails and 2 when it cannot run: a missing tool, netlist, model or run name, a cell without a model, or a build that fails. Named runs can be given as arguments, as with ``tb/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - setting
     - effect
   * - ``REF_DESIGN=rtl``
     - builds the RTL with the sky130 wrappers and the same models in place of the netlists, to tell a synthesis fault from a model or testbench fault
   * - ``REF_PART_NETLIST``, ``REF_TOP_NETLIST``
     - other netlists, such as a copy with a fault
   * - ``REF_CELL_MODELS=liberty``
     - the cell models made from the Liberty instead of the kit's own (see below)
   * - ``REF_GATESIM_BUILD``
     - build folder, ``build/ref/gatesim/netlist`` or ``build/ref/gatesim/rtl`` by default
   * - ``REF_GATESIM_TIMEOUT``
     - limit of one run in seconds, 3600 by default
   * - ``TB_ARGS``
     - further plusargs for every run

``THREADS`` runs go side by side, one thread each. Every model is taken from the kit at run time, and copies are made under the build folder only.

Models
~~~~~~

Since release 1.2 the cells are the kit's own Verilog models (``primitives.v`` and ``sky130_fd_sc_hd.v`` with ``FUNCTIONAL`` defined), run in four states. Their flip-flops are user-defined primitives, which Verilator updated at once and in evaluation order, so a value could pass through two flip-flops at one clock edge, and Verilator ran cell models made from the kit's typical Liberty by Yosys instead (``REF_CELL_MODELS=liberty``, with a written model of ``sdlclkp_1``, which ``read_liberty`` leaves out).

The SRAM models are the kit's behavioural models from ``sky130_sram_macros/verilog``, copied with ``VERBOSE = 0`` so that they do not print every access. They register their inputs on the rising edge, write and read on the falling edge and give read data 3 ns after it, and set the outputs unknown 1 ns after every rising edge. The partition captures the bank output and the top captures the FIFO output at the next rising edge, inside that window.

Results
~~~~~~~

The netlists above and the RTL with the sky130 wrappers both ran the eleven runs of the bench of commit ``6f4747a``, with Verilator 5.046 and three threads, and the Liberty-made cell models. In release 1.2 the netlists ran again in the four-state simulator with the kit's models: all eleven runs pass, in 32 s for the eleven side by side against 554 s to build and 61 s to run in Verilator, and their transcripts, with each simulator's own lines left out, equal Verilator's (``tools/README.rst``, section Simulation). The netlists ran in ``make ref-gatesim``, the RTL in ``scripts/ref_gatesim.sh`` with ``REF_DESIGN=rtl``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 20 14 12

   * - run
     - netlist
     - wall time
     - RTL, sky130 models
     - wall time
     - transcripts
   * - ``workload``
     - PASS
     - 2.8 s
     - PASS
     - 0.5 s
     - equal
   * - ``idle``
     - PASS
     - 0.2 s
     - PASS
     - 0.0 s
     - equal
   * - ``random,seed=1``
     - PASS
     - 1.9 s
     - PASS
     - 0.5 s
     - equal
   * - ``random,seed=2``
     - PASS
     - 2.0 s
     - PASS
     - 0.5 s
     - equal
   * - ``resets``
     - PASS
     - 3.1 s
     - PASS
     - 0.4 s
     - equal
   * - ``review_a``
     - PASS
     - 4.7 s
     - PASS
     - 0.8 s
     - equal
   * - ``review_b``
     - PASS
     - 7.2 s
     - PASS
     - 1.3 s
     - equal
   * - ``review_c``
     - PASS
     - 0.9 s
     - PASS
     - 0.1 s
     - equal
   * - ``protocol_a``
     - PASS
     - 14.9 s
     - PASS
     - 3.0 s
     - equal
   * - ``protocol_b``
     - PASS
     - 20.3 s
     - PASS
     - 3.8 s
     - equal
   * - ``gating``
     - PASS
     - 3.5 s
     - PASS
     - 0.7 s
     - equal
   * - total
     - 11 of 11
     - 61.5 s
     - 11 of 11
     - 11.6 s
     -

The build took 554.5 s for the netlists and 430.2 s for the RTL, on a machine that was running a sign-off at the same time. The transcripts were compared in a second pass with ``+verbose``, which prints every uplink word and downlink command with its time, and the netlist's transcript equals the RTL's in all eleven runs, so the netlists behave as the RTL on these runs. The ``workload`` run gives ``uplink_gbps`` 3.1997, ``sample_gbps`` 2.5386 and 16,506 cycles on both. The netlists also passed all eleven runs from three random start states (``+verilator+rand+reset+2`` with seeds 1 to 3).

An earlier run, on netlists of commit ``5321878``, failed ``random,seed=1`` on the netlists and on the RTL alike, because the bench's drain did not wait for an event released by a late L2 accept. The drain now waits after the last L2 accept, and that run passes.

A netlist fault
~~~~~~~~~~~~~~~

To see the check fail on a wrong netlist, one gate of a copy of the top netlist of commit ``03f3043`` was changed: the ``nand3_1`` (``_05206_``) that drives the D pin of ``u_framer.ul_data[5]`` became a ``nor3_1``. The copy is not kept.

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
   * - ``random,seed=2``
     - FAIL: segment header 11cc000000 gives 0 words, and frame alignment cannot be kept
   * - the other six
     - FAIL on a cluster trailer of partition 0 that matches no cluster of the window

That bench had ten runs. The script printed ``FAIL, 9 of 10 runs failed`` and exited 1. With a partition netlist that does not exist it printed ``FAIL, cannot run`` and exited 2.

What is not checked
-------------------

- Timing. The cell models have no delays and the runs use no SDF, so the check covers function only. The slack figures above are synthesis' estimates and are not checked against a layout.
- Unknown values are simulated since release 1.2, but the bench's checks look only at the ports' values and no run looks for unknowns inside. With ``REF_DESIGN=rtl`` the four-state simulator also runs the RTL's assertions, and ``a_frame_gate_read`` fails in every run, because the sky130 SRAM model sets its read data unknown ``T_HOLD`` after every rising edge and the assertion compares the FIFO's captured word with the macro's output. A copy of the model without that assignment passed ``idle``. The netlist runs have no assertions.
- The transcripts of the sky130 netlists were not compared with those of the IHP RTL in this run. An earlier comparison found seven runs equal and three whose stimulus parted from the IHP run's at an edge shared by ``clk_core`` and ``clk_up``, where the simulator's order of the bench's processes decides which process draws which random value.
- No equivalence proof and no layout are made for the reference.
- Scan is not exercised, as in every run of the testbench.
