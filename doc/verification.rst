Verification
============

Cunner-MEB is verified by one self-checking testbench, ``meb_tb`` in ``tb/meb_tb.sv`` with its package ``tb/meb_tb_pkg.sv``. It instantiates ``meb_top`` as ``dut`` with all four partitions and the SRAM models of the kit, drives and observes the top ports only, and predicts every uplink word from the Interface chapter. The same bench serves the partition and the top. ``tb/files.f`` lists its sources, and ``tb/run.sh`` builds it in Verilator and runs every test. The bench also runs unchanged in the project's four-state simulator (see ``tools/``).

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - function
   * - clocks
     - ``clk_core`` at the period given by ``+period_ns`` (8.680 ns by default), ``clk_up`` at 12.5 ns and ``clk_dn`` at 25 ns, with start offsets that let their edges drift against each other
   * - power-up
     - Two pulses of all three resets, 100 ns from 1 ns and 200 ns from 161 ns. Every synchronized reset falls on the second pulse whatever the start state, which a register behind a closed clock gate needs in simulation to see its asynchronous reset.
   * - ADC driver
     - One frame grid per partition, ``adc_valid`` one cycle in 12, with noise below threshold, full occupancy, random pulses or samples alternating about the threshold, and directed pulses on top. Early, missing and late frames can be injected. ``adc_data`` carries random values outside frames.
   * - downlink driver
     - Commands from a queue, idle bytes otherwise. Random non-idle bytes while ``rst_dn_n`` is asserted, then ten idle bytes after its release (eight, and two for the synchronizer) before the next command.
   * - ``ul_ready``
     - held high, held low, or random in bursts of up to 25 cycles
   * - uplink receiver
     - Parses the stream by header type and count, skips link idle words at header positions only, and never restarts except where the Interface says so.
   * - scoreboard
     - Records every accepted frame per partition, keeps a shadow of the configuration, a record of every L1 and L2, and the expected readbacks, and compares each segment and readback word by word.

Inputs change on the falling edge of their clock and outputs are sampled on the rising edge, so no check depends on the order of events within a time step. Every check failure calls ``$error``. ``+verbose`` prints every uplink word and the time of every command. The last line of a run is ``BENCH PASS``, or ``BENCH FAIL`` where the simulator continues after an error. A watchdog ends each run after 60 us (idle), 400 us (workload), 900 us (random) or 2 ms.

Scoreboard rules
----------------

The rules below are the Interface's, and a run fails on any word that breaks one.

- A partition accepts a frame when it is out of reset and at least 12 cycles have passed since its last accepted frame. An earlier ``adc_valid`` is counted as early, and an accepted frame more than 12 cycles after the last one as late.
- The samples of window frame i are those of accepted frame i - 12 relative to the opening frame, pedestal-subtracted and clamped with the configuration in force when the L1 was sent.
- Clusters follow the threshold, the 16-sample cap with the continuation flag, and the window end. A segment is compared as a set of whole clusters, since the order of clusters within a slot is free. Each cluster trailer and each data word is compared exactly, reserved fields included.
- A truncated event must lack at least one cluster, and one of the missing clusters must not fit in the words left. An event that is not flagged must hold every cluster.
- An injected single error changes no word and counts as corrected. A double error in the first cluster trailer ends the walk with filler words of reason 2 in place of exactly that cluster, a double error in the first data word reaches the uplink with both bits flipped, and a double error in the event trailer gives a one-word segment with the unreadable flag.
- An event arrives only for an L1 whose L2 accept has been sent, in four segments for partitions 0 to 3, at most once, and never after an L2 reject, a timeout or a core reset since its L1. An event that the bench knows to be accepted must arrive.
- Readbacks arrive in the order of the reads. A register that the bench knows is compared exactly, ``FRAME_COUNT`` against the frames accepted between the read and its readback, and counters after the traffic has drained.
- ``ul_valid`` and ``ul_data`` hold until the word moves. ``ul_valid`` is low in reset and in the first two ``clk_up`` cycles after it, and never unknown. After ``rst_up_n`` the first 264 words are link idle words, all zeros. A frame cut by ``rst_core_n`` ends in filler words of reason 3, one cut by ``rst_up_n`` in link idle words.
- ``BUSY_REJECTS`` equals the L1s that opened no window, ``L2_IGNORED`` equals ``BUSY_REJECTS`` plus the L2s sent for no open slot or for a slot already accepted, and ``EVENTS_SENT`` the events that arrived. ``TIMEOUTS``, ``CFG_DROPS``, ``DL_ERRORS``, ``ECC_COUNTS`` and ``EVENT_COUNTS`` are compared with the bench's own counts.

Where the Interface leaves a choice, the bench takes the reading below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - reading
   * - trigger time
     - The frame counter has counted the opening frame, so the first frame after a reset or a time reset has trigger time 1 (``FIRST_TRIGGER_TIME``).
   * - first frame after a reset
     - A frame less than 4.5 core cycles after the release of ``rst_core_n`` may or may not be accepted. After a time reset, any frame in the next 500 ns may be the first one counted. The first event after each narrows the choice, and every later event must agree with it.
   * - opening frame
     - The window opens within 500 ns of the L1's last byte. This bound is the bench's own, since the Interface gives none.
   * - first command after ``rst_core_n``
     - A command in the first ``clk_dn`` cycle after the release may be carried out or lost, but not twice.
   * - downlink after ``rst_dn_n``
     - The bench sends ten idle bytes before a command. A command after only seven idle bytes must be ignored.
   * - reads at a full merge FIFO
     - Two readbacks wait and four packets queue, so six of eight reads are answered and two are dropped.
   * - configuration changes
     - Pedestals, thresholds, windows and aimed error injections change only with no window open. The bench then reads a register back and waits 14 frames before the next L1. Writes that change no word (read-only and empty addresses, an injection aimed at no word) also come during traffic.

Runs
----

Each run is one entry of the bench's plusargs. The wall times are for the RTL in Verilator 5.046 on this machine, with a build of about 70 s before them.

.. list-table::
   :header-rows: 1
   :widths: 14 52 22 12

   * - run
     - what it does and checks
     - covers
     - wall time
   * - ``+test=workload``
     - All 32 channels at full occupancy with 96-frame windows, an L1 with its L2 accept every microsecond, ``ul_ready`` high. Every event is compared word by word. Prints ``FIGURE uplink_gbps`` (40 bits per frame word over the time from the first to the last uplink word), which must reach 3.07, ``FIGURE sample_gbps`` (10 bits per sample delivered over the same time) and ``FIGURE cycles``.
     - R1, R10, throughput target
     - 0.4 s
   * - ``+test=idle``
     - ADC noise below threshold and no command for 5 us, between ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``. No uplink frame may appear, and the frame counters and frame statistics are read back.
     - R8 (idle activity)
     - 0.05 s
   * - ``+test=random +seed=1``, ``+seed=2``
     - Three phases of 30 us. Random windows, pedestals and thresholds, random pulses, ``ul_ready`` stalls, L1s with L2 accept or reject at once, mid-window or after the window, L2s for unknown numbers, register reads and writes of every kind, and two time resets back to back. Counters are checked after each phase.
     - R2, R3, R5, Interface in general
     - 0.4 s each
   * - ``+test=resets``
     - Each reset alone in mid-frame and all three together, at their minimum lengths (100 ns, 50 ns, 100 ns), released with every clock low. In the first cycle after the release an ADC frame, a configuration read and ``ul_ready`` arrive. A read is then swept against ``rst_dn_n`` (24 points of 4.3 ns) and ``rst_core_n`` (24 points of 6.7 ns) across its crossing, and a readback against ``rst_up_n`` (24 points of 6.1 ns) across the merge FIFO. Every reset is followed by a check of alignment, of the registers' reset values and of a new event.
     - R4, Interface Resets
     - 0.5 s
   * - ``+test=review_a``
     - L2 accept while the window is open, a busy-rejected L1 and its L2, a duplicate L2, unknown L2s, event numbers across the wrap, two closed slots with one number, the L2 timeout at two units and at zero, an L2 reject in mid-window followed at once by an L1, a freed slot reused while L1s stream in, and eight reads at a full merge FIFO followed by an L1 that must open its window at once.
     - R2, R3, R5
     - 0.9 s
   * - ``+test=review_b``
     - Clusters on adjacent channels at once, runs of 16, 17, 32 and 33 samples, 17 samples on all eight channels of a partition, a clamped pedestal, a zero threshold, reserved input bits, a window write of 127 that stores 96 with a full-occupancy event of 241 words per partition, a window of 1, a truncated event, single and double errors in each word kind, and early, missing and late frames inside a window.
     - R1, R6, R9, lane depth
     - 0.4 s
   * - ``+test=review_c``
     - ``rst_up_n`` inside a frame with ``ul_ready`` stalls, ``rst_core_n`` inside a frame, ``rst_dn_n`` between the bytes of a write, unknown command bytes and every reset together inside a frame.
     - R4
     - 0.2 s

Results
-------

On the RTL as it stands every run passes in Verilator, 3.1 s together, and in the four-state simulator, 3.8 s together. The sign-off's bench check passes for both configurations, the top with 13 of 13 items and the partition, tested as ``dut.u_part0`` to ``dut.u_part3``, with 11 of 11. Every run also passes from all ones and from three random start states (``+verilator+rand+reset``). From two of those random states some RTL assertions fire at the first ``clk_core`` edge, before the reset reaches them, so those runs pass only with the RTL's assertions switched off.

.. list-table:: Figures of ``+test=workload``
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - value
     - note
   * - ``uplink_gbps``
     - 3.1997
     - 9,680 words from 17,383 ns to 138,396 ns, against 3.07 required
   * - ``sample_gbps``
     - 2.5386
     - 30,720 samples in 10 events, no bound
   * - ``cycles``
     - 16,519
     - ``clk_core`` cycles of the run

``+test=idle`` prints its window from 7,187 ns to 12,187 ns. In ``+test=resets`` the read in the first ``clk_dn`` cycle after ``rst_core_n`` was answered, and the frame in the first ``clk_core`` cycle after it was not accepted.

Faults the bench catches
------------------------

Each fault below was put into a copy of one RTL file under ``build/``, and the bench was run on it. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - fault
     - failing runs
     - first failing check
   * - 200 link idle words after ``rst_up_n`` instead of 264
     - all
     - a header where link idle word 201 of 264 was due
   * - seven idle bytes open the downlink receiver
     - ``review_c``
     - the readback of a read sent after seven idle bytes
   * - a window write above 96 stores 95
     - ``review_b``
     - ``WINDOW`` reads 0x5F, expected 0x60
   * - an L2 that matches two slots acts on the higher one
     - ``review_a``
     - the trigger time of event 50 opens no frame near its L1
   * - ``L2_IGNORED`` never counts
     - ``workload``, ``random``, ``review_a``
     - ``L2_IGNORED`` against ``BUSY_REJECTS``
   * - an L1 is accepted while a slot is closing
     - none
     - not caught, see below

What is not checked
-------------------

- An L1 that arrives while an aborted slot is still closing must be rejected, but the closing time is not specified. The earliest L1 after an L2 reject arrives about six core cycles later, and the RTL has then left closing, so the bench accepts either outcome there.
- Filler words of reason 1 need a cluster length that the code corrects wrongly or a short walk. Error injection flips at most two bits, which the code always detects, so reason 1 cannot be reached from the ports.
- The reader's turnaround and the ``rd_*`` handshake are not visible at the top ports. The uplink's one word per cycle is seen only as the throughput figure.
- The 16-cycle limit for a configuration packet is not timed, since configuration changes are made with no window open.
- Scan is not exercised, since ``scan_en``, ``test_mode`` and ``scan_in`` are held low.
