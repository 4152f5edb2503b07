Verification
============

Cunner-MEB is verified by one self-checking testbench, ``meb_tb`` in ``tb/meb_tb.sv`` with its package ``tb/meb_tb_pkg.sv``. It instantiates ``meb_top`` as ``dut`` with all four partitions and the SRAM models of the kit, drives and observes the top ports only, and predicts every uplink word from the Interface chapter. The same bench serves the partition and the top. ``tb/files.f`` lists its sources, and ``tb/run.sh`` builds it in Verilator with the RTL's assertions enabled and runs every test. An assertion that fails ends its run with ``%Error``, which fails the run (seen once with the bank's port assertion forced to fire on every write). The bench also runs unchanged in the project's four-state simulator (see ``tools/``).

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
     - One frame grid per partition, ``adc_valid`` one cycle in 12, with noise below threshold, full occupancy, random pulses or samples alternating about the threshold, and directed pulses on top. Random pulses can come at a higher rate in one partition, and a channel can be held at one value. Early, missing and late frames can be injected. In ``workload`` and ``idle`` ``adc_data`` holds between frames; the other runs drive random values outside frames, which the partition must ignore.
   * - downlink driver
     - Commands from a queue, idle bytes otherwise. Random non-idle bytes while ``rst_dn_n`` is asserted, then ten idle bytes after its release (eight, and two for the synchronizer) before the next command.
   * - ``ul_ready``
     - held high, held low, or random in bursts of up to 25 cycles
   * - uplink receiver
     - Parses the stream by header type and count, skips link idle words at header positions only, and never restarts except where the Interface says so.
   * - scoreboard
     - Records every accepted frame per partition, keeps a shadow of the configuration, a record of every L1 and L2, and the expected readbacks, and compares each segment and readback word by word.

Inputs change on the falling edge of their clock and outputs are sampled on the rising edge, so no check depends on the order of events within a time step, and ``ul_ready`` draws from a random generator of its own, because a falling edge of ``clk_up`` and one of ``clk_core`` can share a time step and the order of two draws from one generator there differs between the RTL and a netlist. A drain ends 2 us after both the last uplink word and the last L2 accept; an L2-accepted event whose L1 may have been rejected as busy, and that has not arrived by then, is counted as rejected. Every check failure calls ``$error``. ``+verbose`` prints every uplink word and the time of every command. The last line of a run is ``BENCH PASS``, or ``BENCH FAIL`` where the simulator continues after an error. A watchdog ends each run after 60 us (idle), 400 us (workload), 900 us (random), 3 ms (protocol) or 2 ms.

Scoreboard rules
----------------

The rules below are the Interface's, and a run fails on any word that breaks one.

- A partition accepts a frame when it is out of reset and at least 12 cycles have passed since its last accepted frame. An earlier ``adc_valid`` is counted as early, and an accepted frame more than 12 cycles after the last one as late.
- The samples of window frame i are those of accepted frame i - 12 relative to the opening frame, pedestal-subtracted and clamped with the configuration in force when the L1 was sent.
- Clusters follow the threshold, the 16-sample cap with the continuation flag, and the window end. A segment is compared as a set of whole clusters, since the order of clusters within a slot is free. Each cluster trailer and each data word is compared exactly, reserved fields included.
- A truncated event must lack at least one cluster, and one of the missing clusters must not fit in the words left. An event that is not flagged must hold every cluster.
- An injected single error changes no word and counts as corrected. A double error in the first cluster trailer ends the walk with filler words of reason 2 in place of exactly that cluster, a double error in the first data word reaches the uplink with both bits flipped, and a double error in the event trailer gives a one-word segment with the unreadable flag.
- An event arrives only for an L1 whose L2 accept has been sent, in four segments for partitions 0 to 3, at most once, and never after an L2 reject, a timeout or a core reset since its L1. Its window opens within 500 ns of the L1's last byte. An event that the bench knows to be accepted must arrive.
- Readbacks arrive in the order of the reads, and never inside a segment. A register that the bench knows is compared exactly, ``FRAME_COUNT`` against the frames accepted between the read and its readback, and counters after the traffic has drained.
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
   * - end of an 8-frame window
     - Every partition has written its event trailer 2.5 us after the L1 (500 ns to the opening frame, nine frames and 1 us to drain). This bound is the bench's own and is used only by the L2 timeout case.
   * - downlink after ``rst_dn_n``
     - The bench sends ten idle bytes before a command. A command after only seven idle bytes must be ignored.
   * - reads at a full merge FIFO
     - Two readbacks wait and four packets queue, so six of eight reads are answered and two are dropped.
   * - configuration changes
     - Pedestals, thresholds, windows and aimed error injections change only with no window open. The bench then reads a register back and waits 14 frames before the next L1. An injection aimed at a data word of a 4-frame window is the exception, since that word is written four frames after the window opens, and the L1 follows the write at once. Writes that change no word (read-only and empty addresses, an injection aimed at no word) also come during traffic.

Runs
----

Each run is one entry of the bench's plusargs. The wall times are for the RTL in Verilator 5.046 on this machine, with a build of about 70 s before them. The machine is shared with other jobs, and the times of two runs of the list differ by up to a third.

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
     - 0.6 s
   * - ``+test=review_a``
     - L2 accept while the window is open, a busy-rejected L1 and its L2, a duplicate L2, unknown L2s, event numbers across the wrap, two closed slots with one number, the L2 timeout at two units and at zero, an L2 reject in mid-window followed at once by an L1, a freed slot reused while L1s stream in, a read sent during the first segment of an event whose readback must come before the last segment, and eight reads at a full merge FIFO followed by an L1 that must open its window at once.
     - R2, R3, R5
     - 1.1 s
   * - ``+test=review_b``
     - Clusters on adjacent channels at once, runs of 16, 17, 32 and 33 samples, 17 samples on all eight channels of a partition, a clamped pedestal, a zero threshold, reserved input bits, a window write of 127 that stores 96 with a full-occupancy event of 241 words per partition, a window of 1, a truncated event, single and double errors in each word kind, and early, missing and late frames inside a window. Single errors are also put on bits stored as one in each word kind, and on each of the 40 bits of a data word stored as all ones and as all zeros, in every partition and in slots of both banks (160 events of a 4-frame window).
     - R1, R6, R9, lane depth
     - 1.4 s
   * - ``+test=review_c``
     - ``rst_up_n`` inside a frame with ``ul_ready`` stalls, ``rst_core_n`` inside a frame, ``rst_dn_n`` between the bytes of a write, unknown command bytes and every reset together inside a frame.
     - R4
     - 0.2 s
   * - ``+test=protocol_a``
     - The late abort, the L2 reject after an L2 accept and the freed slot of the slot protocol cases below, an L2 reject right behind its L1, and the freed slot again after a read.
     - R2, R3, slot protocol
     - 3.8 s
   * - ``+test=protocol_b``
     - The L2 accept before the window ends, the L2 at the window end and the L2 at the timeout of the slot protocol cases below, and an L2 accept of a closed slot swept across the close of an accepted one.
     - R2, R3, R5, slot protocol
     - 4.8 s

Slot protocol cases
-------------------

The six bench cases of the Slot protocol model chapter (section Bench cases) run in ``protocol_a`` and ``protocol_b``. Unless stated, ``WINDOW`` is 8 frames, every partition has random pulses above threshold and ``ul_ready`` is high. A sweep moves the marked command by one ``clk_dn`` cycle (25 ns) per point, counted from the L1's last byte. The slot counters are read before and after each case, or each point where the case asks for it, and their change is compared exactly.

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - case
     - run
     - stimulus
     - checks at every point
   * - late abort
     - ``protocol_a``
     - L1 0x10 and its L2 reject 20 to 100 cycles later (81 points), partition 3 at twice the pulse rate, then L1 0x11 with its L2 accept 2 us after the reject
     - no frame of 0x10, 0x11 whole with its own clusters, ``BUSY_REJECTS``, ``L2_IGNORED`` and ``TIMEOUTS`` unchanged over the sweep
   * - reject after accept
     - ``protocol_a``
     - ``WINDOW`` 32, L1 0x20 and L2 accept 0x20, then a second L2 reject or accept 0x20, back to back and 16 frames into the window (four events)
     - each event once and whole, ``EVENTS_SENT`` and ``L2_IGNORED`` each up by four in all
   * - freed slot
     - ``protocol_a``
     - L1 0x30 to 0x33 with no L2 close all four slots, L2 reject 0x30, then L1 0x34 and its L2 accept 0 to 20 cycles after the reject (21 points), then L2 reject 0x31 to 0x33
     - either ``BUSY_REJECTS`` and ``L2_IGNORED`` up by one and no frame of 0x34, or 0x34 whole with its first header after its window and the counters unchanged
   * - accept in window
     - ``protocol_b``
     - L1 0x40 with its L2 accept after the window, then ``WINDOW`` 32 and L1 0x41 with its L2 accept at once, in the same slot
     - first header of 0x41 after its 32 frames, 0x41's own clusters, 0x40 not sent again
   * - L2 at window end
     - ``protocol_b``
     - L1 0x50 and its L2 accept 16 to 68 cycles later (53 points), the same with an L2 reject followed by L1 0x51 and its L2 accept 2 us later (53 points), then the accept again from 40 to 50 cycles with the L1 at ten phases of the frame grid (110 points)
     - 0x50 once and whole after an accept, no 0x50 and 0x51 whole after a reject, ``BUSY_REJECTS``, ``L2_IGNORED`` and ``TIMEOUTS`` unchanged
   * - L2 at timeout
     - ``protocol_b``
     - ``L2_TIMEOUT`` 1. Rounds of four L1s 0x60 to 0x63 close all four slots, and each L2 accept follows its L1 by one unit (35,575 ns, rounded up to ``clk_dn``) and 30 to 53 cycles (24 points), plus one round at 16 to 19 and one at 100 to 103 cycles
     - in each round ``TIMEOUTS`` and ``L2_IGNORED`` up by the events that did not arrive and ``EVENTS_SENT`` by the others, every event at 16 to 19 cycles arriving and none at 100 to 103, and the sweep seeing both outcomes

Three more stimuli sit beside the cases. In ``protocol_a`` an L2 reject follows its L1 with 0, 1 or 2 idle bytes, at five phases of partition 3's frame grid and with a 40-frame window, so that it reaches the partitions before the opening frame, and the L1 sent 2 us later must open its window. Also in ``protocol_a`` three slots stay closed while the fourth is read 20 times in a row, and during each read 40 L1s with one number and a single L2 accept cross the end of the read. Exactly one of them must take the freed slot and its event must arrive. In ``protocol_b`` an L2 accept for a closed slot is swept from 36 to 44 cycles after the L1 and L2 accept of the next slot, with that L1 at five phases of the frame grid (45 points), so that both slots may queue in the same cycle, and both events must arrive.

The sweeps gave the outcomes below in the runs recorded under Results.

- Freed slot: the L1 opened the freed slot at all 21 points, even when sent right behind the reject.
- L2 at window end: the first header of 0x50 follows the window end up to an L2 about 45 cycles (1.1 us) after the L1, and the L2 from there on.
- L2 at timeout: every L2 up to 40 cycles past one unit was read, and every one from 43 cycles (1.08 us) on found its slot timed out. Of the two between, the first timed out and the second was read, since the close of each slot moves by a cycle or two.
- Freed slot after a read: the L1 that took the slot was number 8 to 17 of the 40.

Results
-------

On the RTL of release 2.3, which release 2.4 keeps, every run passes in Verilator with the RTL's assertions on (``tb/run.sh``, 20.1 s together on a loaded machine). The sign-off's bench check passes for both configurations in release 2.4's recorded runs, the top with 16 of 16 items and the partition, tested as ``dut.u_part0`` to ``dut.u_part3``, with 14 of 14. The four-state run of the whole list (8.3 s together) and the runs ``review_a``, ``review_b``, ``protocol_a`` and ``protocol_b`` from all ones and from random start states with seeds 1 to 3 (``+verilator+rand+reset``) were made on release 2.0's RTL and not repeated since. Sign-off's ``gatesim`` check runs the bench on the final netlists from three random starts and from all ones in every recorded run.

.. list-table:: Figures of ``+test=workload``
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - value
     - note
   * - ``uplink_gbps``
     - 3.2000
     - 9,680 words from 17,396 ns to 138,396 ns, against 3.07 required
   * - ``sample_gbps``
     - 2.5388
     - 30,720 samples in 10 events, no bound
   * - ``cycles``
     - 16,519
     - ``clk_core`` cycles of the run

``+test=idle`` prints its window from 7,187 ns to 12,187 ns. In ``+test=resets`` the read in the first ``clk_dn`` cycle after ``rst_core_n`` was answered, and the frame in the first ``clk_core`` cycle after it was not accepted.

Release 2.0 changes and the cases that reach them
-------------------------------------------------

Release 2.0 changed the RTL in six places, which the design review (rows G22 to G32) and the record of release 2.0 (section Changes and their causes) describe. The table gives for each change the cases that it adds to the logic that it changed, taken from the changes and the Specification, and the run or test that reaches each case. A case is a state, cycle or condition of the changed logic, for example a gate closed at an edge at which release 1.2 loaded its registers.

The counts come from a coverage run of the RTL of commit ``fa318b4``, which equals release 2.0's (``e8cf0d5``), with a temporary counter for each case in a scratch copy, sampled at the edges of the changed block's own clock, under ``tb/run.sh`` (Verilator 5.046, assertions on). All eleven runs of the list passed with the counters in place, and the counters were not kept. A count is summed over the instances of the block (four partitions, 32 lanes, four merger inputs) and over the runs named, and "every run" means all eleven.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - change
     - case
     - reached by
   * - ring entries without the repeated condition (``meb_ring``)
     - An entry's gate passes its write cycle and the entry takes the sample with no condition of its own.
     - Every run, 189,727 entry loads (648 in ``idle``, 63,196 in ``protocol_b``).
   * -
     - An entry's gate passes an edge outside its write cycle, so the entry takes the sample there. This needs ``scan_en`` high.
     - No testbench run (0 edges). ``make test-scan-enable``, where all 48 entry gates pass every edge with ``scan_en`` high, about 1,490 of the 1,500 with their enable low. The scan shift of both levels (``make scan-shift-meb_part``, ``scan-shift-meb_top``), whose entry flops shift only through such edges, passed on release 2.0's netlists in its clean run.
   * - lane gates (``meb_lane``, ``meb_part``)
     - The window gate passes an edge and the lane's gate stays closed, so the lane holds.
     - Every run but ``idle``, which opens no window, 4,571,860 lane edges.
   * -
     - The gate opens for a sample alone, for a word push, or for a close.
     - Every run but ``idle``, 143,710, 54,888 and 28,063 lane edges.
   * -
     - The gate opens for the writer's pop alone, with no command to the lane.
     - Every run but ``idle``, 81,635 lane edges.
   * -
     - A pop comes in the same cycle as a command to the lane.
     - Seven runs, 503 in all (400 in ``workload``, 50 in ``review_a``, 47 in ``review_b``).
   * -
     - The gate opens for the window's discard, also while the lane holds closed clusters.
     - ``random`` (both seeds), ``review_a``, ``protocol_a`` and ``protocol_b``, 4,112 lane edges. With closed clusters in the lane 112, in ``random`` seed 2 (1), ``protocol_a`` (78) and ``protocol_b`` (33).
   * -
     - A close into a lane that holds no closed cluster loads the head entry through the push bypass of ``current_entry``.
     - Every run but ``idle``, 28,080 closes.
   * -
     - A close into a lane that already holds a closed cluster reloads the head entry with its own value.
     - ``review_b`` only, 6 closes.
   * -
     - A trailer is popped with another closed cluster behind it, which becomes the head from the FIFO.
     - ``review_b`` only, 6 pops.
   * -
     - The last closed cluster is popped and leaves the lane with none.
     - Every run but ``idle``, 27,966 pops.
   * -
     - A trailer is popped in the cycle in which the former closes the next cluster, with one closed cluster in the lane, so the new head comes through the push bypass of ``following_entry`` (design review, G30).
     - No testbench run (0). The directed test ``tests/lane_head`` (``make test-lane-head``).
   * -
     - The same cycle with more closed clusters in the lane.
     - No testbench run (0). The directed test ``tests/lane_head`` (``make test-lane-head``).
   * -
     - The gate is open for a sample, a word push or the pop of a data word, and the head entry holds.
     - Every run but ``idle``, 226,214 lane edges.
   * -
     - The lane shows no closed cluster and its head entry differs from the oldest FIFO entry, which release 1.2 reloaded at every edge. This follows a discard or a reset.
     - ``random`` (both seeds), ``resets``, ``review_a``, ``review_c``, ``protocol_a``, ``protocol_b`` and ``gating``, 301,453 lane edges.
   * -
     - The former addresses another lane with a sample that is not zero, and this lane's word inputs stay at zero.
     - Every run but ``idle``, 3,251,766 lane edges.
   * - merger input gates (``meb_merger``, ``meb_top``)
     - A partition's word is loaded at the edge after ``merge_enable`` and its ``rd_valid`` were high.
     - ``a_merge_gate_data``, rewritten to check this load. The coverage run counted 70,755 loads in every run but ``idle`` (12,776 in ``workload``).
   * -
     - The merge gate passes an edge while a partition's ``rd_valid`` is low and its ``rd_data`` differs from the held word, which release 1.2 loaded.
     - ``resets``, ``review_c`` and ``gating``, 5,510 edges.
   * -
     - A partition shows ``rd_valid`` while the merge gate is closed, or in the cycle in which it opens.
     - Not reached (0 in every run), see below.
   * - downlink decode gate (``meb_dl_rx``)
     - An idle byte with no argument pending leaves the gate closed, and the operation code is kept where release 1.2 cleared it.
     - Every run, 184,835 bytes, 183,575 of them with a code other than zero kept.
   * -
     - An argument byte of zero holds the gate open through the argument count.
     - As the address of a write, ``random`` only (5, both seeds). As the high data byte, every run but ``idle`` (288). As the last byte, six runs (41).
   * -
     - The byte that completes a command with arguments loads ``cmd_word`` behind the gate, and ``cmd_push`` rises on the ungated tree at the same edge.
     - Every run, 5,233 commands, 1,003 of them writes.
   * -
     - The byte after a completing byte is idle, so the gate closes while ``cmd_push`` falls, or it is the next command and the gate stays open.
     - Every run, 2,515 and 2,712 times.
   * -
     - A command of one byte (a time reset or an unknown byte) is completed by its command byte.
     - ``random`` (both seeds), ``review_c`` and ``gating``, 10 commands, 5 of them unknown bytes (``review_c`` and ``gating``).
   * -
     - A byte other than idle arrives before the alignment, and the gate stays closed.
     - ``review_c`` only, 5 bytes.
   * - phase counter without a hold arm (``meb_capture``)
     - The counter stands at 13 with no frame and loads its own value.
     - Every run, 1,381 cycles, mostly before the first frame after a reset.
   * -
     - The counter runs from 12 to 13 past a missing frame.
     - ``review_b`` only, 4 times.
   * -
     - A frame is accepted at 12 and the counter starts again at 1.
     - Every run, 189,676 frames.
   * -
     - A frame is accepted at 13, the first after a reset, or a late one that raises ``adc_error``.
     - Every run, 180 frames. Late frames only in ``review_b``, 4.
   * -
     - An ``adc_valid`` before 12 is ignored and the counter goes on.
     - ``review_b`` only, 2 times.
   * - test enables on ``scan_en`` (every clock gate)
     - ``scan_en`` opens a gate whose enable is low, as in shift.
     - No testbench run (``scan_en`` and ``test_mode`` high in 0 cycles). ``make test-scan-enable``, all 138 gate instances of the top and its partitions. The scan shift of both levels reaches every gate with a scan flop below it, but not the bank port gates, which clock only macros.
   * -
     - With ``scan_en`` low and ``test_mode`` high, as at a capture edge, a gate follows its own enable.
     - ``make test-scan-enable``, all 138 instances. ``make capture-test`` on the netlists, which saw or proved every gate at both values in release 2.0's clean run (read, not run again for this table).

``tests/scan_enable/scan_enable.py`` (``make test-scan-enable``, part of ``make test``) runs ``meb_top`` with its four partitions in the four-state simulator, with the kit's SRAM models and the project's clock gate model. After power-up it runs two phases of 1,500 rounds with the same traffic over a full-occupancy ADC signal: a register write and three reads, three windows of 8 frames in three slots so that both banks are written, their L2 accepts and readout, and a time reset. In the first phase ``scan_en`` and ``test_mode`` are high and the three clocks rise together every 40 ns. In the second ``scan_en`` is low and each round pulses ``clk_core``, ``clk_up`` and ``clk_dn`` alone, 40 ns apart. At each edge of a gate's clock pin the bench records the enable that the gate's latch holds, and it counts the edges of the gated clock. A gate must pass every edge in the first phase, with its enable low at one or more of them, and in the second exactly the edges at which its enable was high, with its enable never unknown and seen at both values. The script fails if the RTL holds a gate that the bench does not watch, or if no uplink word arrives in a phase. The bench turns off ``a_frame_gate_read``, because in four states that assertion compares the merge FIFO macros' unknown output with the capture register's unknown word until the macros are first read.

On the RTL of ``fa318b4`` all 138 gates pass. With ``scan_en`` high they see 207,000 edges, 196,248 of them with the enable low, and pass every one. With ``scan_en`` low they see 107,460 edges and pass the 10,752 at which the enable was high. The eight runs take about 1 s on four threads. The script writes seven bad copies of the RTL at every run, and each must fail.

.. list-table:: Bad copies of ``make test-scan-enable``
   :header-rows: 1
   :widths: 30 40 30

   * - copy
     - change
     - failing gates
   * - ``ring_entries_tied_low``
     - ring entry gates' test enable tied low
     - 48, with ``scan_en`` high
   * - ``bank_write_tied_low``
     - bank write gates' test enable tied low
     - 8, with ``scan_en`` high
   * - ``lanes_on_test_mode``
     - lanes' test enable on ``test_mode``
     - 32, with ``scan_en`` low
   * - ``part_roots_on_test_mode``
     - the partition's four root gates on ``test_mode``, as in release 1.2's RTL
     - 16, with ``scan_en`` low
   * - ``merge_inputs_on_test_mode``
     - merger input gates on ``test_mode``
     - 4, with ``scan_en`` low
   * - ``decode_always_open``
     - decode gate's test enable tied high
     - 1, with ``scan_en`` low
   * - ``fifo_entries_tied_low``
     - command FIFO entry gates' test enable tied low
     - 8, with ``scan_en`` high

``tests/lane_head/lane_head.py`` (``make test-lane-head``, part of ``make test``) runs ``meb_lane`` alone in the four-state simulator, driven as the cluster former and the writer drive it, and compares the lane's outputs and head entry at every cycle with a queue of closed clusters. Nine directed sections, each from a reset, and 5,000 random cycles (seed 1) reach 19 named cases, among them the trailer popped in the cycle of the next close with one closed cluster in the lane (41 times in the directed sections), two (38), three (38) and a full lane (69), the close one cycle before or after the pop, and the discard around closes and pops. On the RTL 9,423 cycles are checked without a mismatch, in under a second. The script writes five bad copies of the lane at every run, and each must fail: the copy without the push bypass of ``following_entry`` fails first at cycle 5 of the case with one closed cluster, and the others (no bypass of ``current_entry``, a head that loads only on a close, a trailer one word late, a discard that keeps the word count) fail too. A sixth run pops an empty lane and must be stopped by ``a_pop_closed``.

No run shows a partition's ``rd_valid`` while the merge gate is closed, or in the cycle in which it opens. The merger holds ``merge_enable`` high through its busy flag from the take of a slot until three cycles after its fourth segment ends, and a partition shows ``rd_valid`` only after its ``rd_start``, so neither cycle can be reached from the ports. This rests on reading the merger and was not proved. The two lane cases of a trailer popped in the cycle of the next close are reached by no testbench run, and the directed test ``tests/lane_head`` reaches them.

Several cases are reached by one run alone: the missing, late and early frames, the close and the pop beside a second closed cluster (``review_b``), a byte before the alignment (``review_c``) and an address byte of zero (``random``). A change of timing or stimulus in that run can lose them, and nothing would show it, since the counters are not kept. In the RTL the test enables are exercised by ``make test-scan-enable`` alone, because the testbench holds ``scan_en`` and ``test_mode`` low.

Directed tests of release 2.3
-----------------------------

Release 2.3 mends three defects that no testbench run shows, and a directed test under ``tests/`` covers each. Each script runs ``meb_top`` with its four partitions and the kit's SRAM models in the four-state simulator, and runs release 2.2's RTL as a bad copy, which must fail. A case that cannot run (no simulator, no log, a time-out or a line that the script cannot read) fails the script. The figures below are from the scripts' own runs on the RTL of release 2.3.

``tests/trigger_time/trigger_time.py`` (``make test-trigger-time``) drives ``adc_valid`` to all four partitions in phase every 12 cycles, with ``WINDOW`` at 4 and ``L2_TIMEOUT`` at 0, and sends L1 accepts followed after 0, 1 or 2 idle bytes by a time reset, and later their L2 accepts, with the clocks started at offsets drawn from the seed. A model of each partition's ports (``adc_valid``, ``trg_open``, ``trg_time_reset``) gives the expected trigger time of every event by the rules of the Interface, and after the events the bench sends lone time resets until one meets a frame's ``adc_valid`` cycle, stops ``adc_valid`` and compares every ``FRAME_COUNT`` with the model. A seed in which the time reset never meets the opening frame's cycle fails. On the RTL three seeds check 2,400 event trailers, 164 of them with the time reset in the opening frame's ``adc_valid`` cycle, in about 5 s. Release 2.2's capture block fails every seed with trigger time 0.

``tests/ecc_flip/ecc_flip.py`` (``make test-ecc-flip``) writes ``ECC_TEST`` 0x5003 and then 0x6240 to one partition with no idle byte or one between them, aimed at the start of the writer's bursts, over seeded clock phases, in two phases. In the first, 40 windows at full occupancy give bursts of data words, with five pairs in each window. In the second, one channel is above threshold for one to four frames in every 16, so that each burst is a single data word and the next comes about 190 cycles later, with two to four pairs in each of 40 windows. A second write made in the flip's cycle must then wait for the next burst's word. The bench checks every word at the bank write port against its own SEC-DED encoder and the flips that are due, and reads ``ECC_TEST`` back after each pair. A pair is classed by where the second write falls against the writer's first flip, and the script fails unless both the flip's own cycle and the cycle after it are reached in each phase. On the RTL all 294 pairs pass (70 in the flip's cycle and 71 in the cycle after it in the first phase, 28 and 32 in the second). Release 2.2's writer and configuration block fail, and so does each half of the mend alone. A configuration block that clears the flip bits in the cycle after a flip even where ``ECC_TEST`` was written in the flip's cycle fails in the 28 pairs of the second phase that reach that case. The first phase alone passes it, because there the next data word follows at once and takes the second flip before the clear. The events are rejected, not read, so the reader's correction and ``ECC_COUNTS`` are not checked here, and ``a_frame_gate_read`` is off until the first readback for the reason given for ``make test-scan-enable``.

``tests/core_release/core_release.py`` (``make test-core-release``) holds the first stage of one ``clk_core`` reset synchronizer at 0 through the first edge after ``rst_core_n`` rises, as a metastable stage can resolve, for each such synchronizer that the RTL holds, over 16 core resets at rise times that step through the ``clk_core`` period. It records the edge at which each partition's ``rst_n`` rises, drives six frames in phase from the edge after the earliest release and compares the four ``FRAME_COUNT`` readbacks. On the RTL every partition leaves reset at the same edge and counts all six frames. Release 2.2's top fails with each of its four partition synchronizers held late, and passes with ``u_rst_core`` held late, which delays only the top's own logic. A run without the hold must be reported by the bench, and is.

Faults the bench catches
------------------------

Each fault below was put into a copy of one RTL file under ``build/``, and the bench was run on it. The copies are not kept. A fault in a module changes all its instances, where a mutant changes one.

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
   * - a corrected data bit is set to zero instead of being inverted
     - ``review_b``
     - event 168 partition 0: word 21 is 4000000b03 where a cluster trailer was due (a single error on bit 39)
   * - only the correction of data bit 23 gives zero
     - ``review_b``
     - event 3 partition 2: data word ffff7fffff, expected ffffffffff
   * - only the correction of data bit 5 gives one
     - ``review_b``
     - event 5 partition 0: data word 0000000020, expected 0000000000
   * - a partition ignores ``trg_abort`` before its opening frame
     - ``protocol_a``
     - event 0x19 did not arrive within 20 us, since the L1 sent 2 us after the reject found the slot still closing
   * - slot 3's timeout count restarts in every cycle except the one in which it enters closed
     - ``protocol_b``
     - slot 3 was read under an L2 sent 103 ``clk_dn`` cycles after one unit
   * - a readback goes out only with the merger idle
     - ``review_a``
     - the readback of a read sent in the first segment of event 95 followed the header of partition 3
   * - an L2 reject aborts an accepted slot in writing (the rule before the first L2 decided)
     - ``protocol_a``
     - event 0x20 did not arrive within 100 us
   * - an L2 accept queues a slot in writing at once
     - ``protocol_b``
     - event 0x41 did not arrive within 100 us, since the merger waited for a segment that the partitions would not start
   * - a freed slot is free as soon as its ``trg_free`` is sent
     - ``protocol_a`` (``review_a`` passes)
     - no header of partition 3 of event 0x94 within 20 us, in the fifth trial of the freed slot after a read
   * - the close of a writing slot sees the accepted flag before this cycle's L2 accept
     - ``protocol_b`` from seeds 1, 3, 4 and 5, not from seed 2
     - event 0x50 did not arrive within 20 us

Mutants
-------

The sign-off's mutant check ran in the whole sign-off runs ``part_full6`` and ``top_full5`` on the RTL of commit ``03f3043``, and passes in both. It was run again with the present bench, in which the downlink driver draws from a generator of its own and the ADC data hold between frames in ``workload`` and ``idle``, with only the design and bench checks before it. ``so_part_mut`` took the same partition RTL, and ``so_top_mut_head`` the RTL of commit ``e36587b``, whose gated command path re-drew the top's mutants. Both pass.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - all modules
     - control logic
     - survivors
   * - top, ``top_full5``
     - 28 of 30 (93 %, bar 85 %)
     - 16 of 20 (80 %, bar 70 %)
     - 2, 22, 92, 93, 100, 108
   * - top, ``so_top_mut_head``
     - 27 of 30 (90 %)
     - 15 of 20 (75 %)
     - 2, 4, 22, 92, 93, 100, 107, 109
   * - partition, ``part_full6`` and ``so_part_mut``
     - 27 of 30 (90 %), 2 more proved equivalent
     - 18 of 20 (90 %), 3 more proved equivalent
     - 7, 9, 22, 92, 111

In ``so_top_mut_head`` the survivor 108 of ``top_full5`` is drawn as 109, and 4 and 107 are new, both in the command FIFO's entry gates. The partition's survivors are the same in both runs. The release runs drew them once more on the final RTL, with the synchronous far-side reset copies: the partition's run on ``part_f`` caught 27 of 30 and 18 of 20 with the survivors 7, 9, 22 and 92, and the top's run on ``top_j`` caught 27 of 30 and 16 of 20 with the survivors 2 (the ring's ``filled``), 23 (``reset_done`` stuck at 1), 27 (new, below), 92 (reads ahead), 93 and 100 (the window's discard state) and 109 (``event_truncated`` never reset). Both pass.

The top's first run, with the first eight runs only, caught 27 of 30 and 13 of 20, below the control bar. The table below lists each survivor of that run, of the runs before ``03f3043`` (partition survivor 95 among them) and of the runs above, with the test or proof that answers it and the result. No bench test can see a survivor that changes nothing the Interface constrains at the top ports. Such a survivor is answered by a proof of its block with and without the change (see `Survivor proofs`_) where the solver decides it, and otherwise stays listed with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - survivor
     - test, proof or reason
     - result
   * - ``meb_ecc_decode.sv:40``, the correction of one data bit gives 0 instead of the inverted bit (``u_part1``, bank 0)
     - ``review_b`` now flips each of the 40 bits of a data word stored as all ones and as all zeros, in every partition and in both banks. The earlier single errors hit only check bits and bits stored as zero.
     - caught by ``review_b``
   * - ``meb_window.sv:77``, a partition ignores ``trg_abort`` before its opening frame (``u_part3``)
     - ``protocol_a`` sends an L2 reject right behind its L1, with 0 to 2 idle bytes between them and at five phases of the frame grid, and needs the L1 sent 2 us later to open its window. The window lasts 40 frames, so an abort that is lost keeps the slot closing far beyond that.
     - caught by ``protocol_a``
   * - ``meb_slot_mgr.sv:225``, slot 3's timeout count restarts in every cycle but the one in which it enters closed
     - ``protocol_b`` closes all four slots in each round of the timeout case, and an L2 sent 2.5 us past one unit must find every slot timed out.
     - caught by ``protocol_b``
   * - ``meb_merger.sv:101``, a readback goes out only with the merger idle, never between segments
     - ``review_a`` sends a read during the first segment of an event, and its readback must come before the last segment.
     - caught by ``review_a``
   * - ``meb_ring.sv``, a ``filled`` bit stuck at 1 (top 2, ``u_part2``, and partition 7)
     - It changes the ring's output only before the entry has been written after a core reset, which the Interface leaves undefined for the first 12 frames. ``ring_filled_q1`` and ``ring_filled_7`` prove that the ring and its mutant give the same output from the first copy after the twelfth write on.
     - proved for every depth, stays a survivor
   * - ``meb_event_store.sv:49``, ``reset_done`` stuck at 1 (top 22, ``u_part1``)
     - The writer's and reader's gates stay shut through a reset, so the registers behind them that have no reset keep their power-up values, and these are loaded before use. ``store_reset_done`` finds no difference in the store's outputs or bank writes to 28 solver steps, 11 cycles after the release of the reset. That is long enough for the writer to close a slot with its event trailer, but a read lies beyond the bound.
     - no difference to 28 steps, stays a survivor
   * - ``meb_event_store.sv:67``, ``reset_done`` inverted at the reader's gate (partition 9)
     - The reader's gate stays shut through a reset and open in every cycle after it. ``store_reader_gate`` finds no difference in the store's outputs or bank writes to 30 steps, 12 cycles after the release, again with no read inside the bound.
     - no difference to 30 steps, stays a survivor
   * - ``meb_reader.sv:129``, the reads ahead below a cluster trailer at offset 0 or 1 are two more (top 92, ``u_part0``)
     - The extra reads are discarded below the slot base. ``reader_ahead_offset`` finds no difference at the reader's outputs to 20 cycles, over slots of any contents whose segment has no filler words. That covers a segment's trailer, a cluster and its data word, which leave by cycle 15. Where a cluster trailer at offset 0 or 1 ends the walk early, by an uncorrectable error (which ``ECC_TEST`` can inject) or by a length below the slot base, the two extra reads hold back the filler words by up to two cycles (``reader_ahead_offset_filler``). The Interface gives no time for a segment's words, so the uplink can show at most a later word.
     - no difference to 20 cycles without filler words, stays a survivor
   * - ``meb_reader.sv:106``, the reader keeps issuing reads ahead after the segment's last word (partition 22)
     - At most four reads are discarded. ``reader_issue_finished`` finds no difference at the reader's outputs to 20 cycles, over slots of any contents.
     - no difference to 20 cycles, stays a survivor
   * - ``meb_window.sv:133``, ``win_discarded`` high in every cycle (top 93 and 100, ``u_part2`` and ``u_part1``)
     - The writer of that partition then raises ``slot_closed`` for an aborted window one cycle early, when the discard has already cleared the lanes. The Interface gives no closing time, and an L1 can see the slot free one cycle early only at the exact cycle of the close. The partition's port ``slot_closed`` differs, so no proof can show the change unseen.
     - survivor
   * - ``meb_writer.sv:279``, ``event_truncated`` without its reset (top 108 and 109, ``u_part0``)
     - The writer's gate is open throughout a reset and the register's input is zero there, so it is cleared within any reset of the specified length. ``store_truncated_reset`` proves that every register of the store and its mutant agrees at the release of the reset, except the bank read data of a read before the reset, which the reader loads again before use. The outputs agree to 20 steps, and from the release on both sides run the same logic from the same state.
     - registers agree at the release, stays a survivor
   * - ``meb_window.sv:77``, ``win_time`` not loaded when an abort comes before the opening frame (partition 92)
     - An aborted window writes no event trailer, so its trigger time is never used. ``window_abort_time`` finds no difference in the window's outputs to the former, the store's outputs or the bank writes to 36 steps, 15 cycles after the release. A cover check (``window_abort_reach``) shows that this bound holds an abort before the opening frame followed by the next window's event trailer.
     - no difference to 36 steps, stays a survivor
   * - ``meb_reader.sv:375``, the reader's gate ignores its uncorrectable-error pulse (partition 95)
     - The pulse follows the word that raised it by one cycle, and the reader stays busy until that word has left, so the pulse is always cleared.
     - survivor
   * - ``meb_former.sv:57``, channel 0's sample and threshold taken in the cycle before its turn (partition 111)
     - The ring's output changes only at the frame's copy cycle, so the sample taken a cycle early is the same one. ``former_turn_0`` finds no difference in the former's lane commands to 60 steps, 27 cycles after the release, while ``THRESHOLD[0]`` holds across the first cycle of a frame. A ``THRESHOLD[0]`` write that lands in the cycle before a frame's first gives that frame's channel 0 the old threshold (``former_turn_0_write``). The frame was captured 12 frames before the write, and the Interface applies a write only to frames captured after it.
     - no difference to 60 steps, stays a survivor
   * - ``meb_reset_copy.sv:20``, ``test_mode`` stuck at 1 in the far-side copy of ``rst_dn_n`` in ``clk_core`` (top 27 of the release run)
     - The copy then follows the raw ``rst_dn_n`` at once, as the copies did before ``6f4747a``. The command FIFO's read side is then cleared and released out of step with ``clk_core``, which changes nothing in a simulation without delays, where no flop samples a changing input, and the Interface leaves the fate of a command in flight during a downlink reset open. This was not shown with a proof, and ``check_reset_crossings.py`` is the check that sees the structure.
     - survivor
   * - ``meb_cmd_fifo.sv:52``, ``wr_rst_n`` stuck at 1 or 0 in the entry gates' enable (top 4 and 107)
     - The enable opens each entry's gate through a reset of the write side. An entry loads only with its own write, so a gate that stays shut in reset, or one that never shuts, changes no entry. This was not shown with a proof.
     - survivor

The reasons for the survivors 93, 95, 100, 4 and 107 come from reading the RTL of each mutant's module, and the sign-off's own proof did not decide any survivor.

Survivor proofs
~~~~~~~~~~~~~~~

``tests/proofs/mutant_proofs.py`` proves a survivor on its block. It copies the block's RTL into a scratch folder, applies the survivor's change there as a textual patch, renames the copy's modules and places the block and its mutant side by side in a miter with the same inputs (``tests/proofs/*_miter.sv``). Both sides start from one arbitrary state with the reset released, as at power-up, and the memories of the two sides start with unrelated contents. The reset is then asserted for two clock edges and released in a low phase of the clock. The clock toggles at every solver step, so a cycle takes two steps, and the clock gates work as the bench's cell model. The reader's miter is the exception. It runs the reader on a free clock, a cycle a step, since the store's gate stops that clock only while the reader is idle. The memories are plain arrays in place of the kit's macros (``tests/proofs/sram_models.sv``). SymbiYosys runs a bounded check with Yices to the case's depth, or a k-induction where the miter carries its own invariants. A cover check first shows that a trace releases the reset under the miter's assumptions, so that no case passes for want of a trace. Every miter has a control, a change that it must report, and each control fails.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - miter
     - inputs and assumptions
     - cases and results
   * - ``ring_miter``
     - The ring behind the partition's ring gate, with free write, copy and data. Both sides must agree from the first copy after the twelfth write since reset, with invariants on pointer, fill and entries for the induction.
     - ``ring_filled_q1`` and ``ring_filled_7`` pass the 8-step induction (47 s and 52 s). The control ``ring_control``, entry 3 read as zero after its write, fails at step 36 (27 min).
   * - ``store_miter``
     - The event store with every input free, comparing its outputs and bank writes. The merger reads only a slot whose window ended with an event trailer, and a partition sees no ``rd_start`` within 16 cycles of its last word, as the merger reads the three other partitions in between, each for at least nine cycles.
     - ``store_truncated_reset`` passes to 20 steps with every register agreeing at the release (266 s), ``store_reset_done`` to 28 steps (713 s) and ``store_reader_gate`` to 30 steps (1,919 s). The control ``store_control_reset``, ``slot_closed`` reset to 0001, fails at step 5.
   * - ``reader_miter``
     - Two readers on a free-running clock, each with the banks' read path rebuilt around it, both reading one memory of arbitrary contents. ``rd_start`` comes only for a closed slot, and not within 16 cycles of the last word.
     - ``reader_ahead_offset`` passes to 20 cycles with the segment held free of filler words (827 s), and fails at cycle 17 without that (``reader_ahead_offset_filler``). ``reader_issue_finished`` passes to 20 cycles (1,025 s). The control ``reader_control``, a cluster's last data word not sent, fails at cycle 15.
   * - ``window_miter``
     - The window and the event store behind it, with the partition's window gate, comparing the window's outputs to the former, the store's outputs and the bank writes. The readers stay idle, since every bank write is compared.
     - ``window_abort_time`` passes to 36 steps (600 s). The control ``window_control``, ``win_time`` not loaded at the opening frame, fails at step 18.
   * - ``former_miter``
     - The former behind the partition's capture, ring and window, comparing the lane commands and the fields that a lane takes with its command bit. ``THRESHOLD[0]`` holds across the first cycle of each frame.
     - ``former_turn_0`` passes to 60 steps (506 s). The control ``former_turn_0_write`` drops the threshold assumption and fails at step 10.

The times are for runs of ``python3 tests/proofs/mutant_proofs.py --out FOLDER CASE`` on this machine, with up to six cases at once, and the cases were not run together in one call. Only the two ring cases are proved for every depth. ``store_truncated_reset`` extends to every depth only through the argument that both sides run the same logic once they agree at the release. Every other case shows no difference within its depth only. Runs of the store's gate cases to 32 steps and of the reader's cases to 40 cycles were stopped after 30 to 45 minutes without an answer. The store's bounds end before the first read of a slot, so for the two gate survivors of ``meb_event_store.sv`` the reader's registers rest on the reasons in the table. The reader's miter rebuilds the banks' read path around the reader, and that copy is not compared with ``meb_bank.sv``.

Coverage
--------

The sign-off's coverage check ran in ``part_full6`` and ``top_full5``, and both pass the bars of 90 % of lines and of branches. On the release RTL it gave 99.7 % of lines and 99.2 % of branches in the partition (``part_f``) and 99.5 % (1,288 of 1,294) and 98.7 % (589 of 597) at the top (``top_j``).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - configuration
     - lines
     - branches
   * - top
     - 99.5 %, 1,287 of 1,293
     - 98.8 %, 586 of 593
   * - partition
     - 99.7 %, 723 of 725
     - 99.2 %, 355 of 358

The branch of the slot manager in which an accepted slot closes in the cycle in which an L2 accept queues a closed slot, so that it queues one cycle later, is reached by the last stimulus of ``protocol_b``. Its sweep hit that cycle once in 45 points, counted with a print in a copy of the slot manager under ``build/``, so a change of timing in the RTL can lose it again. The items below cannot be reached from the ports in functional use.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - reason
   * - ``meb_reader.sv``, ``else if (borrow)`` and its body
     - A borrow needs a cluster length that the code corrects wrongly. Error injection flips at most two bits, which the code always detects.
   * - ``meb_ring.sv``, the else arm of ``if (write && pointer[k])``
     - The entry's clock gate opens on the same condition, so the arm is reached only with the gate's test enable high (``test_mode`` in release 1.0, ``scan_en`` in release 1.1).
   * - ``meb_window.sv``, the else arm of ``if (open_request)`` in idle
     - The window's clock gate opens in idle only for ``open_request``, so the arm is reached only with the gate's test enable high (``test_mode`` in release 1.0, ``scan_en`` in release 1.1).
   * - ``meb_merger.sv``, the zero arm of ``length == 9'd0 ? ...``
     - A segment starts with its event trailer, whose length is 1 to 256, and an unreadable trailer is sent with a length of 1.
   * - ``meb_merger.sv`` and ``meb_slot_mgr.sv``, ``default:`` of the state case
     - Reset and every transition keep the state on its encoded values.
   * - ``meb_reset_sync.sv``, the ``test_mode`` arm of ``rst_out_n``
     - ``test_mode`` bypasses the synchronizer for scan and is held low in functional use.

Scan capture
------------

The testbench holds the scan pins low, so scan is verified on the final netlists. ``scripts/scan_shift.py`` shifts a pattern through every chain of each level (``doc/targets.rst``). ``scripts/capture_test.py`` checks that the capture edges of a test program that keeps the rules of the Specification (section Clock gates in scan) observe each clock gate's enable. It runs the top's netlist with the partition's below it in four states, with the kit's models of the cells and macros. Each pattern loads the chains, lowers ``scan_en`` with ``test_mode`` high, and applies one to three capture edges of single clocks. A gate is seen at a value where forcing its enable to that value at the first edge changes a known captured flop. The macros are in no chain and are neither set nor read, and the testbench makes the macro model take a word or read data as unknown wherever the Specification says a pattern generator must. Random patterns are followed by the targeted ones in ``tests/cases/capture``: sequences for the bank port gates, written from the RTL, and single patterns from the counterexamples of the redundancy proof for gates that the random patterns missed.

``tests/proofs/gate_redundancy.py`` proves or refutes, with the SAT solver of Yosys on each gate's fan-in cone, that an enable stuck at 0 or at 1 changes nothing at a capture edge. Both run under ``make signoff`` (``make gate-redundancy``, ``make capture-test``), and the capture test reads the proof's result for the same netlists. It puts each gate at each value in one of three classes, seen, proved redundant, or neither, and passes only with none in the third. On release 1.0's netlists no gate shows any difference, because ``test_mode`` opened every gate (``make eco1-capture-test-release`` at commit ``f44da7e``), so the test fails there. The figures before and after are in ``runs/019-release-1.2.rst``. The simulation has no delays, so it shows what the patterns observe and not whether the capture edges meet timing, which sign-off checks in both modes.

The capture test rests on two models that no other run checks. ``tests/clock_gate_model/compare_models.py`` drives the project's clock gate model and the kit's cell model side by side through every sequence of six changes of the clock, the enable and the test enable from each reachable state, and through 500,000 random changes, with unknown values where the kit's model defines them, and compares the gated clock after every change (``make test-gate-model``). It fails on any difference, and on a known output of the project's model where the kit's is unknown with a known clock. Under an unknown clock the kit's latch goes unknown on any input change and the project's model holds its value; such steps are counted and not judged, since no gate's clock is unknown from known clock pins. ``tests/macro_pessimism/macro_pessimism.py`` drives one macro of each kind with the capture test's pessimism and checks that a port conflict, an unknown enable or clock and an unknown address leave the word and the read data unknown, and that clean accesses read back (``make test-macro-pessimism``). Both generate their bad input at every run (six wrong copies of the gate model, and the testbench without the pessimism) and fail unless it fails. The macro test drives port A as the write port and port B as the read port, as the design does, and leaves out the byte masks, the BIST inputs and accesses at nearly equal times.

``scripts/check_gate_nesting.py`` proves, for every clock gate below another, whether the upper gate's enable implies the lower one's over every state (``make check-gate-nesting``). It judges one edge over all states, so an implication that holds only in reachable states, such as a one-hot pointer, is not seen.

What is not checked
-------------------

- An L1 that arrives while an aborted slot is still closing must be rejected, but the Interface gives no closing time. The bench only requires the slot to be free 2 us after the reject, and accepts either outcome before that. The one-cycle earlier close of the survivors 93 and 100 is therefore not seen.
- The freeing hazard that the slot protocol model found, a reused slot taken as closed by the old ``slot_closed`` bits, cannot follow an L2 reject. The earliest L1 after the reject reaches the slot manager about six core cycles later, when the bits have fallen, and in the freed-slot case every L1 opened the slot. The hazard is reached only after a free by the merger, and the stream of L1s in ``protocol_a`` reaches it by chance, since only an L1 that the slot manager takes in one particular cycle after the free meets the old bits.
- The race of an L2 accept with the last ``slot_closed`` of its slot in the same cycle is also hit at random, by the phases of the window-end case. The fault that lets such a close miss the L2 was caught from 4 of 5 seeds of ``protocol_b``, the run's own seed 1 among them.
- Filler words of reason 1 need a cluster length that the code corrects wrongly or a short walk. Error injection flips at most two bits, which the code always detects, so reason 1 cannot be reached from the ports.
- The reader's turnaround and the ``rd_*`` handshake are not visible at the top ports. The uplink's one word per cycle is seen only as the throughput figure.
- The 16-cycle limit for a configuration packet is not timed, since configuration changes are made with no window open.
- Scan is not exercised by the testbench, since ``scan_en``, ``test_mode`` and ``scan_in`` are held low. It is simulated on the final netlists (see `Scan capture`_).
