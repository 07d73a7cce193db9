-- ============================================================================
-- bank_path.m: push path, occupancy and bank task FIFOs
-- ============================================================================

-- Left out of this model
--   request buffer, lanes, last flags, delay line, output register and skid
--   (refill_pipeline.m), so the reservation is a free choice of the next
--   visible tasks in queue order and the stall is a free input
--   task register and refill output beyond the pop
--   droop block, core reset and the one-cycle late bank reset
--   banks 2 to 7, so CAP is scaled to two banks and their tasks only take
--   push slots

-- The rule "edge" is one clk edge and the state holds every register as it is
-- during a cycle. At an edge up to two tasks transfer on the push ports, and
-- either the stall is high or up to BANKS visible tasks are reserved.

-- The two banks stand for two consecutive banks of eight. DEPTH is the
-- design's 7, and SPACING is 4 because two push ports place tasks i and i+8
-- of one bank at least four edges apart. A task written to the SRAM behind a
-- read in flight reaches the prefetch two edges later than a bypassed one.
-- At a SPACING of 3 or more the prefetch still holds DEPTH - 2 tasks at that
-- point, and two are enough to hide the delay.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  BANKS   : 2;
  WORDS   : 2;
  DEPTH   : 7;
  SPACING : 4;
  CAP     : BANKS * (WORDS + DEPTH);

-- WORDS stands for the 128 SRAM words and DEPTH for the prefetch depth, so
-- CAP follows the queue capacity rule for two banks.

-- Task data is the task's queue index, counted from the next index to be
-- popped, and every stored index is lowered by the number of each edge's
-- pops. Registers that the design leaves stale are undefined here.

-- ============================================================================
-- Types and state
-- ============================================================================

type
  bank_t : 0..BANKS - 1;
  word_t : 0..WORDS - 1;
  task_t : 0..CAP - 1;

  bank_fifo_t : record
    push_valid    : boolean;
    push_task     : task_t;
    grant_q       : boolean;
    word          : array [word_t] of task_t;
    sram_count    : 0..WORDS;
    write_address : word_t;
    read_address  : word_t;
    read_enable   : boolean;
    read_landing  : boolean;
    read_data     : task_t;
    claims        : 0..DEPTH;
    claims_full   : boolean;
    prefetch_size : 0..DEPTH;
    prefetch      : array [0..DEPTH - 1] of task_t;
  end;

  state_t : record
    push_ready  : boolean;
    held_valid  : array [0..1] of boolean;
    held_task   : array [0..1] of task_t;
    tail        : bank_t;
    push_write  : array [bank_t] of boolean;
    push_slot   : array [bank_t] of boolean;
    push_task_a : task_t;
    push_task_b : task_t;
    occupancy   : 0..CAP;

    available   : 0..CAP;
    head        : bank_t;
    res_grant   : array [bank_t] of boolean;

    bank        : array [bank_t] of bank_fifo_t;

    accepted    : 0..CAP;
    pop_bank    : bank_t;
    push_wait   : array [bank_t] of 0..SPACING - 1;
  end;

var
  s : state_t;

-- Field meanings
--   available   visible tasks not yet reserved
--   head        bank of the next index to reserve
--   res_grant   reservation register, the grant input of each bank
--   accepted    tasks accepted and not yet popped, so the index of the next
--               accepted task
--   pop_bank    bank of the next index to be popped
--   push_wait   edges left before the bank may take another task

-- ============================================================================
-- Checks on the state
-- ============================================================================

function flags_set(f : array [bank_t] of boolean) : 0..BANKS;
var count : 0..BANKS;
begin
  count := 0;
  for b : bank_t do
    if f[b] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Bank of the task taken by port p, which is the next index when port 0 is
-- idle
function push_bank(push : 0..3; p : 0..1) : bank_t;
begin
  if p = 1 & (push = 1 | push = 3) then
    return (s.pop_bank + s.accepted + 1) % BANKS;
  end;
  return (s.pop_bank + s.accepted) % BANKS;
end;

function spacing_met(push : 0..3) : boolean;
begin
  if push = 0 then
    return true;
  elsif push = 3 then
    return s.push_wait[push_bank(push, 0)] = 0
         & s.push_wait[push_bank(push, 1)] = 0;
  elsif push = 1 then
    return s.push_wait[push_bank(push, 0)] = 0;
  end;
  return s.push_wait[push_bank(push, 1)] = 0;
end;

function held() : 0..2;
begin
  return (s.held_valid[0] ? 1 : 0) + (s.held_valid[1] ? 1 : 0);
end;

function granted() : 0..BANKS;
var count : 0..BANKS;
begin
  count := 0;
  for b : bank_t do
    if s.bank[b].grant_q then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Every accepted task is held exactly once, in the bank of its index
procedure see(var seen : array [task_t] of boolean; var count : 0..CAP;
              var ok : boolean; t : task_t; b : 0..BANKS);
begin
  if t >= s.accepted | seen[t] | count = CAP then
    ok := false;
  elsif b < BANKS & (s.pop_bank + t) % BANKS != b then
    ok := false;
  else
    seen[t] := true;
    count := count + 1;
  end;
end;

function tasks_conserved() : boolean;
var
  seen  : array [task_t] of boolean;
  count : 0..CAP;
  ok    : boolean;
begin
  for t : task_t do
    seen[t] := false;
  end;
  count := 0;
  ok := true;
  for p : 0..1 do
    if s.held_valid[p] then
      see(seen, count, ok, s.held_task[p], BANKS);
    end;
  end;
  for b : bank_t do
    if s.push_write[b] then
      if s.push_slot[b] then
        see(seen, count, ok, s.push_task_b, b);
      else
        see(seen, count, ok, s.push_task_a, b);
      end;
    end;
    alias f : s.bank[b] do
      if f.push_valid then
        see(seen, count, ok, f.push_task, b);
      end;
      for i : 1..WORDS do
        if i <= f.sram_count then
          see(seen, count, ok, f.word[(f.read_address + i) % WORDS], b);
        end;
      end;
      if f.read_enable then
        see(seen, count, ok, f.word[f.read_address], b);
      end;
      if f.read_landing then
        see(seen, count, ok, f.read_data, b);
      end;
      for i : 0..DEPTH - 1 do
        if i < f.prefetch_size then
          see(seen, count, ok, f.prefetch[i], b);
        end;
      end;
    end;
  end;
  return ok & count = s.accepted;
end;

-- ============================================================================
-- Power-up
-- ============================================================================

startstate "after reset"
begin
  undefine s;
  s.push_ready := true;
  s.tail := 0;
  s.occupancy := 0;
  s.available := 0;
  s.head := 0;
  s.accepted := 0;
  s.pop_bank := 0;
  for p : 0..1 do
    s.held_valid[p] := false;
  end;
  for b : bank_t do
    s.push_wait[b] := 0;
    s.push_write[b] := false;
    s.push_slot[b] := false;
    s.res_grant[b] := false;
    alias f : s.bank[b] do
      f.push_valid := false;
      f.grant_q := false;
      f.sram_count := 0;
      f.write_address := 0;
      f.read_address := WORDS - 1;
      f.read_enable := false;
      f.read_landing := false;
      f.claims := 0;
      f.claims_full := false;
      f.prefetch_size := 0;
    end;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- push has bit p set when port p transfers, and size is the number of tasks
-- reserved, which the stall forces to zero.
procedure edge(push : 0..3; size : 0..BANKS; stall : boolean);
var
  n          : state_t;
  take       : array [0..1] of boolean;
  transfers  : 0..2;
  index_b    : bank_t;
  pops       : 0..BANKS;
  occupancy  : 0..CAP + 2;
  pop        : boolean;
  sram_empty : boolean;
  in_flight  : boolean;
  room       : boolean;
  bypass     : boolean;
  to_sram    : boolean;
  issue      : boolean;
  claims     : 0..DEPTH + 2;
  prefetch   : 0..DEPTH;
  sram_count : 0..WORDS + 1;
begin
  n := s;
  take[0] := push = 1 | push = 3;
  take[1] := push >= 2;
  transfers := (take[0] ? 1 : 0) + (take[1] ? 1 : 0);

  -- Push spacing
  for b : bank_t do
    if s.push_wait[b] > 0 then
      n.push_wait[b] := s.push_wait[b] - 1;
    end;
  end;
  for p : 0..1 do
    if take[p] then
      n.push_wait[push_bank(push, p)] := SPACING - 1;
    end;
  end;

  -- Reservation
  n.available := s.available + held() - size;
  if !stall then
    for b : bank_t do
      n.res_grant[b] := (b + BANKS - s.head) % BANKS < size;
    end;
    n.head := (s.head + size) % BANKS;
  end;

  -- Push registers, index and broadcast
  index_b := s.tail;
  if s.held_valid[0] then
    index_b := (s.tail + 1) % BANKS;
  end;
  for b : bank_t do
    n.push_write[b] := s.held_valid[0] & s.tail = b | s.held_valid[1] & index_b = b;
    n.push_slot[b] := s.held_valid[1] & index_b = b;
  end;
  n.tail := (s.tail + held()) % BANKS;
  undefine n.push_task_a;
  undefine n.push_task_b;
  if s.held_valid[0] then
    n.push_task_a := s.held_task[0];
  end;
  if s.held_valid[1] then
    n.push_task_b := s.held_task[1];
  end;
  for p : 0..1 do
    n.held_valid[p] := take[p];
    undefine n.held_task[p];
  end;
  if take[0] then
    n.held_task[0] := s.accepted;
  end;
  if take[1] then
    n.held_task[1] := s.accepted + (take[0] ? 1 : 0);
  end;

  -- Banks
  pops := 0;
  for b : bank_t do
    if s.bank[b].grant_q & !stall then
      pops := pops + 1;
    end;
  end;
  for b : bank_t do
    alias f : s.bank[b]; g : n.bank[b] do
      pop := f.grant_q & !stall;

      -- Push register
      g.push_valid := s.push_write[b];
      undefine g.push_task;
      if s.push_write[b] then
        if s.push_slot[b] then
          g.push_task := s.push_task_b;
        else
          g.push_task := s.push_task_a;
        end;
      end;

      -- Bypass and refill decision
      sram_empty := f.sram_count = 0;
      in_flight := f.read_enable | f.read_landing;
      room := !f.claims_full | pop;
      bypass := f.push_valid & sram_empty & !in_flight & room;
      to_sram := f.push_valid & !bypass;
      issue := room & (!sram_empty | f.push_valid & in_flight);

      claims := f.claims + (issue ? 1 : 0) + (bypass ? 1 : 0);
      assert claims >= (pop ? 1 : 0) "prefetch claims below zero";
      claims := claims - (pop ? 1 : 0);
      assert claims <= DEPTH "prefetch claims overflow";
      g.claims := claims;
      g.claims_full := claims = DEPTH;

      -- SRAM, written at every push and read a cycle after the issue
      assert !(f.read_enable & f.push_valid & f.read_address = f.write_address)
             "SRAM word read in the cycle it is written";
      undefine g.read_data;
      if f.read_enable then
        assert !isundefined(f.word[f.read_address]) "SRAM word read before it is written";
        g.read_data := f.word[f.read_address];
        undefine g.word[f.read_address];
      end;
      if f.push_valid then
        assert isundefined(f.word[f.write_address]) "SRAM word overwritten";
      end;
      if to_sram then
        g.word[f.write_address] := f.push_task;
        g.write_address := (f.write_address + 1) % WORDS;
      end;
      sram_count := f.sram_count + (to_sram ? 1 : 0);
      assert sram_count >= (issue ? 1 : 0) "SRAM read of an empty FIFO";
      sram_count := sram_count - (issue ? 1 : 0);
      assert sram_count <= WORDS "SRAM overflow";
      g.sram_count := sram_count;
      if issue then
        g.read_address := (f.read_address + 1) % WORDS;
      end;
      g.read_enable := issue;
      g.read_landing := f.read_enable;

      -- Prefetch buffer and pop
      prefetch := f.prefetch_size;
      if pop then
        assert f.prefetch_size > 0 "grant finds an empty prefetch head";
        assert f.prefetch[0] = (b + BANKS - s.pop_bank) % BANKS
               & f.prefetch[0] < pops "task popped out of queue order";
        for i : 0..DEPTH - 1 do
          undefine g.prefetch[i];
          if i + 1 < f.prefetch_size then
            g.prefetch[i] := f.prefetch[i + 1];
          end;
        end;
        prefetch := prefetch - 1;
      end;
      if bypass | f.read_landing then
        assert prefetch < DEPTH "prefetch overflow";
        if f.read_landing then
          g.prefetch[prefetch] := f.read_data;
        else
          g.prefetch[prefetch] := f.push_task;
        end;
        prefetch := prefetch + 1;
      end;
      g.prefetch_size := prefetch;

      -- Grant register
      if !stall then
        g.grant_q := s.res_grant[b];
      end;
    end;
  end;

  -- Occupancy and push_ready
  assert s.occupancy >= pops "more pops than tasks";
  occupancy := s.occupancy - pops + transfers;
  assert occupancy <= CAP "occupancy above CAP";
  n.occupancy := occupancy;
  n.push_ready := occupancy <= CAP - 2;

  -- Relative numbering
  n.accepted := s.accepted + transfers - pops;
  n.pop_bank := (s.pop_bank + pops) % BANKS;
  for p : 0..1 do
    if !isundefined(n.held_task[p]) then
      n.held_task[p] := n.held_task[p] - pops;
    end;
  end;
  if !isundefined(n.push_task_a) then
    n.push_task_a := n.push_task_a - pops;
  end;
  if !isundefined(n.push_task_b) then
    n.push_task_b := n.push_task_b - pops;
  end;
  for b : bank_t do
    alias g : n.bank[b] do
      if !isundefined(g.push_task) then
        g.push_task := g.push_task - pops;
      end;
      if !isundefined(g.read_data) then
        g.read_data := g.read_data - pops;
      end;
      for w : word_t do
        if !isundefined(g.word[w]) then
          g.word[w] := g.word[w] - pops;
        end;
      end;
      for i : 0..DEPTH - 1 do
        if !isundefined(g.prefetch[i]) then
          g.prefetch[i] := g.prefetch[i] - pops;
        end;
      end;
    end;
  end;

  s := n;
end;

ruleset push : 0..3; size : 0..BANKS do
  rule "edge"
    (push = 0 | s.push_ready & spacing_met(push)) & size <= s.available
  ==>
  begin
    edge(push, size, false);
  end;
end;

ruleset push : 0..3 do
  rule "edge with stall"
    push = 0 | s.push_ready & spacing_met(push)
  ==>
  begin
    edge(push, 0, true);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every accepted task held exactly once, in its own bank"
  tasks_conserved();

invariant "occupancy counts the tasks not yet popped"
  s.occupancy = s.accepted;

invariant "tasks past the push input registers are visible"
  s.available + flags_set(s.res_grant) + granted() + held() = s.accepted;

invariant "prefetch claims count entries and reads in flight"
  forall b : bank_t do
    s.bank[b].claims = s.bank[b].prefetch_size
      + (s.bank[b].read_enable ? 1 : 0) + (s.bank[b].read_landing ? 1 : 0)
  end;

invariant "a push behind a landing read finds DEPTH - 2 tasks ahead"
  forall b : bank_t do
    s.bank[b].push_valid & s.bank[b].sram_count = 0
      & s.bank[b].read_landing & !s.bank[b].read_enable
      -> s.bank[b].prefetch_size >= DEPTH - 2
  end;

cover "SRAM full"
  exists b : bank_t do s.bank[b].sram_count = WORDS end;

cover "push behind a read in flight"
  exists b : bank_t do s.bank[b].read_landing & s.bank[b].push_valid end;

cover "push behind a landing read with DEPTH - 2 tasks ahead"
  exists b : bank_t do
    s.bank[b].push_valid & s.bank[b].sram_count = 0
      & s.bank[b].read_landing & !s.bank[b].read_enable
      & s.bank[b].prefetch_size = DEPTH - 2
  end;

cover "queue full"
  s.occupancy = CAP;
