Specification
=============

Cunner-MEB is the multi-event buffer and cluster packer of a 32-channel TPC readout chip, and the chip's whole digital back end. It samples 32 ADC channels at 9.6 MS/s, keeps each channel in a pedestal-subtracted pre-trigger ring, writes the zero-suppressed clusters of each triggered time window into one of four event slots, and sends accepted events off chip on a 40-bit uplink at 80 MHz. Triggers and configuration arrive on an 8-bit downlink at 40 MHz. The design is built on IHP SG13G2 and closes at 115.2 MHz at the slow corner (1.08 V, 125 C), with hold also met at the fast corner. The sky130 build of the same RTL is the reference and is synthesized only.

What is seen at the ports and in the registers, the word and frame formats, and the behaviour of each reset are given in the Interface chapter, and are not repeated here.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - level
     - module
     - instances
     - contents
   * - partition
     - ``meb_part``
     - ``u_part0`` to ``u_part3``
     - eight channels with capture, pedestal ring, cluster former and staging, the event writer, the event buffer (four macros) and the reader
   * - top
     - ``meb_top``
     - 1
     - downlink receiver, command FIFO, configuration queue and top registers, slot manager, merger, merge FIFO (two macros), uplink framer

The partition is hardened once and placed four times. ``u_partN`` serves channels 8N to 8N+7. A partition does not know its own index, so the merger puts the index into the frame header. All RTL above the memory, clock-gate and synchronizer wrappers is one source for both kits.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 16 42

   * - clock
     - frequency
     - period
     - setup uncertainty
     - logic
   * - ``clk_core``
     - 115.2 MHz
     - 8.680 ns
     - 0.26 ns
     - partitions, configuration, slot manager, merger, write side of the merge FIFO, read side of the command FIFO
   * - ``clk_up``
     - 80 MHz
     - 12.5 ns
     - 0.38 ns
     - read side of the merge FIFO, uplink framer
   * - ``clk_dn``
     - 40 MHz
     - 25.0 ns
     - 0.75 ns
     - downlink receiver, write side of the command FIFO

The core clock is twelve times the sample clock, so a sample frame is 12 core cycles. The constraint period of 8.680 ns is 0.6 ps shorter than 1/115.2 MHz, so the constraint is never looser than the clock. Hold uncertainty is 0.05 ns on every clock. The three clocks are asynchronous to each other, and the partition has ``clk_core`` only.

Every crossing is a Gray-coded pointer or a reset through a two-stage synchronizer (``meb_sync``). Crossing paths are bounded at 8.0 ns, which is below the shortest source period (8.68 ns), so the bits of a Gray pointer never arrive a whole cycle apart.

There are two modes. In ``func`` the clocks run at the rates above, and ``scan_en`` and ``test_mode`` are low. In ``shift``, ``scan_en`` and ``test_mode`` are high and every clock runs at 25 MHz from the tester. Every scan chain stays inside one clock domain, so shift needs no lockup latch. A scan test holds ``test_mode`` high from its start to its end and lowers ``scan_en`` for each capture edge.

Every register is a scan flop, and the test enable of every clock gate, at both levels and including the gates that synthesis inserts, is ``scan_en``. Every gate is therefore open while the chains shift, and at a capture edge each gate follows its own enable as in functional use, so the enable logic in front of a gate can be observed by scan. ``test_mode`` only bypasses the reset synchronizers and copies, which are all in the top. Nothing in the partition reads its ``test_mode`` pin, which is kept so that the partition's pins are unchanged. In release 1.0 the test enable of every gate was ``test_mode``, which held every gate open in capture as well. The gates in scan are described in `Clock gates in scan`_.

Resets
------

Each domain has its own reset input. In its own domain a reset is asserted asynchronously and released through a two-stage synchronizer (``meb_reset_sync``). The ``clk_core`` domain has one synchronizer. The top's logic and each partition take its release through a register of their own, which ``rst_core_n`` clears at once, so every register of the domain leaves reset at the same edge, three edges after ``rst_core_n`` rises, or four where the rise falls within the first edge's setup window. The registers keep the partitions' reset nets short. A partition receives its register's output on ``rst_n``. A reset also clears the far side of every FIFO that its domain shares, through a copy in the far domain, so that both pointers restart together.

A copy (``meb_reset_copy``) is a two-stage synchronizer in the far clock that takes the reset input as its data. It asserts as well as releases just after an edge of the far clock, two edges after the reset input changes, or three where the change falls within the first edge's setup window. The far domain's own synchronized reset clears the copy at once, so that the copy is also asserted at power-up and during the far domain's own reset. ``test_mode`` bypasses the copies like the other synchronizers.

.. list-table:: Far-side reset copies
   :header-rows: 1
   :widths: 20 14 14 52

   * - copy
     - clock
     - input
     - clears
   * - ``u_rst_core_up``
     - ``clk_up``
     - ``rst_core_n``
     - the read side of the merge FIFO and the framer's output and skid buffer, and through ``u_core_ok`` it lowers the framer's ``core_ok`` two edges later
   * - ``u_rst_core_dn``
     - ``clk_dn``
     - ``rst_core_n``
     - the write side of the command FIFO
   * - ``u_rst_up_core``
     - ``clk_core``
     - ``rst_up_n``
     - the write side of the merge FIFO
   * - ``u_rst_dn_core``
     - ``clk_core``
     - ``rst_dn_n``
     - the read side of the command FIFO

The minimum length of a reset is four cycles of the slowest clock that it reaches. A copy asserts within three cycles of its clock after the reset input falls, because the first edge can be lost to the synchronizer's setup window and the second stage adds one edge. The reset must then still be low at one more edge, at which the cleared logic acts. A reset that is shorter than two cycles of a copy's clock can be missed by that copy altogether. ``rst_core_n`` reaches ``clk_dn`` through the copy that clears the write side of the command FIFO, so it needs four ``clk_dn`` cycles (100 ns, 11.5 core cycles). ``rst_up_n`` reaches ``clk_core`` through the copy for the write side of the merge FIFO, and ``clk_up`` is the slower of its two clocks, so it needs four ``clk_up`` cycles (50 ns). ``rst_dn_n`` reaches ``clk_core`` through the copy for the read side of the command FIFO, and ``clk_dn`` is the slower, so it needs 100 ns. The lengths are listed in the Interface chapter, section Resets, together with what each reset alone does at the ports.

Inside the design the reset rules come down to three mechanisms. Each FIFO's far side is cleared by its copy before the near side leaves reset, because the near side is released two of its own edges after the reset input rises at the earliest, which a reset of the minimum length puts after the copy's assertion. Neither side can then take the other's old pointer. The header marker in every merge FIFO entry lets the framer find a frame boundary after either side was reset. The link idle words after ``rst_up_n`` and the eight idle bytes after ``rst_dn_n`` let the link partners find their own frame and packet boundaries again.

Reset crossings
~~~~~~~~~~~~~~~

A reset crossing is a path from a register that one domain's reset clears to a register or clock gate that another domain's clock loads, where the reader is not cleared by the same reset at the same time. A far domain sees a reset only through its copy, and a register that a copy clears changes just after an edge of its own clock, like every other register of that clock. Such a register is no crossing for the readers in its clock, whichever resets clear them. The paths that remain between clocks are the reset inputs into the copies, the Gray pointers and the FIFO entries. Each ends in the first stage of a two-stage synchronizer or is qualified by a pointer, which means that no value captured while the writer changes is ever used.

.. list-table:: Paths between clocks and their protection
   :header-rows: 1
   :widths: 30 30 40

   * - from
     - to
     - protection
   * - ``rst_core_n``
     - ``u_rst_core_up`` in ``clk_up`` and ``u_rst_core_dn`` in ``clk_dn``
     - two-stage synchronizer
   * - ``rst_up_n``
     - ``u_rst_up_core`` in ``clk_core``
     - two-stage synchronizer
   * - ``rst_dn_n``
     - ``u_rst_dn_core`` in ``clk_core``
     - two-stage synchronizer
   * - command FIFO write pointer (``wr_gray``) in ``clk_dn``
     - ``g_wr_sync`` in ``clk_core``
     - two-stage synchronizer
   * - command FIFO read pointer (``rd_gray``) in ``clk_core``
     - ``g_rd_sync`` in ``clk_dn``
     - two-stage synchronizer
   * - merge FIFO write pointer (``wr_gray``) in ``clk_core``
     - ``g_wr_sync`` in ``clk_up``
     - two-stage synchronizer
   * - merge FIFO read pointer (``rd_gray``) in ``clk_up``
     - ``g_rd_sync`` in ``clk_core``
     - two-stage synchronizer
   * - command FIFO entries in ``clk_dn``
     - the output register ``cmd_word`` in ``clk_core``
     - qualified, since an entry is read only after its write pointer has crossed
   * - merge FIFO macro port A in ``clk_core``
     - macro port B in ``clk_up``
     - qualified, since an entry is read only after its write pointer has crossed

When one side of a FIFO is reset, its pointer returns to zero at once, while the far side is cleared only when its copy asserts. The far side acts on a synchronized pointer at the edge after the synchronizer's second stage (the merge FIFO one edge later still). The copy samples the reset input at most one edge after the far synchronizer samples the pointer's return to zero, because the reset inputs reach the copies within 8.0 ns, less than the shortest period. At worst, therefore, the far side's own registers load from a pointer caught in the middle of its reset at the edge at which the copy asserts, and the copy clears them right after that edge, before any register outside the reset can take the value. Until the copy asserts, the far side keeps working on entries that were complete before the reset.

The partition has one clock and one reset, so it has no reset crossing.

Partition
---------

All partition logic runs on ``clk_core`` and is paced by ``adc_valid``, which marks one cycle in twelve.

Capture and pedestal ring
~~~~~~~~~~~~~~~~~~~~~~~~~

``adc_valid`` loads the partition's 80 bits of ``adc_data``. Each channel subtracts its pedestal and clamps at zero, and the eight results are written into a ring of ``PRETRIG_DEPTH`` frames in flops, with one write pointer shared by all channels. The ring's output at a frame is the sample written ``PRETRIG_DEPTH`` frames earlier. Each ring entry has its own clock gate, enabled in one cycle per frame. The frame counter counts accepted frames and gives the trigger time.

Cluster former
~~~~~~~~~~~~~~

One comparator and one state update serve the eight channels in turn, channel c in cycle 2 + c of the frame. The former runs only while a window is open, and its clock is gated otherwise. The per-channel state is the open flag, the length, the time bin and a continuation flag.

At each visit the former compares the ring output with the channel threshold and applies the cluster rules of the Interface chapter (section Clusters). Every close happens at a visit. A cluster ended by a sample below threshold is closed at that sample's visit, a cluster that reaches 16 samples is closed at the visit of its sixteenth sample, and a cluster still open in the last frame of the window is closed at that frame's visit, after its last sample has been added. A cluster is a continuation only when its first sample comes in the frame directly after a cluster of the same channel was closed at 16 samples. A sample below threshold between the two breaks the run, and the next cluster is not a continuation.

Because the visits are one channel per cycle, at most one cluster closes in a cycle. Clusters closed in one frame close in channel order.

Staging lanes
~~~~~~~~~~~~~

Each channel has a lane that packs four samples into a 40-bit word, holds the data words of its open cluster, and at the close pads the partial word with zeros and adds the cluster trailer. A lane holds up to three closed clusters besides the word being assembled, because a lane can close clusters while an earlier one still waits for the writer (see `Staging lane depth`_). Each lane asserts that it never overflows. Every register of a lane runs on a clock gate of its own, open only in a cycle in which the former addresses the lane with a sample, a push or a close, the writer pops it or the window discards it, and the former's sample reaches a lane's words only while it addresses that lane. The head cluster's entry is therefore loaded only with a close or a pop, and each lane asserts that it equals the oldest closed entry whenever the lane shows one.

Event writer
~~~~~~~~~~~~

The writer serves the lanes round-robin and takes a lane only when its oldest cluster is closed. It writes that cluster from its first data word through its trailer, one word per cycle, without interleaving another lane, so every cluster lies contiguous below its own trailer. Words are SEC-DED encoded on the way to the macro. The fit check, truncation and the event trailer follow the Interface chapter, section Event slot layout. The writer writes the event trailer when the window has ended and every lane is empty, and then raises ``slot_closed`` for the slot.

The order of clusters in a slot is the writer's service order. While the writer has no backlog across a frame boundary this is the order of closing, which is the frame of the closing visit and then the channel. With a backlog, round-robin can serve a lane whose cluster closed later than another lane's waiting cluster. The segment still parses correctly, because the walk needs only contiguous clusters, but the order then depends on the writer's timing.

``trg_abort`` ends the open window early. The partition then discards its lanes and the former's per-channel state with their clock gates held open, writes no event trailer, and raises ``slot_closed`` once the discard is done.

Event buffer
~~~~~~~~~~~~

The buffer is two banks. Bank b holds slots 2b and 2b+1 and is a 512x32 and a 512x16 two-port macro at the same address, holding bits 31 to 0 and 47 to 32 of the stored word. Port A writes and port B reads.

The two ports of a macro never see the same address in one cycle. The writer writes only the open slot. The reader reads only a closed slot, forms its addresses as the slot's fixed bit and an 8-bit offset, and stops its reads ahead at the slot base. Only the selected bank's port B is enabled. An assertion in the buffer checks the rule in every simulation.

Reader
~~~~~~

On ``rd_start`` the reader reads the slot's event trailer, sends it, and walks back through the clusters as the Interface chapter describes (section Readout). The following rules apply where the walk ends early:

- A cluster is sent whole or not at all. When a cluster trailer is uncorrectable, or its length would take the walk below offset 0, neither that trailer nor its data words are sent, and filler words from that position make up the event trailer's count.
- A walk that reaches offset 0 before the count is reached pads with filler words of reason 1, as a borrow does.
- A walk that reaches the count inside a cluster stops there.

The reader loop is the critical loop of the design. Data below a trailer are read at consecutive lower addresses without waiting for the loop, so a cluster of four data words streams at one word per cycle.

.. list-table:: Reader loop
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - trailer address registered at port B
   * - 1
     - port B data captured in registers beside the macro pins of the selected bank
   * - 2
     - bank select and SEC-DED correction of the length field
   * - 3
     - length rounded up to words and subtracted from the trailer address
   * - 4
     - next trailer address registered
   * - 5
     - next trailer read starts

Top
---

Downlink receiver and command FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver decodes the byte commands of the Interface chapter (section Downlink) in ``clk_dn``, and finds its packet alignment after a reset as that section describes. Its decode registers take a byte only when it is not idle or an earlier byte waits for it, behind a clock gate of their own. A decoded command enters an 8-entry dual-clock FIFO in flops with Gray pointers. The core side takes one command in every cycle and never stalls, because trigger commands go straight to the slot manager and configuration commands to the configuration queue.

Configuration queue
~~~~~~~~~~~~~~~~~~~

Configuration packets wait in a queue behind the command FIFO, so a trigger never waits for a configuration access or for the uplink. The queue's size, its drop rule and the two places for readback frames are given in the Interface chapter, section Downlink and section Configuration. Partition registers are reached through each partition's ``cfg_*`` ports, one access at a time.

Slot manager
~~~~~~~~~~~~

The slot manager keeps each slot's state, event number and accepted flag as the Interface chapter gives them (section Slot manager). It drives ``trg_open``, ``trg_abort`` and ``trg_free`` to all four partitions at once and watches the four ``slot_closed`` buses. A freed slot stays in freeing until all four partitions have lowered its ``slot_closed`` bit, so that a new window in a reused slot is never taken as closed by the old bits.

Merger and merge FIFO
~~~~~~~~~~~~~~~~~~~~~

The merger takes queued slots in the order in which they were queued and reads partitions 0 to 3 in turn with ``rd_start``. Because each reader sends its event trailer first, the merger knows the segment's word count before the segment, writes the frame header (partition, event number, count) and then passes the segment through, one word per cycle at most. After the fourth segment it frees the slot. A waiting readback frame is written between two segments, never inside one.

The merge FIFO is 256 entries of 64 bits in two 256x32 two-port macros. Port A writes in ``clk_core`` and port B reads in ``clk_up``. An entry holds the 40-bit word and a header marker, so 41 of the 64 bits are used.

Uplink framer
~~~~~~~~~~~~~

The framer reads one entry per ``clk_up`` cycle and drives ``ul_data`` and ``ul_valid`` under ``ul_ready``. It keeps track of the header's count so that it can complete a frame with filler words after a core reset, and it uses the header marker to restart at a frame boundary. Its behaviour at each reset is given in the Interface chapter, section Resets.

Memories and wrappers
---------------------

Memories, clock gates and synchronizers sit behind wrappers. The wrapper set is chosen at build time from ``rtl/ihp`` or ``rtl/sky130``, and ``meb_sync`` in ``rtl/common`` serves both.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 10 12

   * - wrapper
     - IHP macro or cell
     - sky130 reference
     - count
     - clocks
   * - ``meb_sram_512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - ``clk_core``
   * - ``meb_sram_512x16``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, upper 16 bits unused
     - 8
     - ``clk_core``
   * - ``meb_sram_256x32``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - A ``clk_core``, B ``clk_up``
   * - ``meb_clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     -
     -

The IHP wrappers tie ``A_DLY`` and ``B_DLY`` to 1, the BIST inputs inactive and the bit masks to all ones. In the sky130 wrappers port 0 writes and port 1 reads. The sky130 SRAM models are typical-only, so every sky130 figure is an estimate. The IHP macros have no conflict handling, which is why the buffer keeps its two ports on different addresses (see `Event buffer`_). The FIFO reads an entry only after its write pointer has crossed, at least two ``clk_up`` cycles after the write.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A partition takes 8 channels of 10 bits at 9.6 MS/s, 768 Mb/s, and the four partitions take 3.072 Gb/s. The uplink moves 40 bits at 80 MHz, 3.2 Gb/s. The raw input is therefore 96% of the link, and the sustained-workload run must show ``FIGURE uplink_gbps`` of at least 3.07, which is the link moving a word in at least 96% of its cycles.

Writer load
~~~~~~~~~~~

The heaviest write load is a channel whose samples alternate above and below threshold. Each one-sample cluster costs a data word and a trailer, one word per frame per channel, so a partition writes 8 words per frame of 12 cycles. The writer writes one word per cycle and is busy 67% of the time in that case. At full occupancy a lane closes five words (four data words and a trailer) every 16 frames, so the partition writes 2.5 words per frame.

Event size and window limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full occupancy every channel closes a 16-sample cluster of five words every 16 frames. A 96-frame window holds six such clusters per channel, 48 clusters and 240 words, and the event trailer makes 241 words. The last cluster starts at offset 235 and passes the fit check (235 + 5 = 240, at most 255). A 97th frame would add eight one-sample continuation clusters of two words, and the eighth of them would fail the fit check at offset 254 (254 + 2 = 256). The longest full-occupancy window that is never truncated is therefore 96 frames, and ``WINDOW`` is clamped there. Time bins then run from 0 to 95.

Data with many short clusters fill a slot sooner. With the heaviest write load above, a slot holds 127 clusters from the first 32 frames, and the event is flagged truncated.

Reader loop
~~~~~~~~~~~

The SRAM's clock-to-output at the slow corner is 6.4 to 6.9 ns (6.45 to 6.86 ns over the clock-slew and load range of the 512x32 macro's slow Liberty table, and 6.25 to 6.67 ns for the 512x16). For a capture register beside the pins (0.19 ns clock slew, 10 fF) the table gives 6.63 ns, and 6.97 ns with the 5% derate on the late path. A scan flop (``sg13g2_sdfrbpq_1``) needs about 0.40 ns of setup at the macro's output slew of 0.23 ns, so with 0.26 ns of uncertainty the slack is 8.68 - 6.97 - 0.40 - 0.26 = 1.05 ns. At the table's worst corner (0.60 ns clock slew, 64 fF) it is still 0.81 ns. Port B data are therefore registered beside the macro pins with no logic before the register. The rest of the loop is spread over cycles 2 to 4 of the reader loop table, and the turnaround from one trailer read to the next is 5 cycles, which meets the limit of 5 core cycles (Interface, Timing rules at the ports).

A full-occupancy cluster of five words takes exactly the 5 cycles of the loop, so a 241-word segment is read in about 241 cycles (2.1 us) and a whole event in about 8.4 us, well inside the 12.1 us that the uplink needs for it (see `Dead time at full occupancy`_). A one-sample cluster gives two words per 5 cycles, 46 M words/s, which is below the link's 80 M words/s. The link rate above is therefore a full-occupancy figure, and events made of small clusters are limited by the reader.

Merge FIFO depth
~~~~~~~~~~~~~~~~

The merger writes up to 115.2 M words/s and the framer reads 80 M words/s, so the FIFO fills whenever the merger is busy and only has to bridge the merger's pauses and its own pointer round trip. A written entry is seen by the read side within three ``clk_up`` cycles (37.5 ns), and a read is seen by the write side within three core cycles (26 ns). With the registered write and read this is about 85 ns, 7 uplink words. The longest pause of the merger is between two segments, where ``rd_start``, the partition's input register, the event trailer's read and correction and the two output registers take about ten core cycles (87 ns), 7 uplink words. About 16 entries keep the link busy. The 256 entries of the 256x32 macros give 16 times that, and also hold a whole full-occupancy frame of 242 words, so one partition's segment can be read out while ``ul_ready`` is low.

Command FIFO depth
~~~~~~~~~~~~~~~~~~

The downlink can deliver a command in every ``clk_dn`` cycle (a run of time-reset bytes, which have no argument), and every other command takes at least two cycles. The core side reads one command in every cycle and never stalls. An entry written at a ``clk_dn`` edge is seen by the core side within three core cycles (26 ns), read in the next (8.7 ns), and the read is seen by the write side within three ``clk_dn`` cycles (75 ns). The write side therefore counts an entry as occupied for at most 110 ns, and at most five entries are counted at once. The 8-entry FIFO never reports full, with three entries of margin.

Dead time at full occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At full occupancy the uplink is the bottleneck. Each event leaves as four frames of a header and a 241-word segment, 4 x (241 + 1) = 968 words, which takes 12.10 us at 80 MHz. A 96-frame window lasts 96 x 12 / 115.2 MHz = 10.00 us. Windows can therefore open no faster than one per 12.10 us, and in the remaining 2.10 us of each period every slot is busy and an L1 is rejected as busy.

.. list-table:: Full occupancy, 96-frame windows, every event accepted, ``ul_ready`` high
   :header-rows: 1
   :widths: 50 20 30

   * - quantity
     - value
     - from
   * - uplink words per event
     - 968
     - 4 x (241 + 1)
   * - uplink time per event
     - 12.10 us
     - 968 / 80 MHz
   * - window length
     - 10.00 us
     - 96 x 12 / 115.2 MHz
   * - sustained L1 rate
     - 82.6 kHz
     - 1 / 12.10 us
   * - dead time
     - 17.4%
     - 1 - 10.00 / 12.10
   * - busy-rejected L1s when one is offered per window (100 kHz)
     - 17.4%
     - 1 - 82.6 / 100
   * - sample bits delivered (``FIGURE sample_gbps``)
     - 2.54 Gb/s
     - 32 x 96 x 10 bits per 12.10 us
   * - uplink rate (``FIGURE uplink_gbps``)
     - 3.2 Gb/s
     - link busy in every cycle

These are derived figures. The measured ones come from the ``workload`` run of the testbench. The cluster trailers add a quarter to the sample data, and the headers and event trailers add 2 words in 242, which together account for the difference between 2.54 and 3.2 Gb/s.

Staging lane depth
~~~~~~~~~~~~~~~~~~

A lane can close clusters 24 cycles apart. Two one-sample clusters need a sample above, one below, one above and one below threshold, and close two frames apart. A cluster closed at 16 samples followed by a one-sample continuation behaves the same way. At the end of a window the interval can be 12 cycles, when a cluster closes at a sample below threshold in the second-to-last frame and the next one is closed at the window's end one frame later. The writer's worst wait before it serves a lane is seven other lanes with a five-word cluster each, 35 cycles. A lane can therefore close its next cluster while the previous one still waits, which is why a lane holds more than one closed cluster.

A cluster that closes within 48 cycles of the previous close in its lane holds at most four samples, so one data word. Once a cluster is closed, the writer starts it within 43 cycles: seven other lanes with a five-word cluster each (35 cycles), one cycle from ``lane_valid`` to the first pop, and seven idle cycles for a writer that rests one cycle between clusters. Its data words have left the lane 4 cycles later, 47 cycles after its close. In that time the lane can close at most two more clusters, 24 and 36 cycles later at the end of a window or 24 and 48 cycles later otherwise, each of one data word, and a cluster opened after them cannot complete a word in that time. A lane therefore holds at most 4 + 1 + 1 = 6 data words and 3 closed clusters. The bound holds for any wait up to 55 cycles, because a third further close needs 24 + 24 + 12 = 60 cycles. Each lane stores 7 data words and 4 closed clusters, one word and one cluster above the bound. A closed cluster is kept as a 15-bit entry and its trailer word is built as it leaves, and the word being assembled, up to three samples, sits in a 30-bit register of its own. In the partition's unit simulation a writer that rests one cycle between clusters reached exactly 6 words and 3 clusters; with the writer as built the lanes reach 5 words and 2 clusters.

Pre-trigger depth
~~~~~~~~~~~~~~~~~

``PRETRIG_DEPTH`` may be set from 8 to 16 and is planned at 12. The ring is 80 flops per frame of depth, 960 flops per partition at 12, and its size changes by 80 flops per partition for each step. Throughput does not depend on it, because the ring delays the samples but does not store clusters. It is set from the first synthesis to bring the size nearest the estimate below, and the Interface chapter and the testbench follow that value.

Planned size
~~~~~~~~~~~~

A partition was estimated at about 15,000 placed cells, of which about 3,700 are scan flops (ring 960, staging 1,840) and about 10,000 are other logic cells, with about 335,000 um2 of cell area. The top was estimated at about 11,000 cells, and the design at about 71,000 placed cells and 18 macros (four per partition and two in the top).

The partition synthesizes to 15,329 cells with ``PRETRIG_DEPTH`` at 12, which meets its estimate. The top synthesizes to 6,462 cells with every function that the requirements give it: the downlink receiver with its configuration packets, the command FIFO, the configuration queue and top registers, the slot manager, the four-way merger, the uplink framer with its merge FIFO and the in-band readback. Its storage is in the two FIFO macros and its queues are a few entries deep, so the estimate of 11,000 was high, and the top's planned size is corrected to about 6,500 synthesized cells. The planned design is then about 68,000 synthesized cells. Layout adds buffers for the kit's fanout limit of 8 and for timing, the clock trees, port buffers, hold cells and antenna diodes, so the placed design holds about 95,000 cells (release 2.0). The README gives each level's placed cells by class against the planned sizes.

Design rules
~~~~~~~~~~~~

Both levels' constraints limit transition and capacitance in every mode. The limits are set for the slow corner, where slews are largest, and are derived from the ``clk_core`` period of 8.68 ns, the clock tree's target and the range of the kit's cell tables (``sg13g2_stdcell_slow_1p08V_125C``).

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - rule
     - limit
     - applies to
   * - maximum transition, data
     - 1.0 ns
     - every pin of both levels (``set_max_transition`` on the design)
   * - maximum transition, clock
     - 0.25 ns
     - every pin of every clock network (``set_max_transition -clock_path``)
   * - maximum capacitance, inputs
     - 0.6 pF
     - each input port other than a clock
   * - maximum capacitance, clock inputs
     - 0.15 pF
     - the clock ports
   * - maximum capacitance, cells
     - the kit's own
     - each cell output (0.3 pF for the x1 cells to 4.8 pF for ``sg13g2_buf_16``)

The kit characterizes delays and output slews for input transitions from 0.0186 to 2.507 ns, with table points at 0.641, 1.263 and 2.507 ns, and the flops' setup and hold for 0.0186, 0.516, 1.263 and 2.507 ns. Above 1.263 ns a delay or a setup time is read from the last interval, which is 1.24 ns wide. The data limit of 1.0 ns keeps every pin below 1.263 ns with a margin of about 20% for the difference between the layout's extraction and sign-off's, and it is 11.5% of the ``clk_core`` period. At that slew a cell's delay grows by about 0.23 ns per ns of input transition (``sg13g2_buf_4``), so an edge at the limit adds about 0.23 ns to the next stage.

The clock tree is built to a sink slew of 0.22 ns on placement estimates, and sign-off reads the extracted capacitance 12% higher at the slow corner. The clock limit of 0.25 ns is that target with this scale (0.22 x 1.12 = 0.246 ns). It lies inside the first interval of the flops' constraint tables and under 3% of the period. It holds at every pin of the clock networks: the ports, the trunk, the tree's buffers, the clock gates and the clock pins of registers and macros, at every corner and mode. ``scripts/clock_report.tcl`` measures it on the final layout of each level, at the top with both levels' netlists and joined parasitics, so that the partitions' trees are measured where the trunk drives them, and ``make signoff`` fails where a pin is over.

The kit's maximum capacitance of each cell is the last load of that cell's own tables, so no delay is read beyond a table. These limits stay. The transition limit binds first on every data net: ``sg13g2_buf_1`` reaches 1.0 ns at about 0.16 pF at the slow corner, against its own limit of 0.3 pF. The cell library says nothing about the levels' input ports, which the constraints drive with ``sg13g2_buf_4``. That cell reaches the data limit at 0.63 pF and the clock limit at 0.15 pF (its rise transition table at an input slew of 0.1 ns), so the data inputs are limited to 0.6 pF and the clock inputs to 0.15 pF.

Floorplan
---------

Utilization is standard-cell area (taps and buffers included, fill excluded) plus macro area, over the core area. It is 52% in the partitions. The outlines below were first derived from the estimates. Since release 2.0 the floorplan script derives the partition's height at every build from the synthesized area, the scan flops' extra area and the growth that layout added in the last release (10%), and the top's outline follows from the partition's. Each level's sign-off configuration holds the outline that results, so that a new synthesis cannot move it unseen.

Partition outline
~~~~~~~~~~~~~~~~~

The four macros of a partition cover 478,264 um2 (two 512x32 of 685.49 by 219.77 um and two 512x16 of 402.61 by 219.77 um). With 335,000 um2 of cells the core area at 52% is 1.56 mm2. The width is set by one macro row: 685.49 + 100 (spine) + 402.61 um and a 20 um halo at each side give 1,228 um, so the partition is 1,230 um wide and 1,280 um tall (1,272 um needed). Release 2.0's layout is 1230.72 by 1595.16 um: its height is raised by whole rows until the north edge lies between two of the top's TopMetal2 straps, with 2 um to spare, because a strap joins the partition's TopMetal1 straps only where it lies wholly over the partition.

- North row, at the north edge: bank 0 in R0 with pins facing south, the 512x32 at the west and the 512x16 at the east.
- South row: bank 1 in MX with pins facing north, at the same x positions, so that bit i of both banks lies at the same x.
- Band between the rows, about 200 um: the port B capture registers, bank select, reader, writer and SEC-DED logic.
- Below the south row, about 620 um in the first plan and 936 um in release 2.0: the eight channel front ends in channel order from west to east above their ADC pins, with the cluster former and staging above them.
- Spine, about 100 um wide, through both rows: the staging output up into the band, and the band's ports up to the north edge.

Macros are never rotated, because their Metal2 pins must be reached in the preferred direction. The macro halo is at least 20 um.

Top outline
~~~~~~~~~~~

The top is 5,020 um wide and 1,520 um tall in the first plan (release 2.0: 5023.68 by 1874.88 um). The four partitions stand in a row along the south edge, ``u_part0`` at the west, with plain channels of 20 um between them and at both ends: 4 x 1,230 + 5 x 20 = 5,020 um. The channel limit is 40 um. A strip of 220 um along the north edge holds the top logic, and a 20 um channel separates it from the partitions: 1,280 + 20 + 220 = 1,520 um. The two FIFO macros (702.83 by 136.97 um each) sit in R0 at the middle of the strip's north edge, with a gap between them for the uplink pins. The merger sits between the FIFO pins and the partitions' spines, which keeps the readout paths from the four partitions short.

Top clock trunk
~~~~~~~~~~~~~~~

``clk_core`` reaches the four partitions through a trunk of its own and the top's own registers through the tree builder's tree. The trunk is a balanced tree of nine ``sg13g2_buf_16`` along the strip, 24 um above the partitions' clock pins: a root buffer at the clock port, a repeater on the run of about 1,600 um from the root to a centre buffer midway between the pins of ``u_part1`` and ``u_part2``, a branch buffer midway between each outer pair and a leaf buffer above each pin. Without the repeater the centre's input read 0.27 ns of transition at the slow corner, over the clock limit (section Design rules). Every partition pin is reached through the same cells and the same lengths of wire (1,251 um from the centre to a branch and 625 um from a branch to a leaf), so their skew does not move with the corner. The trunk is built by ``flow/meb_top.trunk.tcl``, which finds the pins by query after placement, before the tree builder takes the port's net.

A partition's registers sit about 1.8 ns behind its pin at the slow corner and 0.7 ns at the fast corner. The mean ``clk_core`` arrival at the partitions' registers and the mean arrival at the top's own registers must differ by at most 0.15 ns in the final layout, at the slow corner (latest arrivals) and at the fast corner (earliest arrivals). The bound is the clock tree's skew target, and it keeps the crossing paths between the two groups of registers within the hold margins that each level keeps for itself. It is measured flat, with the netlists of both levels and their parasitics joined at the partition pins, by ``scripts/trunk_offset.tcl`` (``make trunk-offset``).

The balance uses delay buffers (``sg13g2_buf_4``) at the clock port, ahead of the top's own tree or ahead of the trunk's root, so that the four partition pins stay alike. The clock tree stage sets them from placement estimates, and the hold ECO stage sets them again from the extracted routing, since the estimates read the trunk's long wires slower and the own tree faster than extraction does. Each partition's views carry the mean insertion of its registers (``meb_part_slow.insertion``, ``meb_part_fast.insertion``), which both stages read. Clock insertion and skew of the routed top are given in the README.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - level
     - edge
     - pins
   * - partition
     - south
     - ``adc_data[79:0]`` and ``adc_valid`` (81), channel 0 at the west end
   * - partition
     - north
     - every other port (110), above the spine
   * - top
     - south
     - ``adc_data[319:0]`` and ``adc_valid[3:0]`` (324), under each partition's own pins
   * - top
     - north
     - clocks, resets, downlink, uplink and scan (98), the uplink between the FIFO macros

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` enters each partition in the spine at the north edge, and the partition's root gates sit beside its root, so that the ungated tree is short. The root gates of a partition serve:

- the capture registers and the frame counter, open in the ``adc_valid`` cycle, in the cycle after an accepted frame, and in the cycle in which the trigger input register holds a time reset
- the pre-trigger ring's pointer and output register and the ring's entry gates, open in the two cycles of each frame in which the ring writes the frame and copies out the oldest entry, with each entry gate open in the write cycle of its own entry
- the cluster former and staging, open from ``trg_open`` in the trigger input register while the window is pending, open, draining or discarding
- the writer, open while a window is open, while a cluster or the event trailer waits to be written, in the cycle after an ``ECC_TEST`` flip and while a truncation is pending
- the reader, open from ``rd_start`` in the readout input register until the segment's last word has moved, and for each ECC event
- the configuration registers, open for every access, read or write, until ``cfg_ack`` has fallen, and for each event that a counter counts
- each event bank's write port and read port, open in the cycle of an access, so that the macros' clock pins are off the ungated tree

The writer's and the reader's gates are also open while ``rst_n`` is low and at the first edge after its release. Every gate of the partition is open while ``scan_en`` is high.

The writer's ``slot_closed`` register and the ``ECC_TEST`` flip enables are on the ungated tree, so that ``trg_free`` and the store's clear act in the next cycle whatever the gates do. The register that marks the cycle after an ``ECC_TEST`` write is behind the configuration gate, which is open in the write's cycle and the next.

The top's gates are listed in the next section. Only logic that must see work arrive stays on the ungated trees: the downlink receiver's port register, alignment and push, and the command FIFO's write pointer, the FIFOs' pointer synchronizers and flags, the reset synchronizers, each gate's wake logic, and each partition's trigger, readout and configuration input registers. No function depends on a gate being closed. Every register and clock gate that stays on a partition's ungated tree is placed beside the root with the root gates, because the ungated tree otherwise runs to wherever such a register is placed.

Layout builds the branch to the registers on a partition's ungated tree itself (``flow/meb_part.free_branch.tcl``). They must see the edge when the registers behind the gates do, about 1.8 ns after the clock pin, and the tree builder balanced them with chains on the ungated tree whose size changed from one layout to the next, between 16 and 47 cells with those ahead of the root gates, and moved the idle share with it. The registers leave the clock pin's net before the tree is built and get a chain of delay cells from the pin and a leaf buffer for each eight of them. The chain holds as many delay cells, and then smaller trim cells, as bring the mean arrival at these registers nearest the mean arrival at the other registers at the slow and the fast corner, so its size follows the tree's latency alone. The tree is built of buffers only, since in layouts whose rows had room the tree builder met its leaf slew with pairs of small inverters, which count two cells where a buffer counts one.

The root gates take the clock at the pin, and the delay that balances their branches is behind them. The tree builder balances a shallow gated branch against the deep ones with a chain of buffers ahead of its gate, and such a chain toggles in every cycle, idle or not. Once the tree is built, layout (``flow/meb_part.gate_taps.tcl``) moves each root gate to the earliest point of the ungated tree at which its enable keeps 0.5 ns of setup slack and which is no later than where the tree builder put it: the clock pin, or a net of the free branch's delay chain. It then puts a buffer and delay cells between the gate and its branch until the branch's mean arrival is back where it was at both corners, and removes the chain buffers that are left without loads. The five gates that synthesis inserted for the configuration input registers take the clock from the free branch's chain through a buffer of their own, since their enable comes from ``cfg_valid`` within the input budget. Every other root gate sits on the pin, and eight of the moved ones share one buffer there for the kit's fanout limit. The gates on the chain load it, so the free branch's last trim cell is then taken out or replaced by a finer one as long as that brings its registers closer to the others. The delay behind a gate toggles only while the gate is open.

Clock gates of the top
~~~~~~~~~~~~~~~~~~~~~~

Each gate of the top is a latch-based clock gate (``meb_clock_gate``) beside the root of its clock. Its enable is sampled in the cycle before the edge that it passes, so a register behind it loads at an edge only if the enable was high in the cycle before. Every enable is the OR of all conditions under which a register behind the gate would change at the next edge, taken from signals that are already stable in that cycle, so each gated block is cycle for cycle the block that it would be on the free clock. Waking costs no cycle, and no command, sample or trigger is lost while a gate is closed. Every gate is also held open while ``scan_en`` is high, and each but the downlink decode gate and the merge input gates while its domain is in reset. Those five are closed in reset, since every register behind them has an asynchronous reset or is read only after a load that follows the reset. They also differ from the free clock in two places that nothing reads: an idle byte no longer clears the operation code, and a partition's word register keeps its last word while that partition's ``rd_valid`` is low.

.. list-table:: Clock gates of the top
   :header-rows: 1
   :widths: 14 10 38 38

   * - gate
     - clock
     - registers behind it
     - open while
   * - command
     - ``clk_core``
     - the command FIFO's read pointer and output register, the command decode and the configuration queue
     - the FIFO is not empty by its synchronized write pointer, a command is in the output register, a decoded trigger or counter pulse is high, or the configuration queue holds an entry
   * - slot
     - ``clk_core``
     - the slot manager (slot states, event numbers, closing-time counters, readout queue, partition commands, status registers)
     - a decoded trigger is high, a slot is not free, the readout queue holds a slot, a partition command or counter pulse is high, or a ``slot_closed`` bit is set at an input or in its register
   * - configuration
     - ``clk_core``
     - the configuration block, its counters and the readback queue
     - the configuration queue holds an entry, an access is in progress, a readback frame waits in the readback queue, or a counter pulse is high
   * - merge
     - ``clk_core``
     - the merger and the merge FIFO's write side
     - a slot is queued, the merger is busy, a readback frame waits, or the write side has a transfer in flight
   * - frame
     - ``clk_up``
     - the merge FIFO's read side and the framer
     - the FIFO is not empty by its synchronized write pointer, ``ul_valid`` is high, words of a frame or link idle words are still owed, or the core side is in reset
   * - entry 0 to 7
     - ``clk_dn``
     - one entry of the command FIFO
     - the receiver pushes a command into that entry
   * - downlink decode
     - ``clk_dn``
     - the receiver's operation code, arguments, argument count and command word
     - the link byte is not idle, or arguments of an earlier byte are still owed
   * - merge input 0 to 3
     - merge gate's output
     - the merger's register of one partition's word
     - that partition's ``rd_valid`` is high

The receiver pushes a byte that it does not know as a command entry of its own (operation 7), which the command decode turns into the ``DL_ERRORS`` count pulse in ``clk_core``, so no count crosses a clock domain.

The configuration block's input registers from the partitions load in every cycle in which their gate is open, and the merger's take a partition's word in the cycles in which that partition shows one. Both are read only during an access or a segment, for which the gate is open. The slot manager's ``read_take`` and ``read_done`` come only with a queued or a reading slot, which hold its gate open.

An L1 after a long idle passes the closed gates as follows. The receiver decodes it in ``clk_dn`` and writes an entry, whose own gate is open in that cycle. The write pointer crosses in two ``clk_core`` cycles. The synchronized pointer makes the FIFO not empty, which opens the command gate for the next edge, the edge at which an ungated read side would also have taken the command. The decoded trigger pulse opens the slot gate for the edge at which the slot manager acts on it, and the slot manager's ``trg_open`` and counter pulses keep it open for the edge that clears them. The partitions' rings and frame counters run on their own capture gates in every ``adc_valid`` cycle, whatever the top's gates do, so the window of that L1 still reaches back the whole pre-trigger depth.

A held slot keeps the slot gate open, so its closing-time counter runs for the whole L2 timeout, and the timeout expires with the command gate closed. The count pulse that it raises opens the configuration gate for the edge that counts it. A reset of one domain clears the registers behind a closed gate asynchronously and opens the gate until the reset is released, so the first edge after the release finds the same state as on a free clock.

Clock gates in scan
~~~~~~~~~~~~~~~~~~~

Every clock gate is the kit's latch-based gate (``sg13g2_slgcp_1``). Its latch is transparent while the clock is low and takes the OR of the enable and the test enable, and the gate passes the clock while the latch holds a 1. The value that the test enable has before a rising edge therefore decides that edge, as ``scan_en`` does for a scan flop. The test enable of every gate is ``scan_en``. The tester changes ``scan_en`` only at a falling edge of the shift clock, half a shift period (20 ns) after one rising edge and 20 ns before the next. A change then reaches every gate while the clock is low, when the gated clock is low whatever the latch holds, so no clock pulse is shortened, and it comes long after the hold window of the last edge. The ``scan_en`` tree must therefore deliver a change to every scan flop and every clock gate, with their setup, within 20 ns at the slow corner. A change near a rising edge can shorten a pulse or load a flop with the wrong input, and is not allowed.

The final netlists of release 2.0 hold 883 gates in each partition, the 30 of the RTL and 853 that synthesis inserted for register enables, and 18 in the top, all of the RTL. An inserted gate clocks three to five registers that share one enable, and its registers hold at an edge that it does not pass, exactly as the enable of the RTL gives. Five inserted gates are on the partition's ungated tree (the fields of the configuration input register), and every other one sits below a gate of the RTL. The phase counter has none, since it counts in every cycle of a frame. A gate below another passes an edge only where both are open, so its enable is seen at a capture edge only in a pattern that also opens the gates above it. No gate sits below a gate whose enable implies its own (``make check-gate-nesting``). The ring entries' registers take the sample at every edge of their entry's gated clock, which passes an edge only in the entry's write cycle. Releases 1.0 to 1.2 wrote the entry's condition again under that clock, and synthesis put sixteen gates with the same enable below each entry's gate, 192 in a partition, which had no function and saved no power.

The table gives each gate of the RTL, what its enable is taken from and what its block does at a capture edge that the gate does not pass. An enable taken from a register behind the same gate cannot keep that gate closed into the next shift, because ``scan_en`` opens it whatever the register holds.

.. list-table:: Clock gates at a capture edge (``scan_en`` low, ``test_mode`` high)
   :header-rows: 1
   :widths: 15 9 21 23 20 12

   * - gate
     - clock
     - clocks
     - enable from
     - gate closed at the capture edge
     - relied on ``test_mode``
   * - capture (``u_gate_capture``)
     - ``clk_core``
     - the sample registers and the frame counter, through 20 inserted gates
     - ``adc_valid`` at the pin, the accept marker and the time reset in the trigger input register, all on the ungated tree
     - samples and frame count hold
     - no
   * - ring (``u_gate_ring``)
     - ``clk_core``
     - the ring's pointer, filled flags and output register, and the 12 entry gates
     - the phase counter (write and copy cycles), on the ungated tree
     - pointer and output register hold, and no entry is written
     - no
   * - ring entry 0 to 11 (``u_ring.g_entry[k].u_gate``)
     - ring gate's output
     - the 80 flops of one entry, which load at every edge that the gate passes
     - the write cycle and the entry's bit of the ring pointer, which is behind the ring gate
     - the entry holds
     - no
   * - window (``u_gate_window``)
     - ``clk_core``
     - the window, the cluster former and the eight lane gates
     - the window's state, behind this gate, and ``trg_open`` in the trigger input register
     - window, former and lanes hold
     - no
   * - lane 0 to 7 (``g_lane[k].u_lane.u_gate_lane``)
     - window gate's output
     - every register of one staging lane: its word assembly, its FIFOs through inserted gates, their pointers and counts, and the head cluster
     - the former's command to this lane with a sample, a push or a close and the window's discard, behind the window gate, and the store's pop, behind the writer gate
     - the lane holds
     - no
   * - configuration (``u_gate_config``)
     - ``clk_core``
     - the registers, the access stage, ``cfg_ack``, ``cfg_rdata`` and the counters
     - the configuration input register, the access stage and ``cfg_ack`` behind this gate, and the counters' event pulses on the ungated tree
     - registers and counters hold
     - no
   * - writer (``u_store.u_writer_gate``)
     - ``clk_core``
     - the writer without its ``slot_closed`` register, and the write address, data and enable registers of both banks
     - the writer's state and pulses behind this gate, ``win_open`` from behind the window gate, and ``reset_done`` on the ungated tree
     - the writer holds, and a bank write enable keeps its loaded value
     - no
   * - reader (``u_store.u_reader_gate``)
     - ``clk_core``
     - the reader and the port B capture registers of both banks
     - the reader's state and ECC pulses behind this gate, ``rd_start`` in the readout input register, and ``reset_done``
     - the reader and the capture registers hold
     - no
   * - bank 0 and 1 write (``u_store.u_bankN.u_write_gate``)
     - ``clk_core``
     - port A of the bank's two macros
     - the bank's write enable register, behind the writer gate, which is also the macros' port A enable
     - port A does not cycle and nothing is written
     - no
   * - bank 0 and 1 read (``u_store.u_bankN.u_read_gate``)
     - ``clk_core``
     - port B of the bank's two macros
     - the bank's read enable register, behind the reader gate, which is also the macros' port B enable
     - port B does not cycle, and its output keeps the last word read
     - no
   * - command (``u_cg_cmd``)
     - ``clk_core``
     - the command FIFO's read side, the command decode and the configuration queue
     - the FIFO's empty flag (read pointer behind this gate, synchronized write pointer on the ungated tree), the output register, decoded pulses and configuration queue behind this gate, and the read side's reset
     - all hold, and no command is taken
     - no
   * - slot (``u_cg_slot``)
     - ``clk_core``
     - the slot manager
     - the decoded pulses behind the command gate, the slot manager's own state and pulses, the partitions' ``slot_closed`` and the core reset
     - all hold
     - no
   * - configuration (``u_cg_cfg``)
     - ``clk_core``
     - the configuration block, its counters and the readback queue
     - the configuration queue and the count pulses behind the command and slot gates, the block's own busy flag and the core reset
     - all hold
     - no
   * - merge (``u_cg_merge``)
     - ``clk_core``
     - the merger, the merge FIFO's write side and port A of both FIFO macros
     - the slot manager's ``read_valid``, the configuration block's ``readback_valid``, the merger's busy flag and the FIFO's write enable behind this gate, and the write side's reset
     - all hold, and port A does not cycle
     - no
   * - merge input 0 to 3 (``u_merger.g_in[p].u_gate``)
     - merge gate's output
     - the 40 flops that take one partition's ``rd_data``
     - that partition's ``rd_valid`` at the pin
     - the word holds; the merger reads it only after ``rd_valid`` loaded it
     - no
   * - frame (``u_cg_up``)
     - ``clk_up``
     - the merge FIFO's read side, the framer and port B of both FIFO macros
     - the FIFO's empty flag (read pointer behind this gate, synchronized write pointer on the ungated tree), the framer's busy flag behind this gate, and the read side's reset
     - all hold, ``ul_valid`` and ``ul_data`` included, and port B does not cycle
     - no
   * - downlink decode (``u_dl_rx.u_gate_decode``)
     - ``clk_dn``
     - the receiver's operation code, arguments, argument count and command word
     - the port register's byte and the alignment flag, on the ungated tree, and the argument count behind this gate
     - the decode registers hold; ``cmd_push`` is on the ungated tree and falls
     - no
   * - entry 0 to 7 (``u_cmd_fifo.g_entry[i].u_cg``)
     - ``clk_dn``
     - the 27 flops of one command FIFO entry
     - the receiver's push and the write pointer, on the ungated tree, and the write side's reset
     - the entry holds
     - no

No gate relied on ``test_mode`` to open it at a capture edge. Every reset in the design is asynchronous, no clock gate lies on a reset path, and no register needs a clock edge to be cleared, so a reset pin that a pattern holds low clears the registers behind a closed gate at once. The terms that hold a gate open in reset (the top's gates on their domain's reset, and the partition's writer and reader gates on ``reset_done``) serve a simulation that starts in reset. Under ``test_mode`` the reset nets are the reset pins themselves. The tester holds them high while it shifts and at every capture edge that does not test a reset, so these terms are low and the gates follow their other terms. ``reset_done`` is a scan flop, and a pattern that loads it with 0 opens the writer's and the reader's gates at the capture edge.

Every macro port's own enable is a term of the gate that clocks it. In the partition the bank port gates take exactly the port enables. At the top the FIFO's write enable opens the merge gate, and a read needs the FIFO's not-empty flag, which opens the frame gate. A macro is therefore written or read at a capture edge exactly where its port enable is high, as in release 1.0. While the chains shift, every port gate is open and the macros run with the enables and addresses that the shifting registers present, so a scan test can overwrite the event buffer and the merge FIFO, and can read an address that is written in the same cycle, which the macros do not handle. The read data of a macro are therefore not set by the scan load, and registers that load them at the capture edge (the port B capture registers of the event buffer and the merge FIFO's capture register) take a value that the pattern does not know.

Scan test rules
^^^^^^^^^^^^^^^

A scan test follows the rules below, which the capture test applies to every pattern (Verification chapter, section Scan capture).

.. list-table:: Rules of a scan test
   :header-rows: 1
   :widths: 45 55

   * - rule
     - reason
   * - While the chains shift, the three clocks run in phase on one 40 ns cycle, rising at its start and falling at its middle.
     - Every chain lies in one clock domain, so shift needs no relation between the clocks, but the other rules count from the edges of all three.
   * - A capture edge pulses one clock, ``clk_core``, ``clk_up`` or ``clk_dn``, while the other two stay low. A pattern may apply up to three capture edges in turn, each of one clock. Every capture edge comes at least 40 ns after the last rising edge of any clock, the last shift edge included, and the first shift edge at least 40 ns after the last capture edge.
     - The three clock trees are built and timed apart. With two clocks pulsed together, a register at the end of a path between them takes the old or the new value of the launching register, depending on the skew between the trees. A whole shift period between edges of different clocks leaves each path between them far more than its bound of 8.0 ns, the clock latencies included.
   * - ``scan_en`` changes only while every clock is low, at least 20 ns after the last rising edge of any clock and at least 20 ns before the next.
     - The change reaches every gate while its clock is low (see above).
   * - A reset pin or ``test_mode`` changes only while every clock is low, and the next edge of any clock comes at least one shift period (40 ns) later.
     - Under ``test_mode`` the reset pins reach every register directly. A change near an edge takes some registers out of reset one edge before others, which brings back the reset crossings that the copies remove in functional use. The reset pins reach every register within 8.0 ns in both modes, so recovery and removal hold at the next edge of each clock. The select of the bypass multiplexers (``test_mode``) is not timed, and the 40 ns leave it the time of a whole shift period.
   * - The macros are in no chain, their BIST inputs stay inactive, and no pattern reads or sets their arrays directly.
     - The macros are seen only through the scan flops that load their read data. Their contents are unknown at power-up and are never reset.
   * - A pattern generator takes a macro word as unknown after a write whose enable, address or data was unknown (every word of the macro where the address was unknown), and after a read of the word by the other port at the same edge. It takes read data as unknown after a read whose enable or address was unknown, and after a read of the address that the other port wrote at the same edge.
     - The macros have no conflict handling, and their datasheet gives no outcome for a read and a write of one address at one edge. The kit's behavioural model is optimistic here: it skips an access whose enable or address is unknown and returns the old word on a conflict. The capture test therefore applies these rules to the model from the testbench, at every edge of every macro port.

With the launching clock stopped, every register at the start of a path between clocks keeps its loaded value through the edge, so the capturing end takes a value that the pattern knows, as on any path inside one domain. The table gives the ends of those paths for each clock.

.. list-table:: Paths between clocks at a capture edge
   :header-rows: 1
   :widths: 12 88

   * - edge
     - what the capturing registers take
   * - ``clk_core``
     - ``cmd_word`` takes the loaded command FIFO entry that the loaded read pointer selects. The first stages of the command FIFO's write pointer synchronizer take the loaded ``clk_dn`` pointer, and those of the merge FIFO's read pointer synchronizer the loaded ``clk_up`` pointer. The reset copies in ``clk_core`` take the reset pins, which are high.
   * - ``clk_up``
     - The first stages of the merge FIFO's write pointer synchronizer take the loaded ``clk_core`` pointer. The capture register of the merge FIFO takes the word that port B read at the edge before (see below). The reset copy of ``rst_core_n`` takes the pin, which is high.
   * - ``clk_dn``
     - The first stages of the command FIFO's read pointer synchronizer take the loaded ``clk_core`` pointer, and the reset copy takes ``rst_core_n``.

While the chains shift, every port gate is open and every clock pulses, so the macros are written and read with the enables, addresses and data that the shifting registers present. Port A of the merge FIFO writes in ``clk_core`` while port B reads in ``clk_up`` at the same edge, and a read of the address that the other port writes at that edge leaves both the read data and the word unknown. A macro word is therefore known to a pattern generator only where it simulates every shift and capture from power-up, and only where the last write to the word had a known enable, address and data. The capture test does so in four states.

The macro ports are observed only by sequential patterns of several capture edges, since the macro outputs reach a scan flop only at the edge after a read.

.. list-table:: Sequential patterns for the macro ports
   :header-rows: 1
   :widths: 24 16 60

   * - gate or port
     - edges
     - sequence
   * - bank read gate (``u_store.u_bankN.u_read_gate``), port B of a bank
     - 2 of ``clk_core``
     - Edge 1 reads ``bank_rd_addr`` with the bank's bit of ``bank_rd_en`` set. Edge 2, with the reader gate open, loads the word into the bank's ``rd_data``. The gate is seen at 0 where that word differs from the one that the last read before left at the macro's output.
   * - bank write gate (``u_store.u_bankN.u_write_gate``), port A of a bank
     - 3 of ``clk_core``
     - Edge 1 writes ``bank_wr_addr`` with the bank's bit of ``bank_wr_en`` set, while the open writer gate clears the enable behind it. Port B is off at edge 1, and the busy reader issues at edge 1 the read of the same address (its trailer read at ``next_offset`` of its ``slot``), which port B makes at edge 2. Edge 3 loads the word into ``rd_data``. The gate is seen at 0 where the word differs from the one that the address held before.
   * - merge FIFO write port (behind ``u_cg_merge``)
     - 1 of ``clk_core``, 2 of ``clk_up``
     - The ``clk_core`` edge writes the entry at the write pointer, the first ``clk_up`` edge reads it with the loaded read pointer equal and the FIFO not empty by the loaded synchronized pointer, and the second loads it into the FIFO's capture register.
   * - merge FIFO read port (behind ``u_cg_up``)
     - 2 of ``clk_up``
     - The first edge reads, the second loads the word into the capture register.

The merge and frame gates are also observed at a single edge through the registers that they clock. Every other gate is observed with one capture edge of its own clock.

Power
-----

The partition grid is Metal1 rails, Metal5 straps across the whole partition (crossing the SRAMs' Metal4 supply pins) and TopMetal1 straps, which are the partition's supply pins. The top has its own Metal1, Metal5 and TopMetal1 grid in the strip, and TopMetal2 straps across the whole die that join the partitions' TopMetal1 pins. TopMetal2 carries only power. A TopMetal2 line wider than 5 um keeps 5 um to any neighbour that runs beside it for more than 50 um (the kit's TM2.bR), in straps and rings alike. Signals route on Metal1 to TopMetal1 at both levels.

The drops of the two levels add, so the static IR-drop limit of 3% per rail is shared as 1.5% in the partition and 1.5% in the top, 18 mV each on the 1.2 V supply.

Idle power (ADCs running, no triggers) must be at most 15% of the sustained workload's standard-cell power, because the front-end card's cooling is sized for long idle stretches. A first estimate from the cell Liberty, at 33 fJ per clocked flop and cycle with the gating above, is about 3 mW idle against about 25 mW sustained, 12%. The measured figures come from the ``idle`` and ``workload`` runs of the testbench on the final netlist.

Reference model
---------------

``model/meb_model.py`` is a reference model of the data path in plain Python. It covers pedestal subtraction and clamping, the ring delay, cluster forming with the 16-sample cap and continuation, packing, SEC-DED encoding and decoding, the slot layout with the fit check and truncation, the event trailer, the backward walk with its end conditions and filler words, the merger's frames and the framer's link idle words. ``tests/test_model.py`` checks it against examples worked by hand from this chapter and the Interface chapter.

The model writes clusters in the order of closing, which is the writer's order while it has no backlog (see `Event writer`_). Where a segment may have been written with a backlog, it is compared with the model cluster by cluster, as a set. The model does not cover windows that open within ``PRETRIG_DEPTH`` frames of a reset, the register clamps, the slot manager or any timing.
