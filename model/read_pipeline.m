-- Full-resolution read pipeline of the search-window store, one rule firing
-- per core clock edge.
--
-- Two read ports and the fill share the even and odd bank sets. A request
-- waits in its port's queue, passes the window check and the set arbiter at
-- T+1 (bank address registers load) and samples the SRAM at T+2. The later
-- stages only delay the data and are left out. The model is scaled down: 2
-- slots of 2 rows (one per set), 2 banks per set instead of 4, a window of
-- one column, a release limit of one column, column numbers modulo 3 and
-- one queue entry per port. The fill keeps its 2 beats per set, and its age limit is cut from 4 cycles to
-- 2, which still lets a read run ahead of a waiting write.

const
  SLOTS: 2;
  ROWS: 2;
  SETS: 2;
  BANKS: 2;
  NUMBERS: 3;
  LIMIT: 1;
  PORTS: 2;
  DEPTH: 1;
  BUFFER: 2;
  AGE_LIMIT: 2;
  TAGS: 2;
  WAIT_LIMIT: 6;

  -- Set to get the broken variants
  PER_BANK: false;
  RETIRE_WAITS: true;
  OPEN_EARLY: false;

type
  column_t: 0..NUMBERS-1;
  slot_t: 0..SLOTS-1;
  set_t: 0..SETS-1;
  bank_t: 0..BANKS-1;
  port_t: 0..PORTS-1;
  count_t: 0..DEPTH;
  entry_t: 0..DEPTH-1;
  fill_count_t: 0..BUFFER;
  fill_entry_t: 0..BUFFER-1;
  age_t: 0..AGE_LIMIT;
  tag_t: 0..TAGS-1;
  row_t: 0..ROWS;
  wait_t: 0..WAIT_LIMIT;

  -- A full-resolution read touches 3 or 4 banks of its set, so the scaled
  -- request touches the low bank or both.
  touch_t: enum {LOW, BOTH};

  request_r: record
    zero: boolean;
    set: set_t;
    touch: touch_t;
    column: column_t;
    key: column_t;
    tag: tag_t;
  end;

  stage_r: record
    valid: boolean;
    zero: boolean;
    slot: slot_t;
    set: set_t;
    column: column_t;
    tag: tag_t;
  end;

  port_r: record
    base: column_t;
    count: count_t;
    queue: array [entry_t] of request_r;
    stage: stage_r;
    accepted: tag_t;
    answered: tag_t;
    waited: wait_t;
  end;

  slot_r: record
    state: enum {FREE, LOADING, OPEN};
    number: column_t;
    pending: row_t;
    content: array [set_t] of column_t;
  end;

  write_r: record
    slot: slot_t;
    column: column_t;
  end;

  fill_set_r: record
    count: fill_count_t;
    buffer: array [fill_entry_t] of write_r;
    age: age_t;
    stage_valid: boolean;
    stage: write_r;
  end;

  requester_t: enum {NOBODY, FILL, PORT0, PORT1};

var
  ports: array [port_t] of port_r;
  slots: array [slot_t] of slot_r;
  oldest: column_t;
  oldest_slot: slot_t;
  next_column: column_t;

  fill_row: row_t;
  fill_slot: slot_t;
  fill_sets: array [set_t] of fill_set_r;

  set_priority: array [set_t] of port_t;
  bank_priority: array [set_t] of array [bank_t] of port_t;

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

function requester(p: port_t): requester_t;
begin
  if p = 0 then return PORT0; else return PORT1; end;
end;

function touches(t: touch_t; b: bank_t): boolean;
begin
  return t = BOTH | b = 0;
end;

-- Window check at T+1 on the oldest request of a port
function window_ready(p: port_t): boolean;
var s: slot_t;
begin
  if ports[p].count = 0 | ports[p].queue[0].zero then
    return false;
  end;
  s := position(ports[p].queue[0].column);
  return slots[s].state = OPEN & slots[s].number = ports[p].queue[0].column;
end;

function fill_urgent(t: set_t): boolean;
begin
  return fill_sets[t].count >= 2 | fill_sets[t].age >= AGE_LIMIT;
end;

-- Start state after a core reset and the first beat of a row

startstate "window restarted"
  for p: port_t do
    ports[p].base := 0;
    ports[p].count := 0;
    undefine ports[p].queue;
    ports[p].stage.valid := false;
    undefine ports[p].stage.zero;
    undefine ports[p].stage.slot;
    undefine ports[p].stage.set;
    undefine ports[p].stage.column;
    undefine ports[p].stage.tag;
    ports[p].accepted := 0;
    ports[p].answered := 0;
    ports[p].waited := 0;
  end;
  for s: slot_t do
    slots[s].state := FREE;
    undefine slots[s].number;
    undefine slots[s].pending;
    -- Banks hold zeros after BIST, shown here as the last column number
    for t: set_t do
      slots[s].content[t] := NUMBERS - 1;
    end;
  end;
  oldest := 0;
  oldest_slot := 0;
  next_column := 0;
  fill_row := 0;
  undefine fill_slot;
  for t: set_t do
    fill_sets[t].count := 0;
    undefine fill_sets[t].buffer;
    fill_sets[t].age := 0;
    fill_sets[t].stage_valid := false;
    undefine fill_sets[t].stage;
    set_priority[t] := 0;
    for b: bank_t do
      bank_priority[t][b] := 0;
    end;
  end;
end;

-- One core clock edge. Every decision below is taken on the values held
-- before the edge, and the updates follow in the order of the hardware.

-- Requests: 0 none, 1 out of range, 2 and 3 a read of the even or odd set,
-- 4 an even read that touches only the low bank. Port 1 sends only whole-set
-- reads, which is enough for port 0 to split the bank priorities.
ruleset request0: 0..4; request1: 0..3; release0: boolean; release1: boolean;
        beat: boolean do
rule "core clock edge"
  request1 != 1 & (PER_BANK | request0 < 4)
==>
var
  requests: array [port_t] of 0..4;
  releases: array [port_t] of boolean;
  wants: array [port_t] of boolean;
  issue: array [port_t] of boolean;
  set_grant: array [set_t] of requester_t;
  bank_grant: array [set_t] of array [bank_t] of requester_t;
  fill_write: array [set_t] of boolean;
  retire: boolean;
  ready: array [port_t] of boolean;
  fill_ready: boolean;
  t: set_t;
  s: slot_t;
  i: 0..DEPTH;
  contenders: 0..2;
begin
  requests[0] := request0;
  requests[1] := request1;
  releases[0] := release0;
  releases[1] := release1;

  -- Registered ready signals
  for p: port_t do
    ready[p] := ports[p].count < DEPTH;
  end;
  t := fill_row % SETS;
  fill_ready := fill_sets[t].count < BUFFER & (fill_row > 0 | allocated() < SLOTS);

  -- T+2, SRAM access
  for p: port_t do
    if ports[p].stage.valid then
      assert ports[p].stage.tag = ports[p].answered "response out of order";
      if !ports[p].stage.zero then
        assert slots[ports[p].stage.slot].content[ports[p].stage.set] = ports[p].stage.column
          "read returned another column";
      end;
      ports[p].answered := (ports[p].answered + 1) % TAGS;
      ports[p].stage.valid := false;
      undefine ports[p].stage.zero;
      undefine ports[p].stage.slot;
      undefine ports[p].stage.set;
      undefine ports[p].stage.column;
      undefine ports[p].stage.tag;
    end;
  end;
  for u: set_t do
    if fill_sets[u].stage_valid then
      slots[fill_sets[u].stage.slot].content[u] := fill_sets[u].stage.column;
      fill_sets[u].stage_valid := false;
      undefine fill_sets[u].stage;
    end;
  end;

  -- T+1, window check and arbitration
  for p: port_t do
    wants[p] := window_ready(p);
    issue[p] := false;
  end;
  for u: set_t do
    fill_write[u] := false;
    set_grant[u] := NOBODY;
    contenders := 0;
    for p: port_t do
      if wants[p] & ports[p].queue[0].set = u then
        contenders := contenders + 1;
      end;
    end;

    if !PER_BANK then
      -- One decision for the whole set
      if fill_sets[u].count > 0 & (fill_urgent(u) | contenders = 0) then
        set_grant[u] := FILL;
      elsif contenders = 2 then
        set_grant[u] := requester(set_priority[u]);
        set_priority[u] := 1 - set_priority[u];
      else
        for p: port_t do
          if wants[p] & ports[p].queue[0].set = u then
            set_grant[u] := requester(p);
          end;
        end;
      end;
      if set_grant[u] = FILL then
        fill_write[u] := true;
      end;
      for p: port_t do
        if set_grant[u] = requester(p) then
          issue[p] := true;
        end;
      end;
    else
      -- Each bank on its own, as first planned
      for b: bank_t do
        bank_grant[u][b] := NOBODY;
        contenders := 0;
        for p: port_t do
          if wants[p] & ports[p].queue[0].set = u & touches(ports[p].queue[0].touch, b) then
            contenders := contenders + 1;
          end;
        end;
        if fill_sets[u].count > 0 & (fill_urgent(u) | contenders = 0) then
          bank_grant[u][b] := FILL;
        elsif contenders = 2 then
          bank_grant[u][b] := requester(bank_priority[u][b]);
          bank_priority[u][b] := 1 - bank_priority[u][b];
        else
          for p: port_t do
            if wants[p] & ports[p].queue[0].set = u & touches(ports[p].queue[0].touch, b) then
              bank_grant[u][b] := requester(p);
            end;
          end;
        end;
      end;
      fill_write[u] := fill_sets[u].count > 0
                       & forall b: bank_t do bank_grant[u][b] = FILL end;
      for p: port_t do
        if wants[p] & ports[p].queue[0].set = u
           & forall b: bank_t do
               !touches(ports[p].queue[0].touch, b) | bank_grant[u][b] = requester(p)
             end then
          issue[p] := true;
        end;
      end;
    end;
  end;

  -- A read whose columns are open is never refused for long, which also
  -- rules out the split grants of per-bank arbitration.
  for p: port_t do
    if wants[p] & !issue[p] then
      assert ports[p].waited < WAIT_LIMIT - 1 "open read refused for too long";
      ports[p].waited := ports[p].waited + 1;
    else
      ports[p].waited := 0;
    end;
  end;

  -- Retirement, on the queues before this edge
  retire := allocated() > 0 & slots[oldest_slot].state = OPEN
    & forall p: port_t do
        ports[p].base != oldest
        & (!RETIRE_WAITS
           | forall e: entry_t do
               e >= ports[p].count | ports[p].queue[e].zero | ports[p].queue[e].key != oldest
             end)
      end;
  if retire then
    for p: port_t do
      for e: entry_t do
        if e < ports[p].count & !ports[p].queue[e].zero then
          assert ports[p].queue[e].column != oldest
            "slot retired while a queued request names its column";
        end;
      end;
    end;
  end;

  -- Issue to the banks
  for p: port_t do
    if ports[p].count > 0 & (issue[p] | ports[p].queue[0].zero) then
      ports[p].stage.valid := true;
      ports[p].stage.zero := ports[p].queue[0].zero;
      ports[p].stage.tag := ports[p].queue[0].tag;
      if !ports[p].queue[0].zero then
        ports[p].stage.slot := position(ports[p].queue[0].column);
        ports[p].stage.set := ports[p].queue[0].set;
        ports[p].stage.column := ports[p].queue[0].column;
      end;
      for e: entry_t do
        if e < DEPTH - 1 then
          ports[p].queue[e] := ports[p].queue[e + 1];
        end;
      end;
      undefine ports[p].queue[DEPTH - 1];
      ports[p].count := ports[p].count - 1;
    end;
  end;

  -- Fill writes to the banks
  for u: set_t do
    if fill_write[u] then
      fill_sets[u].stage_valid := true;
      fill_sets[u].stage := fill_sets[u].buffer[0];
      s := fill_sets[u].buffer[0].slot;
      slots[s].pending := slots[s].pending - 1;
      if slots[s].pending = 0 & !OPEN_EARLY then
        slots[s].state := OPEN;
      end;
      for e: fill_entry_t do
        if e < BUFFER - 1 then
          fill_sets[u].buffer[e] := fill_sets[u].buffer[e + 1];
        end;
      end;
      undefine fill_sets[u].buffer[BUFFER - 1];
      fill_sets[u].count := fill_sets[u].count - 1;
      fill_sets[u].age := 0;
    elsif fill_sets[u].count > 0 & fill_sets[u].age < AGE_LIMIT then
      fill_sets[u].age := fill_sets[u].age + 1;
    end;
  end;

  if retire then
    slots[oldest_slot].state := FREE;
    undefine slots[oldest_slot].number;
    undefine slots[oldest_slot].pending;
    oldest := (oldest + 1) % NUMBERS;
    oldest_slot := (oldest_slot + 1) % SLOTS;
  end;

  -- T, requests and releases from the engines
  for p: port_t do
    if requests[p] > 0 & ready[p] then
      i := ports[p].count;
      ports[p].queue[i].zero := requests[p] = 1;
      ports[p].queue[i].tag := ports[p].accepted;
      if requests[p] = 1 then
        undefine ports[p].queue[i].set;
        undefine ports[p].queue[i].touch;
        undefine ports[p].queue[i].column;
        undefine ports[p].queue[i].key;
      else
        ports[p].queue[i].set := (requests[p] = 3) ? 1 : 0;
        if !PER_BANK then
          undefine ports[p].queue[i].touch;
        elsif requests[p] = 4 then
          ports[p].queue[i].touch := LOW;
        else
          ports[p].queue[i].touch := BOTH;
        end;
        ports[p].queue[i].column := ports[p].base;
        ports[p].queue[i].key := ports[p].base;
      end;
      ports[p].accepted := (ports[p].accepted + 1) % TAGS;
      ports[p].count := ports[p].count + 1;
    end;
    if releases[p] & distance(oldest, ports[p].base) < LIMIT then
      ports[p].base := (ports[p].base + 1) % NUMBERS;
    end;
  end;

  -- T, fill stream
  if beat & fill_ready then
    t := fill_row % SETS;
    if fill_row = 0 then
      s := (oldest_slot + allocated()) % SLOTS;
      assert slots[s].state = FREE "fill allocates a slot that is not free";
      for p: port_t do
        assert !ports[p].stage.valid | ports[p].stage.zero | ports[p].stage.slot != s
          "slot refilled under an issued read";
      end;
      slots[s].state := LOADING;
      slots[s].number := next_column;
      slots[s].pending := ROWS;
      next_column := (next_column + 1) % NUMBERS;
      fill_slot := s;
    end;
    i := fill_sets[t].count;
    fill_sets[t].buffer[i].slot := fill_slot;
    fill_sets[t].buffer[i].column := slots[fill_slot].number;
    fill_sets[t].count := fill_sets[t].count + 1;
    fill_row := fill_row + 1;
    if fill_row = ROWS then
      -- The early variant opens a column once its last beat is buffered
      if OPEN_EARLY then
        slots[fill_slot].state := OPEN;
      end;
      fill_row := 0;
      undefine fill_slot;
    end;
  end;
end;
end;

-- Properties

invariant "no base beyond the release limit"
  forall p: port_t do
    distance(oldest, ports[p].base) <= LIMIT
  end;
