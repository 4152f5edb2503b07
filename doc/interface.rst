Interface
=========

Cunner-MEB has three clocks, two levels and one data path. ADC samples enter each partition on its south edge, zero-suppressed clusters of each triggered time window are kept in one of four event slots, and accepted events leave on the 40-bit uplink. Triggers and configuration arrive on the 8-bit downlink. This chapter gives what is seen at the ports and in the registers. Every rule that verification needs is here once.

Conventions
-----------

A cycle is a rising edge of the clock named for the port. A pulse is high for exactly one cycle. Bit 0 is the least significant. Register bits that a table does not name are reserved. A value in a reserved field is written as zero and ignored on input. All resets are active low. A reset is asserted asynchronously in its own clock domain and released there through a synchronizer, at the edges that section `Resets`_ gives. Another domain that it reaches sees it through a synchronized copy, which asserts and releases at that domain's clock edges.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 115.2 MHz, twelve times the ADC sample rate
   * - ``clk_up``
     - in
     -
     - uplink clock, 80 MHz, asynchronous to the others
   * - ``clk_dn``
     - in
     -
     - downlink clock, 40 MHz, asynchronous to the others
   * - ``rst_core_n``
     - in
     - async
     - reset of the ``clk_core`` domain, partitions included
   * - ``rst_up_n``
     - in
     - async
     - reset of the ``clk_up`` domain
   * - ``rst_dn_n``
     - in
     - async
     - reset of the ``clk_dn`` domain
   * - ``dl_data[7:0]``
     - in
     - ``clk_dn``
     - one downlink byte in every cycle
   * - ``ul_data[39:0]``
     - out
     - ``clk_up``
     - uplink word
   * - ``ul_valid``
     - out
     - ``clk_up``
     - ``ul_data`` holds a word
   * - ``ul_ready``
     - in
     - ``clk_up``
     - the serializer takes the word
   * - ``adc_data[319:0]``
     - in
     - ``clk_core``
     - channel c on bits 10c+9 to 10c; partition p receives bits 80p+79 to 80p
   * - ``adc_valid[3:0]``
     - in
     - ``clk_core``
     - bit p marks a sample frame of partition p, one cycle in twelve
   * - ``scan_en``
     - in
     -
     - scan shift enable, which also opens every clock gate (see `Scan`_)
   * - ``test_mode``
     - in
     -
     - bypasses the reset synchronizers and copies (see `Scan`_)
   * - ``scan_in[19:0]``
     - in
     - own
     - scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - own
     - scan chain outputs

Chains 0 to 15 belong to the partitions, four each (chain 4p+i is chain i of ``u_partp``). Chains 16 and 17 hold the top's ``clk_core`` registers, 18 the ``clk_up`` registers and 19 the ``clk_dn`` registers. Each chain is clocked by one clock. In functional use ``scan_en`` and ``test_mode`` are held low.

Uplink
~~~~~~

A word moves when ``ul_valid`` and ``ul_ready`` are both high at a rising edge of ``clk_up``. Once ``ul_valid`` is high, it and ``ul_data`` hold until the word has moved, unless a reset withdraws the word. ``ul_valid`` falls at once when ``rst_up_n`` is asserted. A core reset reaches the framer through its ``clk_up`` copy, so ``ul_valid`` falls just after the second rising edge of ``clk_up`` that follows the assertion of ``rst_core_n``, or just after the third where the assertion falls within the first edge's setup window. It is therefore low at the fourth edge at the latest, and a word can still move at the three edges before. ``ul_valid`` then stays low until the synchronized release of every asserted reset has reached ``clk_up``.

Every uplink word belongs to a frame. A frame is a header word followed by the number of words that the header gives. A receiver parses the stream by header type and count. A word of type 0 in a header position is a link idle word, which the receiver skips. The framer sends link idle words as all zeros.

Downlink
~~~~~~~~

``dl_data`` carries one byte in every ``clk_dn`` cycle. Byte 0x00 is idle. A command byte is followed by its argument bytes in the next cycles, with no idle byte between them.

.. list-table:: Downlink commands
   :header-rows: 1
   :widths: 10 24 16 50

   * - byte
     - command
     - arguments
     - action
   * - 0x00
     - idle
     -
     - none
   * - 0x01
     - L1 accept
     - event number
     - opens a slot for this event, see `Slot manager`_
   * - 0x02
     - L2 accept
     - event number
     - marks the slot with this number for readout
   * - 0x03
     - L2 reject
     - event number
     - frees the slot with this number
   * - 0x04
     - time reset
     -
     - clears the frame counter of every partition
   * - 0x05
     - configuration write
     - address, data[15:8], data[7:0]
     - writes a register
   * - 0x06
     - configuration read
     - address
     - reads a register and returns a readback frame on the uplink
   * - other
     - unknown
     -
     - ignored and counted in ``DL_ERRORS``; the next byte is taken as a command byte

After ``rst_dn_n`` is released, and after power-up, the receiver ignores every byte until it has received eight idle bytes in a row. It starts counting when its synchronized reset is released, two ``clk_dn`` cycles after ``rst_dn_n`` rises, so the sender must send at least ten idle bytes after each downlink reset before its first command. Because every command byte is non-zero and a command has at most three argument bytes, a non-zero byte that follows four or more idle bytes is always a command byte, so the receiver cannot start inside a packet.

Commands cross from ``clk_dn`` to ``clk_core`` through an 8-entry command FIFO. The core side takes one command in each cycle, so the FIFO cannot fill: the downlink delivers at most one command per ``clk_dn`` cycle (back-to-back time resets), a third of the core's rate. Trigger commands (L1, L2, time reset) go to the slot manager at once. Configuration commands go to a configuration queue of four packets behind the command FIFO, so a trigger never waits for a configuration access or a readback. A configuration packet that finds the queue full is dropped and counted in ``CFG_DROPS``. Every command is taken by the core side within 500 ns of its last byte on ``dl_data``, so a trigger command acts, and a configuration packet reaches its queue, within that time.

Configuration
~~~~~~~~~~~~~

The configuration address is one byte. Bits 7 to 5 select a target and bits 4 to 0 a register.

.. list-table:: Targets
   :header-rows: 1
   :widths: 15 85

   * - address[7:5]
     - target
   * - 0 to 3
     - partition ``u_part0`` to ``u_part3``
   * - 4
     - every partition; a write goes to all four, a read returns ``u_part0``'s value
   * - 7
     - top registers
   * - 5, 6
     - none; a write is ignored and a read returns 0

A read of an address that holds no register returns 0, and a write to it is ignored. A configuration packet is carried out within 16 core cycles of reaching the head of the configuration queue.

A configuration read returns one readback frame on the uplink: a header of type 2 with the address and the 16-bit value, and no further words (see `Uplink frames`_). The value is read when the packet leaves the configuration queue. Readback frames leave in the order of the reads. Up to two readback frames wait in the readback queue for the merger; while both places are taken, a read at the head of the configuration queue waits, and further packets queue behind it up to its four places. A readback frame is inserted between event segments, never inside one. A waiting readback frame is written at the next boundary between segments.

.. list-table:: Partition registers (address[4:0])
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00 to 0x07
     - ``PEDESTAL[c]``
     - RW
     - 0
     - bits 9:0, pedestal of channel c of the partition
   * - 0x08 to 0x0F
     - ``THRESHOLD[c]``
     - RW
     - 0x010
     - bits 9:0, cluster threshold of channel c
   * - 0x10
     - ``WINDOW``
     - RW
     - 32
     - bits 6:0, window length in frames; the 16-bit value written is clamped, so 0 stores 1 and any value above 96 stores 96
   * - 0x11
     - ``ECC_TEST``
     - RW
     - 0
     - error injection, see `Error injection`_
   * - 0x12
     - ``FRAME_COUNT``
     - RO
     - 0
     - the partition's 16-bit frame counter
   * - 0x13
     - ``ECC_COUNTS``
     - RO
     - 0
     - bits 7:0 corrected, bits 15:8 uncorrectable words among the words the reader has sent or read as a trailer, the uncorrectable cluster trailer that ends a walk included, each saturating at 255
   * - 0x14
     - ``EVENT_COUNTS``
     - RO
     - 0
     - bits 7:0 truncated events (an aborted window is not counted), bits 15:8 frames with a late or early ``adc_valid``, each saturating at 255

Register values take effect as follows. ``PEDESTAL`` applies to every frame captured after the write, and ``THRESHOLD`` applies to every comparison after the write, so also to the ``PRETRIG_DEPTH`` frames captured before the write that are still in the ring. ``WINDOW`` is sampled when a window opens, so a write during an open window applies to the next window.

.. list-table:: Top registers (target 7)
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - 0xCB01
     - design identifier and revision
   * - 0x01
     - ``L2_TIMEOUT``
     - RW
     - 0x0100
     - a closed slot with no L2 for this many units of 4,096 core cycles, counted from the cycle in which it entered closed, is freed; 0 disables the timeout; a new value applies to slots already closed
   * - 0x02
     - ``BUSY_REJECTS``
     - RO
     - 0
     - L1 accepts rejected because a window was open or no slot was free
   * - 0x03
     - ``L2_IGNORED``
     - RO
     - 0
     - L2 commands that matched no slot in writing or closed
   * - 0x04
     - ``TIMEOUTS``
     - RO
     - 0
     - slots freed by the L2 timeout
   * - 0x05
     - ``CFG_DROPS``
     - RO
     - 0
     - configuration packets dropped at a full configuration queue
   * - 0x06
     - ``DL_ERRORS``
     - RO
     - 0
     - unknown downlink command bytes
   * - 0x07
     - ``EVENTS_SENT``
     - RO
     - 0
     - events whose four segments have been written to the merge FIFO

Counters are 16 bits wide and saturate. Reset clears them.

Sample path
-----------

A frame is marked by ``adc_valid``, which a partition expects once in every 12 core cycles. ``adc_valid`` loads the partition's 80 bits of ``adc_data``. An ``adc_valid`` that comes less than 12 cycles after the previous accepted one is ignored and counted in ``EVENT_COUNTS``. A frame that is missing or late simply comes later: every count below is in accepted frames, not in time, and a late frame is counted as well. The first accepted frame after a core reset is neither early nor late. The front end holds ``adc_data`` from one ``adc_valid`` to the next, as the ADCs' output registers do. The partition samples ``adc_data`` only in the ``adc_valid`` cycle, so its value between frames has no effect.

Each sample is pedestal-subtracted and clamped: s = max(adc - PEDESTAL[c], 0), 10 bits. The samples go into a ring of ``PRETRIG_DEPTH`` frames (12 in this design). The ring's output at a frame is the sample written ``PRETRIG_DEPTH`` frames earlier. Reset does not clear the ring, so its output is undefined until ``PRETRIG_DEPTH`` frames have been accepted after a core reset. An event whose window opens earlier has undefined samples in its first frames. The frame counter counts accepted frames from reset or from the last time reset, modulo 2^16, the current frame included, so it reads 1 at the first accepted frame after either. A frame whose ``adc_valid`` is high in the same cycle as ``trg_time_reset`` at the partition's ports, or in a later cycle, falls after the time reset, and one whose ``adc_valid`` comes earlier falls before it.

Windows
~~~~~~~

A window opens on ``trg_open`` for the slot in ``trg_slot``. Its first frame is the first accepted frame whose ``adc_valid`` comes after the cycle in which ``trg_open`` is high at the partition's port. It lasts ``WINDOW`` frames. At its frame i (0 to WINDOW-1) the cluster former sees the ring's output, which is the sample of frame i - ``PRETRIG_DEPTH`` relative to the opening frame. The trigger time of the event is the frame counter at the opening frame. An L1's window opens at most 500 ns after the event number's byte was on ``dl_data``.

Clusters
~~~~~~~~

Each channel forms clusters independently. A sample at or above ``THRESHOLD[c]`` opens a cluster or extends the open one. A cluster is closed by the first sample below threshold (which is not part of it), by the end of the window (after its last frame), or when it holds 16 samples. A run that reaches 16 samples continues as a new cluster. The continuation flag is set in the trailer of a cluster whose first sample is in the frame right after the 16th sample of a cluster that the cap closed on the same channel. A cluster's time bin is the window frame index i of its first sample.

A cluster of n samples (1 to 16) occupies ceil(n/4) data words and one trailer word. Data word j holds samples 4j to 4j+3, the earliest sample in bits 9:0, the next in 19:10, then 29:20 and 39:30. Unused sample fields of the last word are zero.

Word formats
~~~~~~~~~~~~

.. list-table:: Cluster trailer
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 39:36
     - type, 0xC
   * - 35:16
     - reserved
   * - 15
     - continuation: the cluster's first sample directly follows a cluster on the same channel that was closed at 16 samples
   * - 14:8
     - time bin, 0 to 95
   * - 7:5
     - channel within the partition, 0 to 7
   * - 4:0
     - length in samples, 1 to 16

.. list-table:: Event trailer
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 39:36
     - type, 0xE
   * - 35
     - unreadable: the reader found an uncorrectable error in this word; the length field then reads 1
   * - 34
     - truncated: at least one cluster of the window was dropped
   * - 33:32
     - reserved
   * - 31:16
     - trigger time (the frame counter at the opening frame)
   * - 15:9
     - reserved
   * - 8:0
     - length of the event in words, the event trailer included, 1 to 256

.. list-table:: Filler word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 39:36
     - type, 0xF
   * - 35:32
     - reason: 1 borrow below the slot base, 2 uncorrectable cluster trailer, 3 core reset inside an uplink frame
   * - 31:0
     - reserved

Event slot layout
~~~~~~~~~~~~~~~~~

A slot holds 256 words at offsets 0 to 255. The partition keeps the offset of each closed slot's event trailer, where its reader starts. Slot s lies in bank s/2 at addresses 256(s mod 2) + offset. The writer writes the clusters of a window at ascending offsets from 0, each cluster as its data words in order followed by its trailer, and never interleaves two clusters. The order of clusters within a slot is free: channels that have closed clusters waiting are served round-robin, so the order depends on when clusters close and on the writer's backlog. A receiver takes the clusters of a segment as a set, each one whole. Before it starts a cluster of k words (data words and trailer) at offset w, it checks that w + k is at most 255, so that one word always remains for the event trailer. A cluster that does not fit is dropped, the event is flagged truncated, and every later cluster of the window is dropped too. When the window has closed and every channel's clusters have been written, the event trailer is written at the next offset. Its length field is that offset plus one.

Every word in the event buffer is protected by a SEC-DED code of 40 data bits and 7 check bits. Positions 1 to 46 of a Hamming code hold the word: the check bits c0 to c5 at positions 1, 2, 4, 8, 16 and 32, and data bits d0 to d39 in order at the remaining positions. Check bit cj is the exclusive OR of the data bits whose position has bit j set, and c6 is the exclusive OR of all 46 bits. The stored word holds d39..d0 in bits 39:0, c5..c0 in bits 45:40, c6 in bit 46 and zero in bit 47. Bit 47 is ignored on read.

Readout
~~~~~~~

The slot manager reads a slot through the merger, one partition after another. A partition's reader sends the event trailer first and then walks back through the clusters: for each cluster its trailer, then its data words from the highest address down. The walk is done when it reaches offset 0 at the start of a cluster. A reader always sends exactly the number of words that the event trailer's length gives. It ends early, and pads the rest with filler words, when a cluster trailer's length would take the walk below offset 0 or the walk reaches offset 0 short of the count (reason 1), or when a cluster trailer has an uncorrectable error (reason 2). The trailer that ends the walk and its data words are not sent, and the filler words start in its place. If the count is reached before offset 0, the segment ends there without a filler word. Data words are corrected where the code allows and sent as read otherwise.

An event trailer with an uncorrectable error is sent with the unreadable flag set and the length field forced to 1, and the segment ends there.

Error injection
~~~~~~~~~~~~~~~

``ECC_TEST`` flips chosen bits of one stored word, after encoding.

.. list-table:: ``ECC_TEST``
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 5:0
     - bit A, 0 to 46
   * - 11:6
     - bit B, 0 to 46
   * - 12
     - flip bit A
   * - 13
     - flip bit B
   * - 15:14
     - target: 0 the next cluster trailer written, 1 the next data word, 2 the next event trailer, 3 none

Bits 13 and 12 clear when the flip has been applied. Where bit A equals bit B and both flips are set, the flips cancel and the word is stored unchanged. One flipped bit is corrected by the reader and counted. Two flipped bits make the word uncorrectable.

Uplink frames
-------------

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 39:36
     - type: 1 event segment, 2 configuration readback; 0 is the link idle word, never a header
   * - 35:34
     - partition of the segment (type 1), 0 for type 2
   * - 33:26
     - event number (type 1), configuration address (type 2)
   * - 25:10
     - register value (type 2), 0 for type 1
   * - 9
     - reserved
   * - 8:0
     - number of words that follow: the segment's length (type 1, 1 to 256), 0 (type 2)

An event leaves as four frames of type 1, for partitions 0 to 3 in order, each followed by that partition's segment. Readback frames may stand between them.

The merge FIFO between the merger and the framer holds 256 entries. Each entry holds a 40-bit word and a marker that is set on a header.

Slot manager
------------

Each of the four slots is in one of the states free, writing, closing, closed, queued, reading and freeing, and carries the event number of its L1 and an accepted flag.

.. list-table:: Slot state transitions
   :header-rows: 1
   :widths: 22 30 48

   * - state
     - event
     - outcome
   * - free
     - L1 accept, no window open
     - the lowest free slot opens in all four partitions and goes to writing, with the L1's event number and the accepted flag clear
   * - any
     - L1 accept, a slot in writing or closing, or no slot free
     - rejected, counted in ``BUSY_REJECTS``
   * - writing, not accepted
     - L2 accept with its number
     - accepted flag set
   * - writing
     - all four partitions report the slot closed
     - queued if accepted, else closed
   * - writing, not accepted
     - L2 reject with its number
     - ``trg_abort`` to all partitions, closing
   * - closing
     - all four partitions report the slot closed
     - ``trg_free``, freeing
   * - closed
     - L2 accept with its number
     - queued
   * - closed
     - L2 reject with its number
     - ``trg_free``, freeing
   * - closed
     - no L2 within ``L2_TIMEOUT``
     - ``trg_free``, freeing, counted in ``TIMEOUTS``
   * - queued
     - first in the readout queue and the merger idle
     - reading
   * - reading
     - the fourth partition's segment is in the merge FIFO
     - ``trg_free``, freeing, counted in ``EVENTS_SENT``
   * - freeing
     - all four partitions report the slot not closed
     - free
   * - any other
     - L2 accept or reject
     - ignored, counted in ``L2_IGNORED``

The first L2 for a slot in writing decides its outcome: once the accepted flag is set, a later L2 with its number is ignored and counted, so an accepted event is never aborted. An L2 that matches more than one slot acts on the lowest-numbered one. A slot aborted by an L2 reject is free again within 2 us of the reject's last byte, and every partition reports a window closed within 2.5 us of its last frame. A slot that enters freeing after an L2 reject of a closed slot, a timeout or its readout is free again within 1 us. The slot manager drives ``trg_open``, ``trg_abort``, ``trg_free`` and ``trg_time_reset`` to the four partitions in the same cycle. Queued slots are read in the order in which they were queued. Commands are taken one per core cycle in their downlink order.

Partition ports
---------------

All partition ports are on ``clk_core``. Every functional input except ``adc_data`` and ``adc_valid`` is registered at the partition's edge, and every output comes from a register. ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` are not registered.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk_core``, ``rst_n``
     - in
     - clock, and the synchronized core reset
   * - ``adc_data[79:0]``, ``adc_valid``
     - in
     - eight ADC channels, channel c on bits 10c+9 to 10c
   * - ``trg_open``, ``trg_slot[1:0]``
     - in
     - pulse: open a window for the slot; ignored while a window is open
   * - ``trg_abort``
     - in
     - pulse: close the open window early and discard its clusters; ignored with no window open or draining
   * - ``trg_free``, ``trg_free_slot[1:0]``
     - in
     - pulse: clear ``slot_closed`` for the slot
   * - ``trg_time_reset``
     - in
     - pulse: clear the frame counter
   * - ``slot_closed[3:0]``
     - out
     - bit s rises when the slot's window has ended and its event trailer is written, or when an aborted window's clusters are discarded; it falls two cycles after ``trg_free`` for the slot
   * - ``rd_start``, ``rd_slot[1:0]``
     - in
     - pulse: read the slot; ignored while a read is in progress
   * - ``rd_data[39:0]``, ``rd_valid``, ``rd_last``
     - out
     - segment words; ``rd_last`` marks the last
   * - ``rd_ready``
     - in
     - the merger takes the word
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[4:0]``, ``cfg_wdata[15:0]``
     - in
     - pulse: a register access
   * - ``cfg_ack``, ``cfg_rdata[15:0]``
     - out
     - pulse three cycles after ``cfg_valid``; ``cfg_rdata`` holds the register's value (the old value for a write)
   * - ``scan_en``
     - in
     - scan shift enable, which also opens every clock gate of the partition (see `Scan`_)
   * - ``test_mode``
     - in
     - no function, kept so that the partition's pins are unchanged (see `Scan`_)
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ends of the partition's four scan chains

``rd_ready`` is registered at the partition's edge like every other input, so a word moves at a rising edge at which ``rd_valid`` is high and ``rd_ready`` was high at the edge before. ``rd_valid`` and ``rd_data`` hold once ``rd_valid`` is high until the word moves. The partition never accepts ``rd_start`` for a slot whose ``slot_closed`` bit is low; such a pulse is ignored and the merger must not send it.

Resets
------

Each clock domain has its own reset input. A reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. ``rst_core_n`` then passes a release register, so the ``clk_core`` domain leaves reset at the third ``clk_core`` edge after ``rst_core_n`` rises, or the fourth where the rise falls within the first edge's setup window, and takes an ADC frame from the next edge. A reset of one domain also clears the far side of every FIFO that the domain shares, through a synchronized copy of that reset in the far domain, so that both pointers restart together. The copy asserts and releases two edges of the far clock after the reset input changes, or three where the change falls within the first edge's setup window, so the far side keeps working for up to three of its edges after the reset is asserted. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 46 16 24

   * - reset
     - clears
     - reaches
     - minimum length
   * - ``rst_core_n``
     - the partitions (configuration registers included), the slot manager (every slot free), the configuration block and its queues, the top registers, the merger, the read side of the command FIFO and the write side of the merge FIFO; through its synchronized copies, the write side of the command FIFO and the read side of the merge FIFO
     - ``clk_core``, ``clk_dn``, ``clk_up``
     - 100 ns (4 ``clk_dn`` cycles)
   * - ``rst_up_n``
     - the uplink framer and the read side of the merge FIFO; through its synchronized copy, the write side of the merge FIFO
     - ``clk_up``, ``clk_core``
     - 50 ns (4 ``clk_up`` cycles)
   * - ``rst_dn_n``
     - the downlink receiver and the write side of the command FIFO; through its synchronized copy, the read side of the command FIFO
     - ``clk_dn``, ``clk_core``
     - 100 ns (4 ``clk_dn`` cycles)

The minimum length is four cycles of the slowest clock that the reset reaches. A copy needs up to three of its clock's cycles to assert, two for the synchronizer stages and one because that clock is asynchronous to the reset, and the reset must then still be low at one more edge, at which the cleared logic acts. A reset that is low over fewer than two edges of a copy's clock can be missed by that copy altogether.

What each reset alone does at the ports:

- ``rst_core_n`` alone: open slots and their data are lost and ADC samples are ignored until the release. A command is lost if its last byte is sampled before the first ``clk_dn`` edge after ``rst_core_n`` rises, and can be lost if its last byte is sampled at that edge, where the rise falls within the edge's setup window. An unknown command byte counts as a command of one byte here, and is counted in ``DL_ERRORS`` only when it is taken. The uplink can still move up to three words after ``rst_core_n`` falls, as section Uplink gives. The framer, if it is inside a frame, completes that frame with filler words of reason 3 up to the header's count, then drops merge FIFO entries until a marked header. Commands in the command FIFO are lost, and so are those that enter it before its write side's copy asserts. The downlink receiver keeps its packet alignment.
- ``rst_up_n`` alone: the merge FIFO is emptied. After the release the framer sends 264 link idle words, more than the longest frame of 257 words, so that a receiver that was inside a frame finds a header position again. It then drops merge FIFO entries until a marked header. While the FIFO's write side is held in reset, the merger waits. Slots and events are not lost, apart from the frame that was being sent and the entries that were dropped.
- ``rst_dn_n`` alone: commands in the command FIFO are lost, and the receiver ignores ``dl_data`` until eight idle bytes in a row have been received.

Scan
----

Every register is a scan flop, and every clock gate has a test enable. A scan test holds ``test_mode`` high from its start to its end. It shifts the chains with ``scan_en`` high and lowers ``scan_en`` for each capture edge. The resets are held high while the chains shift. In functional use both pins are held low.

.. list-table:: Test pins in release 1.1
   :header-rows: 1
   :widths: 12 10 28 28 22

   * - pin
     - level
     - shift (``scan_en`` and ``test_mode`` high)
     - capture (``scan_en`` low, ``test_mode`` high)
     - functional use (both low)
   * - ``scan_en``
     - top
     - every scan flop loads its scan input and every clock gate is open, in the partitions as well
     - every scan flop loads its functional input, and every clock gate passes the edge only where its own enable is high
     - as in capture
   * - ``scan_en``
     - partition
     - the same for the partition's own scan flops and clock gates
     - the same for the partition's own scan flops and clock gates
     - as in capture
   * - ``test_mode``
     - top
     - every reset synchronizer and far-side copy is bypassed, so each reset pin clears its registers at once and releases them as soon as it rises, and each partition's ``rst_n`` follows ``rst_core_n``
     - as in shift
     - each reset is released through its synchronizer and reaches the far domains through its copies (see `Resets`_)
   * - ``test_mode``
     - partition
     - none
     - none
     - none

The value of ``scan_en`` before a rising edge decides that edge, for the clock gates as for the scan flops. The tester changes ``scan_en`` only at a falling edge of the shift clock, 20 ns before the next rising edge, and a change there leaves every clock pulse whole. At a capture edge every clock gate acts as in functional use. A block whose gate does not pass the edge keeps its registers, and a macro port behind such a gate is neither written nor read. Every macro port is clocked while the chains shift, so a scan test does not keep the contents of the event buffer or the merge FIFO.

A scan test keeps to these rules at the pins. Their reasons, the values taken at the ends of the paths between clocks and the sequences that reach the macro ports are given in the Specification, section Clock gates in scan.

.. list-table:: Test program rules
   :header-rows: 1
   :widths: 22 78

   * - pins
     - rule
   * - ``clk_core``, ``clk_up``, ``clk_dn``
     - While the chains shift, all three run in phase at 25 MHz, rising at the start of each 40 ns cycle. A capture edge pulses exactly one clock and the other two stay low. A pattern applies one to three capture edges in turn, each at least 40 ns after the last rising edge of any clock, and the next shift starts at least 40 ns after the last capture edge.
   * - ``scan_en``
     - Changes only while every clock is low, at least 20 ns after the last rising edge of any clock and 20 ns before the next.
   * - ``rst_core_n``, ``rst_up_n``, ``rst_dn_n``, ``test_mode``
     - Change only while every clock is low, at least 40 ns before the next edge of any clock. ``test_mode`` is raised before the first shift and held high to the end of the test, and the resets are held high while the chains shift and at every capture edge that does not test a reset.

The macros are in no chain and their BIST inputs are tied inactive. Their contents are unknown at power-up and every shift writes them, so a pattern generator knows a macro word only by simulating the test program from power-up, with the rules for unknown accesses and conflicts that the Specification gives. A port B read is seen one capture edge later at the scan flops that load the read data, and a write only through a later read, so the bank port gates need sequences of two and three ``clk_core`` edges.

In release 1.0 ``test_mode`` also opened every clock gate, in capture as well, and ``scan_en`` went to the scan flops only.

Timing rules at the ports
-------------------------

- A partition accepts eight samples in every frame of 12 cycles at any occupancy, and its reader sends up to one word per cycle.
- The reader's turnaround from one trailer read to the next is at most 5 core cycles, the SRAM read included.
- The uplink moves one word per ``clk_up`` cycle while ``ul_ready`` is high and the merge FIFO holds words.
