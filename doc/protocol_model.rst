Slot protocol model
===================

The slot protocol between the slot manager, the four partitions and the merger is checked by an explicit-state model in Murphi, ``model/slot_protocol.m``. ``model/run.sh`` checks it with Rumur (Debian package ``rumur``, version 2025.02.02) at five sizes and prints one ``PASS`` or ``FAIL`` line per size. Each run compiles the generated verifier with ``cc -O2 -mcx16`` and runs it with four threads, and leaves its log in ``build/model``. The model covers the protocol of the Interface chapter, sections Slot manager and Partition ports, with the decisions listed below.

What is modelled
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - model
   * - commands
     - L1 accept, L2 accept and L2 reject, each with any of ``NEVENT`` event numbers, in any order and at any time. Two or three numbers give busy-rejected L1s with later L2s, duplicate and unknown L2s, and wrapped numbers that match two slots.
   * - slot manager
     - State, event number and accepted flag per slot, the input register of every partition's ``slot_closed``, and the transitions of the Interface chapter, section Slot manager. Each command and each manager action is one atomic step. A closed slot may time out at any step.
   * - trigger links
     - One queue per partition, ``DEPTH`` messages deep, that carries ``trg_open``, ``trg_abort`` and ``trg_free`` in the order sent. A message goes to all partitions at once, and each partition takes it in its own step.
   * - partitions
     - Per slot, a writer state of idle, open or done. ``slot_closed`` is high in done and reaches the slot manager in a separate step per partition and slot. The window end with the event trailer is one step, and so is the discard after ``trg_abort``.
   * - readout
     - The queue of slot numbers, and the merger reading partitions 0 to ``NPART``-1 in turn. Each ``rd_start`` and each returned segment with ``rd_last`` is a one-deep link.

Every field that a state does not use is undefined, so that two states that differ only in a stale value are one state. The number of a queued slot is dropped too, since no L2 looks at it.

Checks
------

A run fails on the first broken check, on a state in which no step changes anything (Rumur's stuttering deadlock check), on a liveness property that does not hold, or on a reach check that is never reached.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - check
     - kind and meaning
   * - at most one window open
     - invariant, no two slots are open in any partitions at the same time
   * - ``trg_open`` while a window is open, ``trg_open`` for a slot with ``slot_closed`` high
     - assertions in the partition when it takes ``trg_open``
   * - slot opened while ``slot_closed`` is high
     - assertion in the slot manager when it opens a slot
   * - partition writes only a writing or closing slot
     - invariant
   * - reading slot is written by no partition
     - invariant, a slot in reading is done in every partition with its event trailer written
   * - ``rd_start`` before all partitions closed, ``rd_start`` for a slot with no event trailer
     - assertions in the partition when it takes ``rd_start``
   * - slot queued twice, accepted event freed without being read
     - assertions on every queue entry and every ``trg_free``, which together make an accepted slot queued exactly once
   * - L2 accept (reject) changed a queued, reading or freeing slot
     - assertions after every L2 that compare every such slot with its state before
   * - queue holds each slot once, queue holds exactly the queued slots
     - invariants
   * - at most one slot reading, free slot is idle in every partition
     - invariants
   * - ``trg_abort`` hits another window, ``trg_abort`` with no window, ``trg_free`` for a slot not closed or being read, link overruns
     - assertions on unexpected messages
   * - all slots free and every link idle, slot returns to free (per slot)
     - liveness
   * - queue full, every slot closed and waiting for its L2, L2 accept while the window is open, ``trg_abort`` after a partition wrote its event trailer, one L2 number matches two slots, slot read while the next window is open
     - reach checks, which show that the runs reach the cases the invariants are about

Rumur's liveness means that from every reachable state a state with the property can be reached. It shows that no state traps a slot. It does not show that a slot returns under every schedule, and an endless stream of L1s may keep every slot busy, as intended.

Runs
----

The state space of four slots with four partitions did not finish within five minutes (more than 11 million states when stopped), so the full number of slots is checked with two partitions, and four partitions with two slots. Because the slot manager acts only when all partitions agree, two partitions already give every mix of closed and open partitions. The figures below are from one run of ``model/run.sh`` on the 15-core machine shared with other jobs, 9 min 20 s in all.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 10 8 10 14 16

   * - run
     - slots
     - partitions
     - event numbers
     - link depth
     - liveness
     - states
     - time
   * - ``slots4_parts2``
     - 4
     - 2
     - 2
     - 1
     - yes
     - 2,763,549
     - 218 s
   * - ``slots2_parts4``
     - 2
     - 4
     - 2
     - 1
     - yes
     - 553,367
     - 27 s
   * - ``slots4_parts2_events3``
     - 4
     - 2
     - 3
     - 1
     - no
     - 4,995,279
     - 227 s
   * - ``slots3_parts2_depth2``
     - 3
     - 2
     - 2
     - 2
     - yes
     - 242,190
     - 13 s
   * - ``slots2_parts4_depth2``
     - 2
     - 4
     - 2
     - 2
     - yes
     - 1,218,061
     - 61 s

Every run passed, and every reach check was reached in every run. The run with three event numbers leaves out the liveness properties, which would take it past five minutes. Four slots with two partitions and a link depth of 2 passed once without liveness, run by hand with ``DEPTH`` set to 2 (5,136,039 states, 245 s). It is too close to five minutes to keep in the script.

What is left out
----------------

- Time. Window length, drain time, ``L2_TIMEOUT`` and the latency of every link are free, so the model holds every order of events but no cycle count.
- Data. Clusters, event trailer contents, word counts, the uplink, the merge FIFO and ``rd_ready`` are not modelled. A read is one step.
- Counters, configuration, time reset and every reset. A busy-rejected L1 and an ignored L2 change nothing in the model.
- Which event an aliased number means. When a wrapped number matches two slots, the L2 acts on the lower one, which may hold the older event. No check fails, because that slot is complete, but only ``L2_TIMEOUT`` bounds how long an old slot can wait to be matched.
- A command that must send a message waits in the model until every trigger link has room. The chip never stalls a command, and its registers carry back-to-back messages in order. The runs with a link depth of 2 hold a partition with two messages not yet taken.

Decisions
---------

The model needed the rules below. The first two are where the model found a counterexample against the protocol as first written.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - rule
   * - ``trg_abort`` with no window
     - A partition ignores ``trg_abort`` when its window has ended and its event trailer is written. ``slot_closed`` stays high and the slot manager frees the slot from closing as usual. The partition ports table of the Interface chapter already states this. Finding 1 shows that it is needed.
   * - L2 on an accepted slot
     - An L2 matches a slot in writing only while its accepted flag is clear, so the first L2 decides. A later L2 with the same number is ignored and counted in ``L2_IGNORED``, unless it matches another slot. The transition table of the Interface chapter, section Slot manager, lets an L2 reject abort an accepted slot in writing and must take this rule. See finding 2.
   * - message order
     - Every trigger output of the slot manager and every trigger input of a partition is registered with the same latency, so a partition takes ``trg_open``, ``trg_abort`` and ``trg_free`` in the order sent. The model relies on this.
   * - one ``trg_free`` per cycle
     - The port carries one slot. An L2 reject of a closed slot, the end of an abort, the timeout and the merger can each free a slot in the same cycle, so all but one wait. A slot may enter freeing before its ``trg_free`` is sent, because all four ``slot_closed`` bits are high when it enters, and none can fall before the free.
   * - events of one cycle
     - The slot manager takes one command per cycle and reads and writes a slot's state in the same cycle. The model runs the events of one cycle one after another, so the next state of a slot must be one that some order of that cycle's events gives. The table below lists the pairs on one slot.

.. list-table:: Events on one slot in the same cycle
   :header-rows: 1
   :widths: 40 60

   * - events
     - required next state
   * - L2 accept and the last ``slot_closed`` of a writing slot
     - queued, because the close must see the flag that this L2 sets
   * - L2 reject and the last ``slot_closed`` of a writing slot
     - closing with ``trg_abort``, or closed and then freed by the reject, since the partitions ignore the late abort
   * - L2 accept or reject and the timeout of a closed slot
     - exactly one of them acts, never queued and freed at once
   * - L1 and a slot leaving freeing
     - the L1 sees the old state and may take another slot or be rejected
   * - a slot queued and the merger taking the queue head
     - both, the queue takes a push and a pop in one cycle

No model of a pipelined slot manager was written. The match of a command against the four slots is an 8-bit compare per slot, qualified by the slot's state and picked by a four-way priority, and the update writes the chosen slot. That is about a dozen gate levels, which fit in one 8.68 ns cycle, so the state is never read stale and there are no bypasses to check. The synthesis timing report of the top is what confirms this, and it was not part of these runs.

Findings
--------

With the decisions above, every run passes. Each finding below comes from a copy of the model with the decision taken out, checked with one thread at the four-slot, two-partition size, so that the trace is the shortest. The traces are written as the order of steps, with partitions P0 and P1 and event number 0.

**Finding 1, late** ``trg_abort``. With an abort that finds no open window made an error, the run fails on ``trg_abort with no window`` after 65 states.

#. L1 accept opens slot 0, and P0 and P1 take ``trg_open``.
#. L2 reject arrives while slot 0 is writing, and the manager sends ``trg_abort`` and enters closing.
#. P0's window ends and P0 writes its event trailer, before it takes the abort.
#. P0 takes ``trg_abort`` with no window open.

The abort and the window end cross whenever the L2 reject arrives within a few cycles of the window end, and more often when the partitions end at different times.

**Finding 2, L2 reject after L2 accept.** With an L2 matching a slot in writing whatever its accepted flag, as first written, the run fails on ``accepted event freed without being read`` after 255 states.

#. L1 accept opens slot 0, and an L2 accept sets its accepted flag.
#. P0 and P1 take ``trg_open``.
#. An L2 reject with the same number matches slot 0, which goes to closing with ``trg_abort``.
#. Both partitions discard, their ``slot_closed`` reaches the manager, and slot 0 is freed. The accepted event is lost.

The second L2 is a duplicate with the opposite decision, or an L2 of a busy-rejected L1 whose number has wrapped onto the open slot.

Faults the model catches
------------------------

Each fault below was put into a copy of the model outside the repository and checked with one thread at the four-slot, two-partition size. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - fault
     - states
     - first failing check and trace
   * - freeing removed, a freed slot is free at once
     - 152
     - ``free slot is idle in every partition``, right after the abort of slot 0 ends and its ``trg_free`` is sent. The same fault through ``model/run.sh`` fails all five runs on the same invariant.
   * - as above, with that invariant and the manager's open assertion removed
     - 484
     - ``partition writes only a writing or closing slot``. Slot 0 is aborted and freed, a new L1 reopens it at once, and the manager takes it as closed on the old ``slot_closed`` bits while P0 writes it.
   * - as above, with that invariant removed too
     - 712
     - ``reading slot is written by no partition``. The L2 accept of the new event arrives before the stale close, so slot 0 is queued and read while both partitions write it.
   * - L2 accept queues a writing slot at once
     - 8
     - ``reading slot is written by no partition``. L1 accept, L2 accept, and the merger starts reading slot 0 before any partition has opened its window.

Bench cases
-----------

Each case below drives the top's ports only. Unless stated, every partition has ``WINDOW`` at 8 frames, channels carry pulses above threshold in every window, ``L2_TIMEOUT`` is at its reset value and ``ul_ready`` is high. A sweep repeats the case with the marked command moved by one ``clk_dn`` cycle each time, and the counters are read after the traffic has drained.

**Late abort (finding 1).** Give ``u_part3`` twice the cluster load of the other partitions, so that it ends its drain last. Send L1 accept 0x10, then L2 reject 0x10, sweeping the reject from 0.5 us to 2.5 us after the L1 so that it crosses the end of the window in every partition. About 2 us after the reject, send L1 accept 0x11 and its L2 accept. At every point no frame carries event number 0x10, event 0x11 arrives in four complete segments with only its own clusters, and ``BUSY_REJECTS``, ``L2_IGNORED`` and ``TIMEOUTS`` do not change.

**L2 reject after L2 accept (finding 2).** With ``WINDOW`` at 32 frames, send L1 accept 0x20, L2 accept 0x20 and L2 reject 0x20 back to back, all within the window. Event 0x20 arrives once and complete, ``EVENTS_SENT`` rises by one and ``L2_IGNORED`` by one. Repeat with a second L2 accept 0x20 in place of the reject, with the same outcome.

**Freed slot reused at once (freeing fault).** Send L1 accept 0x30 to 0x33 with no L2, each after the previous window has ended, so that all four slots are closed. Send L2 reject 0x30, then L1 accept 0x34 and at once L2 accept 0x34, sweeping the L1 from 0 to 20 ``clk_dn`` cycles after the reject. At each point the L1 is either rejected, so that ``BUSY_REJECTS`` and ``L2_IGNORED`` rise by one and no frame carries 0x34, or it opens slot 0, and event 0x34 then arrives only after its whole window with its own trigger time and clusters. No segment may carry event 0x30's trailer. Before the next point, L2 reject 0x31 to 0x33 frees the other slots.

**L2 accept before the window ends (queueing fault).** Send L1 accept 0x40 with its L2 accept after the window, so that slot 0 holds a read event. Then, with ``WINDOW`` at 32 frames, send L1 accept 0x41 and L2 accept 0x41 back to back. The first header of 0x41 leaves only after the window has ended in all four partitions, its segments hold 0x41's clusters, and 0x40 is not sent again.

**L2 at the window end.** Send L1 accept 0x50 and sweep its L2 accept from 4 frames before the last window frame to 4 frames after the last partition's event trailer. At each point event 0x50 arrives exactly once and complete, and ``TIMEOUTS`` and ``L2_IGNORED`` do not change. Repeat with an L2 reject, after which no frame carries 0x50 and a following L1 opens a window.

**L2 at the timeout.** Set ``L2_TIMEOUT`` to 1 (4,096 core cycles). Send L1 accept 0x60 and sweep its L2 accept across the moment at which the closed slot times out. At each point either event 0x60 arrives and ``TIMEOUTS`` does not change, or ``TIMEOUTS`` and ``L2_IGNORED`` each rise by one and no frame carries 0x60, never both.
