-- sizes
-- two partitions, because four with four slots do not finish in five minutes
-- run.sh also checks four partitions with two slots
const
  NSLOT: 4;
  NPART: 2;
  NEVENT: 2;
  DEPTH: 1;

type
  slot_t: 0..NSLOT-1;
  part_t: 0..NPART-1;
  event_t: 0..NEVENT-1;
  count_t: 0..NSLOT;
  depth_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;

  manager_state_t: enum {FREE, WRITING, CLOSING, CLOSED, QUEUED, READING, FREEING};
  writer_state_t: enum {IDLE, OPEN, DONE};
  message_t: enum {MSG_OPEN, MSG_ABORT, MSG_FREE};

  slot_entry_t: record
    state: manager_state_t;
    number: event_t;
    accepted: boolean;
  end;

  trigger_link_t: record
    kind: message_t;
    slot: slot_t;
  end;

  read_link_t: record
    valid: boolean;
    slot: slot_t;
  end;

var
  -- slot manager
  slot: array[slot_t] of slot_entry_t;
  closed_seen: array[slot_t] of array[part_t] of boolean;

  -- read queue and merger
  queue: array[slot_t] of slot_t;
  queue_count: count_t;
  merger_busy: boolean;
  merger_slot: slot_t;
  merger_part: part_t;

  -- registered links
  -- trg_abort has no slot field on the chip, the slot here is for the checks
  trigger_link: array[part_t] of array[depth_t] of trigger_link_t;
  trigger_fill: array[part_t] of fill_t;
  read_link: array[part_t] of read_link_t;
  read_last: array[part_t] of boolean;

  -- partitions
  writer: array[part_t] of array[slot_t] of writer_state_t;

  -- checks only
  trailer: array[part_t] of array[slot_t] of boolean;
  queued_times: array[slot_t] of 0..2;


-- helpers

function all_seen(s: slot_t; level: boolean): boolean;
begin
  return forall p: part_t do closed_seen[s][p] = level endforall;
end;

function trigger_idle(): boolean;
begin
  return forall p: part_t do trigger_fill[p] = 0 endforall;
end;

function trigger_room(): boolean;
begin
  return forall p: part_t do trigger_fill[p] < DEPTH endforall;
end;

function window_busy(): boolean;
begin
  return exists s: slot_t do
    slot[s].state = WRITING | slot[s].state = CLOSING
  endexists;
end;

function waits_for_l2(s: slot_t; e: event_t): boolean;
begin
  return ((slot[s].state = WRITING & !slot[s].accepted) | slot[s].state = CLOSED) &
         slot[s].number = e;
end;

function writing(p: part_t; s: slot_t): boolean;
begin
  return writer[p][s] = OPEN;
end;

function window_in(s: slot_t): boolean;
begin
  return exists p: part_t do writing(p, s) endexists;
end;

procedure send_all(kind: message_t; s: slot_t);
begin
  for p: part_t do
    assert trigger_fill[p] < DEPTH "trigger link overrun";
    trigger_link[p][trigger_fill[p]].kind := kind;
    trigger_link[p][trigger_fill[p]].slot := s;
    trigger_fill[p] := trigger_fill[p] + 1;
  endfor;
end;

procedure free_slot(s: slot_t; read: boolean);
begin
  assert !slot[s].accepted | (read & queued_times[s] = 1)
    "accepted event freed without being read";
  send_all(MSG_FREE, s);
  slot[s].state := FREEING;
  undefine slot[s].number;
  undefine slot[s].accepted;
  undefine queued_times[s];
end;

procedure push_queue(s: slot_t);
begin
  assert queued_times[s] = 0 "slot queued twice";
  queued_times[s] := queued_times[s] + 1;
  undefine slot[s].number;
  queue[queue_count] := s;
  queue_count := queue_count + 1;
end;


startstate
begin
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].number;
    undefine slot[s].accepted;
    for p: part_t do
      closed_seen[s][p] := false;
    endfor;
    undefine queued_times[s];
  endfor;

  undefine queue;
  queue_count := 0;
  merger_busy := false;
  undefine merger_slot;
  undefine merger_part;

  for p: part_t do
    undefine trigger_link[p];
    trigger_fill[p] := 0;
    read_link[p].valid := false;
    undefine read_link[p].slot;
    read_last[p] := false;
    for s: slot_t do
      writer[p][s] := IDLE;
      undefine trailer[p][s];
    endfor;
  endfor;
end;


-- commands

-- a busy L1 changes nothing here, so only the accepted case is a rule
-- a command that must send a message waits while a trigger link is full
ruleset e: event_t do
  rule "L1 accept"
    !window_busy() & trigger_room() &
    exists s: slot_t do slot[s].state = FREE endexists
  ==>
  var chosen: slot_t;
  begin
    chosen := NSLOT - 1;
    for s := NSLOT - 1 to 0 by -1 do
      if slot[s].state = FREE then
        chosen := s;
      endif;
    endfor;

    assert all_seen(chosen, false) "slot opened while slot_closed is high";
    send_all(MSG_OPEN, chosen);
    slot[chosen].state := WRITING;
    slot[chosen].number := e;
    slot[chosen].accepted := false;
    queued_times[chosen] := 0;
  end;
end;

ruleset e: event_t do
  rule "L2 accept"
  var before: array[slot_t] of slot_entry_t;
      matched: boolean;
  begin
    before := slot;
    matched := false;
    for s: slot_t do
      if !matched & waits_for_l2(s, e) then
        matched := true;
        if slot[s].state = WRITING then
          slot[s].accepted := true;
        else
          slot[s].state := QUEUED;
          push_queue(s);
        endif;
      endif;
    endfor;

    for s: slot_t do
      if before[s].state = QUEUED | before[s].state = READING | before[s].state = FREEING then
        assert slot[s] = before[s] "L2 accept changed a queued, reading or freeing slot";
      endif;
    endfor;
  end;
end;

ruleset e: event_t do
  rule "L2 reject"
    trigger_room() | !exists s: slot_t do waits_for_l2(s, e) endexists
  ==>
  var before: array[slot_t] of slot_entry_t;
      matched: boolean;
  begin
    before := slot;
    matched := false;
    for s: slot_t do
      if !matched & waits_for_l2(s, e) then
        matched := true;
        if slot[s].state = WRITING then
          send_all(MSG_ABORT, s);
          slot[s].state := CLOSING;
        else
          free_slot(s, false);
        endif;
      endif;
    endfor;

    for s: slot_t do
      if before[s].state = QUEUED | before[s].state = READING | before[s].state = FREEING then
        assert slot[s] = before[s] "L2 reject changed a queued, reading or freeing slot";
      endif;
    endfor;
  end;
end;


-- slot manager

ruleset s: slot_t do
  rule "window closed in all partitions"
    slot[s].state = WRITING & all_seen(s, true)
  ==>
  begin
    if slot[s].accepted then
      slot[s].state := QUEUED;
      push_queue(s);
    else
      slot[s].state := CLOSED;
    endif;
  end;

  rule "abort complete"
    slot[s].state = CLOSING & all_seen(s, true) & trigger_room()
  ==>
  begin
    free_slot(s, false);
  end;

  rule "timeout"
    slot[s].state = CLOSED & trigger_room()
  ==>
  begin
    free_slot(s, false);
  end;

  -- a slot reopened before this could be taken as closed on the old slot_closed
  rule "slot_closed low in all partitions"
    slot[s].state = FREEING & all_seen(s, false)
  ==>
  begin
    slot[s].state := FREE;
  end;
end;


-- merger

rule "merger takes queue head"
  !merger_busy & queue_count > 0
==>
var s: slot_t;
begin
  s := queue[0];
  for i := 1 to NSLOT - 1 do
    if i < queue_count then
      queue[i - 1] := queue[i];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  assert slot[s].state = QUEUED "queue head not queued";
  assert !read_link[0].valid "read link overrun";
  slot[s].state := READING;
  merger_busy := true;
  merger_slot := s;
  merger_part := 0;
  read_link[0].valid := true;
  read_link[0].slot := s;
end;

rule "merger segment done"
  merger_busy & read_last[merger_part] &
  (merger_part < NPART - 1 | trigger_room())
==>
var s: slot_t;
begin
  s := merger_slot;
  read_last[merger_part] := false;
  if merger_part < NPART - 1 then
    merger_part := merger_part + 1;
    assert !read_link[merger_part].valid "read link overrun";
    read_link[merger_part].valid := true;
    read_link[merger_part].slot := s;
  else
    merger_busy := false;
    undefine merger_slot;
    undefine merger_part;
    free_slot(s, true);
  endif;
end;


-- partitions

ruleset p: part_t do
  rule "partition takes trigger"
    trigger_fill[p] > 0
  ==>
  var s: slot_t;
  begin
    s := trigger_link[p][0].slot;
    switch trigger_link[p][0].kind
    case MSG_OPEN:
      assert !exists t: slot_t do writing(p, t) endexists "trg_open while a window is open";
      assert writer[p][s] = IDLE "trg_open for a slot with slot_closed high";
      writer[p][s] := OPEN;

    -- discarding takes time on the chip, but nothing reaches the slot meanwhile
    -- an abort that finds the window already closed is ignored
    case MSG_ABORT:
      assert !exists t: slot_t do t != s & writing(p, t) endexists "trg_abort hits another window";
      if writer[p][s] = OPEN then
        writer[p][s] := DONE;
        trailer[p][s] := false;
      else
        assert writer[p][s] = DONE "trg_abort with no window";
      endif;

    case MSG_FREE:
      assert writer[p][s] = DONE "trg_free for a slot not closed";
      assert slot[s].state != READING "trg_free for a slot being read";
      writer[p][s] := IDLE;
      undefine trailer[p][s];
    endswitch;

    for i: depth_t do
      if i + 1 < trigger_fill[p] then
        trigger_link[p][i] := trigger_link[p][i + 1];
      endif;
    endfor;
    trigger_fill[p] := trigger_fill[p] - 1;
    undefine trigger_link[p][trigger_fill[p]];
  end;

  ruleset s: slot_t do
    rule "window ends, event trailer written"
      writer[p][s] = OPEN
    ==>
    begin
      writer[p][s] := DONE;
      trailer[p][s] := true;
    end;

    rule "slot_closed reaches manager"
      closed_seen[s][p] != (writer[p][s] = DONE)
    ==>
    begin
      closed_seen[s][p] := writer[p][s] = DONE;
    end;
  end;

  rule "reader returns segment"
    read_link[p].valid & !read_last[p]
  ==>
  var s: slot_t;
  begin
    s := read_link[p].slot;
    assert forall q: part_t do writer[q][s] = DONE endforall "rd_start before all partitions closed";
    assert trailer[p][s] "rd_start for a slot with no event trailer";
    read_last[p] := true;
    read_link[p].valid := false;
    undefine read_link[p].slot;
  end;
end;


-- invariants

invariant "at most one window open"
  forall s: slot_t do forall t: slot_t do
    s < t -> !(window_in(s) & window_in(t))
  endforall endforall;

invariant "partition writes only a writing or closing slot"
  forall p: part_t do forall s: slot_t do
    writing(p, s) -> (slot[s].state = WRITING | slot[s].state = CLOSING)
  endforall endforall;

invariant "reading slot is written by no partition"
  forall s: slot_t do
    slot[s].state = READING ->
      forall p: part_t do writer[p][s] = DONE & trailer[p][s] endforall
  endforall;

invariant "at most one slot reading"
  forall s: slot_t do forall t: slot_t do
    (slot[s].state = READING & slot[t].state = READING) -> s = t
  endforall endforall;

invariant "queue holds each slot once"
  forall i: slot_t do forall j: slot_t do
    (i < queue_count & j < queue_count & i != j) -> queue[i] != queue[j]
  endforall endforall;

invariant "queue holds exactly the queued slots"
  forall s: slot_t do
    (slot[s].state = QUEUED) =
      (exists i: slot_t do i < queue_count & queue[i] = s endexists)
  endforall;

invariant "free slot is idle in every partition"
  forall s: slot_t do
    slot[s].state = FREE -> forall p: part_t do writer[p][s] = IDLE endforall
  endforall;


-- reach checks
cover "queue full"
  queue_count = NSLOT;

cover "every slot closed and waiting for its L2"
  forall s: slot_t do slot[s].state = CLOSED endforall;

cover "L2 accept while the window is open"
  exists s: slot_t do
    slot[s].state = WRITING & slot[s].accepted & window_in(s)
  endexists;

cover "trg_abort after a partition wrote its event trailer"
  exists s: slot_t do
    slot[s].state = CLOSING & exists p: part_t do writer[p][s] = DONE & trailer[p][s] endexists
  endexists;

cover "one L2 number matches two slots"
  exists e: event_t do exists s: slot_t do exists t: slot_t do
    s < t & waits_for_l2(s, e) & waits_for_l2(t, e)
  endexists endexists endexists;

cover "slot read while the next window is open"
  exists s: slot_t do exists t: slot_t do
    slot[s].state = READING & window_in(t)
  endexists endexists;


-- liveness

liveness "all slots free and every link idle"
  forall s: slot_t do slot[s].state = FREE endforall &
  trigger_idle() & !merger_busy;

ruleset s: slot_t do
  liveness "slot returns to free" slot[s].state = FREE;
end;
