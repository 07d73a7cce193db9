-- ============================================================================
-- credit_link.m: traversal credit and class stop link
-- ============================================================================

-- The rule "edge" is one clk edge. The state holds every register and pin as
-- it is during a cycle. rst_n and the senders' own resets change between
-- edges, in the cycle in which they act.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PORTS    : 2;
  CLASSES  : 2;
  LANDING  : 3;
  SKID     : 1;
  STOP     : 2;
  ROOM     : 16;
  QUEUE    : STOP + ROOM - 1 - SKID;
  HOLD     : 1;
  WAIT     : 2;

-- ROOM follows the interface rule for the room above the stop level: every
-- landing entry, two records in transit and four cycles of starts on every
-- port. QUEUE is the part of it left for the hit FIFO and the drain stage.
-- HOLD stands for the 48 cycles of reset stretch, and WAIT for the cycles
-- between the ports opening and the first initial credit. drain_ready of
-- class 0 is free, low for ever included, while class 1 drains whenever it
-- holds a record, so class 0 stands for the blocked class of either number.

-- ============================================================================
-- Types and state
-- ============================================================================

type
  port_t   : 0..PORTS - 1;
  class_t  : 0..CLASSES - 1;
  order_t  : 0..LANDING;
  credit_t : 0..LANDING;

  record_t : record
    class : class_t;
    order : order_t;
  end;

  sender_t : record
    in_reset : boolean;
    pending  : boolean;
    credits  : credit_t;
    valid    : boolean;
    hit      : record_t;
  end;

  landing_t : record
    count  : 0..LANDING;
    entry  : array [0..LANDING - 1] of record_t;
    owed   : credit_t;
    credit : boolean;
  end;

  bank_t : record
    credits : 0..SKID;
    send    : boolean;
    stop    : boolean;
    input   : boolean;
    skid    : 0..SKID;
    queue   : 0..QUEUE;
    free    : boolean;
    full    : boolean;
  end;

  state_t : record
    rst_n       : boolean;
    low_cycles  : 0..2;
    sync1       : boolean;
    sync2       : boolean;
    stretch     : 0..HOLD;
    bank_reset  : boolean;
    wait        : 0..WAIT;
    priority    : array [class_t] of port_t;
    sender      : array [port_t] of sender_t;
    landing     : array [port_t] of landing_t;
    bank        : array [class_t] of bank_t;
    outstanding : array [port_t] of array [class_t] of order_t;
  end;

var
  s : state_t;

-- Field meanings
--   low_cycles         edges that sampled rst_n low, up to 2
--   sync1, sync2       rst_n synchroniser of the unit
--   bank_reset         the top's reset acted at the last edge, so the banks
--                      act on it at the next one
--   wait               cycles left before the initial credits
--   sender.pending     rst_n fell and this sender has not entered reset yet
--   sender.valid/hit   trav_valid, trav_class and the record on the pins
--   landing.owed       credits freed but not yet driven on trav_credit
--   landing.credit     trav_credit
--   bank.credits       top's skid credit counter of the bank
--   bank.send          crossbar output register (hit_valid)
--   bank.stop          trav_stop
--   bank.input         bank's hit input register
--   bank.queue         hit FIFO and drain stage
--   bank.free/full     hit_free and hit_stop
--   outstanding        records of a port and class on the pins or landed,
--                      which is also the order number of the next one sent
--   priority           port that wins the next conflict for a class

-- ============================================================================
-- Current cycle
-- ============================================================================

function unit_reset() : boolean;
begin
  return !s.sync2 | s.stretch > 0;
end;

function picked(c : class_t) : 0..PORTS;
var first, second : boolean;
begin
  if unit_reset() | s.bank[c].credits = 0 then
    return PORTS;
  end;
  first := s.landing[0].count > 0 & s.landing[0].entry[0].class = c;
  second := s.landing[1].count > 0 & s.landing[1].entry[0].class = c;
  if first & second then
    return s.priority[c];
  elsif first then
    return 0;
  elsif second then
    return 1;
  end;
  return PORTS;
end;

function contested(c : class_t) : boolean;
begin
  return s.landing[0].count > 0 & s.landing[0].entry[0].class = c
       & s.landing[1].count > 0 & s.landing[1].entry[0].class = c;
end;

function owed_next(p : port_t) : 0..2 * LANDING + 1;
var owed : 0..2 * LANDING + 1;
begin
  if unit_reset() then
    return 0;
  end;
  owed := s.landing[p].owed;
  if picked(0) = p | picked(1) = p then
    owed := owed + 1;
  end;
  if s.wait = 1 then
    owed := owed + LANDING;
  end;
  return owed;
end;

function sender_credits(p : port_t) : -1..LANDING + 1;
var n : -1..LANDING + 1;
begin
  if s.sender[p].in_reset then
    return 0;
  end;
  n := s.sender[p].credits;
  if s.landing[p].credit then
    n := n + 1;
  end;
  if s.sender[p].valid then
    n := n - 1;
  end;
  return n;
end;

-- A sender may start a record in the cycle in which a credit arrives, and
-- must start no record of class c in the cycle after trav_stop[c] is high.

function send_ok(p : port_t; send : 0..CLASSES) : boolean;
begin
  if s.sender[p].in_reset | s.bank[send - 1].stop then
    return false;
  end;
  return sender_credits(p) >= 1 | owed_next(p) > 0;
end;

-- A sender enters reset while rst_n is low or within the cycles the unit
-- takes to act on it, and must do so before the unit's reset acts. It leaves
-- reset only once the unit has acted on every low sample of rst_n, and must
-- be out of reset when its initial credits arrive.

function deadlines_met() : boolean;
begin
  for p : port_t do
    if s.sender[p].pending & !s.sync2 then
      return false;
    end;
    if s.sender[p].in_reset & s.landing[p].credit
       & s.rst_n & s.sync1 & s.sync2 & !s.bank_reset then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Checks on the state
-- ============================================================================

function order_ok(p : port_t) : boolean;
var next : array [class_t] of 0..LANDING + 1;
begin
  for c : class_t do
    next[c] := 0;
  end;
  for i : 0..LANDING - 1 do
    if i < s.landing[p].count then
      if s.landing[p].entry[i].order != next[s.landing[p].entry[i].class] then
        return false;
      end;
      next[s.landing[p].entry[i].class] := next[s.landing[p].entry[i].class] + 1;
    end;
  end;
  if s.sender[p].valid then
    if s.sender[p].hit.order != next[s.sender[p].hit.class] then
      return false;
    end;
    next[s.sender[p].hit.class] := next[s.sender[p].hit.class] + 1;
  end;
  for c : class_t do
    if next[c] != s.outstanding[p][c] then
      return false;
    end;
  end;
  return true;
end;

function steady(p : port_t) : boolean;
begin
  return s.rst_n & s.sync1 & s.sync2 & s.stretch = 0 & s.wait = 0
       & !s.bank_reset & !s.sender[p].in_reset & !s.sender[p].pending;
end;

function credits_held(p : port_t) : 0..3 * LANDING + 1;
var n : 0..3 * LANDING + 1;
begin
  n := s.sender[p].credits + s.landing[p].owed + s.landing[p].count;
  if s.landing[p].credit then
    n := n + 1;
  end;
  return n;
end;

-- ============================================================================
-- Power-up
-- ============================================================================

startstate "rst_n low"
begin
  s.rst_n := false;
  s.low_cycles := 0;
  s.sync1 := false;
  s.sync2 := false;
  s.stretch := HOLD;
  s.bank_reset := true;
  s.wait := WAIT;
  for p : port_t do
    s.sender[p].in_reset := true;
    s.sender[p].pending := false;
    s.sender[p].credits := 0;
    s.sender[p].valid := false;
    undefine s.sender[p].hit;
    s.landing[p].count := 0;
    undefine s.landing[p].entry;
    s.landing[p].owed := 0;
    s.landing[p].credit := false;
    for c : class_t do
      s.outstanding[p][c] := 0;
    end;
  end;
  for c : class_t do
    s.bank[c].credits := SKID;
    s.bank[c].send := false;
    s.bank[c].stop := false;
    s.bank[c].input := false;
    s.bank[c].skid := 0;
    s.bank[c].queue := 0;
    s.bank[c].free := false;
    s.bank[c].full := false;
    s.priority[c] := 0;
  end;
end;

-- ============================================================================
-- Resets
-- ============================================================================

rule "rst_n falls"
  s.rst_n
==>
begin
  s.rst_n := false;
  s.low_cycles := 0;
  for p : port_t do
    s.sender[p].pending := !s.sender[p].in_reset;
  end;
end;

rule "rst_n rises"
  !s.rst_n & s.low_cycles = 2
==>
begin
  s.rst_n := true;
end;

ruleset p : port_t do
  rule "sender enters reset"
    !s.sender[p].in_reset & (!s.rst_n | s.sender[p].pending)
  ==>
  begin
    s.sender[p].in_reset := true;
    s.sender[p].pending := false;
    s.sender[p].credits := 0;
  end;

  rule "sender leaves reset"
    s.sender[p].in_reset & s.rst_n & (s.bank_reset | s.sync1 & s.sync2)
  ==>
  begin
    s.sender[p].in_reset := false;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

ruleset ready : boolean; send0 : 0..CLASSES; send1 : 0..CLASSES do
rule "edge"
  (!ready | s.bank[0].queue > 0 & !s.bank_reset)
  & (send0 = 0 | send_ok(0, send0))
  & (send1 = 0 | send_ok(1, send1))
  & deadlines_met()
==>
var
  n       : state_t;
  winner  : array [class_t] of 0..PORTS;
  owed    : 0..2 * LANDING + 1;
  credits : -1..LANDING + 1;
  count   : 0..SKID + QUEUE + 2;
  send    : 0..CLASSES;
  drained : boolean;
  class   : class_t;
  moved   : boolean;
  reset   : boolean;
begin
  n := s;
  reset := unit_reset();

  -- Reset synchroniser and stretch
  if !s.rst_n & s.low_cycles < 2 then
    n.low_cycles := s.low_cycles + 1;
  end;
  n.sync1 := s.rst_n;
  n.sync2 := s.sync1;
  if !s.sync2 then
    n.stretch := HOLD;
  elsif s.stretch > 0 then
    n.stretch := s.stretch - 1;
  end;
  n.bank_reset := reset;
  if reset then
    n.wait := WAIT;
  elsif s.wait > 0 then
    n.wait := s.wait - 1;
  end;

  -- Landing FIFOs and crossbar
  if reset then
    for p : port_t do
      n.landing[p].count := 0;
      undefine n.landing[p].entry;
      for c : class_t do
        n.outstanding[p][c] := 0;
      end;
    end;
    for c : class_t do
      n.bank[c].credits := SKID;
      n.bank[c].send := false;
      n.bank[c].stop := false;
      n.priority[c] := 0;
    end;
  else
    for c : class_t do
      winner[c] := picked(c);
      n.bank[c].send := winner[c] < PORTS;
      if winner[c] < PORTS then
        alias p : winner[c]; l : n.landing[winner[c]] do
          assert l.entry[0].order = 0 "record leaves out of order";
          for i : 0..LANDING - 2 do
            l.entry[i] := l.entry[i + 1];
          end;
          undefine l.entry[LANDING - 1];
          l.count := l.count - 1;
          for i : 0..LANDING - 1 do
            if i < l.count then
              if l.entry[i].class = c then
                l.entry[i].order := l.entry[i].order - 1;
              end;
            end;
          end;
          if s.sender[p].valid then
            if s.sender[p].hit.class = c then
              n.sender[p].hit.order := s.sender[p].hit.order - 1;
            end;
          end;
          n.outstanding[p][c] := s.outstanding[p][c] - 1;
        end;
        n.bank[c].credits := n.bank[c].credits - 1;
        if contested(c) then
          n.priority[c] := 1 - winner[c];
        end;
      end;
      if s.bank[c].free then
        assert n.bank[c].credits < SKID "hit_free with no skid entry taken";
        n.bank[c].credits := n.bank[c].credits + 1;
      end;
      n.bank[c].stop := s.bank[c].full;
    end;
    for p : port_t do
      if s.sender[p].valid then
        assert n.landing[p].count < LANDING "landing FIFO overflow";
        n.landing[p].entry[n.landing[p].count] := n.sender[p].hit;
        n.landing[p].count := n.landing[p].count + 1;
      end;
    end;
  end;

  -- Credit return
  for p : port_t do
    owed := owed_next(p);
    n.landing[p].credit := owed > 0;
    if owed > 0 then
      owed := owed - 1;
    end;
    assert owed <= LANDING "more credits owed than landing entries";
    n.landing[p].owed := owed;
  end;

  -- Banks
  for c : class_t do
    drained := c = 0 & ready | c = 1 & s.bank[c].queue > 0;
    if s.bank_reset then
      n.bank[c].input := false;
      n.bank[c].skid := 0;
      n.bank[c].queue := 0;
      n.bank[c].free := false;
      n.bank[c].full := false;
    else
      moved := s.bank[c].skid > 0;
      count := s.bank[c].queue;
      if moved then
        assert s.bank[c].queue < QUEUE "hit queue overflow";
        count := count + 1;
      end;
      if drained then
        count := count - 1;
      end;
      n.bank[c].queue := count;
      count := s.bank[c].skid;
      if moved then
        count := count - 1;
      end;
      if s.bank[c].input then
        count := count + 1;
      end;
      assert count <= SKID "hit skid overflow";
      n.bank[c].skid := count;
      n.bank[c].input := s.bank[c].send;
      n.bank[c].free := moved;
      count := n.bank[c].skid + n.bank[c].queue;
      if n.bank[c].input then
        count := count + 1;
      end;
      n.bank[c].full := count >= STOP;
    end;
  end;

  -- Senders
  for p : port_t do
    if p = 0 then
      send := send0;
    else
      send := send1;
    end;
    credits := sender_credits(p);
    assert credits <= LANDING "sender holds more credits than landing entries";
    n.sender[p].credits := credits;
    if send > 0 then
      class := send - 1;
      n.sender[p].valid := true;
      n.sender[p].hit.class := class;
      n.sender[p].hit.order := n.outstanding[p][class];
      n.outstanding[p][class] := n.outstanding[p][class] + 1;
    else
      n.sender[p].valid := false;
      undefine n.sender[p].hit;
    end;
  end;

  s := n;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "records of a port and class stay in order, none lost or doubled"
  forall p : port_t do order_ok(p) end;

invariant "credits are conserved outside reset"
  forall p : port_t do !steady(p) | credits_held(p) = LANDING end;

invariant "no stop while the unit is in reset"
  forall c : class_t do !s.bank_reset | !s.bank[c].stop end;

cover "initial credits meet a freed entry"
  exists p : port_t do
    s.wait = 0 & s.landing[p].owed > 0 & s.landing[p].count > 0
  end;
