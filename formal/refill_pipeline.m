-- ============================================================================
-- refill_pipeline.m: refill reservation, delay line and output skid
-- ============================================================================

-- Left out of this model
--   push ports, index assignment, broadcast and occupancy (bank_path.m)
--   bank push register, SRAM, prefetch and claims (bank_path.m)
--   bank grant register, folded into the delay line's grant stage, which
--   loads the same grants under the same enable
--   droop block and CONTROL register
--   core reset, so the model starts in the reset state
--   tasks pushed past CAP, since A is bounded by a free supply
--   the allocator's rank encoding of the mask, since the rules are modelled
--   masks other than the empty one, three lanes with a gap and all four

-- The rule "edge" is one clk edge and the state holds every register as it is
-- during a cycle. A request is offered on the pins by its own rule between
-- edges and stays there until it transfers. Tasks turn visible by the free
-- input of the edge, and a bank returns its next queue index when granted.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  BANKS    : 2;
  LANES    : 4;
  CAP      : 3;
  SPAN     : CAP + 5 * BANKS + 1;
  REQUESTS : 7;
  BEATS    : 5;
  BOUND    : 6;

-- A beat carries one task a bank, so BANKS is also the beat size. CAP bounds
-- the visible tasks not yet reserved. SPAN covers those and the five beats
-- behind the reservation. REQUESTS covers the two buffer entries and one last
-- beat in each of the five stages behind them.

-- Task data is the task's queue index, counted from the next index to be
-- delivered, and every stored index is lowered by the size of each delivered
-- beat. Registers that the design leaves stale are undefined here, so a read
-- of one is reported as an error and equal states merge.

-- ============================================================================
-- Types and state
-- ============================================================================

type
  bank_t : 0..BANKS - 1;
  lane_t : 0..LANES - 1;
  task_t : 0..SPAN - 1;
  size_t : 0..BANKS;
  mask_t : array [lane_t] of boolean;

  state_t : record
    -- request pins and buffer
    req_valid          : boolean;
    req_mask           : mask_t;
    req_ready          : boolean;
    head_valid         : boolean;
    head_mask          : mask_t;
    next_valid         : boolean;
    next_mask          : mask_t;
    available          : 0..CAP;
    head               : bank_t;

    -- reservation register
    res_valid          : boolean;
    res_grant          : array [bank_t] of boolean;
    res_position       : array [bank_t] of lane_t;
    res_base           : bank_t;
    res_last           : boolean;
    res_size           : size_t;

    -- delay line and bank task registers
    granted_valid      : boolean;
    granted_task_valid : array [bank_t] of boolean;
    granted_lane       : array [bank_t] of lane_t;
    granted_last       : boolean;
    granted_size       : size_t;
    beat_valid         : boolean;
    beat_task_valid    : array [bank_t] of boolean;
    beat_lane          : array [bank_t] of lane_t;
    beat_last          : boolean;
    task_data          : array [bank_t] of task_t;
    bank_next          : array [bank_t] of 0..SPAN + BANKS;

    -- output register and skid
    out_valid          : boolean;
    out_task_valid     : array [bank_t] of boolean;
    out_lane           : array [bank_t] of lane_t;
    out_data           : array [bank_t] of task_t;
    out_last           : boolean;
    skid_valid         : boolean;
    skid_task_valid    : array [bank_t] of boolean;
    skid_lane          : array [bank_t] of lane_t;
    skid_data          : array [bank_t] of task_t;
    skid_last          : boolean;
    stall              : boolean;

    -- scoreboard
    visible            : 0..SPAN;
    delivered_bank     : bank_t;
    requests           : 0..REQUESTS;
    pending            : 0..2;
    pending_mask       : array [0..1] of mask_t;
    expected           : 0..BEATS;
    expected_size      : array [0..BEATS - 1] of size_t;
    expected_last      : array [0..BEATS - 1] of boolean;
    expected_lane      : array [0..BEATS - 1] of array [0..BANKS - 1] of lane_t;
    wait               : 0..BOUND;
  end;

var
  s : state_t;

-- Scoreboard fields
--   bank_next       next queue index that bank b returns
--   visible         tasks made visible and not yet delivered
--   delivered_bank  bank of the next index to be delivered
--   requests        accepted requests not yet ended
--   pending_mask    accepted requests with beats still to reserve, oldest
--                   first, each with the lanes not yet reserved
--   expected_*      beats reserved and not yet delivered, oldest first, each
--                   with its size, last flag and lane of the k-th task
--   wait            cycles the oldest request has been oldest with
--                   refill_task_ready high throughout

-- ============================================================================
-- Masks
-- ============================================================================

function lanes_set(m : mask_t) : 0..LANES;
var count : 0..LANES;
begin
  count := 0;
  for i : lane_t do
    if m[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Lane of the k-th set bit, LANES if there is none
function kth_lane(m : mask_t; k : 0..LANES) : 0..LANES;
var count : 0..LANES;
begin
  count := 0;
  for i : lane_t do
    if m[i] then
      if count = k then
        return i;
      end;
      count := count + 1;
    end;
  end;
  return LANES;
end;

procedure clear_lowest(var m : mask_t; n : size_t);
var count : 0..LANES;
begin
  count := 0;
  for i : lane_t do
    if m[i] & count < n then
      m[i] := false;
      count := count + 1;
    end;
  end;
end;

function flags_set(f : array [bank_t] of boolean) : size_t;
var count : size_t;
begin
  count := 0;
  for b : bank_t do
    if f[b] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ============================================================================
-- Reservation rules
-- ============================================================================

function reserve_size() : size_t;
var size : size_t;
begin
  if !s.head_valid then
    return 0;
  end;
  size := BANKS;
  if lanes_set(s.head_mask) < size then
    size := lanes_set(s.head_mask);
  end;
  if s.available < size then
    size := s.available;
  end;
  return size;
end;

function reserve_last() : boolean;
begin
  return lanes_set(s.head_mask) <= BANKS | s.available < BANKS;
end;

-- ============================================================================
-- Checks on the state
-- ============================================================================

-- Tasks taken from the banks and not yet delivered
function popped() : 0..3 * BANKS;
var count : 0..3 * BANKS;
begin
  count := 0;
  for b : bank_t do
    if s.beat_valid & s.beat_task_valid[b] then
      count := count + 1;
    end;
    if s.skid_valid & s.skid_task_valid[b] then
      count := count + 1;
    end;
    if s.out_valid & s.out_task_valid[b] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Every popped task is held once, and the banks hold the rest in order
function tasks_conserved() : boolean;
var
  seen  : array [task_t] of boolean;
  count : 0..3 * BANKS;
  pops  : 0..SPAN;
begin
  for t : task_t do
    seen[t] := false;
  end;
  count := 0;
  for b : bank_t do
    if s.beat_valid & s.beat_task_valid[b] then
      if seen[s.task_data[b]] then return false; end;
      seen[s.task_data[b]] := true;
    end;
    if s.skid_valid & s.skid_task_valid[b] then
      if seen[s.skid_data[b]] then return false; end;
      seen[s.skid_data[b]] := true;
    end;
    if s.out_valid & s.out_task_valid[b] then
      if seen[s.out_data[b]] then return false; end;
      seen[s.out_data[b]] := true;
    end;
  end;
  pops := popped();
  for t : task_t do
    if t < pops & !seen[t] then
      return false;
    end;
  end;
  for b : bank_t do
    if s.bank_next[b] < pops | s.bank_next[b] >= pops + BANKS
       | (s.delivered_bank + s.bank_next[b]) % BANKS != b then
      return false;
    end;
  end;
  return true;
end;

-- Accepted requests still waiting for their last beat
function requests_open() : 0..REQUESTS;
var count : 0..REQUESTS;
begin
  count := 0;
  if s.head_valid then
    count := count + 1;
  end;
  if s.next_valid then
    count := count + 1;
  end;
  if s.res_valid & s.res_last then
    count := count + 1;
  end;
  if s.granted_valid & s.granted_last then
    count := count + 1;
  end;
  if s.beat_valid & s.beat_last then
    count := count + 1;
  end;
  if s.skid_valid & s.skid_last then
    count := count + 1;
  end;
  if s.out_valid & s.out_last then
    count := count + 1;
  end;
  return count;
end;

function lasts_expected() : 0..BEATS;
var count : 0..BEATS;
begin
  count := 0;
  for i : 0..BEATS - 1 do
    if i < s.expected then
      if s.expected_last[i] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function same_mask(a : mask_t; b : mask_t) : boolean;
begin
  for i : lane_t do
    if a[i] != b[i] then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Power-up
-- ============================================================================

startstate "after reset"
begin
  undefine s;

  s.req_valid := false;
  s.req_ready := true;
  s.head_valid := false;
  s.next_valid := false;
  s.available := 0;
  s.head := 0;

  s.res_valid := false;
  s.res_size := 0;
  s.granted_valid := false;
  s.granted_size := 0;
  s.beat_valid := false;
  s.out_valid := false;
  s.out_last := false;
  s.skid_valid := false;
  s.stall := false;
  for b : bank_t do
    s.res_grant[b] := false;
    s.granted_task_valid[b] := false;
    s.beat_task_valid[b] := false;
    s.out_task_valid[b] := false;
    s.skid_task_valid[b] := false;
    s.bank_next[b] := b;
  end;

  s.visible := 0;
  s.delivered_bank := 0;
  s.requests := 0;
  s.pending := 0;
  s.expected := 0;
  s.wait := 0;
end;

-- ============================================================================
-- Request pins
-- ============================================================================

-- Masks of 0, 3 and 4 lanes. The three-lane mask has a gap, so that the
-- k-th set bit differs from lane k, and it takes a full beat and then one of
-- a single task.
function pattern(lanes : 0..LANES; i : lane_t) : boolean;
begin
  if lanes = 0 then
    return false;
  elsif lanes = 3 then
    return i != 1;
  end;
  return true;
end;

ruleset lanes : 0..LANES do
rule "request offered"
  !s.req_valid & (lanes = 0 | lanes >= LANES - 1)
==>
begin
  s.req_valid := true;
  for i : lane_t do
    s.req_mask[i] := pattern(lanes, i);
  end;
end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- ready is refill_task_ready and visible_add the tasks turning visible
ruleset ready : boolean; visible_add : 0..2 do
rule "edge"
  s.available + visible_add
    - (s.head_valid & !s.stall ? reserve_size() : 0) <= CAP
==>
var
  n           : state_t;
  take_req    : boolean;
  size        : size_t;
  last        : boolean;
  reserve     : boolean;
  head_done   : boolean;
  head_free   : boolean;
  to_head     : boolean;
  to_next     : boolean;
  mask_left   : mask_t;
  transfer    : boolean;
  deliver     : boolean;
  output_load : boolean;
  skid_load   : boolean;
  delivered   : size_t;
  lanes       : 0..LANES;
  slot        : bank_t;
  pop         : boolean;
begin
  n := s;
  take_req := s.req_valid & s.req_ready;

  -- Scoreboard at the output
  transfer := s.out_valid & ready;
  delivered := 0;
  if transfer then
    assert s.expected > 0 "beat with none reserved";
    delivered := flags_set(s.out_task_valid);
    assert delivered = s.expected_size[0] "beat size differs from its reservation";
    assert s.out_last = s.expected_last[0] "last flag differs from its reservation";
    assert s.out_last | delivered = BANKS "beat not last is not full";
    for k : bank_t do
      slot := (s.delivered_bank + k) % BANKS;
      if k < delivered then
        assert s.out_task_valid[slot] "slots out of index order";
        assert s.out_data[slot] = k "task out of index order";
        assert s.out_lane[slot] = s.expected_lane[0][k] "task in the wrong lane";
      end;
    end;
    for i : 0..BEATS - 1 do
      undefine n.expected_size[i];
      undefine n.expected_last[i];
      undefine n.expected_lane[i];
      if i + 1 < s.expected then
        n.expected_size[i] := s.expected_size[i + 1];
        n.expected_last[i] := s.expected_last[i + 1];
        for k : bank_t do
          if k < s.expected_size[i + 1] then
            n.expected_lane[i][k] := s.expected_lane[i + 1][k];
          end;
        end;
      end;
    end;
    n.expected := s.expected - 1;
    if s.out_last then
      n.requests := s.requests - 1;
    end;
  end;

  -- Output register and skid
  deliver := s.beat_valid & !s.stall;
  output_load := !s.out_valid | ready;
  skid_load := deliver & (!output_load | s.skid_valid);
  assert !(s.skid_valid & deliver & !output_load) "skid overflow";

  if output_load then
    if s.skid_valid then
      n.out_valid := true;
      n.out_task_valid := s.skid_task_valid;
      n.out_lane := s.skid_lane;
      n.out_data := s.skid_data;
      n.out_last := s.skid_last;
    else
      n.out_valid := deliver;
      n.out_last := deliver & s.beat_last;
      for b : bank_t do
        n.out_task_valid[b] := deliver & s.beat_task_valid[b];
        if n.out_task_valid[b] then
          n.out_lane[b] := s.beat_lane[b];
          n.out_data[b] := s.task_data[b];
        else
          undefine n.out_lane[b];
          undefine n.out_data[b];
        end;
      end;
    end;
  end;

  if skid_load then
    n.skid_valid := true;
    n.skid_last := s.beat_last;
    for b : bank_t do
      n.skid_task_valid[b] := s.beat_task_valid[b];
      if s.beat_task_valid[b] then
        n.skid_lane[b] := s.beat_lane[b];
        n.skid_data[b] := s.task_data[b];
      else
        undefine n.skid_lane[b];
        undefine n.skid_data[b];
      end;
    end;
  elsif output_load then
    n.skid_valid := false;
    undefine n.skid_last;
    for b : bank_t do
      n.skid_task_valid[b] := false;
      undefine n.skid_lane[b];
      undefine n.skid_data[b];
    end;
  end;

  n.stall := s.out_valid & !ready;

  -- Reservation
  size := reserve_size();
  last := s.head_valid & reserve_last();
  reserve := s.head_valid & !s.stall;
  head_done := reserve & last;
  head_free := !s.head_valid | head_done;
  to_head := take_req & head_free & !s.next_valid;
  to_next := take_req & !to_head;

  if !s.stall then
    n.res_valid := reserve;
    n.res_size := 0;
    undefine n.res_last;
    undefine n.res_base;
    undefine n.res_position;
    for b : bank_t do
      n.res_grant[b] := false;
    end;
    if reserve then
      n.res_size := size;
      n.res_last := last;
      n.res_base := s.head;
      for k : bank_t do
        if k < size then
          n.res_position[k] := kth_lane(s.head_mask, k);
        end;
      end;
      for b : bank_t do
        n.res_grant[b] := (b + BANKS - s.head) % BANKS < size;
      end;
      n.head := (s.head + size) % BANKS;
    end;
  end;

  -- Request buffer
  if reserve then
    mask_left := s.head_mask;
    clear_lowest(mask_left, size);
  end;
  n.head_valid := s.head_valid & !head_done | s.next_valid | take_req;
  n.next_valid := to_next | s.next_valid & !head_free;
  n.req_ready := !n.next_valid;
  if head_free & s.next_valid then
    n.head_mask := s.next_mask;
  elsif to_head then
    n.head_mask := s.req_mask;
  elsif reserve then
    n.head_mask := mask_left;
  end;
  if to_next then
    n.next_mask := s.req_mask;
  end;
  if !n.head_valid then
    undefine n.head_mask;
  end;
  if !n.next_valid then
    undefine n.next_mask;
  end;
  if reserve then
    assert s.pending > 0 "reservation with no request";
    assert n.expected < BEATS "more beats than modelled";
    lanes := lanes_set(s.pending_mask[0]);
    alias e : n.expected do
      n.expected_size[e] := BANKS;
      if lanes < n.expected_size[e] then
        n.expected_size[e] := lanes;
      end;
      if s.available < n.expected_size[e] then
        n.expected_size[e] := s.available;
      end;
      n.expected_last[e] := lanes <= BANKS | s.available < BANKS;
      for k : bank_t do
        if k < n.expected_size[e] then
          n.expected_lane[e][k] := kth_lane(s.pending_mask[0], k);
        else
          undefine n.expected_lane[e][k];
        end;
      end;
      clear_lowest(n.pending_mask[0], n.expected_size[e]);
      if n.expected_last[e] then
        undefine n.pending_mask[0];
        if s.pending > 1 then
          n.pending_mask[0] := s.pending_mask[1];
        end;
        undefine n.pending_mask[1];
        n.pending := n.pending - 1;
      end;
    end;
    n.expected := n.expected + 1;
  end;
  if take_req then
    assert n.requests < REQUESTS "more open requests than modelled";
    n.pending_mask[n.pending] := s.req_mask;
    n.pending := n.pending + 1;
    n.requests := n.requests + 1;
    n.req_valid := false;
    undefine n.req_mask;
  end;

  -- Visible tasks
  if reserve then
    n.available := s.available + visible_add - size;
  else
    n.available := s.available + visible_add;
  end;
  assert s.visible + visible_add <= SPAN "more visible tasks than modelled";
  n.visible := s.visible + visible_add;

  -- Delay line
  if !s.stall then
    n.granted_valid := s.res_valid;
    n.granted_task_valid := s.res_grant;
    if s.res_valid then
      n.granted_last := s.res_last;
    else
      undefine n.granted_last;
    end;
    n.granted_size := s.res_size;
    for b : bank_t do
      if s.res_grant[b] then
        n.granted_lane[b] := s.res_position[(b + BANKS - s.res_base) % BANKS];
      else
        undefine n.granted_lane[b];
      end;
    end;
    n.beat_valid := s.granted_valid;
    n.beat_task_valid := s.granted_task_valid;
    if s.granted_valid then
      n.beat_last := s.granted_last;
    else
      undefine n.beat_last;
    end;
    n.beat_lane := s.granted_lane;
  end;

  -- Banks
  for b : bank_t do
    pop := s.granted_task_valid[b] & !s.stall;
    if pop then
      assert s.bank_next[b] < s.visible "grant of a task not yet visible";
      n.task_data[b] := s.bank_next[b];
      n.bank_next[b] := s.bank_next[b] + BANKS;
    elsif !s.stall then
      undefine n.task_data[b];
    end;
  end;

  -- Relative numbering
  n.visible := n.visible - delivered;
  n.delivered_bank := (s.delivered_bank + delivered) % BANKS;
  for b : bank_t do
    n.bank_next[b] := n.bank_next[b] - delivered;
    if !isundefined(n.task_data[b]) then
      n.task_data[b] := n.task_data[b] - delivered;
    end;
    if !isundefined(n.out_data[b]) then
      n.out_data[b] := n.out_data[b] - delivered;
    end;
    if !isundefined(n.skid_data[b]) then
      n.skid_data[b] := n.skid_data[b] - delivered;
    end;
  end;

  -- Wait of the oldest request
  if n.requests > 0 & ready & !(transfer & s.out_last) then
    assert s.wait < BOUND "request not ended within the bound";
    n.wait := s.wait + 1;
  else
    n.wait := 0;
  end;

  s := n;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every popped task held once, banks next in index order"
  tasks_conserved();

invariant "visible count matches the tasks reserved and left"
  s.available + s.res_size + s.granted_size + popped() = s.visible;

invariant "every open request has exactly one last beat to come"
  requests_open() = s.requests & s.requests = s.pending + lasts_expected();

invariant "request buffer holds the accepted masks less the lanes reserved"
  s.pending = (s.head_valid ? 1 : 0) + (s.next_valid ? 1 : 0)
  & (!s.head_valid | same_mask(s.head_mask, s.pending_mask[0]))
  & (!s.next_valid | same_mask(s.next_mask, s.pending_mask[1]));

invariant "one reserved beat in each valid stage"
  s.expected = (s.res_valid ? 1 : 0) + (s.granted_valid ? 1 : 0)
    + (s.beat_valid ? 1 : 0) + (s.skid_valid ? 1 : 0) + (s.out_valid ? 1 : 0);

invariant "reservation and grant sizes match the grant bits"
  s.res_size = flags_set(s.res_grant)
  & s.granted_size = flags_set(s.granted_task_valid);

invariant "skid only under stall"
  !s.skid_valid | s.stall;

cover "skid and output both full"
  s.skid_valid & s.out_valid & s.beat_valid;

cover "beat cut short by the visible tasks"
  s.res_valid & s.res_last & s.res_size = 1;
