-- sizes
const
  BUFFERS : 3;
  CONNS : 2;
  POOL : 2;
  LIMIT : 2;
  FIFO_DEPTH : 2;
  CHIP_ARRIVALS : 2;
  EPOCHS : 3;
  SEQS : 4;
  RESETS : 3;
  ALLOWANCE : 2;

-- a chip that keeps its unsent markers holds one for every grant reset
  CHIP_QUEUE : CHIP_ARRIVALS + RESETS + 1;

-- rules of the current specification, each of which can be switched off
  CHIP_DROPS_UNSENT : true;
  ARR_HOLD_GATES : true;

-- with ALLOWANCE_IN_HOLD the chip begins the descriptors allowed after
-- arr_hold rises before Nelson-QM leaves the hold. false lets the chip spend
-- its allowance at any time while arr_hold stays high.
  ALLOWANCE_IN_HOLD : true;

-- rules of the earlier model. with EPOCH_AFTER_SEND the engine repeats its
-- epoch when the last grant reset never left on the departure bus, and with
-- PIN_RESET_CLEARS_CHIP rst_n also resets the cell-memory chip.
  EPOCH_AFTER_SEND : false;
  PIN_RESET_CLEARS_CHIP : false;

type
  buffer_t : 0..BUFFERS-1;
  conn_t : 0..CONNS-1;
  epoch_t : 1..EPOCHS;
  seq_t : 0..SEQS-1;

  arrival_t : record
    marker : boolean;
    buffer : buffer_t;
    conn : conn_t;
    seq : seq_t;
    epoch : epoch_t;
    fresh : boolean;
  end;

  departure_t : record
    grant_reset : boolean;
    depart : boolean;
    dep_buffer : buffer_t;
    dep_conn : conn_t;
    dep_seq : seq_t;
    grant : boolean;
    grant_buffer : buffer_t;
    epoch : epoch_t;
  end;

  cell_t : record
    buffer : buffer_t;
    seq : seq_t;
  end;

  stored_t : record
    valid : boolean;
    conn : conn_t;
    seq : seq_t;
  end;

-- the fresh flags belong to the checker alone. an item is fresh when it was
-- made after the last engine reset, and only fresh items own a buffer.
var
  mode : enum { HELD, DISCARDING, RUNNING };
  epoch : 0..EPOCHS;
  reset_sent : boolean;
  resets_left : 0..RESETS;
  free_list : array [0..BUFFERS-1] of buffer_t;
  free_count : 0..BUFFERS;
  outstanding : 0..POOL;
  queue : array [conn_t] of array [0..BUFFERS-1] of cell_t;
  depth : array [conn_t] of 0..BUFFERS;
  arr_fifo : array [0..FIFO_DEPTH-1] of arrival_t;
  arr_count : 0..FIFO_DEPTH;
  dep_fifo : array [0..FIFO_DEPTH-1] of departure_t;
  dep_count : 0..FIFO_DEPTH;
  arr_hold : boolean;
  release_pending : boolean;

  chip_epoch : 0..EPOCHS;
  chip_grant : array [buffer_t] of boolean;
  chip_grant_fresh : array [buffer_t] of boolean;
  chip_queue : array [0..CHIP_QUEUE-1] of arrival_t;
  chip_count : 0..CHIP_QUEUE;
  allowance : 0..ALLOWANCE;
  bus_busy : boolean;
  bus : arrival_t;
  next_seq : array [conn_t] of seq_t;
  last_seq : array [conn_t] of seq_t;
  stored : array [buffer_t] of stored_t;

function next_epoch(e : 0..EPOCHS) : epoch_t;
begin
  if e = EPOCHS then
    return 1;
  end;
  return e + 1;
end;

-- arrivals that the chip holds, on the bus included
function chip_arrivals() : 0..CHIP_QUEUE+1;
var n : 0..CHIP_QUEUE+1;
begin
  n := 0;
  for i : 0..CHIP_QUEUE-1 do
    if i < chip_count then
      if !chip_queue[i].marker then
        n := n + 1;
      end;
    end;
  end;
  if bus_busy & !bus.marker then
    n := n + 1;
  end;
  return n;
end;

function owns(a : arrival_t; b : buffer_t) : boolean;
begin
  return !a.marker & a.fresh & a.buffer = b;
end;

-- places that own a buffer
function owners(b : buffer_t) : 0..20;
var n : 0..20;
begin
  n := 0;
  for i : 0..BUFFERS-1 do
    if i < free_count & free_list[i] = b then
      n := n + 1;
    end;
  end;
  for c : conn_t do
    for i : 0..BUFFERS-1 do
      if i < depth[c] & queue[c][i].buffer = b then
        n := n + 1;
      end;
    end;
  end;
  for i : 0..FIFO_DEPTH-1 do
    if i < dep_count & dep_fifo[i].grant & dep_fifo[i].grant_buffer = b then
      n := n + 1;
    end;
    if i < arr_count & owns(arr_fifo[i], b) then
      n := n + 1;
    end;
  end;
  if chip_grant[b] & chip_grant_fresh[b] then
    n := n + 1;
  end;
  for i : 0..CHIP_QUEUE-1 do
    if i < chip_count & owns(chip_queue[i], b) then
      n := n + 1;
    end;
  end;
  if bus_busy & owns(bus, b) then
    n := n + 1;
  end;
  return n;
end;

function live_grants() : 0..20;
var n : 0..20;
begin
  n := 0;
  for b : buffer_t do
    if chip_grant[b] & chip_grant_fresh[b] then
      n := n + 1;
    end;
  end;
  for i : 0..FIFO_DEPTH-1 do
    if i < dep_count & dep_fifo[i].grant then
      n := n + 1;
    end;
    if i < arr_count & !arr_fifo[i].marker & arr_fifo[i].fresh then
      n := n + 1;
    end;
  end;
  for i : 0..CHIP_QUEUE-1 do
    if i < chip_count & !chip_queue[i].marker & chip_queue[i].fresh then
      n := n + 1;
    end;
  end;
  if bus_busy & !bus.marker & bus.fresh then
    n := n + 1;
  end;
  return n;
end;

procedure push_free(b : buffer_t);
begin
  assert free_count < BUFFERS "free list overflow";
  free_list[free_count] := b;
  free_count := free_count + 1;
end;

procedure push_departure(d : departure_t);
begin
  assert dep_count < FIFO_DEPTH "departure FIFO overflow";
  dep_fifo[dep_count] := d;
  dep_count := dep_count + 1;
end;

procedure clear_engine();
begin
  undefine free_list;
  free_count := 0;
  undefine queue;
  for c : conn_t do
    depth[c] := 0;
  end;
  outstanding := 0;
  undefine last_seq;
  undefine arr_fifo;
  arr_count := 0;
  undefine dep_fifo;
  dep_count := 0;
  release_pending := false;
  if !arr_hold then
    allowance := ALLOWANCE;
  end;
  arr_hold := true;
end;

-- whatever the chip holds from before a reset no longer owns a buffer
procedure age_chip();
begin
  for b : buffer_t do
    if chip_grant[b] then
      chip_grant_fresh[b] := false;
    end;
  end;
  for i : 0..CHIP_QUEUE-1 do
    if i < chip_count then
      chip_queue[i].fresh := false;
    end;
  end;
  if bus_busy then
    bus.fresh := false;
  end;
end;

procedure forget_chip();
begin
  chip_epoch := 0;
  for b : buffer_t do
    chip_grant[b] := false;
    undefine chip_grant_fresh[b];
    stored[b].valid := false;
    undefine stored[b].conn;
    undefine stored[b].seq;
  end;
  undefine chip_queue;
  chip_count := 0;
  allowance := 0;
  bus_busy := false;
  undefine bus;
end;

startstate "pin reset"
begin
  mode := HELD;
  epoch := 0;
  reset_sent := false;
  resets_left := RESETS;
  arr_hold := true;
  clear_engine();
  forget_chip();
  for c : conn_t do
    next_seq[c] := 0;
  end;
end;

-- resets

-- engine and interface holds act alike here. both flush the FIFOs, and a
-- descriptor cut short on the departure bus is lost like a flushed one.
rule "hold"
  mode != HELD & resets_left > 0
==>
begin
  mode := HELD;
  resets_left := resets_left - 1;
  clear_engine();
  age_chip();
end;

-- EPOCH returns to zero at rst_n, so the next grant reset carries epoch 1 again
rule "pin reset"
  resets_left > 0
==>
begin
  mode := HELD;
  resets_left := resets_left - 1;
  clear_engine();
  epoch := 0;
  reset_sent := false;
  if PIN_RESET_CLEARS_CHIP then
    forget_chip();
  else
    age_chip();
  end;
end;

-- the sweep takes 128 slots, so a descriptor begun on the arrival bus has
-- ended by the time the grant reset is written
rule "sweep and grant reset"
  mode = HELD & !bus_busy
==>
var d : departure_t;
begin
  if ALLOWANCE_IN_HOLD then
    allowance := 0;
  end;
  for i : 0..BUFFERS-1 do
    free_list[i] := i;
  end;
  free_count := BUFFERS;
  if !EPOCH_AFTER_SEND | reset_sent | epoch = 0 then
    epoch := next_epoch(epoch);
  end;
  reset_sent := false;
  undefine d;
  d.grant_reset := true;
  d.depart := false;
  d.grant := false;
  d.epoch := epoch;
  push_departure(d);
  mode := DISCARDING;
end;

-- the chip reads the grant reset within 32 cycles of its last word, and
-- arr_hold falls 32 cycles after that word, so the chip has always acted
-- on it first
rule "release arr_hold"
  release_pending
==>
begin
  release_pending := false;
  arr_hold := false;
  allowance := 0;
end;

-- engine slot

-- the scheduler may pick any connection with cells queued, or none
ruleset c : conn_t; depart : boolean do
rule "slot"
  mode != HELD & (depart | c = 0) & (!depart | (mode = RUNNING & depth[c] > 0))
==>
var d : departure_t;
    a : arrival_t;
    room : boolean;
    grant : boolean;
    departed : boolean;
    departed_buffer : buffer_t;
    dropped : boolean;
    dropped_buffer : buffer_t;
begin
  room := dep_count < FIFO_DEPTH;
  undefine d;
  d.grant_reset := false;
  d.depart := false;
  d.grant := false;
  d.epoch := epoch;
  departed := false;
  dropped := false;

  -- grant pop, cycle 0
  grant := room & outstanding < POOL & free_count > 0;
  if grant then
    d.grant := true;
    d.grant_buffer := free_list[0];
    for i : 0..BUFFERS-1 do
      if i + 1 < free_count then
        free_list[i] := free_list[i + 1];
      else
        undefine free_list[i];
      end;
    end;
    free_count := free_count - 1;
    outstanding := outstanding + 1;
  end;

  -- dequeue first
  if depart & room then
    d.depart := true;
    d.dep_buffer := queue[c][0].buffer;
    d.dep_seq := queue[c][0].seq;
    d.dep_conn := c;
    departed := true;
    departed_buffer := queue[c][0].buffer;
    for i : 0..BUFFERS-1 do
      if i + 1 < depth[c] then
        queue[c][i] := queue[c][i + 1];
      else
        undefine queue[c][i];
      end;
    end;
    depth[c] := depth[c] - 1;
  end;

  -- arrival
  if arr_count > 0 then
    a := arr_fifo[0];
    for i : 0..FIFO_DEPTH-1 do
      if i + 1 < arr_count then
        arr_fifo[i] := arr_fifo[i + 1];
      else
        undefine arr_fifo[i];
      end;
    end;
    arr_count := arr_count - 1;
    if a.marker then
      if mode = DISCARDING & a.epoch = epoch then
        assert a.fresh "marker of an earlier grant reset ends the discard";
        mode := RUNNING;
      end;
    elsif mode = DISCARDING then
      assert !a.fresh "arrival after the marker discarded";
    else
      assert a.fresh "arrival of a forgotten grant queued";
      assert outstanding > 0 "arrival with no grant outstanding";
      outstanding := outstanding - 1;
      if !isundefined(last_seq[a.conn]) then
        assert a.seq = (last_seq[a.conn] + 1) % SEQS "cell of a connection lost or out of order";
      end;
      last_seq[a.conn] := a.seq;
      if depth[a.conn] >= LIMIT then
        dropped := true;
        dropped_buffer := a.buffer;
      else
        queue[a.conn][depth[a.conn]].buffer := a.buffer;
        queue[a.conn][depth[a.conn]].seq := a.seq;
        depth[a.conn] := depth[a.conn] + 1;
      end;
    end;
  end;

  -- free-list pushes, cycles 5 and 6
  if departed then
    push_free(departed_buffer);
  end;
  if dropped then
    push_free(dropped_buffer);
  end;

  if d.depart | d.grant then
    push_departure(d);
  end;
end;
end;

-- cell-memory chip

rule "chip reads a descriptor"
  dep_count > 0
==>
var d : departure_t;
    n : 0..CHIP_QUEUE;
begin
  d := dep_fifo[0];
  for i : 0..FIFO_DEPTH-1 do
    if i + 1 < dep_count then
      dep_fifo[i] := dep_fifo[i + 1];
    else
      undefine dep_fifo[i];
    end;
  end;
  dep_count := dep_count - 1;

  if d.grant_reset then
    reset_sent := EPOCH_AFTER_SEND;
    release_pending := true;
    chip_epoch := d.epoch;
    for b : buffer_t do
      chip_grant[b] := false;
      undefine chip_grant_fresh[b];
    end;

    if CHIP_DROPS_UNSENT then
      undefine chip_queue;
      chip_count := 0;
    end;
    assert chip_count < CHIP_QUEUE "chip queue overflow";
    n := chip_count;
    chip_queue[n].marker := true;
    chip_queue[n].epoch := d.epoch;
    chip_queue[n].fresh := true;
    chip_count := n + 1;
  else
    if d.depart then
      assert stored[d.dep_buffer].valid "departure of an empty buffer";
      assert stored[d.dep_buffer].conn = d.dep_conn "departure names another connection";
      assert stored[d.dep_buffer].seq = d.dep_seq "departure carries another cell";
      stored[d.dep_buffer].valid := false;
      undefine stored[d.dep_buffer].conn;
      undefine stored[d.dep_buffer].seq;
    end;
    if d.grant then
      assert d.epoch = chip_epoch "grant of another epoch";
      assert !chip_grant[d.grant_buffer] "grant of a buffer the chip holds";
      chip_grant[d.grant_buffer] := true;
      chip_grant_fresh[d.grant_buffer] := true;
    end;
  end;
end;

ruleset b : buffer_t; c : conn_t do
rule "chip stores a cell"
  chip_grant[b] & chip_arrivals() < CHIP_ARRIVALS
==>
begin
  stored[b].valid := true;
  stored[b].conn := c;
  stored[b].seq := next_seq[c];
  undefine chip_queue[chip_count];
  chip_queue[chip_count].marker := false;
  chip_queue[chip_count].buffer := b;
  chip_queue[chip_count].conn := c;
  chip_queue[chip_count].seq := next_seq[c];
  chip_queue[chip_count].fresh := chip_grant_fresh[b];
  chip_count := chip_count + 1;
  next_seq[c] := (next_seq[c] + 1) % SEQS;
  chip_grant[b] := false;
  undefine chip_grant_fresh[b];
end;
end;

-- a descriptor may begin while arr_hold is low, or within the allowance
-- after it rises
rule "chip begins a descriptor"
  chip_count > 0 & !bus_busy &
  (!ARR_HOLD_GATES | !arr_hold | (allowance > 0 & (!ALLOWANCE_IN_HOLD | mode = HELD)))
==>
begin
  if ARR_HOLD_GATES & arr_hold then
    allowance := allowance - 1;
  end;
  bus := chip_queue[0];
  bus_busy := true;
  for i : 0..CHIP_QUEUE-1 do
    if i + 1 < chip_count then
      chip_queue[i] := chip_queue[i + 1];
    else
      undefine chip_queue[i];
    end;
  end;
  chip_count := chip_count - 1;
end;

-- a descriptor that completes while Nelson-QM is held is lost. the chip is
-- assumed to obey the arr_hold of a full arrival FIFO, so it waits for room.
rule "chip finishes a descriptor"
  bus_busy & (mode = HELD | arr_count < FIFO_DEPTH)
==>
begin
  if mode != HELD then
    arr_fifo[arr_count] := bus;
    arr_count := arr_count + 1;
  end;
  bus_busy := false;
  undefine bus;
end;

-- properties

invariant "every buffer in exactly one place"
  mode = HELD | forall b : buffer_t do owners(b) = 1 endforall;

invariant "outstanding counts the live grants"
  mode = HELD | outstanding = live_grants();

invariant "queue limit"
  forall c : conn_t do depth[c] <= LIMIT endforall;

liveness "grants keep flowing"
  exists i : 0..FIFO_DEPTH-1 do i < dep_count & dep_fifo[i].grant endexists;

liveness "engine reaches running"
  mode = RUNNING;

cover "descriptor begun under arr_hold"
  arr_hold & bus_busy & allowance < ALLOWANCE;

cover "descriptor on the bus at a hold"
  mode = HELD & bus_busy & bus.fresh = false;

cover "grant reset read by a chip with arrivals queued"
  release_pending & arr_hold & chip_arrivals() > 0;

cover "arrival meets a full queue"
  mode = RUNNING &
  exists i : 0..FIFO_DEPTH-1 do i < arr_count & !arr_fifo[i].marker & depth[arr_fifo[i].conn] = LIMIT endexists;
