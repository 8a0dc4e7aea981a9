-- Message model of one loader slice and the MBIST controller. Units trade
-- messages over FIFO channels, one message handled per rule, in any
-- interleaving. A message that the receiving unit does not expect in its
-- present state is an error.
--
-- Sizes, model against design:
--   regions             2 of 64, one pixel each
--   windows             A covers region 0, B covers regions 0 and 1
--   writes in flight    2 (write port register to bank stage)
--   loads in flight     2 (request register and current window)
-- Data is tracked for one watched write at a time, chosen freely: every load
-- accepted at or after it must return its value or a newer one.
-- Marking a write's phase and the count decrement at landing act on the
-- write's own register in one edge, so they are not messages. Bank conflicts,
-- lanes and back-pressure belong to the cycle model and are left out here.

const
  -- 0 plan, 1 load check ahead of a write marked at the same edge,
  -- 2 swap notice overtaking a check result, 3 write stall for a pending load
  VARIANT: 0;

  REGIONS: 2;
  WINDOWS: 2;
  WRITES: 2;
  LOADS: 2;
  TRACKER_DEPTH: 3;
  NOTICE_DEPTH: 2;

type
  region_t: 0..REGIONS-1;
  window_t: 0..WINDOWS-1;
  phase_t: 0..1;
  wait_t: 0..2;

  write_t: record
    region: region_t;
    marked: boolean;
    phase: phase_t;
    watched: boolean;
  end;

  load_state_t: enum { CHECKING, HELD, READING };

  load_t: record
    window: window_t;
    state: load_state_t;
    wait: wait_t;
    pending: array [region_t] of boolean;
    watcher: boolean;
  end;

  -- port to tracker
  request_kind_t: enum { MARK, CHECK };
  request_t: record
    kind: request_kind_t;
    region: region_t;
    window: window_t;
  end;

  -- tracker to load unit
  notice_kind_t: enum { WAIT, SWAP };
  notice_t: record
    kind: notice_kind_t;
    wait: wait_t;
  end;

  control_t: enum { HOLD, RELEASE };
  owner_t: enum { FUNCTIONAL, MBIST };
  slice_mode_t: enum { RUNNING, DRAINING, IDLE };
  controller_t: enum { OFF, HOLDING, TESTING };

var
  -- write path, oldest first
  writes: array [0..WRITES-1] of write_t;
  write_count: 0..WRITES;

  -- load unit, oldest first
  loads: array [0..LOADS-1] of load_t;
  load_count: 0..LOADS;

  -- tracker
  open: phase_t;
  map: array [phase_t] of array [region_t] of boolean;
  count: array [phase_t] of 0..WRITES;

  -- channels
  requests: array [0..TRACKER_DEPTH-1] of request_t;
  request_count: 0..TRACKER_DEPTH;
  notices: array [0..NOTICE_DEPTH-1] of notice_t;
  notice_count: 0..NOTICE_DEPTH;
  controls: array [0..1] of control_t;
  control_count: 0..2;
  idle_sent: boolean;

  -- banks and MBIST
  owner: owner_t;
  mode: slice_mode_t;
  controller: controller_t;

  -- watched write
  watch: boolean;
  watch_region: region_t;
  watch_landed: boolean;


function window_covers(window: window_t; region: region_t): boolean;
begin
  return window = 1 | region = 0;
end;

function touches(window: window_t; phase: phase_t): boolean;
begin
  return exists r: region_t do map[phase][r] & window_covers(window, r) end;
end;

function drained(): boolean;
begin
  return write_count = 0
       & load_count = 0
       & request_count = 0;
end;

function marked_in(phase: phase_t): 0..WRITES;
var
  total: 0..WRITES;
begin
  total := 0;
  for k: 0..WRITES-1 do
    if k < write_count then
      if writes[k].marked & writes[k].phase = phase then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function watchers(): boolean;
begin
  return exists k: 0..LOADS-1 do k < load_count & loads[k].watcher end;
end;


procedure send_request(kind: request_kind_t; region: region_t; window: window_t);
begin
  if request_count = TRACKER_DEPTH then
    error "tracker channel overflow";
  end;
  undefine requests[request_count];
  requests[request_count].kind := kind;
  if kind = MARK then
    requests[request_count].region := region;
  else
    requests[request_count].window := window;
  end;
  request_count := request_count + 1;
end;

procedure send_notice(kind: notice_kind_t; wait: wait_t);
begin
  if notice_count = NOTICE_DEPTH then
    error "notice channel overflow";
  end;
  undefine notices[notice_count];
  notices[notice_count].kind := kind;
  if kind = WAIT then
    notices[notice_count].wait := wait;
  end;
  notice_count := notice_count + 1;
end;

procedure end_watch();
begin
  if watch & watch_landed & !watchers() then
    watch := false;
    undefine watch_region;
    undefine watch_landed;
  end;
end;

procedure accept_write(region: region_t; watched: boolean);
begin
  undefine writes[write_count];
  writes[write_count].region := region;
  writes[write_count].marked := false;
  writes[write_count].watched := watched;
  write_count := write_count + 1;
  if watched then
    watch := true;
    watch_region := region;
    watch_landed := false;
  end;
end;

procedure accept_load(window: window_t);
begin
  undefine loads[load_count];
  loads[load_count].window := window;
  loads[load_count].state := CHECKING;
  for r: region_t do
    loads[load_count].pending[r] := window_covers(window, r);
  end;
  loads[load_count].watcher := false;
  if watch then
    loads[load_count].watcher := window_covers(window, watch_region);
  end;
  load_count := load_count + 1;
end;


startstate "reset"
begin
  undefine writes;
  write_count := 0;
  undefine loads;
  load_count := 0;

  open := 0;
  for p: phase_t do
    for r: region_t do
      map[p][r] := false;
    end;
    count[p] := 0;
  end;

  undefine requests;
  request_count := 0;
  undefine notices;
  notice_count := 0;
  undefine controls;
  control_count := 0;
  idle_sent := false;

  owner := FUNCTIONAL;
  mode := RUNNING;
  controller := OFF;

  watch := false;
  undefine watch_region;
  undefine watch_landed;
end;


-- Core and spine. Choice 0 offers nothing, otherwise a write to a region,
-- watched or not, and a load of a window. The mask of a write that is not
-- watched does not matter here, so an empty mask stands for all of them.
ruleset write_choice: 0..REGIONS*2; load_choice: 0..WINDOWS do
rule "port accepts at one edge"
  mode = RUNNING
  & (write_choice != 0 | load_choice != 0)
  & (write_choice != 0 -> write_count < WRITES)
  & (load_choice != 0 -> load_count < LOADS)
  & request_count + (write_choice != 0 ? 1 : 0) + (load_choice != 0 ? 1 : 0) <= TRACKER_DEPTH
  & (write_choice != 0 & (write_choice - 1) % 2 = 1 -> !watch)
==>
var
  region: region_t;
begin
  if write_choice != 0 then
    region := (write_choice - 1) / 2;
    accept_write(region, (write_choice - 1) % 2 = 1);
  end;
  if load_choice != 0 then
    accept_load(load_choice - 1);
  end;

  if VARIANT = 1 & load_choice != 0 then
    send_request(CHECK, 0, load_choice - 1);
  end;
  if write_choice != 0 then
    send_request(MARK, region, 0);
  end;
  if VARIANT != 1 & load_choice != 0 then
    send_request(CHECK, 0, load_choice - 1);
  end;
end;
end;


-- Tracker

rule "tracker takes a mark or a check"
  request_count > 0
  & (requests[0].kind = CHECK -> notice_count < NOTICE_DEPTH)
==>
var
  wait: wait_t;
  found: boolean;
begin
  if requests[0].kind = MARK then
    map[open][requests[0].region] := true;
    count[open] := count[open] + 1;
    found := false;
    for k: 0..WRITES-1 do
      if !found & k < write_count & !writes[k].marked then
        writes[k].marked := true;
        writes[k].phase := open;
        found := true;
      end;
    end;
    if !found then
      error "mark for no write in flight";
    end;
  else
    if touches(requests[0].window, open) then
      wait := 2;
    elsif touches(requests[0].window, 1 - open) then
      wait := 1;
    else
      wait := 0;
    end;
    send_notice(WAIT, wait);
  end;

  for k: 0..TRACKER_DEPTH-2 do
    requests[k] := requests[k + 1];
  end;
  undefine requests[TRACKER_DEPTH - 1];
  request_count := request_count - 1;
end;

-- Swaps with both maps clear change nothing but the open pointer, so they
-- are left out.
rule "tracker swaps phases"
  count[1 - open] = 0
  & notice_count < NOTICE_DEPTH
  & exists p: phase_t do exists r: region_t do map[p][r] end end
==>
begin
  for r: region_t do
    map[1 - open][r] := false;
  end;
  open := 1 - open;
  send_notice(SWAP, 0);
end;


-- Write path

rule "write lands"
  write_count > 0
  & writes[0].marked
  & (VARIANT = 3 -> !exists k: 0..LOADS-1 do
                       k < load_count & loads[k].pending[writes[0].region]
                     end)
==>
begin
  if owner != FUNCTIONAL then
    error "write reached a bank owned by MBIST";
  end;
  if writes[0].watched then
    watch_landed := true;
  end;

  if count[writes[0].phase] = 0 then
    error "landing in a phase with no write in flight";
  end;
  count[writes[0].phase] := count[writes[0].phase] - 1;

  for k: 0..WRITES-2 do
    writes[k] := writes[k + 1];
  end;
  undefine writes[WRITES - 1];
  write_count := write_count - 1;
  end_watch();
end;


-- Load unit. In the plan notices arrive in order. The second variant lets a
-- check result overtake a swap notice sent before it.
ruleset position: 0..NOTICE_DEPTH-1 do
rule "load unit takes a notice"
  position < notice_count
  & (position > 0 -> VARIANT = 2
                     & notices[position].kind = WAIT
                     & forall k: 0..NOTICE_DEPTH-1 do
                         k >= position | notices[k].kind = SWAP
                       end)
==>
var
  found: boolean;
begin
  if notices[position].kind = WAIT then
    found := false;
    for k: 0..LOADS-1 do
      if !found & k < load_count & loads[k].state = CHECKING then
        found := true;
        loads[k].wait := notices[position].wait;
        if notices[position].wait = 0 then
          loads[k].state := READING;
          undefine loads[k].wait;
        else
          loads[k].state := HELD;
        end;
      end;
    end;
    if !found then
      error "check result for no load";
    end;
  else
    for k: 0..LOADS-1 do
      if k < load_count & loads[k].state = HELD then
        loads[k].wait := loads[k].wait - 1;
        if loads[k].wait = 0 then
          loads[k].state := READING;
          undefine loads[k].wait;
        end;
      end;
    end;
  end;

  for k: 0..NOTICE_DEPTH-2 do
    if k >= position then
      notices[k] := notices[k + 1];
    end;
  end;
  undefine notices[NOTICE_DEPTH - 1];
  notice_count := notice_count - 1;
end;
end;

-- Only the oldest window reads, so windows leave in order.
ruleset region: region_t do
rule "oldest window reads a pixel"
  load_count > 0
  & loads[0].state = READING
  & loads[0].pending[region]
==>
begin
  if owner != FUNCTIONAL then
    error "read reached a bank owned by MBIST";
  end;
  if loads[0].watcher & region = watch_region & !watch_landed then
    error "load returned a value older than a write accepted before it";
  end;
  loads[0].pending[region] := false;

  if forall r: region_t do !loads[0].pending[r] end then
    for k: 0..LOADS-2 do
      loads[k] := loads[k + 1];
    end;
    undefine loads[LOADS - 1];
    load_count := load_count - 1;
    end_watch();
  end;
end;
end;


-- MBIST controller and the slice's side of it

rule "controller raises hold"
  controller = OFF & control_count < 2
==>
begin
  controls[control_count] := HOLD;
  control_count := control_count + 1;
  controller := HOLDING;
end;

rule "slice takes a control"
  control_count > 0
==>
begin
  if controls[0] = HOLD then
    if mode != RUNNING then
      error "hold while the slice is not running";
    end;
    mode := DRAINING;
  else
    if mode != IDLE then
      error "release while the slice is not idle";
    end;
    if count[0] != 0 | count[1] != 0 then
      error "tracker cleared with writes in flight";
    end;
    for p: phase_t do
      for r: region_t do
        map[p][r] := false;
      end;
    end;
    open := 0;
    owner := FUNCTIONAL;
    mode := RUNNING;
  end;

  if control_count = 2 then
    controls[0] := controls[1];
  end;
  undefine controls[1];
  control_count := control_count - 1;
end;

rule "slice reports idle"
  mode = DRAINING & drained()
==>
begin
  mode := IDLE;
  owner := MBIST;
  idle_sent := true;
end;

rule "controller takes idle"
  idle_sent
==>
begin
  if controller != HOLDING then
    error "idle while no hold is raised";
  end;
  idle_sent := false;
  controller := TESTING;
end;

rule "controller tests the banks"
  controller = TESTING
==>
begin
  if owner != MBIST then
    error "March operation on a bank owned by the slice";
  end;
  if control_count = 2 then
    error "control channel overflow";
  end;
  controls[control_count] := RELEASE;
  control_count := control_count + 1;
  controller := OFF;
end;


invariant "banks with MBIST only while the slice is idle"
  owner = MBIST -> mode = IDLE & drained();

invariant "phase counts match the writes in flight"
  forall p: phase_t do
    count[p] = marked_in(p)
  end;

liveness "every accepted load is delivered"
  load_count = 0;

liveness "every accepted write lands"
  write_count = 0;

liveness "MBIST gets the banks and returns them"
  controller = OFF & mode = RUNNING;
