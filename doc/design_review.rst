Design review
=============

Before design work the plan was reviewed against the requirements alone. Each finding is a case worked step by step through the plan until it failed. The plan was then changed for every finding, and the specification carries the fix. The last column names the testbench run (``+test=...``) or the check that covers the case.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A track crosses channels 3 and 4, and both close five-sample clusters in the same frame. Written word by word in turn, the slot holds D3a, D4a, D3b, D4b, T3, T4. The walk from T4 (two data words) takes T3 and D4b as channel 4's data and then reads D3b as a trailer, so the rest of the segment is garbage. For the same reason a slot can never be truncated at a cluster boundary.
     - Clusters are capped at 16 samples and continued under a new trailer. A lane holds closed clusters, and the writer writes a whole closed cluster through its trailer without interleaving, after checking that it fits.
     - ``+test=review_b`` (adjacent channels) and ``+test=workload``. Reference model tests of adjacent channels and of a full-occupancy window.
   * - R2
     - high
     - Slots were tagged with a local count of L1s. The first busy-rejected L1 shifts every later tag, so L2 accept k ships trigger k+1's data, and a core reset alone restarts the count. A repeated or wrapped 8-bit L2 can also free a slot that is queued or being read, and the writer then overwrites it under the reader.
     - The L1 carries the trigger system's event number, which is stored in the slot. An L2 acts only on a slot in writing or closed with that number, and any other is counted and ignored. A closed slot with no L2 within a set time is freed and counted.
     - ``+test=review_a`` (busy-rejected L1, duplicate and unknown L2, event-number wrap) and ``+test=random``
   * - R3
     - high
     - An L2 accept that arrives while its window is open had no transition. Queued at once, the slot is read with the previous event's trailer, shipped as this event and freed under the writer. Ignored, the slot stays closed, and after four events every L1 is rejected.
     - An accepted flag in the writing state. The slot is queued once it is accepted and closed in all four partitions.
     - ``+test=review_a`` (L2 accept before the window ends) and ``+test=random``
   * - R4
     - high
     - ``rst_up_n`` alone in mid-frame: the merger refills the FIFO from the middle of a segment, and the first word after the reset is a data word that the link partner takes as a header. ``rst_core_n`` alone leaves the framer 90 words short of its header's count. The 40-bit stream has no marker, so it never realigns.
     - Every merge FIFO entry carries a header marker. After its own reset the framer drops entries until a marked header, and after a core-side reset inside a frame it pads the frame to its count. ``ul_valid`` is low while either side is in reset.
     - ``+test=review_c`` and ``+test=resets`` (each reset alone in mid-frame, with the frame parser checking alignment)
   * - R5
     - medium
     - An L2 reject at frame 20 of a 40-frame window frees the slot at once. An L1 then opens the next window while up to 16 words of the rejected window wait for the writer, and they land in the new event. Discarding them instead leaves stale state in the gated former, so the next cluster's length is wrong.
     - ``trg_abort`` ends the window early. The partitions discard lanes and former state with their gates held open and then raise ``slot_closed``. The slot is freed only when all four have raised it.
     - ``+test=review_a`` (L2 reject in mid-window followed at once by an L1)
   * - R6
     - medium
     - A double error in a cluster trailer's length field reads 6 samples as 134, and the next trailer address becomes 20 - 34 - 1 = 497, inside the slot being written. The walk reads another event, can meet port A on one address, and may never raise ``rd_last``.
     - Reader addresses are the slot bit and an 8-bit offset. The walk ends at the slot base, on a borrow, on an uncorrectable trailer or at the event trailer's count, and pads the segment to the count with flagged filler words.
     - ``+test=review_b`` (single and double errors through ``ECC_TEST``). Reference model tests of the walk.
   * - R7
     - medium
     - Reads ahead of the loop below the base of slot 1 (last trailer at 257) reach addresses 255 to 253 in slot 0, which the writer may be writing in the same cycle. Capturing both banks' port B also reads the unselected bank at an address that may be under write. The macro has no conflict handling.
     - Reads ahead stop at the slot base, and only the selected bank's port B is enabled.
     - assertion in the event buffer that ports A and B never share an address, active in every run
   * - R8
     - medium
     - The planned gating left the top's merger, configuration and framer ungated (about 1.8 mW) and a 700 um ungated trunk to the capture registers, about 17.5% idle against sustained. It also gated the command FIFO's read side and the partitions' trigger inputs, so an L1 could never wake the chip.
     - Root gates for the capture registers, frame counter and ring (open in the ``adc_valid`` cycle), for each partition unit and for each top unit. The command path stays ungated. First estimate 12%.
     - ``+test=idle`` and ``+test=workload``, with power from their activity on the final netlist by the project's power script. The final partition of ``part_d`` gave 17.6%, because its ungated tree still ran to the SRAMs' clock pins and to input registers placed across the partition. With gates on the macro ports and the ungated registers beside the root, ``part_e`` gives 14.1% (``runs/011-idle-power.rst``). The whole design, with the top's own cells, is at 21.0% and misses the target (``runs/013-design-idle-power.rst``).
   * - R9
     - medium
     - With clusters of any length a slot holds a full-occupancy window of at most 120 frames, and a longer window reaches word 255 with no cluster closed, so truncation empties the event.
     - With 16-sample clusters a full-occupancy event grows by 2.5 words per frame. The window is limited to 96 frames (241 words), and the register clamps it.
     - ``+test=workload`` and ``+test=review_b`` (longest window, a write of ``WINDOW`` over 96). Reference model test of a full-occupancy window.
   * - R10
     - medium
     - ``FIGURE uplink_gbps`` counts every link word, so trailers and headers pass it while the sample payload falls behind the input at short windows.
     - None to the figure, because the requirement is on the link's own rate. ``FIGURE sample_gbps`` is recorded beside it, and the specification states the dead time at full occupancy.
     - ``+test=workload``
   * - R11
     - low
     - At 52% with the macros counted, 1,230 by 1,000 um leaves 10.7 um2 per cell, less than the flops alone need. About 3,700 scan flops and 10,000 other cells need 1.56 mm2, about 1,270 um of height.
     - The partition is planned at 1,230 by 1,280 um and the top at 5,020 by 1,520 um, to be derived again from the first synthesis.
     - first synthesis and placement, and the floorplan check in CI

A later review of the plan, made in the same way, found the following cases.

.. list-table:: Later review of the plan
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A lane can close two clusters 24 cycles apart (12 at the end of a window), while the writer can take 35 cycles to reach it. With a 17-sample pulse on all eight channels, lane 7's 16-sample cluster closes in cycle 9 and is reached at about cycle 38, and its one-sample continuation closes in cycle 33. A lane with room for one closed cluster overflows.
     - A lane holds a second closed cluster. The lane depth is derived again in the specification, and each lane asserts that it never overflows.
     - ``+test=review_b`` (17-sample pulse on all eight channels) and the lane assertion
   * - S2
     - high
     - ``rst_up_n`` inside a frame: the link partner is still counting that frame's words, so it takes the next header for a data word and stays out of step.
     - After ``rst_up_n`` the framer sends 264 link idle words, more than the longest frame of 257 words. The partner skips the reserved idle code (type 0) at header positions.
     - ``+test=resets`` and ``+test=review_c`` (uplink reset inside a frame). Reference model test of the framer after an uplink reset.
   * - S3
     - high
     - A configuration read waits for room on the uplink for its readback frame. Held in the command FIFO, it stops every command behind it, and that wait has no bound while ``ul_ready`` is low. An L1 delayed by more than the pre-trigger depth opens its window after the triggered samples have left the ring.
     - A configuration queue of four packets behind the command FIFO, so a trigger never waits. A packet that finds the queue full is dropped and counted. Two places hold readback frames for the merger.
     - ``+test=review_a`` (configuration reads while the merge FIFO is full, then an L1)
   * - S4
     - high
     - A freed slot is reused by the next L1 at once. Its old ``slot_closed`` bits fall only two cycles after ``trg_free``, so the slot manager sees all four high and takes the new window as closed.
     - ``trg_free`` clears ``slot_closed``, and the freed slot waits in freeing until all four bits are low.
     - ``+test=review_a`` (reused slot with the old ``slot_closed`` still high) and the slot protocol model
   * - S5
     - medium
     - ``rst_dn_n`` in the middle of a configuration write: after the release the receiver takes the packet's remaining bytes as commands, so a data byte of 0x01 runs as an L1 accept.
     - After a downlink reset the receiver ignores every byte until eight idle bytes in a row, and the sender supplies them.
     - ``+test=resets`` and ``+test=review_c`` (downlink reset between the bytes of a packet)

The top's clock gates (Specification, section Clock gates of the top) were then reviewed against the requirements, the Specification and the Interface alone, without the RTL. Each case was worked cycle by cycle through the text. Most findings were gaps in the text where the RTL already did the right thing; the Specification now states those conditions.

.. list-table:: Review of the top's clock gates
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - A configuration read after a long idle. The readback queue belonged to no gate in the text. In the configuration block, the merger's pop would fall on a closed gate and the same readback frame would be sent again and again.
     - The readback queue is part of the configuration block, whose gate is open while a readback frame waits (the RTL's ``busy`` already held it).
     - ``+test=gating`` (``first_read``) and the configuration gate's assertion
   * - G2
     - high
     - A time reset in any of the 11 cycles of a frame without ``adc_valid``. With the capture gate open only in the ``adc_valid`` cycle, the frame counter would miss the clear.
     - The capture gate also opens in the cycle in which the ungated trigger input register holds the time reset.
     - ``+test=gating`` (``first_time_reset``)
   * - G3
     - high
     - An L1 in a quiet detector. With the writer's gate open only while a closed cluster waits, the event trailer is never written, ``slot_closed`` never rises and every later L1 is rejected.
     - The writer's gate is open while a window is open and while a cluster or the event trailer waits, and ``slot_closed`` is on the ungated tree, so ``trg_free`` clears it at once.
     - ``+test=gating`` (``first_l1``, ``timeout_closed``) and ``+test=review_a``
   * - G4
     - medium
     - The partition's configuration gate, open for a write only, misses the ``ECC_TEST`` clear, the read acknowledge and the counters' increments.
     - The gate is open for every access through ``cfg_ack`` and for every counted event, and the ``ECC_TEST`` flip enables are on the ungated tree.
     - ``+test=review_b`` (``ECC_TEST``) and ``+test=gating`` (``first_read``)
   * - G5
     - medium
     - The frame gate closes while ``ul_valid`` is high and ``ul_ready`` low, so the same word would be taken at every later edge.
     - The frame gate is open while ``ul_valid`` is high, while words or link idle words are owed and while the core side is in reset. Its not-empty term is now taken from the synchronized pointer without a register, so the read side wakes in the cycle in which an ungated one would.
     - ``+test=gating`` (``first_read``) and the frame gate's assertion
   * - G6
     - medium
     - The former's gate is said to open "while a window is open", but the window opens up to 12 cycles after ``trg_open``, and the reader's gate must stay open until ``rd_valid`` has fallen.
     - The text now names the pending window and the segment's last word as the conditions.
     - ``+test=gating`` (``first_l1``) and ``+test=workload``
   * - G7
     - medium
     - ``test_mode`` opens every gate also in scan capture, so a gate whose enable is stuck at 0 cannot be found by a scan test.
     - Closed. In release 1.1 the test enable of every clock gate, the gates inserted by synthesis included, is ``scan_en``, so each gate follows its own enable at a capture edge, and ``test_mode`` only bypasses the reset synchronizers and copies (Specification, section Clock gates in scan). Release 1.2 reaches the bank port gates with sequences of capture edges (G10).
     - capture test, ``runs/019``: on release 1.1's layouts every gate is seen or proved redundant at both values, where on release 1.0 no gate shows any difference
   * - G8
     - low
     - The far-side reset copies asserted asynchronously into domains whose other registers they do not clear, so a reader could capture a register in the middle of its clear.
     - The far-side copies now assert and release in step with the far clock (Specification, section Resets).
     - ``check_reset_crossings.py`` on the final netlist and ``+test=gating`` (``reset_*_wake``)
   * - G9
     - low
     - The text did not say how an unknown downlink byte reaches ``DL_ERRORS`` across clocks.
     - The receiver pushes it as a command entry of its own, which the decode counts in ``clk_core``.
     - ``+test=review_c`` and ``+test=gating`` (``reset_core_closed``)
   * - G10
     - medium
     - A bank write gate of one partition whose enable is stuck at 0. No event is ever written to that bank, yet no pattern with one capture edge fails. The four bank port gates of a partition clock only macro ports, and the macros are in no chain. A write at the capture edge is seen only through a read at a later edge, and a read only by the port B capture registers at the edge after it, which is already a shift edge. The Specification's statement that scan observes the enable logic in front of each gate is therefore wrong for these 16 gates. The merge and frame gates are observed through their other registers, but the FIFO macro ports behind them are not.
     - Closed. The Specification (section Clock gates in scan, table Sequential patterns for the macro ports) gives the sequences that reach the macro ports: two ``clk_core`` edges for a bank read gate (read, capture of the read data) and three for a bank write gate (write, read of the same address, capture), and for the merge FIFO's ports a ``clk_core`` edge and two ``clk_up`` edges. The macros stay out of the chains and their BIST inputs inactive. The bank port gates are proved redundant at 1, since their enable is the macro's port enable, and are seen at 0 by these sequences.
     - capture test, ``runs/019``: the targeted patterns ``bank0_write``, ``bank1_write``, ``bank0_read`` and ``bank1_read`` and the random sequences see all 16 bank port gates at 0, with no macro array read or set
   * - G11
     - medium
     - The tester lowers ``scan_en`` one shift period before the capture edge, as the Specification's rule allows. On a free-running 25 MHz clock that instant is the last shift edge itself. Near the ``scan_en`` pin the change arrives within the hold window of that edge, so some flops load their functional input and some gate latches close on a changing test enable and pass a shortened pulse. The unloaded chains then do not match the load. Raising ``scan_en`` one period before the first shift edge hits the capture edge in the same way. The rule bounds only the late side, the Interface gives ``scan_en`` no timing, and neither mode sees ``scan_en`` change, because func holds it low and shift holds it high. A clock pulse stays whole only where the change misses the setup and hold window of the gate's latch at the rising edge.
     - Closed. The Specification (section Clock gates in scan), the Interface (section Scan) and the integration notes now require the tester to change ``scan_en`` only at a falling edge of the shift clock, 20 ns after the last rising edge and 20 ns before the next. The change reaches the gates while the clock is low and long after the hold window of the last edge, so the early side needs no delay from the tree, and the late side is the latest arrival with setup within 20 ns at the slow corner.
     - Late side by the report of the latest ``scan_en`` arrival against the 20 ns window (``make eco1-scan-en-arrival``, ``runs/018``), which does not add the pins' setup. Early side by the rule alone, not by a test.
   * - G12
     - low
     - A pattern loads the command FIFO's read and write pointers on entry 3, a push from the receiver and a synchronized write pointer that shows the FIFO not empty, and all three clocks pulse the capture edge together. Entry 3 loads at the ``clk_dn`` edge while ``cmd_word`` reads it at the ``clk_core`` edge, so ``cmd_word`` takes the old or the new entry, depending on the skew between two clock trees that are built and timed apart. The Gray pointers into the first synchronizer stages race in the same way. The documents do not say which clocks pulse at a capture edge, and the capture cycle (``scan_en`` low, ``test_mode`` high) belongs to neither mode.
     - Closed. A capture edge pulses one clock while the other two stay low, and every capture edge comes at least 40 ns after the last rising edge of any clock (Specification, section Clock gates in scan, and Interface, section Scan). The Specification lists what each clock's edge takes at the ends of the paths between clocks with the launching clock stopped.
     - capture test, ``runs/019``: every pattern pulses one clock at each edge, 40 ns apart
   * - G13
     - low
     - A pattern lowers ``rst_up_n`` and raises it again with ``test_mode`` high. With the copies bypassed, the pin clears and releases the ``clk_core`` write side of the merge FIFO at once, as it does the ``clk_up`` read side. A release close to a rising edge of either clock takes some registers out of reset one edge before others, which brings back the reset crossings that G8 removed. The documents only say that the resets are held high while the chains shift and at each capture edge that does not test a reset. They give no rule for when a reset pin may change against the clocks, and none for ``test_mode``, whose change moves every reset net between its pin and a synchronizer that the last pattern loaded.
     - Closed. A reset pin or ``test_mode`` changes only while every clock is low, at least 40 ns before the next edge of any clock, and the reset pins reach every register within 8.0 ns in both modes (Specification and Interface). The integration notes place a reset change of a pattern and end the test through the synchronizers.
     - rule only; the capture test holds the resets and ``test_mode`` and tests no reset, and the select of the bypass multiplexers is not timed
   * - G14
     - low
     - The capture test of release 1.1 sees every clock gate's enable at 0 but 852 of the 4,189 gates never at 1. Most enables are the exact condition under which a register behind the gate changes, or repeat the enable of the gate above, so forcing one open at a capture edge changes nothing, and the bank port gates share their enable net with the macros' port enables. An enable stuck at 1 on such a gate costs power and no function, and no single capture edge can see it.
     - Closed. ``tests/proofs/gate_redundancy.py`` proves or refutes every gate at 0 and at 1 on the same netlists in the same ``make signoff`` as the capture test, which counts a gate as seen, proved redundant or neither and passes only with none in the third class. The gates that the random patterns missed have targeted patterns from the proof's counterexamples.
     - ``make eco1-gate-redundancy`` and ``make eco1-capture-test`` in the clean run of release 1.2 (``runs/019``)

   * - G15
     - medium
     - The bank write sequence writes and reads one address at its first edge, and the rules take only the read data of such a collision as unknown. The macros' datasheet says only that the two ports have no conflict handling, and gives no outcome for the word being written. Where the collision disturbs the write, the second edge reads a wrong word, the third loads it into ``rd_data``, and a good die fails the pattern. Every word that a shift edge writes on one port while the other port reads it, in the banks and in the merge FIFO, is taken as known in the same way.
     - Closed. The Specification (section Clock gates in scan, table Rules of a scan test) takes both the read data and the stored word of a conflict as unknown. The bank write sequence keeps port B off at its first edge, and the busy reader issues the read of the written address for the second edge.
     - capture test: the testbench makes the word and the read data unknown on every conflict, and the targeted patterns ``bank0_write`` and ``bank1_write`` see every bank write gate at 0 without one (``runs/019``)
   * - G16
     - medium
     - The documents require a four-state simulation of the test program from power-up but do not name the model of the macros in it, and the kit's behavioural model of the two-port macros is optimistic where the rules call a word unknown. It skips a write whose enable or address is unknown and returns a known word on a collision. After a capture edge loads unknown read data into ``rd_data``, the next shift moves that unknown along its chain through every flop after it, the bank's write enable and address registers included where they lie further down. The rules then make the written word unknown, and for an unknown address every word of the macro, but the kit's model keeps them all, so a later pattern that reads one of them expects a value that a good die need not give. The rule's wording, every word whose last write had an unknown address, does not say that such a write may reach any word.
     - Closed. The Specification states the rules for unknown accesses and conflicts and that the kit's behavioural model is optimistic there. The capture test applies the rules to that model from the testbench at every edge of every macro port: a write with an unknown enable or data makes its word unknown, one with an unknown address every word, and a read with an unknown enable or address its data.
     - capture test (``runs/019``)
   * - G17
     - medium
     - The rules put the capture edges in turn but give no time between them, nor between the last shift edge and the first capture edge, nor between the last capture edge and the next shift edge. A tester that places the ``clk_core`` edge and the first ``clk_up`` edge of the merge FIFO write sequence 5 ns apart keeps every rule. The write pointer launched at the ``clk_core`` edge reaches the first stage of ``g_wr_sync`` as late as 2.8 ns (clock insertion at the top, slow corner) plus the 8.0 ns bound after that edge, while ``clk_up`` reaches the stage about 6.2 ns after it, so the stage takes the old or the new pointer by the skew between the trees, as in G12. Port B also reads the entry 5 ns after port A wrote it, and the datasheet gives no time between a write on one port and a read of the same word on the other.
     - Closed. The Specification and the Interface require every capture edge to come at least 40 ns after the last rising edge of any clock, the last shift edge included, and the next shift at least 40 ns after the last capture edge.
     - rule; the capture test applies its edges 40 ns apart (``runs/019``), and no test varies the spacing
   * - G18
     - medium
     - The ``scan_en`` rule names a falling edge of the shift clock, but three clocks shift, and the documents give neither their phase nor their duty cycle. A tester that runs ``clk_up`` 20 ns behind ``clk_core`` in shift, as testers do to spread the shift current, lowers ``scan_en`` at a falling edge of ``clk_core``, which is a rising edge of ``clk_up``. Chain 18 and the ``clk_up`` gates then see ``scan_en`` change within their setup and hold window, the failure of G11. The rule also puts the change exactly 20 ns before the next rising edge, which a pattern that changes a reset pin after ``scan_en`` has fallen cannot keep, since that change needs 40 ns with no edge.
     - Closed. The three clocks shift in phase on one 40 ns cycle, rising at its start, and ``scan_en`` changes only while every clock is low, at least 20 ns from any rising edge (Specification and Interface).
     - rule; the capture test shifts the three clocks in phase and moves ``scan_en`` at the middle of a cycle
   * - G19
     - medium
     - The integration notes tell the chip that the three clocks need no phase or frequency relation, and say nothing of how the tester reaches them in scan. A chip that feeds all three clock pins from one test clock pad through its clock multiplexers, a common way to save pads, pulses every clock at every capture edge. That is the race of G12 that the rules now forbid, and the merge FIFO sequences cannot be applied at all.
     - Closed. The integration notes (section Test program) require that each clock pin is driven by the tester on its own, can be held low while another pulses, and shifts in phase with the others.
     - rule only
   * - G20
     - low
     - The documents give the tester no drive or strobe time for the chains. The only figures are the budgets of 4.0 / 0 ns on ``scan_in`` and ``scan_out``, counted from the mean clock arrival at the top's registers. By them a ``clk_core`` chain's ``scan_out`` is valid from 38.7 ns after the rising edge at the block's clock pin at the slow corner (40 ns plus 2.68 ns of arrival less 4.0 ns) until 1.1 ns after the next edge at the fast corner, so a tester that strobes 20 ns after the rising edge has no figure that shows it reads the new bit. Nor do the documents say that the first bit of each unload is at ``scan_out`` before the first shift edge, or that the last pattern needs 1,447 more shift cycles to unload.
     - Open. The block's side is given by the budgets of 4.0 / 0 ns at ``scan_in`` and ``scan_out``, which hold in shift at 40 ns. The tester's drive and strobe times follow from the chip's pads and clock distribution, which the block does not know, and the integration notes do not derive them.
     - not covered
   * - G21
     - low
     - The integration notes' port budgets say that a reset pin may be asserted and released at any time, which the scan rules forbid while ``test_mode`` is high. The Test program also has no end. When ``test_mode`` falls, each reset net moves from its pin to a synchronizer or copy that the last pattern loaded, and a domain whose synchronizer was loaded as released starts functional work from scan data, with the merge FIFO pointers and the framer in any state, so ``ul_valid`` can rise on a word of no frame. The program's last step is a rule rather than a step, and the program does not say where a pattern that tests a reset changes the pin, or that the pin is high again before ``scan_en`` rises.
     - Closed. The integration notes allow a reset pin to change at any time only in functional use, place the reset change of a pattern after the fall of ``scan_en`` with every clock low, and end the test with the resets held low while ``test_mode`` falls, so that each domain leaves reset through its own synchronizer.
     - rule only; no pattern of the capture test changes a reset
   * - G22
     - high
     - The trunk script gave each buffer and its net the same name (``clktrunk_root`` to ``clktrunk_leaf_3``). Each name stands twice in the top's SPEF name map, so OpenROAD reads a node of a trunk net as a pin of the instance and drops the trunk's wiring (over 1,000 STA-1652 warnings). It then reads the leaves at 0.44 to 0.48 ns at the slow corner instead of 0.94 to 1.05 ns, and flat timing misses hold by 0.075 ns (slow) and 0.138 ns (fast) on the path from a partition into ``u_merger.in_data``, where the same layout with the instances renamed holds +0.443 and +0.124 ns. The clock report and the integration tables read the same wrong latency, and the delivered SPEF carries the ambiguity.
     - Closed. The trunk and delay nets have names of their own (``clktrunk_net_*``, ``clkdelay_*_net``), and the final stage stops on any net named like an instance.
     - final stage of both levels, ``make flat-timing``, ``make clock-report-meb_top`` (``runs/021``)
   * - G23
     - medium
     - The trunk's balance was judged at the slow corner alone, from placement estimates, and could alternate a buffer on either side for 40 rounds without an error, since one buffer is wider than its window of 0.06 ns. On the routed top the top's own registers sat 0.165 ns after the partitions' at the slow corner and 0.025 ns before them at the fast one: the delay is ten ``sg13g2_buf_4`` in series on one side, against the trunk's ``sg13g2_buf_16`` and the partition's tree on the other, so the offset moves with the corner, although the four partition pins stay within 9 ps of each other at both.
     - Closed. The balance reads both corners, adds a buffer only where both offsets have one sign and it lowers the larger, and fails the stage above 0.15 ns. The Specification gives the four pins' equal skew and the bounded offset to the top's registers separately.
     - clock tree stage of the top (``balance_trunk``), ``make flat-timing`` (``runs/021``)
   * - G24
     - medium
     - The partition's hold into ``u_store.u_bank1.u_hi.u_macro/A_DIN[11]`` falls from +0.100 ns after the tree's repair to -0.007 ns on the routed layout at the fast corner, and no stage repairs hold after routing. Sign-off read -0.023 ns on the same layout.
     - Closed. An ECO stage on the routed database extracts it at both corners and adds hold cells where the fast corner leaves less than 0.04 ns, then routes the touched nets again.
     - sign-off's ``slack`` and ``make flat-timing`` (``runs/021``)
   * - G25
     - medium
     - The derived height put the partitions' north edge 1.62 um inside the top's VSS TopMetal2 strap at y 1623.78 to 1633.78 um. The grid places no TopMetal1 to TopMetal2 via under a strap that only partly covers the partition (80 PDN-0110 warnings, none in release 1.2), so each partition lost a row of VSS feed points (300 against 320), and the VSS feed ended 96.6 um below the north edge while VDD ended 46.6 um below it.
     - Closed. The floorplan moves the partition's north edge up by whole rows until it lies between two of the top's TopMetal2 straps with 2 um to spare.
     - ``make check-ir-sources`` (320 feed points on each net), sign-off's ``ir``, no PDN-0110 in the top's grid stage (``runs/021``)
   * - G26
     - medium
     - The tie split grouped loads in 20 um bands sorted by x, before timing-driven placement, so a group could take eight reset pins from across the partition. After routing 46 partition tie nets were longer than 300 um, the longest 969 um with 0.126 pF, against one over 100 um in release 1.2. A coupled glitch on such a net can clear a register that has no reset. Five groups also mixed macro pins with flop reset pins.
     - Closed. Loads are grouped within 40 um tiles, and macro pins stay on the original tie cell, which repair splits as before. No noise analysis covers the tie nets, as none covers any other net.
     - tie net lengths on the final layouts (``runs/021``)
   * - G27
     - medium
     - Four targeted capture patterns name cells that release 2.0 no longer has: ``clockgate$_884`` and ``clockgate$_890`` were among the removed ring gates, and the ring flops are now ``$_DFF_P_``, not ``$_DFFE_PP_``. The capture test stops on them, and the other 71 files aim at gates by synthesis numbers that can now name other gates.
     - Closed. The targeted patterns from the proof's counterexamples are written again for release 2.0's netlists by ``scripts/witness_pattern.py``.
     - ``make capture-test`` (``runs/021``)
   * - G28
     - low
     - The Specification still said that the outlines are fixed at RTL freeze, and the integration notes and pin tables gave release 1.2's outline. Once the outline is derived at each build, a new synthesis can move a delivered block's outline and pins with nothing to check it.
     - Closed. The documents and the generated pin tables give the derived outline, and each level's sign-off configuration holds its width and height as goals. The comments of the locked limits files still give release 1.2's outline.
     - sign-off's ``goals`` (``runs/021``)
   * - G29
     - low
     - In its release 2.0 form ``a_merge_gate_data`` checks only a cycle in which the merge gate is closed while a partition shows ``rd_valid``, and no run of the testbench reaches that cycle, so the assertion that replaced the old one checks nothing. A copy of the RTL whose input gates load one cycle late fails the workload run through ``a_last_at_count`` and the bench, not through it.
     - Closed. ``a_merge_gate_data`` now checks, for each partition, that the word shown at an edge where ``merge_enable`` and the partition's ``rd_valid`` were high is in the merger's input register at the next edge. Every run of ``tb/run.sh`` passes (12,776 such edges in ``workload``), and on the copy whose input gates load one cycle late it fails in 10 of the 11 runs, first at 17,278 ns in ``workload`` (``idle`` reads no segment). The changed RTL synthesizes to a netlist equal byte for byte to the one before.
     - ``make test-assert`` (``runs/022``)
   * - G30
     - low
     - A lane's head entry now loads only with a close or a pop. When the writer pops a lane's last closed cluster in the cycle in which the former closes the next, the new head comes only through the push bypass of ``following_entry``. The RTL has it, but no testbench run reaches that cycle, and a copy without the bypass passes every run that was tried.
     - Closed. The directed test ``tests/lane_head`` drives ``meb_lane`` alone against a reference model, with the trailer popped in the cycle of the next close at one, two, three and four closed clusters in the lane, and the other orders of close and pop around it. It passes on the RTL and fails on the copy without the bypass, first at cycle 5 of the case with one closed cluster, and on four other bad copies.
     - ``make test-lane-head``, part of ``make test`` (``runs/022``)
   * - G33
     - medium
     - The trunk's delay buffers were set from placement estimates only. On the final layouts of commit ``b01bfd7`` the top's own registers saw ``clk_core`` 0.340 ns after the partitions' registers at the slow corner, flat with both levels' parasitics, over the 0.15 ns that the clock tree stage holds, and nothing checked the final layout. The estimates read the trunk's long wires 0.15 ns slower than extraction, and the view's insertion (the mean of its shortest and longest branch) lay 0.07 ns under the registers' own mean.
     - Closed. The hold ECO stage reads the offset on the extracted top and moves delay buffers (two left the own side), each partition's views carry the registers' mean insertion, and ``trunk_offset.tcl`` judges the final layout flat at both corners against the Specification's 0.15 ns.
     - ``make trunk-offset`` (``runs/022``)
   * - G31
     - low
     - The Specification's section Clock gates of the top said that every gate is held open in reset and that each gated block behaves cycle for cycle as on a free clock, and its table and section Clock structure did not know the downlink decode gate and the four merge input gates, which are closed in reset and differ from the free clock where nothing reads.
     - Closed. The section lists the five gates and states both differences.
     - review of the section
   * - G32
     - low
     - The lane gate's row in the table Clock gates at a capture edge put the store's pop behind the window gate, where it is behind the writer gate.
     - Closed. The row is corrected.
     - review of the row

The gating run was also seen to fail on copies of the RTL with one wake term dropped: ``trig_l1`` or ``trig_time_reset`` from the slot gate, and ``count_dl_error`` or ``cfg_pending`` from the command gate. Dropping ``count_timeout`` or the ``slot_closed`` input term from the slot gate was not caught by the bench, since the slot gate's ``busy`` term (a slot not free) already covers both cases. The free-clock assertions in ``meb_top`` fail on a dropped ``slot_busy``, ``trig_l1``, ``cmd_valid``, entry write, ``read_valid`` or registered ``has_data`` term. A dropped reset term of the command gate was not caught, since the asynchronous reset clears the registers behind it anyway.

Rows G10 to G13 come from a review of release 1.1 made in the same way, and G14 from its capture test, in which the test enable of every clock gate moved from ``test_mode`` to ``scan_en`` (Specification, section Clock gates in scan). Rows from G15 come from a review of the scan test rules of release 1.2, made in the same way.

Rows from G22 come from a review of release 2.0's changes made in the same way, from the Specification and the changes, with the reviewer's own runs on the layouts named in each row. Rows G29 to G32 come from a second review of the four later changes for power (the lanes', merger inputs' and downlink decode's gates and the phase counter), which found no functional failure in comparisons of each changed module with release 1.2's.
