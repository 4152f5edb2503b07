Release 1.2, scan capture closed at every clock gate
====================================================

Release 1.1 made every clock gate's enable observable at a capture edge, but its capture test saw 852 of the 4,189 gates never at 1, pulsed all three clocks at one edge, and set and read the macros' arrays, which a tester cannot. Release 1.2 writes down the rules that a tester keeps, runs the capture test under them in four states, and proves every gate at both values. The layouts and hand-off views are release 1.1's: no finding needed a layout change, so there is no second ECO.

The rules
---------

The Specification (section Clock gates in scan, part Scan test rules) gives the rules with their reasons, the Interface (section Scan) the rules at the pins, and the integration notes (section Test program) the program for the chip's test engineer. A capture edge pulses one clock and the others stay low (G12). Capture edges come at least 40 ns after the last rising edge of any clock. ``scan_en``, the reset pins and ``test_mode`` change only with every clock low (G13, G18). The macros are in no chain and their BIST inputs stay inactive, and a pattern generator must take a macro word or read data as unknown after an access with an unknown enable, address or data and after a conflict of the two ports (G15, G16). The bank port gates are reached by sequences of two and three ``clk_core`` edges, and the merge FIFO's ports by a ``clk_core`` edge and two ``clk_up`` edges (G10).

A review of the rules from the requirements and the changed documents alone gave rows G15 to G21 of the design review. G15 to G19 and G21 changed the rules, and G20 (the tester's drive and strobe times, which follow from the chip's pads) stays open.

The capture test
----------------

``scripts/capture_test.py`` runs the top's final netlist with the partition's below it in four states, with the kit's models of the cells and macros and the project's model of the clock gate. Sequences shift serially with the three clocks in phase, so the macros hold what the shifts wrote, and each list of patterns is one program from power-up. Single-edge patterns and flipped runs load the flops as the serial shift leaves them, through 64-flop segments of the chains, and then take every macro word as unknown. Every edge is of one clock, 40 ns after the edge before. The testbench makes the macro model pessimistic at every edge of every port: a possible write with an unknown enable or data makes its word unknown, one with an unknown address every word, a read with an unknown enable or address its data, and a read of the address that the other port writes at the same edge both. A captured unknown observes nothing.

Random patterns take turns at one ``clk_core`` edge (10 of 16), one ``clk_up`` edge (2), one ``clk_dn`` edge (1), two and three ``clk_core`` edges and a ``clk_core`` edge followed by two ``clk_up`` edges. Single-edge patterns flip the gates of one nesting depth together, and sequences flip one of the 18 macro port gates at a time. A sequence is left out once every macro port gate has been seen or proved. The targeted patterns of ``tests/cases/capture`` run after the random ones of the first round:

- ``bank0_write``, ``bank1_write``: a write at edge 1 with the writer gate open, so that the write enable falls behind it, port B off, and the busy reader issuing its trailer read of the same address for edge 2; edge 3 loads ``rd_data``. Written from the RTL of the writer, the reader and the event store. An earlier form that kept the read address in a closed reader gate met the write at edge 1, and G15 showed that such a conflict leaves the word unknown.
- ``bank0_read``, ``bank1_read``: a busy reader and the bank's read enable set, with the writer off.
- 75 files from the redundancy proof's counterexamples, by ``scripts/witness_pattern.py``: ``clockgate$_44`` and ``clockgate$_45`` at 1 (the upper bits of the frame counter), ``u_cg_slot`` and ``u_cg_up`` at 1, and 68 partition gates at 0 in all four instances, which one arrangement of the random patterns into lists had left unseen after its first rounds. Most are the inserted gates of the configuration fields, whose enables decode one register address.

The list arrangement is fixed at 12 lists a round, whatever ``THREADS`` is, so that the result repeats exactly.

The redundancy proof
--------------------

``tests/proofs/gate_redundancy.py --all`` proves or refutes, for each gate and each value, that an enable stuck at that value changes no flop and no macro port below the gate at a capture edge, with every flop state, macro output and input free, ``scan_en`` low, ``test_mode`` high and the resets inactive. The gate's own test enable is left out, so the proof judges the enable's function. It writes its result with the digests of the netlists, and the capture test accepts a proved gate only from a result on the same netlists.

.. list-table:: Redundancy proof on release 1.1's netlists, clean run (65 s on 8 threads)
   :header-rows: 1
   :widths: 16 10 24 24 14

   * - level
     - value
     - proved
     - refuted
     - undecided
   * - ``meb_part``
     - 0
     - 0
     - 1,044 (4,176 instances)
     - 0
   * - ``meb_part``
     - 1
     - 210 (840 instances)
     - 834 (3,336 instances)
     - 0
   * - ``meb_top``
     - 0
     - 0
     - 13
     - 0
   * - ``meb_top``
     - 1
     - 9
     - 4
     - 0

On release 1.0 the same proof refutes 2,101 of the 2,114 pairs, since ``test_mode`` holds every other gate on a clock path open and so opens more ways to a sink.

Figures before and after
------------------------

The table gives the gates of each class at each level and value, with each partition gate counted once for each of the four instances (4,176 partition gates and 13 of the top).

.. list-table:: Capture test on release 1.1's netlists
   :header-rows: 1
   :widths: 34 12 8 12 12 12

   * - run
     - level
     - value
     - seen
     - proved
     - neither
   * - release 1.1's test as it stood: every clock at one edge, the macro arrays set and read, two states (``runs/018``); it had no proved class
     - ``meb_part``
     - 0 / 1
     - 4,176 / 3,334
     - 
     - 0 / 842
   * - 
     - ``meb_top``
     - 0 / 1
     - 13 / 3
     - 
     - 0 / 10
   * - the rules alone: 2,048 random single-edge patterns, no sequence, no targeted pattern (project build, ``--single-edge``, 3,462 s on 3 threads)
     - ``meb_part``
     - 0 / 1
     - 4,158 / 3,333
     - 0 / 840
     - 18 / 3
   * - 
     - ``meb_top``
     - 0 / 1
     - 13 / 3
     - 0 / 9
     - 0 / 1
   * - release 1.2: with sequences and targeted patterns, 512 random and 224 targeted (clean run, 761 s on 8 threads)
     - ``meb_part``
     - 0 / 1
     - 4,176 / 3,336
     - 0 / 840
     - 0 / 0
   * - 
     - ``meb_top``
     - 0 / 1
     - 13 / 4
     - 0 / 9
     - 0 / 0

With the rules alone, the 16 bank port gates are never seen at 0, because no single edge shows a macro port, and ``clockgate$_36`` and ``clockgate$_37`` of ``u_part2`` (configuration fields) are missed at 0. At 1 the upper frame counter gate ``clockgate$_45`` of three partitions and the frame gate ``u_cg_up`` are missed. The last line needs the sequences and targeted patterns: the first round of 256 random patterns and the 224 targeted ones left nothing in the third class, and the second round of random patterns added no gate, so the test stopped after 512. Every gate that a run saw was refuted by the proof at that value, so no gate is both seen and proved.

On release 1.0's netlists, with release 1.0's proof result and 48 random patterns, the test fails: ``FAIL capture meb_top: at 0 0 seen, 0 proved, 4189 neither; at 1 0 seen, 25 proved, 4164 neither`` (project build, 14 min on 3 threads). ``make eco1-capture-test-release`` requires that no gate shows a difference at either value in 512 patterns, and passed in the clean run.

The simulator
-------------

The gate-level runs moved from Verilator to the team's four-state simulator, through hooks in ``tools/hooks`` (``tools/README.rst``, section Simulation). The testbench stays in Verilator, where sign-off runs it.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - step
     - before (Verilator, two states)
     - after
   * - scan shift, top
     - PASS, build 123 s, run 8 s
     - PASS, four states with the kit's cells, 5.9 s, and a chain whose output is unknown after the flush now fails
   * - sky130 reference netlists
     - 11 of 11, build 554 s, runs 61 s, Liberty-made cells
     - 11 of 11, 32 s with four at a time, the kit's own models
   * - power activity
     - design 5.426 of 45.331 mW (12.0%), 28 min
     - design 5.436 of 45.341 mW (12.0%), 11 min, two-state build; ``u_part1`` to ``u_part3`` differ by up to 0.010 mW through the random start of flops that no reset reaches
   * - scan capture
     - release 1.1's test, 888 s to build and 786 s for 2,048 patterns on 6 threads
     - release 1.2, 512 random and 224 targeted patterns in 761 s on 8 threads, with 3 s to prepare and no build (clean run); the rules alone, 2,048 patterns in 3,462 s on 3 threads

The kit's clock gate model took 43 s for one serial load of the top against 9 s with the project's model of the same function, and forcing the next state of every flop slowed the whole simulation 15 to 20 times, so the test uses the project's clock gate model and forces only the first flop of each chain segment (375 flops). The power figures of the README and the integration notes stay those of release 1.0's runs, with release 1.2's beside them.

The clean run
-------------

``make -k signoff THREADS=8`` (``-j3``) ran in a clean clone of ``f44da7e`` from 15:23 to 16:29, 65 min, with ``build`` a folder of the clone. It rebuilt release 1.0, whose final DEFs equal those of ``part_f`` and ``top_j`` byte for byte, and the ECO of release 1.1, whose DEFs and netlists equal the signed-off ones. Every run and target script passed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - sign-off
     - SIGNOFF PASS at ``meb_part`` (29 checks), ``meb_part_eco1`` (30), ``meb_top`` (30) and ``meb_top_eco1`` (31)
   * - ``make eco1-gate-redundancy``
     - ``PASS redundancy: 2114 of 2114 (gate, value) pairs decided, 219 proved, 1895 refuted, 0 undecided``
   * - ``make eco1-capture-test``
     - ``PASS capture meb_top: at 0 4189 seen, 0 proved, 0 neither; at 1 3340 seen, 849 proved, 0 neither; of 4189 gates, 512 random and 224 targeted patterns``
   * - ``make eco1-capture-test-release``
     - ``PASS capture meb_top: 0 of 4189 gates show a difference at either value in 512 patterns, where none may``
   * - scan shift, four states, both releases
     - every chain passes, 5,785 and 24,767 flops
   * - sky130 reference netlists, four states
     - 11 of 11 runs, 101.8 s of run time summed
   * - idle power, two-state build, both releases
     - design 5.436 of 45.341 mW, 12.0%
   * - the other target scripts of both releases
     - pass, with the figures of ``runs/018``

``make handoff`` in the clone then delivered release 1.2: 30 files and ``MANIFEST.json`` with release 1.2 at commit ``f44da7e``, clean, the layouts ``build/meb_part_eco1`` and ``build/meb_top_eco1``, and their sign-off runs ``meb_part_eco1`` and ``meb_top_eco1`` (PASS on the 2 and 7 signed inputs of the hand-off), in about 4 min.

An earlier clean run of ``f5f4a91`` was stopped after 26 min, before its capture test, when a run of the same test in the project's build showed 80 gate instances still unseen at 0 after its first round; the targeted patterns from the proof's counterexamples were added in ``f44da7e``.

What failed or went unchecked
-----------------------------

- The simulation has no delays. It shows what the patterns observe and not whether the capture edges meet timing, which sign-off checks in both modes with ``scan_en`` and ``test_mode`` held.
- Single-edge patterns and flipped runs use a parallel load through chain segments and then take every macro word as unknown, which stands for whatever the tester's shift left. Only the sequences and targeted serial patterns simulate the shift itself.
- The bank port gates are seen at 0 only where the word or read data before the access was known and different. The targeted sequences find such loads by repetition with other random bits (16 and 12 loads), and a different arrangement of patterns could need more.
- The macro model's pessimism is applied from the testbench and was seen to work only through the results: no separate test forces a conflict or an unknown enable and checks the word.
- The rules for reset pins and ``test_mode`` are not exercised: no pattern changes a reset, and the select of the bypass multiplexers is not timed (G13).
- G20 stays open: the tester's drive and strobe times for the chains are not derived.
- The witness-based targeted patterns hold flop values only. Partition inputs, macro outputs and block outputs of a counterexample are kept as comments, and the simulation decides whether the loaded part is enough, which it was for all of them.
- The reviewer's reading of the macros' datasheet and model (G15, G16) was not checked against the silicon behaviour of a conflict, which the datasheet does not give.
