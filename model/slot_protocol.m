-- Slot ownership protocol of the search-window store, as messages between the
-- fill, the window controller and the read ports.
--
-- The model is scaled down: 3 slots instead of 10, a window of 2 columns
-- instead of 9, a release limit of 4 columns (two windows, as 18 is), column
-- numbers modulo 6 instead of 32 and one queue entry per port. Two ports are
-- kept, one at full and one at half resolution, and the half level stands
-- for both lower levels. The collisions keep their shape at this size: a
-- port at the limit names a column 5 ahead of the oldest one, beyond the 3
-- slots, so its place in the ring falls on an older open column exactly as
-- column 15 falls on the slot of column 5 in the full design. The numbers
-- still wrap, and 6 is the smallest modulus that keeps every named column
-- distinct (6 > 4 + 2 - 1, as 32 > 18 + 9 - 1). A jump of a whole window at
-- a row start is two releases.

const
  SLOTS: 3;
  WIDTH: 2;
  LIMIT: 4;
  NUMBERS: 6;
  PORTS: 2;
  LEVELS: 2;
  DEPTH: 1;

  -- Set false to get the broken variants
  RETIRE_WAITS: true;
  CHECK_NUMBER: true;
  BIST_DRAINS: true;

type
  column_t: 0..NUMBERS-1;
  slot_t: 0..SLOTS-1;
  port_t: 0..PORTS-1;
  level_t: 0..LEVELS-1;
  relative_t: 0..WIDTH-1;
  count_t: 0..DEPTH;
  entry_t: 0..DEPTH-1;

  slot_r: record
    state: enum {FREE, LOADING, HELD};
    number: column_t;
    open: array [level_t] of boolean;
    written: array [level_t] of boolean;
  end;

  request_r: record
    zero: boolean;
    column: column_t;
    key: column_t;
  end;

  flight_r: record
    valid: boolean;
    zero: boolean;
  end;

  port_r: record
    base: column_t;
    count: count_t;
    queue: array [entry_t] of request_r;
    flight: flight_r;
  end;

  message_kind_t: enum {NONE, OPEN, FRAMING, FIRST_OF_ROW};

  message_r: record
    kind: message_kind_t;
    slot: slot_t;
    level: level_t;
  end;

var
  slots: array [slot_t] of slot_r;
  oldest: column_t;
  oldest_slot: slot_t;
  next_column: column_t;
  restart: boolean;

  ports: array [port_t] of port_r;

  fill: record
    state: enum {IDLE, WRITING, DECIMATING, DROPPING};
    slot: slot_t;
  end;
  message: message_r;

  bist: enum {OFF, DRAIN, RUN};

-- Helpers

function distance(first: column_t; last: column_t): column_t;
begin
  return (last + NUMBERS - first) % NUMBERS;
end;

function allocated(): column_t;
begin
  return distance(oldest, next_column);
end;

function position(c: column_t): slot_t;
begin
  return (oldest_slot + distance(oldest, c)) % SLOTS;
end;

function level_of(p: port_t): level_t;
begin
  return p;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].number;
  undefine slots[s].open;
  undefine slots[s].written;
end;

procedure clear_message();
begin
  message.kind := NONE;
  undefine message.slot;
  undefine message.level;
end;

procedure send(kind: message_kind_t; s: slot_t; l: level_t);
begin
  assert message.kind = NONE "message channel overrun";
  message.kind := kind;
  message.slot := s;
  message.level := l;
end;

procedure pop(p: port_t);
begin
  for i: entry_t do
    if i < DEPTH - 1 then
      ports[p].queue[i] := ports[p].queue[i + 1];
    end;
  end;
  undefine ports[p].queue[DEPTH - 1];
  ports[p].count := ports[p].count - 1;
end;

-- Restart of the window

-- Every slot is freed at once and the numbering starts again. Queued
-- requests turn into zero-data answers, while reads already issued keep the
-- data they took from the banks.
procedure begin_restart();
begin
  restart := true;
  for s: slot_t do
    clear_slot(s);
  end;
  oldest := 0;
  oldest_slot := 0;
  next_column := 0;
  for p: port_t do
    ports[p].base := 0;
    for i: entry_t do
      if i < ports[p].count then
        ports[p].queue[i].zero := true;
        undefine ports[p].queue[i].column;
        undefine ports[p].queue[i].key;
      end;
    end;
  end;
  fill.state := DROPPING;
  undefine fill.slot;
  clear_message();
end;

-- Start state after a core reset

startstate "core reset"
  for s: slot_t do
    clear_slot(s);
  end;
  oldest := 0;
  oldest_slot := 0;
  next_column := 0;
  restart := true;
  for p: port_t do
    ports[p].base := 0;
    ports[p].count := 0;
    undefine ports[p].queue;
    ports[p].flight.valid := false;
    undefine ports[p].flight.zero;
  end;
  fill.state := DROPPING;
  undefine fill.slot;
  clear_message();
  bist := OFF;
end;

-- Fill

rule "fill takes the first beat of a column"
  fill.state = IDLE & !restart & bist = OFF & allocated() < SLOTS
==>
var s: slot_t;
begin
  s := (oldest_slot + allocated()) % SLOTS;
  assert slots[s].state = FREE "fill allocates a slot that is not free";
  slots[s].state := LOADING;
  slots[s].number := next_column;
  for l: level_t do
    slots[s].open[l] := false;
    slots[s].written[l] := false;
  end;
  next_column := (next_column + 1) % NUMBERS;
  fill.state := WRITING;
  fill.slot := s;
end;

rule "fill writes the last full-resolution row"
  fill.state = WRITING & message.kind = NONE
==>
begin
  slots[fill.slot].written[0] := true;
  send(OPEN, fill.slot, 0);
  fill.state := DECIMATING;
end;

rule "fill sees a short or long column"
  fill.state = WRITING & message.kind = NONE
==>
begin
  send(FRAMING, fill.slot, 0);
  fill.state := DROPPING;
  undefine fill.slot;
end;

rule "decimator writes the last half-resolution row"
  fill.state = DECIMATING & message.kind = NONE
==>
begin
  slots[fill.slot].written[1] := true;
  send(OPEN, fill.slot, 1);
  fill.state := IDLE;
  undefine fill.slot;
end;

rule "fill takes a beat with fill_tuser"
  fill.state = DROPPING & bist = OFF & message.kind = NONE
==>
begin
  send(FIRST_OF_ROW, 0, 0);
  undefine message.level;
  fill.state := WRITING;
  fill.slot := 0;
end;

-- Window controller

rule "controller takes a fill message"
  message.kind != NONE
==>
begin
  switch message.kind
  case OPEN:
    if restart | slots[message.slot].state != LOADING
       | slots[message.slot].open[message.level] then
      error "open for a slot that is not loading";
    end;
    slots[message.slot].open[message.level] := true;
    if message.level = LEVELS - 1 then
      slots[message.slot].state := HELD;
    end;

  case FRAMING:
    if restart | slots[message.slot].state != LOADING then
      error "framing error outside a column";
    end;
    begin_restart();

  case FIRST_OF_ROW:
    if !restart | bist != OFF then
      error "first beat of a row outside a restart";
    end;
    restart := false;
    slots[0].state := LOADING;
    slots[0].number := 0;
    for l: level_t do
      slots[0].open[l] := false;
      slots[0].written[l] := false;
    end;
    next_column := 1;

  else
    error "unknown message";
  end;
  if message.kind != FRAMING then
    clear_message();
  end;
end;

-- Retirement counts in order: the oldest column goes once it is written at
-- every level, every port's base has passed it, and no request accepted
-- before its release is still waiting to be issued.
rule "controller retires the oldest column"
  !restart & allocated() > 0 & slots[oldest_slot].state = HELD
  & forall p: port_t do
      ports[p].base != oldest
      & (!RETIRE_WAITS
         | forall i: entry_t do
             i >= ports[p].count | ports[p].queue[i].zero
             | ports[p].queue[i].key != oldest
           end)
    end
==>
begin
  for p: port_t do
    for i: entry_t do
      if i < ports[p].count & !ports[p].queue[i].zero then
        assert ports[p].queue[i].column != oldest
          "slot retired while a queued request names its column";
      end;
    end;
  end;
  clear_slot(oldest_slot);
  oldest := (oldest + 1) % NUMBERS;
  oldest_slot := (oldest_slot + 1) % SLOTS;
end;

-- Ports

ruleset p: port_t; r: relative_t do
  rule "port accepts a request"
    bist = OFF & ports[p].count < DEPTH
  ==>
  var i: entry_t;
  begin
    i := ports[p].count;
    ports[p].queue[i].zero := restart;
    if restart then
      undefine ports[p].queue[i].column;
      undefine ports[p].queue[i].key;
    else
      ports[p].queue[i].column := (ports[p].base + r) % NUMBERS;
      ports[p].queue[i].key := ports[p].base;
    end;
    ports[p].count := ports[p].count + 1;
  end;
end;

ruleset p: port_t do
  rule "port releases its base column"
    !restart & distance(oldest, ports[p].base) < LIMIT
  ==>
  begin
    ports[p].base := (ports[p].base + 1) % NUMBERS;
  end;

  -- The slot is found by its place in the ring, which wraps. Its number must
  -- match too, because the place of a column beyond the newest one is still
  -- held by an older column that is open.
  rule "port issues its oldest request"
    ports[p].count > 0 & !ports[p].flight.valid
    & (ports[p].queue[0].zero
       | (slots[position(ports[p].queue[0].column)].state != FREE
          & (!CHECK_NUMBER
             | slots[position(ports[p].queue[0].column)].number
               = ports[p].queue[0].column)
          & slots[position(ports[p].queue[0].column)].open[level_of(p)]))
  ==>
  var s: slot_t;
  begin
    if !ports[p].queue[0].zero then
      s := position(ports[p].queue[0].column);
      assert slots[s].written[level_of(p)]
             & slots[s].number = ports[p].queue[0].column
        "read returned another column";
    end;
    ports[p].flight.valid := true;
    ports[p].flight.zero := ports[p].queue[0].zero;
    pop(p);
  end;

  rule "port answers a read"
    ports[p].flight.valid
  ==>
  begin
    ports[p].flight.valid := false;
    undefine ports[p].flight.zero;
  end;
end;

-- Memory BIST

rule "ring starts a BIST run"
  bist = OFF
==>
begin
  bist := DRAIN;
  begin_restart();
end;

rule "banks drained, BIST takes them"
  bist = DRAIN
  & (!BIST_DRAINS | forall p: port_t do !ports[p].flight.valid end)
==>
begin
  for p: port_t do
    assert !ports[p].flight.valid | ports[p].flight.zero
      "BIST writes the banks under an issued read";
  end;
  bist := RUN;
end;

rule "BIST run ends"
  bist = RUN
==>
begin
  bist := OFF;
end;

-- Properties

invariant "no base beyond the release limit"
  forall p: port_t do
    distance(oldest, ports[p].base) <= LIMIT
  end;

invariant "queued columns stay inside the number range"
  forall p: port_t do
    forall i: entry_t do
      i >= ports[p].count | ports[p].queue[i].zero
      | distance(oldest, ports[p].queue[i].column) <= LIMIT + WIDTH - 1
    end
  end;

invariant "window holds at most the slot count"
  allocated() <= SLOTS;

liveness "every port drains"
  forall p: port_t do
    ports[p].count = 0 & !ports[p].flight.valid
  end;
