-- Cycle model of one loader slice: wave and write port registers, dirty-region
-- tracker, pixel queue and conflict scheduler, bank stage and halo output.
-- One rule firing is one clock edge, with the port inputs chosen freely.
--
-- Sizes, model against design:
--   banks                 2 of 8
--   words per bank        2 of 128 (word = quad)
--   regions               2 of 64 (region r holds quad r)
--   wave positions        2 of 32
--   window requests       3 of 60
--   LOOKAHEAD             3 of 8 to 16
--   lanes in a beat       2 of 8
--   beats past scheduler  3 (read data, skid and output registers)
--   write beats           3 kinds: empty mask on quad 0, bank 0 of quad 0,
--                         both banks of quad 1
-- Pipeline depths, phase counts and wait counts are those of the design. The
-- read data, skid and output registers are one queue that a beat enters at
-- the bank edge. Left out: reset, tags, latency figures, and writes to bank 1
-- alone, cut to keep the run within five minutes.
--
-- A pixel read is checked against every write accepted at or before the edge
-- that accepted its load and still in flight when the bank samples the read.

const
  -- 0 plan, 1 write stall for a pending load, 2 load check blind to a
  -- write accepted at the same edge, 3 no load is ever held. Variant 1 drops
  -- the progress limits, which the old plan never promised, so that a run
  -- reports its deadlock.
  VARIANT: 0;

  -- cycles every write waits in the port register before its first grant,
  -- standing for write-path registers added during timing closure
  WRITE_DELAY: 0;

  BANKS: 2;
  WORDS: 2;
  WRITE_KINDS: 3;
  WINDOWS: 2;
  WINDOW_LENGTH: 3;
  LOOKAHEAD: 3;
  LANES: 2;
  CREDITS: 3;
  WRITES_IN_FLIGHT: 3;
  OUTSTANDING: 5;

  -- a load is released at the latest 7 edges after the edge that took it
  HELD_LIMIT: 6;

  -- holders of a load: request register, current window, schedule and
  -- bank input registers
  AT_REQUEST: 0;
  AT_CURRENT: 1;
  AT_SCHEDULE: 2;
  AT_BANK: 3;

type
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  phase_t: 0..1;
  window_t: 0..WINDOWS-1;
  index_t: 0..WINDOW_LENGTH-1;
  kind_t: 0..WRITE_KINDS-1;
  wait_t: 0..2;
  count_t: 0..WRITES_IN_FLIGHT;
  order_t: 0..OUTSTANDING-1;
  held_t: 0..HELD_LIMIT;
  slot_t: 0..CREDITS-1;
  holder_t: 0..3;

  bank_set_t: array [bank_t] of boolean;
  index_set_t: array [index_t] of boolean;
  region_map_t: array [word_t] of boolean;

  write_t: record
    valid: boolean;
    kind: kind_t;
    marked: boolean;
    phase: phase_t;
    waited: 0..WRITE_DELAY+1;
    older: array [holder_t] of boolean;
  end;

  load_t: record
    valid: boolean;
    window: window_t;
    fresh: boolean;
    wait: wait_t;
    held: held_t;
    pending: index_set_t;
    order: order_t;
  end;

  read_t: record
    valid: boolean;
    word: word_t;
  end;

  beat_t: record
    valid: boolean;
    order: order_t;
    lanes: index_set_t;
    last: boolean;
    read: array [bank_t] of read_t;
  end;

  halo_beat_t: record
    order: order_t;
    lanes: index_set_t;
    last: boolean;
  end;

  slice_t: record
    -- port registers
    hold: boolean;
    idle: boolean;
    request: load_t;
    write_port: write_t;

    -- tracker
    open: phase_t;
    map: array [phase_t] of region_map_t;
    count: array [phase_t] of count_t;

    -- pixel queue and scheduler
    current: load_t;
    read_turn: boolean;
    starved: boolean;

    -- schedule register, bank input register
    schedule: beat_t;
    write_schedule: write_t;
    bank: beat_t;
    write_bank: write_t;

    -- read data, skid and output registers
    halo: array [slot_t] of halo_beat_t;
    halo_count: 0..CREDITS;

    -- checker state
    outstanding: 0..OUTSTANDING;
    delivered: index_set_t;
  end;

var
  s: slice_t;


-- windows and write beats

function request_bank(window: window_t; index: index_t): bank_t;
begin
  return index / 2;
end;

function request_word(window: window_t; index: index_t): word_t;
begin
  if window = 0 then
    return 0;
  end;
  return 1 - index % 2;
end;

function window_touches(window: window_t; word: word_t): boolean;
begin
  return exists i: index_t do request_word(window, i) = word end;
end;

function window_touches_map(window: window_t; map: region_map_t): boolean;
begin
  return exists w: word_t do map[w] & window_touches(window, w) end;
end;

function write_word(kind: kind_t): word_t;
begin
  if kind = 2 then
    return 1;
  end;
  return 0;
end;

function write_bank_enabled(kind: kind_t; bank: bank_t): boolean;
begin
  return kind = 2 | kind = 1 & bank = 0;
end;


-- port readiness, registered from the state after each edge

function write_stalled_for_load(var x: slice_t): boolean;
begin
  return VARIANT = 1
       & x.write_port.valid
       & ((x.request.valid & window_touches(x.request.window, write_word(x.write_port.kind)))
        | (x.current.valid & window_touches(x.current.window, write_word(x.write_port.kind))));
end;

function write_ready(var x: slice_t): boolean;
begin
  return !x.hold
       & !x.idle
       & !(x.write_port.valid
           & (x.read_turn | write_stalled_for_load(x) | x.write_port.waited < WRITE_DELAY));
end;

function wave_ready(var x: slice_t): boolean;
begin
  return !x.hold & !x.idle & !x.request.valid;
end;

function drained(var x: slice_t): boolean;
begin
  return !x.write_port.valid
       & !x.write_schedule.valid
       & !x.write_bank.valid
       & !x.request.valid
       & !x.current.valid
       & !x.schedule.valid
       & !x.bank.valid
       & x.halo_count = 0;
end;


-- region check of a fresh request

function required_wait(var x: slice_t): wait_t;
var
  closed: phase_t;
begin
  closed := 1 - x.open;

  if VARIANT = 3 then
    return 0;
  end;

  if VARIANT != 2
   & x.write_port.valid
   & !x.write_port.marked
   & window_touches(x.request.window, write_word(x.write_port.kind)) then
    return 2;
  end;

  if window_touches_map(x.request.window, x.map[x.open]) then
    return 2;
  end;

  if window_touches_map(x.request.window, x.map[closed]) then
    return 1;
  end;

  return 0;
end;

function after_swap(wait: wait_t; swap: boolean): wait_t;
begin
  if swap & wait > 0 then
    return wait - 1;
  end;
  return wait;
end;


-- writes marked in each phase

function phase_holds(var w: write_t; phase: phase_t): boolean;
begin
  return w.valid & w.marked & w.phase = phase;
end;

function writes_in_phase(var x: slice_t; phase: phase_t): count_t;
var
  total: count_t;
begin
  total := 0;
  if phase_holds(x.write_port, phase) then
    total := total + 1;
  end;
  if phase_holds(x.write_schedule, phase) then
    total := total + 1;
  end;
  if phase_holds(x.write_bank, phase) then
    total := total + 1;
  end;
  return total;
end;

function older_write_on(var w: write_t; bank: bank_t; word: word_t): boolean;
begin
  return w.valid
       & w.older[AT_BANK]
       & write_word(w.kind) = word
       & write_bank_enabled(w.kind, bank);
end;

function waits_for(var l: load_t; var w: write_t; open: phase_t): boolean;
begin
  return l.valid
       & !l.fresh
       & window_touches(l.window, write_word(w.kind))
       & (l.wait = 2 | l.wait = 1 & w.phase != open);
end;


-- record helpers

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_load(var l: load_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure count_held(var l: load_t);
begin
  if VARIANT = 1 | l.wait = 0 then
    undefine l.held;
  elsif l.held = HELD_LIMIT then
    error "load held past its limit";
  else
    l.held := l.held + 1;
  end;
end;

procedure retire_order(var order: order_t);
begin
  if order = 0 then
    error "record of a delivered window still in flight";
  end;
  order := order - 1;
end;

-- Each write carries one bit for each load holder, set when the write was
-- accepted at or before the edge that accepted the load held there.
procedure follow_loads(var w: write_t;
                       beat_issued: boolean;
                       request_moved: boolean;
                       current_kept: boolean;
                       request_kept: boolean;
                       wave_accepted: boolean);
begin
  if w.valid then
    w.older[AT_BANK] := w.older[AT_SCHEDULE];
    w.older[AT_SCHEDULE] := beat_issued & w.older[AT_CURRENT];
    if request_moved then
      w.older[AT_CURRENT] := w.older[AT_REQUEST];
    else
      w.older[AT_CURRENT] := current_kept & w.older[AT_CURRENT];
    end;
    w.older[AT_REQUEST] := wave_accepted | request_kept & w.older[AT_REQUEST];
  end;
end;


startstate "reset"
begin
  undefine s;
  s.hold := false;
  s.idle := false;
  clear_load(s.request);
  clear_write(s.write_port);

  s.open := 0;
  for p: phase_t do
    for w: word_t do
      s.map[p][w] := false;
    end;
    s.count[p] := 0;
  end;

  clear_load(s.current);
  s.read_turn := false;
  s.starved := false;
  clear_beat(s.schedule);
  clear_write(s.write_schedule);
  clear_beat(s.bank);
  clear_write(s.write_bank);
  s.halo_count := 0;

  s.outstanding := 0;
  for i: index_t do
    s.delivered[i] := false;
  end;
end;


ruleset write_choice: 0..WRITE_KINDS;
        wave_choice: 0..WINDOWS;
        halo_ready: boolean;
        hold_input: boolean do

rule "clock edge"
  (write_choice = 0 | write_ready(s))
  & (wave_choice = 0 | wave_ready(s))
  & (halo_ready -> s.halo_count > 0)
  & (s.hold & !s.idle -> hold_input)
==>
var
  n: slice_t;
  closed: phase_t;
  swap: boolean;
  write_go: boolean;
  busy: bank_set_t;
  active: boolean;
  blocked: boolean;
  issue: index_set_t;
  issued: 0..LANES;
  seen: 0..WINDOW_LENGTH;
  in_view: index_set_t;
  eligible: boolean;
  any_issued: boolean;
  finished: boolean;
  completed: boolean;
  request_moved: boolean;
  head: halo_beat_t;
  bank: bank_t;
  word: word_t;
begin
  n := s;
  closed := 1 - s.open;
  swap := s.count[closed] = 0;

  -- halo port transfer
  completed := false;
  if halo_ready then
    head := s.halo[0];
    if head.order != 0 then
      error "beat of a later window delivered first";
    end;
    for i: index_t do
      if head.lanes[i] then
        if s.delivered[i] then
          error "window index delivered twice";
        end;
        n.delivered[i] := true;
      end;
    end;
    if head.last then
      if exists i: index_t do !n.delivered[i] end then
        error "last beat before the window is complete";
      end;
      for i: index_t do
        n.delivered[i] := false;
      end;
      completed := true;
    elsif forall i: index_t do n.delivered[i] end then
      error "window complete without its last beat";
    end;
    for k: slot_t do
      if k + 1 < s.halo_count then
        n.halo[k] := s.halo[k + 1];
      end;
    end;
    undefine n.halo[s.halo_count - 1];
    n.halo_count := s.halo_count - 1;
  end;

  -- bank stage: reads sample the banks, the write lands
  if s.bank.valid then
    for b: bank_t do
      if s.bank.read[b].valid then
        if older_write_on(s.write_port, b, s.bank.read[b].word)
         | older_write_on(s.write_schedule, b, s.bank.read[b].word) then
          error "load read a pixel before an older write landed";
        end;
        if s.write_bank.valid & write_bank_enabled(s.write_bank.kind, b) then
          error "read and write in one bank";
        end;
      end;
    end;
    if n.halo_count = CREDITS then
      error "halo beat lost";
    end;
    n.halo[n.halo_count].order := s.bank.order;
    n.halo[n.halo_count].lanes := s.bank.lanes;
    n.halo[n.halo_count].last := s.bank.last;
    n.halo_count := n.halo_count + 1;
  end;

  if s.write_bank.valid then
    if s.count[s.write_bank.phase] = 0 then
      error "write landed in a phase with no write in flight";
    end;
    n.count[s.write_bank.phase] := n.count[s.write_bank.phase] - 1;
  end;

  -- tracker mark, one edge after acceptance
  if s.write_port.valid & !s.write_port.marked then
    n.map[s.open][write_word(s.write_port.kind)] := true;
    if s.count[s.open] = WRITES_IN_FLIGHT then
      error "phase count overflow";
    end;
    n.count[s.open] := n.count[s.open] + 1;
    n.write_port.marked := true;
    n.write_port.phase := s.open;
  end;

  -- write grant and alternation
  write_go := s.write_port.valid
            & !s.read_turn
            & !write_stalled_for_load(s)
            & s.write_port.waited >= WRITE_DELAY;
  for b: bank_t do
    busy[b] := write_go & write_bank_enabled(s.write_port.kind, b);
  end;

  n.write_bank := s.write_schedule;
  if write_go then
    n.write_schedule := n.write_port;
    undefine n.write_schedule.waited;
    clear_write(n.write_port);
  else
    clear_write(n.write_schedule);
    if s.write_port.valid then
      if s.write_port.waited = WRITE_DELAY + 1 then
        if VARIANT != 1 then
          error "write held in the port register past one read turn";
        end;
      else
        n.write_port.waited := s.write_port.waited + 1;
      end;
    end;
  end;

  if write_choice != 0 then
    if n.write_port.valid then
      error "write accepted into a full port register";
    end;
    n.write_port.valid := true;
    n.write_port.kind := write_choice - 1;
    n.write_port.marked := false;
    undefine n.write_port.phase;
    n.write_port.waited := 0;
    for h: holder_t do
      n.write_port.older[h] := false;
    end;
  end;

  -- scheduler over the oldest LOOKAHEAD pending requests
  active := s.current.valid
          & s.current.wait = 0
          & (s.schedule.valid ? 1 : 0) + (s.bank.valid ? 1 : 0) + s.halo_count < CREDITS;
  issued := 0;
  seen := 0;
  blocked := false;
  any_issued := false;
  for i: index_t do
    issue[i] := false;
    in_view[i] := false;
  end;
  if active then
    for i: index_t do
      if s.current.pending[i] & seen < LOOKAHEAD then
        seen := seen + 1;
        in_view[i] := true;
        bank := request_bank(s.current.window, i);
        word := request_word(s.current.window, i);
        eligible := !busy[bank] & issued < LANES;
        for j: index_t do
          if j < i
           & in_view[j]
           & request_bank(s.current.window, j) = bank
           & request_word(s.current.window, j) != word then
            eligible := false;
          end;
        end;
        if busy[bank] then
          blocked := true;
        end;
        if eligible then
          issue[i] := true;
          issued := issued + 1;
          any_issued := true;
        end;
      end;
    end;
  end;
  n.read_turn := write_go & blocked;
  n.starved := active & !any_issued;
  if VARIANT != 1 & s.starved & n.starved then
    error "released window issued nothing for two cycles";
  end;

  -- schedule register to bank input register
  n.bank := s.schedule;
  if any_issued then
    n.schedule.valid := true;
    n.schedule.order := s.current.order;
    n.schedule.lanes := issue;
    for b: bank_t do
      undefine n.schedule.read[b];
      n.schedule.read[b].valid := false;
    end;
    for i: index_t do
      if issue[i] then
        n.schedule.read[request_bank(s.current.window, i)].valid := true;
        n.schedule.read[request_bank(s.current.window, i)].word := request_word(s.current.window, i);
      end;
    end;
  else
    clear_beat(n.schedule);
  end;

  -- pixel queue: current window and request register
  finished := false;
  if s.current.valid then
    for i: index_t do
      if issue[i] then
        n.current.pending[i] := false;
      end;
    end;
    finished := forall i: index_t do !n.current.pending[i] end;
    if any_issued then
      n.schedule.last := finished;
    end;
    n.current.wait := after_swap(s.current.wait, swap);
    count_held(n.current);
  end;

  request_moved := false;
  if s.request.valid then
    if s.request.fresh then
      n.request.wait := after_swap(required_wait(s), swap);
    else
      n.request.wait := after_swap(s.request.wait, swap);
    end;
    n.request.fresh := false;
    count_held(n.request);
    if !s.current.valid | finished then
      n.current := n.request;
      for i: index_t do
        n.current.pending[i] := true;
      end;
      clear_load(n.request);
      request_moved := true;
    end;
  elsif finished then
    clear_load(n.current);
  end;

  -- tracker swap
  if swap then
    for w: word_t do
      n.map[closed][w] := false;
    end;
    n.open := closed;
  end;

  -- window order
  if completed then
    n.outstanding := n.outstanding - 1;
    if n.request.valid then
      retire_order(n.request.order);
    end;
    if n.current.valid then
      retire_order(n.current.order);
    end;
    if n.schedule.valid then
      retire_order(n.schedule.order);
    end;
    if n.bank.valid then
      retire_order(n.bank.order);
    end;
    for k: slot_t do
      if k < n.halo_count then
        retire_order(n.halo[k].order);
      end;
    end;
  end;

  -- wave port
  if wave_choice != 0 then
    if n.request.valid then
      error "wave accepted into a full request register";
    end;
    n.request.valid := true;
    n.request.window := wave_choice - 1;
    n.request.fresh := true;
    undefine n.request.wait;
    if VARIANT = 1 then
      undefine n.request.held;
    else
      n.request.held := 0;
    end;
    undefine n.request.pending;
    n.request.order := n.outstanding;
    n.outstanding := n.outstanding + 1;
  end;

  -- write order against the loads held
  follow_loads(n.write_port, any_issued, request_moved, n.current.valid, n.request.valid & !n.request.fresh, wave_choice != 0);
  follow_loads(n.write_schedule, any_issued, request_moved, n.current.valid, n.request.valid & !n.request.fresh, wave_choice != 0);
  follow_loads(n.write_bank, any_issued, request_moved, n.current.valid, n.request.valid & !n.request.fresh, wave_choice != 0);

  -- MBIST hold
  n.hold := hold_input;
  if s.hold & !hold_input then
    if s.count[0] != 0 | s.count[1] != 0 then
      error "tracker cleared with writes in flight";
    end;
    for p: phase_t do
      for w: word_t do
        n.map[p][w] := false;
      end;
    end;
    n.open := 0;
  end;
  n.idle := n.hold & drained(n);

  s := n;
end;

end;


invariant "banks owned by MBIST only when drained"
  s.idle -> drained(s);

invariant "phase counts match the writes in flight"
  forall p: phase_t do s.count[p] = writes_in_phase(s, p) end;

-- A write held for a load that waits on the write's own phase can never land,
-- so neither can move again.
invariant "no write held by a load that waits for it"
  !(write_stalled_for_load(s)
    & s.write_port.marked
    & (waits_for(s.request, s.write_port, s.open)
     | waits_for(s.current, s.write_port, s.open)));
