-- sizes
const
  BUFFERS : 4;
  CONNS : 2;
  LIMIT : 2;

-- same-slot forwarding
  FORWARD_CONN : true;
  FORWARD_FREE : true;
  FORWARD_ACTIVE : true;

type
  buffer_t : 0..BUFFERS-1;
  conn_t : 0..CONNS-1;
  count_t : 0..BUFFERS;
  cycle_t : 0..8;

  conn_row_t : record
    head : buffer_t;
    tail : buffer_t;
    depth : count_t;
  end;

  list_t : record
    entry : array [0..BUFFERS-1] of buffer_t;
    count : count_t;
  end;

var
  cycle : cycle_t;

-- tables
  link : array [buffer_t] of buffer_t;
  conn : array [conn_t] of conn_row_t;
  act_next : array [conn_t] of conn_t;

-- registers
  free_head : buffer_t;
  free_tail : buffer_t;
  free_count : count_t;
  act_head : conn_t;
  act_tail : conn_t;
  act_count : 0..CONNS;

-- slot inputs
  depart : boolean;
  arrive : boolean;
  grant : boolean;
  departing : conn_t;
  arriving : conn_t;
  arrival_buffer : buffer_t;

-- read data and slot state
  read_departing : conn_row_t;
  read_arriving : conn_row_t;
  read_free_next : buffer_t;
  read_act_next : conn_t;
  read_departing_next : buffer_t;
  departed_buffer : buffer_t;
  departing_depth : count_t;
  arriving_view : conn_row_t;
  queued : boolean;
  newly_active : boolean;
  snap_free_count : count_t;
  snap_free_tail : buffer_t;
  snap_act_count : 0..CONNS;
  snap_act_tail : conn_t;

-- reference queues
  ref_queue : array [conn_t] of list_t;
  ref_free : list_t;
  granted : array [buffer_t] of boolean;

procedure list_push(var l : list_t; b : buffer_t);
begin
  assert l.count < BUFFERS "reference list overflow";
  l.entry[l.count] := b;
  l.count := l.count + 1;
end;

procedure list_pop(var l : list_t);
begin
  for i : 0..BUFFERS-1 do
    if i + 1 < l.count then
      l.entry[i] := l.entry[i + 1];
    else
      undefine l.entry[i];
    end;
  end;
  l.count := l.count - 1;
end;

procedure free_push(b : buffer_t; forward : boolean);
begin
  undefine link[b];
  if forward then
    if free_count = 0 then
      free_head := b;
    else
      link[free_tail] := b;
    end;
  elsif snap_free_count = 0 then
    free_head := b;
  else
    link[snap_free_tail] := b;
  end;
  free_tail := b;
  free_count := free_count + 1;
end;

procedure act_append(c : conn_t; forward : boolean);
begin
  undefine act_next[c];
  if forward then
    if act_count = 0 then
      act_head := c;
    else
      act_next[act_tail] := c;
    end;
  elsif snap_act_count = 0 then
    act_head := c;
  else
    act_next[snap_act_tail] := c;
  end;
  act_tail := c;
  act_count := act_count + 1;
end;

procedure clear_slot();
begin
  undefine depart;
  undefine arrive;
  undefine grant;
  undefine departing;
  undefine arriving;
  undefine arrival_buffer;
  undefine read_departing;
  undefine read_arriving;
  undefine read_free_next;
  undefine read_act_next;
  undefine read_departing_next;
  undefine departed_buffer;
  undefine departing_depth;
  undefine arriving_view;
  undefine queued;
  undefine newly_active;
  undefine snap_free_count;
  undefine snap_free_tail;
  undefine snap_act_count;
  undefine snap_act_tail;
end;

-- after the sweep
startstate "after sweep"
begin
  cycle := 0;
  for b : buffer_t do
    if b < BUFFERS - 1 then
      link[b] := b + 1;
    else
      undefine link[b];
    end;
    granted[b] := false;
  end;
  free_head := 0;
  free_tail := BUFFERS - 1;
  free_count := BUFFERS;
  undefine conn;
  for c : conn_t do
    conn[c].depth := 0;
    ref_queue[c].count := 0;
    undefine ref_queue[c].entry;
  end;
  undefine act_next;
  undefine act_head;
  undefine act_tail;
  act_count := 0;
  for b : buffer_t do
    ref_free.entry[b] := b;
  end;
  ref_free.count := BUFFERS;
  clear_slot();
end;

-- cycle 0 reads and slot inputs

-- the chip may return any granted buffer on either connection. without room
-- in the departure FIFO there is no departure and no grant.
ruleset pick : boolean; room : boolean; cell : boolean; b : buffer_t; c : conn_t do
rule "slot start"
  cycle = 0 &
  (!pick | act_count > 0) &
  (room | !pick) &
  (cell | (b = 0 & c = 0)) &
  (!cell | granted[b])
==>
var accepted : boolean;
begin
  depart := pick & room;
  grant := room & free_count > 0;
  arrive := cell;
  snap_free_count := free_count;
  if free_count > 0 then
    snap_free_tail := free_tail;
  end;
  snap_act_count := act_count;
  if act_count > 0 then
    snap_act_tail := act_tail;
  end;

  if depart then
    departing := act_head;
    read_departing := conn[departing];
    if isundefined(act_next[act_head]) then
      undefine read_act_next;
    else
      read_act_next := act_next[act_head];
    end;
  end;
  if grant then
    if isundefined(link[free_head]) then
      undefine read_free_next;
    else
      read_free_next := link[free_head];
    end;
    assert free_head = ref_free.entry[0] "grant is not the oldest free buffer";
    granted[free_head] := true;
    list_pop(ref_free);
    undefine link[free_head];
  end;
  if arrive then
    arriving := c;
    arrival_buffer := b;
    granted[b] := false;
  end;

  -- reference, dequeue first
  if depart then
    assert ref_queue[departing].count > 0 "picked connection has no cell";
    departed_buffer := ref_queue[departing].entry[0];
    list_pop(ref_queue[departing]);
  end;
  accepted := arrive & ref_queue[c].count < LIMIT;
  if accepted then
    list_push(ref_queue[c], b);
  end;
  if depart then
    list_push(ref_free, departed_buffer);
  end;
  if arrive & !accepted then
    list_push(ref_free, b);
  end;

  cycle := 1;
end;
end;

rule "cycle"
  cycle != 0
==>
begin
  switch cycle

  -- conn read of the arriving connection
  case 1:
    if arrive then
      read_arriving := conn[arriving];
    end;

  -- departing head, its next pointer, grant and act pops
  case 2:
    if depart then
      assert read_departing.head = departed_buffer "departing cell is not the head of its queue";
      if isundefined(link[read_departing.head]) then
        undefine read_departing_next;
      else
        read_departing_next := link[read_departing.head];
      end;
      departing_depth := read_departing.depth - 1;
    end;
    if grant then
      free_count := free_count - 1;
      if free_count = 0 then
        undefine free_head;
        undefine free_tail;
      else
        free_head := read_free_next;
      end;
    end;
    if depart then
      act_count := act_count - 1;
      if act_count = 0 then
        undefine act_head;
        undefine act_tail;
      else
        act_head := read_act_next;
      end;
      undefine act_next[departing];
    end;

  -- arriving connection as the slot leaves it
  case 3:
    if arrive then
      arriving_view := read_arriving;
      if FORWARD_CONN & depart & arriving = departing then
        arriving_view.depth := departing_depth;
        if departing_depth = 0 then
          undefine arriving_view.head;
          undefine arriving_view.tail;
        end;
      end;
      queued := arriving_view.depth < LIMIT;
      newly_active := queued & arriving_view.depth = 0;
    end;

  -- departing connection write, arriving tail link
  case 4:
    if depart then
      conn[departing].depth := departing_depth;
      if departing_depth = 0 then
        undefine conn[departing].head;
        undefine conn[departing].tail;
      else
        conn[departing].head := read_departing_next;
      end;
      if FORWARD_CONN & arrive & arriving = departing & departing_depth > 0 then
        arriving_view.head := read_departing_next;
      end;
    end;
    if arrive & queued & arriving_view.depth > 0 then
      link[arriving_view.tail] := arrival_buffer;
    end;
    if arrive & queued then
      undefine link[arrival_buffer];
    end;

  -- arriving connection write, departed buffer push
  case 5:
    if arrive & queued then
      if arriving_view.depth = 0 then
        conn[arriving].head := arrival_buffer;
      else
        conn[arriving].head := arriving_view.head;
      end;
      conn[arriving].tail := arrival_buffer;
      conn[arriving].depth := arriving_view.depth + 1;
    end;
    if depart then
      free_push(departed_buffer, FORWARD_FREE);
    end;

  -- dropped buffer push, departing connection appended again
  case 6:
    if arrive & !queued then
      free_push(arrival_buffer, true);
    end;
    if depart & departing_depth > 0 then
      act_append(departing, FORWARD_ACTIVE);
    end;

  -- newly active connection appended
  case 7:
    if arrive & newly_active then
      act_append(arriving, true);
    end;

  -- host access, not modelled
  case 8:
    clear_slot();
  end;

  if cycle = 8 then
    cycle := 0;
  else
    cycle := cycle + 1;
  end;
end;

-- checks at every slot boundary

invariant "queues match their reference"
  cycle != 0 |
  forall c : conn_t do
    conn[c].depth = ref_queue[c].count &
    (conn[c].depth = 0 |
      (conn[c].head = ref_queue[c].entry[0] &
       conn[c].tail = ref_queue[c].entry[conn[c].depth - 1] &
       forall i : 0..BUFFERS-2 do
         i + 1 >= conn[c].depth | link[ref_queue[c].entry[i]] = ref_queue[c].entry[i + 1]
       endforall))
  endforall;

invariant "free list matches its reference"
  cycle != 0 |
  (free_count = ref_free.count &
   (free_count = 0 |
     (free_head = ref_free.entry[0] &
      free_tail = ref_free.entry[free_count - 1] &
      forall i : 0..BUFFERS-2 do
        i + 1 >= free_count | link[ref_free.entry[i]] = ref_free.entry[i + 1]
      endforall)));

invariant "every buffer in exactly one place"
  cycle != 0 |
  forall b : buffer_t do
    (granted[b] ? 1 : 0) +
    (exists i : 0..BUFFERS-1 do i < ref_free.count & ref_free.entry[i] = b endexists ? 1 : 0) +
    (exists c : conn_t do exists i : 0..BUFFERS-1 do
       i < ref_queue[c].count & ref_queue[c].entry[i] = b endexists endexists ? 1 : 0) = 1 &
    (forall c1 : conn_t do forall c2 : conn_t do forall i : 0..BUFFERS-1 do forall j : 0..BUFFERS-1 do
       c1 = c2 & i = j | i >= ref_queue[c1].count | j >= ref_queue[c2].count |
       ref_queue[c1].entry[i] != b | ref_queue[c2].entry[j] != b
     endforall endforall endforall endforall) &
    (forall i : 0..BUFFERS-1 do forall j : 0..BUFFERS-1 do
       i = j | i >= ref_free.count | j >= ref_free.count |
       ref_free.entry[i] != b | ref_free.entry[j] != b
     endforall endforall)
  endforall;

invariant "active list holds each connection with cells once"
  cycle != 0 |
  (act_count = (conn[0].depth > 0 ? 1 : 0) + (conn[1].depth > 0 ? 1 : 0) &
   (act_count = 0 |
     (conn[act_head].depth > 0 & conn[act_tail].depth > 0 &
      (act_count = 1 | (act_head != act_tail & act_next[act_head] = act_tail)))));

invariant "queue limit"
  forall c : conn_t do ref_queue[c].count <= LIMIT endforall;
