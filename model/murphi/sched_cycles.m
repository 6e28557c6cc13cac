-- Position scheduler, cycle by cycle
--
-- One rule fires per clock cycle. It computes the scheduler's next state from
-- its registers and the inputs of this cycle, as the RTL does, and moves the
-- stand-ins for the host, the spectral engine, the walker, the tiles and the
-- amplitude store. Their latencies are scaled down (a pass takes PASS cycles
-- instead of 512) but keep their order. The stand-ins check the command
-- rules, buffer ownership and frame order, and ghost counters check the
-- probe and object versions.

const
  POSITIONS: 3;
  FRAMES_ANY_CYCLE: true;     -- else a frame arrives as soon as the store has room
  FACTORS_ANY_CYCLE: false;   -- else the host sets FACTORS_VALID as soon as it is clear
  SWEEP_STARTS: true;         -- else no position carries the sweep-start flag
  STOPS: 0;                   -- times the host may stop (RUN clear or a transfer)
  TILES: 2;
  QUEUE_DEPTH: 2;
  DROP_DEPTH: 2;

  -- engine and unit latencies, scaled
  PASS: 4;
  BARRIER: 2;
  DF_LATENCY: 7;          -- I2 command to the last difference in the hub register
  TILE_LATENCY: 2;        -- last difference to tile done
  GATHER_CYCLES: 6;       -- gather start to gather done
  EW_TO_F1: 2;
  FRAME_RELEASE: 6;       -- F2 command to its frame leaving the store
  AMP_RETURN: 2;          -- store count to the scheduler's input
  RELEASE_OFFSET: 3;      -- vector leaving the FFT to the last difference

  -- scheduler waits, set from the latencies above
  DROP_SETTLE: 4;
  FRAME_HOLD: 9;
  COUNT_MAX: 15;

type
  arrival_t: 0..POSITIONS-1;
  count_t: 0..POSITIONS;
  patch_t: enum { P0, P1, P2, OUT };
  slot_t: 0..1;
  tile_t: 0..TILES-1;
  ticket_t: 0..7;
  queue_count_t: 0..QUEUE_DEPTH;
  stops_t: 0..STOPS;
  drop_count_t: 0..DROP_DEPTH;
  frame_count_t: 0..2;
  release_count_t: 0..COUNT_MAX;
  stage_t: enum { GATHER, READY, DID_F1, DID_F2, DID_I1, UPDATE };
  pass_t: enum { F1, F2, I1, I2 };
  fill_t: enum { EMPTY, FILLING, FULL };

  slot_rec: record
    valid: boolean;
    arrival: arrival_t;
    index: arrival_t;             -- accepted index, for the checks only
    last: boolean;
    ticket: ticket_t;
    set: count_t;
    stage: stage_t;
    done: array [tile_t] of boolean;
  end;

  sched_t: record
    queue_count: queue_count_t;
    queue: array [0..QUEUE_DEPTH-1] of arrival_t;

    head_valid: boolean;
    head_arrival: arrival_t;
    head_overlap: array [slot_t] of boolean;
    head_factored: boolean;
    head_held: boolean;
    head_clear: boolean;

    pending_start: boolean;
    after_last: boolean;
    parity: slot_t;
    ticket_next: ticket_t;
    drop_count: drop_count_t;
    drop_ticket: array [0..DROP_DEPTH-1] of ticket_t;
    serve: ticket_t;
    frame_wait: 0..FRAME_HOLD;
    current_set: count_t;
    slot: array [slot_t] of slot_rec;

    gap_wait: 0..PASS-1;
    barrier_wait: 0..PASS+BARRIER-1;
    barrier_slot: slot_t;
    i1_due: boolean;
    i1_slot: slot_t;
    gather_busy: boolean;
    done_pointer: slot_t;
    release_count: release_count_t;

    -- registered outputs
    cmd_valid: boolean;
    cmd_pass: pass_t;
    cmd_slot: slot_t;
    gather_start: boolean;
    update_start: boolean;
    update_slot: slot_t;
    amp_drop: boolean;
    factors_take: boolean;
    position_done: boolean;
    position_dropped: boolean;
    release_valid: boolean;
    release_cycles: release_count_t;
    stop_flag: boolean;           -- for the checks only
  end;

  env_t: record
    -- host
    sent: count_t;
    stopped: boolean;
    stops_left: stops_t;
    patch: array [arrival_t] of patch_t;
    last: array [arrival_t] of boolean;
    start: array [arrival_t] of boolean;
    factors_valid: boolean;
    factor_id: count_t;

    -- amplitude store
    frames_sent: count_t;
    store_count: frame_count_t;
    store_owner: array [0..1] of arrival_t;
    amp_pipe: array [1..AMP_RETURN] of frame_count_t;
    drop_apply: boolean;
    free_left: 0..FRAME_RELEASE;
    free_owner: arrival_t;

    -- spectral
    since_cmd: 0..PASS+BARRIER;
    previous_valid: boolean;
    previous_pass: pass_t;
    previous_slot: slot_t;
    r_pass: array [slot_t] of pass_t;
    r_left: array [slot_t] of 0..PASS+BARRIER;
    x_fill: array [slot_t] of fill_t;
    df_left: 0..DF_LATENCY;
    df_slot: slot_t;
    df_last: boolean;
    bus_tail: boolean;

    -- walker and tiles
    gather_left: 0..GATHER_CYCLES;
    gather_slot: slot_t;
    gather_done: boolean;
    since_gathered: array [slot_t] of 0..EW_TO_F1;
    tile_left: array [tile_t] of 0..TILE_LATENCY+1;
    tile_done: array [tile_t] of boolean;

    -- ghosts
    accepted: count_t;
    processed: count_t;
    updates_issued: count_t;
    probe_version: count_t;
    object_written: array [tile_t] of count_t;
    accepted_patch: array [arrival_t] of patch_t;
    accepted_last: array [arrival_t] of boolean;
    drops_listed: count_t;
    drop_list: array [arrival_t] of arrival_t;
    drops_served: count_t;
    pending_start: boolean;
    head_took: boolean;
    head_set: count_t;
    held_by_update: boolean;
    df_seen: 0..COUNT_MAX;
    finished: boolean;
  end;

var
  s: sched_t;
  e: env_t;


function overlap(a: patch_t; b: patch_t): boolean;
begin
  if a = OUT | b = OUT then
    return false;
  end;
  return !((a = P0 & b = P2) | (a = P2 & b = P0));
end;

function other(x: slot_t): slot_t;
begin
  return 1 - x;
end;

function next_ticket(t: ticket_t): ticket_t;
begin
  return (t + 1) % 8;
end;

function written_now(o: sched_t; oe: env_t; x: slot_t): boolean;
begin
  if !o.slot[x].valid | o.slot[x].stage != UPDATE | o.done_pointer != x then
    return false;
  end;
  for t: tile_t do
    if !o.slot[x].done[t] & !oe.tile_done[t] then
      return false;
    end;
  end;
  return true;
end;

function frame_ok(o: sched_t; oe: env_t): boolean;
begin
  return o.frame_wait = 0 & oe.amp_pipe[AMP_RETURN] >= 1;
end;

function barrier_on(o: sched_t; x: slot_t): boolean;
begin
  return o.barrier_wait != 0 & o.barrier_slot = x;
end;

function update_gate(o: sched_t; oe: env_t; x: slot_t): boolean;
var y: slot_t;
begin
  y := other(x);
  if o.slot[x].last then
    return true;
  end;
  if o.slot[y].valid then
    return o.slot[y].stage != GATHER & o.slot[y].stage != READY;
  end;
  return o.head_valid & oe.patch[o.head_arrival] != OUT & o.parity = y & o.head_overlap[x];
end;

-- the pass that slot x may start now, if any
function can_issue(o: sched_t; oe: env_t; x: slot_t): boolean;
begin
  if !o.slot[x].valid then
    return false;
  end;
  switch o.slot[x].stage
  case READY:
    return true;
  case DID_F1:
    return !barrier_on(o, x) & frame_ok(o, oe) & o.slot[x].ticket = o.serve;
  case DID_I1:
    return !barrier_on(o, x) & o.done_pointer = x & update_gate(o, oe, x);
  else
    return false;
  end;
end;

procedure clear_slot(var x: slot_rec);
begin
  x.valid := false;
  undefine x.arrival;
  undefine x.index;
  x.last := false;
  undefine x.ticket;
  undefine x.set;
  undefine x.stage;
  for t: tile_t do
    x.done[t] := false;
  end;
end;

procedure clear_head(var n: sched_t);
begin
  n.head_valid := false;
  undefine n.head_arrival;
  for x: slot_t do
    n.head_overlap[x] := false;
  end;
  n.head_factored := false;
  n.head_held := false;
  n.head_clear := false;
end;


-- Scheduler, one clock edge

procedure scheduler_step(o: sched_t; oe: env_t; push: boolean; var n: sched_t);
var x: slot_t;
var y: slot_t;
var hold: boolean;
var need_factors: boolean;
var issued: boolean;
var complete: boolean;
var a: arrival_t;
begin
  n := o;

  -- pulses
  n.cmd_valid := false;
  undefine n.cmd_pass;
  undefine n.cmd_slot;
  n.gather_start := false;
  n.update_start := false;
  undefine n.update_slot;
  n.amp_drop := false;
  n.factors_take := false;
  n.position_done := false;
  n.position_dropped := false;
  n.release_valid := false;
  undefine n.release_cycles;
  n.stop_flag := false;

  -- release counter
  if oe.df_last then
    n.release_count := RELEASE_OFFSET + 2;
  elsif o.release_count < COUNT_MAX then
    n.release_count := o.release_count + 1;
  end;

  -- update writes
  x := o.done_pointer;
  for t: tile_t do
    if oe.tile_done[t] then
      assert o.slot[x].valid & o.slot[x].stage = UPDATE & !o.slot[x].done[t] "tile done without an update";
      n.slot[x].done[t] := true;
    end;
  end;
  if written_now(o, oe, x) then
    clear_slot(n.slot[x]);
    n.position_done := true;
    n.done_pointer := other(x);
  end;

  -- gather done
  if oe.gather_done then
    x := other(o.parity);
    assert o.gather_busy & o.slot[x].valid & o.slot[x].stage = GATHER "gather done without a gather";
    n.slot[x].stage := READY;
    n.gather_busy := false;
  end;

  -- queue and head
  if o.head_valid then
    need_factors := (oe.start[o.head_arrival] | o.pending_start) & !o.head_factored;
    if oe.patch[o.head_arrival] = OUT then
      if o.drop_count < DROP_DEPTH then
        n.position_dropped := true;
        y := other(o.parity);
        if oe.last[o.head_arrival] & o.slot[y].valid & o.slot[y].stage != UPDATE then
          n.slot[y].last := true;
          n.after_last := true;
        end;
        if oe.start[o.head_arrival] then
          n.pending_start := true;
        end;
        n.drop_ticket[o.drop_count] := o.ticket_next;
        n.drop_count := o.drop_count + 1;
        n.ticket_next := next_ticket(o.ticket_next);
        clear_head(n);
      end;
    elsif need_factors then
      if oe.factors_valid then
        n.current_set := oe.factor_id;
        n.factors_take := true;
        n.head_factored := true;
        n.pending_start := false;
      end;
    elsif !o.head_clear then
      hold := false;
      for z: slot_t do
        if o.slot[z].valid & !written_now(o, oe, z) & (o.head_overlap[z] | o.after_last) then
          hold := true;
        end;
      end;
      if hold then
        n.head_held := true;
      else
        n.head_clear := true;
        n.head_held := false;
        if o.head_held then
          n.release_valid := true;
          n.release_cycles := o.release_count;
        end;
      end;
    elsif !o.slot[o.parity].valid & !o.gather_busy then
      x := o.parity;
      n.gather_start := true;
      n.gather_busy := true;
      n.slot[x].valid := true;
      n.slot[x].arrival := o.head_arrival;
      n.slot[x].index := oe.accepted;
      n.slot[x].last := oe.last[o.head_arrival];
      n.slot[x].ticket := o.ticket_next;
      n.slot[x].set := o.current_set;
      n.slot[x].stage := GATHER;
      for t: tile_t do
        n.slot[x].done[t] := false;
      end;
      n.ticket_next := next_ticket(o.ticket_next);
      n.parity := other(x);
      n.after_last := oe.last[o.head_arrival];
      clear_head(n);
    end;
  elsif o.queue_count = 0 then
    -- stopped with no position behind the newest: it takes the last flag
    y := other(o.parity);
    if oe.stopped & o.slot[y].valid & !o.slot[y].last & o.slot[y].stage != UPDATE then
      n.slot[y].last := true;
      n.after_last := true;
      n.stop_flag := true;
    end;
  else
    a := o.queue[0];
    n.head_valid := true;
    n.head_arrival := a;
    for z: slot_t do
      n.head_overlap[z] := o.slot[z].valid & overlap(oe.patch[a], oe.patch[o.slot[z].arrival]);
    end;
    n.head_factored := false;
    n.head_held := false;
    n.head_clear := false;
  end;

  -- queue storage
  if !o.head_valid & o.queue_count > 0 then
    if o.queue_count = 2 then
      n.queue[0] := o.queue[1];
    else
      undefine n.queue[0];
    end;
    undefine n.queue[1];
    n.queue_count := o.queue_count - 1;
  end;
  if push then
    n.queue[n.queue_count] := oe.sent;
    n.queue_count := n.queue_count + 1;
  end;

  -- frame order: drops and F2 take frames by ticket
  issued := false;
  if o.frame_wait != 0 then
    n.frame_wait := o.frame_wait - 1;
  end;
  if o.drop_count > 0 & o.drop_ticket[0] = o.serve & frame_ok(o, oe) then
    n.amp_drop := true;
    n.serve := next_ticket(o.serve);
    n.frame_wait := DROP_SETTLE;
    if n.drop_count = 2 then
      n.drop_ticket[0] := n.drop_ticket[1];
    else
      undefine n.drop_ticket[0];
    end;
    undefine n.drop_ticket[1];
    n.drop_count := n.drop_count - 1;
  end;

  -- pass slot
  if o.barrier_wait != 0 then
    n.barrier_wait := o.barrier_wait - 1;
  end;
  if o.gap_wait != 0 then
    n.gap_wait := o.gap_wait - 1;
  else
    if o.i1_due then
      x := o.i1_slot;
      n.cmd_valid := true;
      n.cmd_pass := I1;
      n.cmd_slot := x;
      n.slot[x].stage := DID_I1;
      n.i1_due := false;
      n.barrier_wait := PASS + BARRIER - 1;
      n.barrier_slot := x;
      n.gap_wait := PASS - 1;
    else
      if can_issue(o, oe, o.done_pointer) then
        x := o.done_pointer;
        issued := true;
      elsif can_issue(o, oe, other(o.done_pointer)) then
        x := other(o.done_pointer);
        issued := true;
      end;
      if issued then
        n.cmd_valid := true;
        n.cmd_slot := x;
        n.gap_wait := PASS - 1;
        switch o.slot[x].stage
        case READY:
          n.cmd_pass := F1;
          n.slot[x].stage := DID_F1;
          n.barrier_wait := PASS + BARRIER - 1;
          n.barrier_slot := x;
        case DID_F1:
          n.cmd_pass := F2;
          n.slot[x].stage := DID_F2;
          n.serve := next_ticket(o.serve);
          n.frame_wait := FRAME_HOLD;
          n.i1_due := true;
          n.i1_slot := x;
        case DID_I1:
          n.cmd_pass := I2;
          n.slot[x].stage := UPDATE;
          n.update_start := true;
          n.update_slot := x;
        end;
      end;
    end;
  end;
end;


-- Stand-ins and checks, one clock edge

function expected_probe(oe: env_t; k: arrival_t): count_t;
begin
  if k = 0 then
    return 0;
  end;
  if overlap(oe.accepted_patch[k-1], oe.accepted_patch[k]) | oe.accepted_last[k-1] then
    return k;
  end;
  return k - 1;
end;

procedure pop_store(var n: env_t);
begin
  if n.store_count = 2 then
    n.store_owner[0] := n.store_owner[1];
  else
    undefine n.store_owner[0];
  end;
  undefine n.store_owner[1];
  n.store_count := n.store_count - 1;
end;

procedure environment_step(o: sched_t; oe: env_t; push: boolean; patch: patch_t;
                           last: boolean; start: boolean; frame: boolean;
                           write_factors: boolean; skew: boolean; var n: env_t);
var x: slot_t;
var k: arrival_t;
var a: arrival_t;
begin
  n := oe;

  -- host
  if push then
    n.patch[oe.sent] := patch;
    n.last[oe.sent] := last;
    n.start[oe.sent] := start;
    n.sent := oe.sent + 1;
  end;
  if o.factors_take then
    assert oe.factors_valid "factors taken while not valid";
    n.factors_valid := false;
  end;
  if write_factors then
    n.factor_id := oe.factor_id + 1;
    n.factors_valid := true;
  end;

  -- order in which the head consumes arrivals
  if o.factors_take then
    a := oe.processed;
    assert oe.patch[a] != OUT & (oe.start[a] | oe.pending_start) & !oe.head_took "factors taken by a position without a sweep start";
    n.head_took := true;
    n.head_set := oe.factor_id;
  end;
  if o.position_dropped then
    a := oe.processed;
    assert oe.patch[a] = OUT "in-range position dropped";
    if oe.start[a] then
      n.pending_start := true;
    end;
    if oe.last[a] & oe.accepted > 0 then
      if oe.updates_issued < oe.accepted then
        n.accepted_last[oe.accepted - 1] := true;
      end;
    end;
    n.drop_list[oe.drops_listed] := a;
    n.drops_listed := oe.drops_listed + 1;
    n.processed := oe.processed + 1;
  end;

  if o.stop_flag then
    assert oe.accepted > 0 & oe.updates_issued < oe.accepted "last flag for a stop on a position already updated";
    n.accepted_last[oe.accepted - 1] := true;
  end;

  -- gather start: ownership and the versions that the exit wave sees
  if o.gather_start then
    x := other(o.parity);
    k := oe.accepted;
    a := oe.processed;
    assert o.slot[x].arrival = a "gather out of arrival order";
    assert oe.patch[a] != OUT "gather of a dropped position";
    assert oe.gather_left = 0 & !oe.gather_done "gather while another gather runs";
    assert oe.df_left = 0 & !oe.df_last & !oe.bus_tail "gather while an update uses the tiles";
    assert oe.x_fill[x] = EMPTY "gather into an X buffer still owned";
    n.accepted_patch[k] := oe.patch[a];
    n.accepted_last[k] := oe.last[a];
    for j: arrival_t do
      if j < k then
        if overlap(oe.accepted_patch[j], oe.patch[a]) then
          for t: tile_t do
            assert oe.object_written[t] > j "exit wave reads an object that misses an overlapping update";
          end;
        end;
      end;
    end;
    assert oe.updates_issued = oe.probe_version "exit wave reads a probe being updated";
    if k > 0 then
      if overlap(oe.accepted_patch[k-1], oe.patch[a]) | oe.accepted_last[k-1] then
        assert oe.probe_version = k "exit wave sees the wrong probe version";
      else
        assert oe.probe_version = k - 1 "exit wave sees the wrong probe version";
      end;
    end;
    if oe.start[a] | oe.pending_start then
      assert oe.head_took "sweep start gathered without its factors";
      assert o.slot[x].set = oe.head_set "position took the wrong factor set";
      n.pending_start := false;
    end;
    n.head_took := false;
    undefine n.head_set;
    n.accepted := k + 1;
    n.processed := a + 1;
    n.x_fill[x] := FILLING;
    n.gather_left := GATHER_CYCLES - 1;
    n.gather_slot := x;
  end;

  -- walker
  n.gather_done := false;
  if oe.gather_left != 0 then
    n.gather_left := oe.gather_left - 1;
    if oe.gather_left = 1 then
      n.gather_done := true;
      n.x_fill[oe.gather_slot] := FULL;
      n.since_gathered[oe.gather_slot] := 0;
      undefine n.gather_slot;
    end;
  end;
  for z: slot_t do
    if oe.since_gathered[z] < EW_TO_F1 then
      n.since_gathered[z] := oe.since_gathered[z] + 1;
    end;
  end;

  -- spectral commands
  if oe.since_cmd < PASS + BARRIER then
    n.since_cmd := oe.since_cmd + 1;
  end;
  for z: slot_t do
    if oe.r_left[z] != 0 then
      n.r_left[z] := oe.r_left[z] - 1;
    end;
  end;
  if o.cmd_valid then
    x := o.cmd_slot;
    assert !oe.previous_valid | oe.since_cmd >= PASS "pass command within a pass";
    if oe.previous_valid & oe.previous_pass = F2 then
      assert o.cmd_pass = I1 & oe.previous_slot = x & oe.since_cmd = PASS "F2 not followed at once by its I1";
    end;
    switch o.cmd_pass
    case F1:
      assert oe.x_fill[x] = FULL & oe.since_gathered[x] >= EW_TO_F1 "F1 before its gather is done";
      n.r_pass[x] := F1;
      n.r_left[x] := PASS + BARRIER - 1;
    case F2:
      assert oe.r_pass[x] = F1 & oe.r_left[x] = 0 "F2 reads R before F1 wrote it";
      assert oe.free_left = 0 & oe.store_count >= 1 "F2 without a complete frame";
      assert oe.store_owner[0] = o.slot[x].arrival "F2 takes a frame of another position";
      n.free_left := FRAME_RELEASE;
      n.free_owner := o.slot[x].arrival;
    case I1:
      assert oe.previous_valid & oe.previous_pass = F2 "I1 without F2";
      n.r_pass[x] := I1;
      n.r_left[x] := PASS + BARRIER - 1;
    case I2:
      assert oe.r_pass[x] = I1 & oe.r_left[x] = 0 "I2 reads R before I1 wrote it";
      assert oe.x_fill[x] = FULL "I2 without its exit wave";
      assert oe.df_left = 0 "I2 while another I2 drains";
      assert oe.gather_left = 0 "update while a gather uses the tiles";
    end;
    n.previous_valid := true;
    n.previous_pass := o.cmd_pass;
    n.previous_slot := x;
    n.since_cmd := 1;
  end;

  -- update start
  if o.update_start then
    x := o.update_slot;
    k := o.slot[x].index;
    assert k = oe.updates_issued "updates out of position order";
    assert oe.probe_version + 1 >= k "update reads a probe more than one update behind";
    if oe.start[o.slot[x].arrival] then
      assert o.slot[x].set >= 1 "sweep-start position updates with the zero set";
    end;
    n.updates_issued := oe.updates_issued + 1;
    n.df_left := DF_LATENCY - 1;
    n.df_slot := x;
  end;

  -- last difference and tile writes
  n.df_last := false;
  n.bus_tail := oe.df_last;
  if oe.df_left != 0 then
    n.df_left := oe.df_left - 1;
    if oe.df_left = 1 then
      n.df_last := true;
      n.x_fill[oe.df_slot] := EMPTY;
      undefine n.df_slot;
      for t: tile_t do
        n.tile_left[t] := TILE_LATENCY - 1;
      end;
      if skew then
        n.tile_left[TILES-1] := TILE_LATENCY;
      end;
    end;
  end;
  for t: tile_t do
    n.tile_done[t] := false;
    if oe.tile_left[t] != 0 then
      n.tile_left[t] := oe.tile_left[t] - 1;
      if oe.tile_left[t] = 1 then
        n.tile_done[t] := true;
      end;
    end;
  end;
  for t: tile_t do
    if oe.tile_done[t] then
      n.object_written[t] := oe.object_written[t] + 1;
    end;
  end;
  if forall t: tile_t do n.object_written[t] > oe.probe_version end then
    n.probe_version := oe.probe_version + 1;
  end;

  -- release: exactly one cycle after the update that it waited for
  if oe.df_last then
    n.df_seen := 1;
  elsif oe.df_seen != 0 & oe.df_seen < COUNT_MAX then
    n.df_seen := oe.df_seen + 1;
  end;
  if o.release_valid then
    assert oe.held_by_update "release without a completed update";
    assert o.release_cycles = oe.df_seen + RELEASE_OFFSET "release count differs from the measured cycles";
  end;
  n.held_by_update := false;
  for t: tile_t do
    if oe.tile_done[t] then
      n.held_by_update := true;
    end;
  end;

  -- amplitude store
  if oe.drop_apply then
    assert oe.store_count >= 1 & oe.drops_served < oe.drops_listed "drop with no frame";
    assert oe.store_owner[0] = oe.drop_list[oe.drops_served] "drop discards a frame of another position";
    pop_store(n);
    n.drops_served := oe.drops_served + 1;
  end;
  n.drop_apply := o.amp_drop;
  if oe.free_left != 0 then
    n.free_left := oe.free_left - 1;
    if oe.free_left = 1 then
      assert n.store_count >= 1 & n.store_owner[0] = oe.free_owner "F2 frees a frame of another position";
      pop_store(n);
      undefine n.free_owner;
    end;
  end;
  if frame then
    n.store_owner[n.store_count] := oe.frames_sent;
    n.store_count := n.store_count + 1;
    n.frames_sent := oe.frames_sent + 1;
  end;
  n.amp_pipe[1] := oe.store_count;
  for i: 2..AMP_RETURN do
    n.amp_pipe[i] := oe.amp_pipe[i-1];
  end;
end;


function all_done(): boolean;
begin
  return e.sent = POSITIONS & e.processed = POSITIONS & s.queue_count = 0 & !s.head_valid &
         !s.slot[0].valid & !s.slot[1].valid & s.drop_count = 0 & e.drops_served = e.drops_listed &
         !e.drop_apply & e.free_left = 0 & e.frames_sent = POSITIONS;
end;


procedure reset_all();
begin
  s.queue_count := 0;
  undefine s.queue;
  clear_head(s);
  s.pending_start := false;
  s.after_last := false;
  s.parity := 0;
  s.ticket_next := 0;
  s.drop_count := 0;
  undefine s.drop_ticket;
  s.serve := 0;
  s.frame_wait := 0;
  s.current_set := 0;
  for x: slot_t do
    clear_slot(s.slot[x]);
  end;
  s.gap_wait := 0;
  s.barrier_wait := 0;
  s.barrier_slot := 0;
  s.i1_due := false;
  s.i1_slot := 0;
  s.gather_busy := false;
  s.done_pointer := 0;
  s.release_count := COUNT_MAX;
  s.cmd_valid := false;
  undefine s.cmd_pass;
  undefine s.cmd_slot;
  s.gather_start := false;
  s.update_start := false;
  undefine s.update_slot;
  s.amp_drop := false;
  s.factors_take := false;
  s.position_done := false;
  s.position_dropped := false;
  s.release_valid := false;
  undefine s.release_cycles;
  s.stop_flag := false;

  e.sent := 0;
  e.stopped := false;
  e.stops_left := STOPS;
  undefine e.patch;
  undefine e.last;
  undefine e.start;
  e.factors_valid := false;
  e.factor_id := 0;
  e.frames_sent := 0;
  e.store_count := 0;
  undefine e.store_owner;
  for i: 1..AMP_RETURN do
    e.amp_pipe[i] := 0;
  end;
  e.drop_apply := false;
  e.free_left := 0;
  undefine e.free_owner;
  e.since_cmd := PASS + BARRIER;
  e.previous_valid := false;
  undefine e.previous_pass;
  undefine e.previous_slot;
  for x: slot_t do
    e.r_pass[x] := F1;
    e.r_left[x] := 0;
    e.x_fill[x] := EMPTY;
    e.since_gathered[x] := EW_TO_F1;
  end;
  undefine e.r_pass;
  e.df_left := 0;
  undefine e.df_slot;
  e.df_last := false;
  e.bus_tail := false;
  e.gather_left := 0;
  undefine e.gather_slot;
  e.gather_done := false;
  for t: tile_t do
    e.tile_left[t] := 0;
    e.tile_done[t] := false;
    e.object_written[t] := 0;
  end;
  e.accepted := 0;
  e.processed := 0;
  e.updates_issued := 0;
  e.probe_version := 0;
  undefine e.accepted_patch;
  undefine e.accepted_last;
  e.drops_listed := 0;
  undefine e.drop_list;
  e.drops_served := 0;
  e.pending_start := false;
  e.head_took := false;
  undefine e.head_set;
  e.held_by_update := false;
  e.df_seen := 0;
  e.finished := false;
end;

startstate "reset"
begin
  reset_all();
end;


-- The host may send one position a cycle while pos_ready is high, finish an
-- amplitude frame while the store has room, and set FACTORS_VALID while it
-- is clear. The last tile may report one cycle late. Letting both frames
-- and factors come in any cycle takes too long, so each run frees one of
-- them. The host sends nothing while it is stopped (below), and the final
-- position needs the last flag only when no stop is left for it.

ruleset send: boolean; patch: patch_t; last: boolean; start: boolean;
        frame: boolean; write_factors: boolean; skew: boolean do
  rule "clock"
    !e.finished &
    (send | (patch = P0 & !last & !start)) &
    (SWEEP_STARTS | !start) &
    (!send | (!e.stopped & s.queue_count < QUEUE_DEPTH & e.sent < POSITIONS &
              (last | e.sent < POSITIONS - 1 | e.stops_left > 0))) &
    (frame -> (e.frames_sent < POSITIONS & e.store_count < 2)) &
    (frame | FRAMES_ANY_CYCLE | !(e.frames_sent < POSITIONS & e.store_count < 2)) &
    (write_factors -> (!e.factors_valid & e.factor_id < POSITIONS)) &
    (write_factors | FACTORS_ANY_CYCLE | !(!e.factors_valid & e.factor_id < POSITIONS)) &
    (!skew | e.df_left = 1)
  ==>
  var o: sched_t;
  var oe: env_t;
  begin
    o := s;
    oe := e;
    scheduler_step(o, oe, send, s);
    environment_step(o, oe, send, patch, last, start, frame, write_factors, skew, e);
    if all_done() then
      e.finished := true;
    end;
  end;
end;

-- The host stops, as by clearing RUN or requesting a transfer, between two
-- clock edges. Frames still come, as they do for a transfer. A stop after
-- the final position lasts to the end.
rule "host stops"
  !e.finished & !e.stopped & e.stops_left > 0
==>
begin
  e.stopped := true;
  e.stops_left := e.stops_left - 1;
end;

rule "host goes on"
  !e.finished & e.stopped & e.sent < POSITIONS
==>
begin
  e.stopped := false;
end;

-- A finished run starts again, so that only a stuck run is a deadlock
rule "restart"
  e.finished
==>
begin
  reset_all();
end;
