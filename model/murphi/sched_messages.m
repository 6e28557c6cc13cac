-- Position scheduler, message level
--
-- The scheduler, the spectral engine, the gather walker, two tiles and the
-- amplitude store exchange one-place messages with any delay. Every unit
-- checks each message against its own state, so a message that arrives in a
-- state that does not expect it is an error. Ghost counters track the probe
-- and object versions that each exit wave and update sees.

const
  POSITIONS: 4;
  TILES: 2;
  STOPS: 0;       -- times the host may stop (RUN clear or a transfer)

type
  arrival_t: 0..POSITIONS-1;
  count_t: 0..POSITIONS;
  tile_t: 0..TILES-1;
  buffer_t: 0..1;
  frame_slot_t: 0..1;
  frame_count_t: 0..2;
  stops_t: 0..STOPS;

  -- P0 overlaps P1 and P1 overlaps P2, but P0 does not overlap P2
  patch_t: enum { P0, P1, P2, OUT };

  stage_t: enum { NONE, GATHER, READY, DID_F1, DID_F2, DID_I1, DID_I2, WRITTEN };
  pass_t: enum { F1, F2, I1, I2 };
  fill_t: enum { EMPTY, FILLING, FULL };

  command_t: record
    valid: boolean;
    pass: pass_t;
    position: arrival_t;
  end;

  note_t: record
    valid: boolean;
    position: arrival_t;
  end;

  buffer_state_t: record
    fill: fill_t;
    pass: pass_t;
    position: arrival_t;
  end;

  tile_queue_t: record
    count: 0..2;
    entry: array [0..1] of arrival_t;
  end;

var
  -- host
  sent: count_t;
  host_patch: array [arrival_t] of patch_t;
  host_last: array [arrival_t] of boolean;
  host_start: array [arrival_t] of boolean;
  frames_sent: count_t;
  factors_valid: boolean;
  stopped: boolean;
  stops_left: stops_t;

  -- scheduler head
  head_valid: boolean;
  head_arrival: arrival_t;
  head_factored: boolean;
  pending_start: boolean;
  after_last: boolean;

  -- scheduler positions, by accepted index
  accepted: count_t;
  stage: array [arrival_t] of stage_t;
  position_arrival: array [arrival_t] of arrival_t;
  position_patch: array [arrival_t] of patch_t;
  position_last: array [arrival_t] of boolean;
  tile_written: array [arrival_t] of array [tile_t] of boolean;
  updates_issued: count_t;

  -- scheduler pass and frame state
  engine_free: boolean;
  i1_due: boolean;
  last_command: command_t;
  barrier_done: boolean;
  frame_busy: boolean;
  frames_served: count_t;
  drop_pending: array [arrival_t] of boolean;

  -- messages
  to_walker: note_t;
  gather_done: note_t;
  to_spectral: command_t;
  df_last: note_t;
  amp_drop: note_t;
  tile_done: array [tile_t] of note_t;

  -- spectral
  engine_input: command_t;
  engine_output: command_t;
  x_buffer: array [buffer_t] of buffer_state_t;
  r_buffer: array [buffer_t] of buffer_state_t;
  s_buffer: buffer_state_t;
  previous_pass: command_t;
  amp_count: frame_count_t;
  amp_owner: array [frame_slot_t] of arrival_t;

  -- walker and tiles
  walker_busy: boolean;
  walker_position: arrival_t;
  tile_queue: array [tile_t] of tile_queue_t;
  difference_sent: array [arrival_t] of boolean;

  -- ghost versions
  probe_version: count_t;
  object_written: array [tile_t] of count_t;


function overlap(a: patch_t; b: patch_t): boolean;
begin
  if a = OUT | b = OUT then
    return false;
  end;
  return !((a = P0 & b = P2) | (a = P2 & b = P0));
end;

function buffer_of(k: arrival_t): buffer_t;
begin
  return k % 2;
end;

function in_scoreboard(k: arrival_t): boolean;
begin
  return stage[k] != NONE & stage[k] != WRITTEN;
end;

function head_patch(): patch_t;
begin
  return host_patch[head_arrival];
end;

-- The exit wave of k sees every probe update up to k-2, or up to k-1 when
-- k overlaps k-1 or k-1 carries the last flag.
function expected_probe(k: arrival_t): count_t;
begin
  if k = 0 then
    return 0;
  end;
  if overlap(position_patch[k-1], position_patch[k]) | position_last[k-1] then
    return k;
  end;
  return k - 1;
end;

-- I2 of k waits for the F1 of k+1, unless k+1 overlaps k or k is last
function update_gate(k: arrival_t): boolean;
begin
  if position_last[k] then
    return true;
  end;
  if k + 1 < accepted then
    return stage[k+1] != GATHER & stage[k+1] != READY;
  end;
  return head_valid & k + 1 = accepted & overlap(position_patch[k], head_patch());
end;

function held(): boolean;
begin
  for j: arrival_t do
    if j < accepted & in_scoreboard(j) then
      if overlap(position_patch[j], head_patch()) | after_last then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure issue(pass: pass_t; k: arrival_t);
begin
  assert !to_spectral.valid "command while the previous one is undelivered";
  to_spectral.valid := true;
  to_spectral.pass := pass;
  to_spectral.position := k;
  engine_free := false;
  last_command.valid := true;
  last_command.pass := pass;
  last_command.position := k;
  barrier_done := false;
end;

procedure clear_buffer(var b: buffer_state_t);
begin
  b.fill := EMPTY;
  undefine b.pass;
  undefine b.position;
end;

procedure fill_buffer(var b: buffer_state_t; fill: fill_t; pass: pass_t; k: arrival_t);
begin
  b.fill := fill;
  b.pass := pass;
  b.position := k;
end;

procedure pop_frame();
begin
  if amp_count = 2 then
    amp_owner[0] := amp_owner[1];
  else
    undefine amp_owner[0];
  end;
  undefine amp_owner[1];
  amp_count := amp_count - 1;
end;

procedure clear_note(var n: note_t);
begin
  n.valid := false;
  undefine n.position;
end;

procedure clear_command(var c: command_t);
begin
  c.valid := false;
  undefine c.pass;
  undefine c.position;
end;


startstate "reset"
begin
  sent := 0;
  undefine host_patch;
  undefine host_last;
  undefine host_start;
  frames_sent := 0;
  factors_valid := false;
  stopped := false;
  stops_left := STOPS;

  head_valid := false;
  undefine head_arrival;
  head_factored := false;
  pending_start := false;
  after_last := false;

  accepted := 0;
  for k: arrival_t do
    stage[k] := NONE;
    drop_pending[k] := false;
    difference_sent[k] := false;
    for t: tile_t do
      tile_written[k][t] := false;
    end;
  end;
  undefine position_arrival;
  undefine position_patch;
  undefine position_last;
  updates_issued := 0;

  engine_free := true;
  i1_due := false;
  clear_command(last_command);
  barrier_done := false;
  frame_busy := false;
  frames_served := 0;

  clear_note(to_walker);
  clear_note(gather_done);
  clear_command(to_spectral);
  clear_note(df_last);
  clear_note(amp_drop);
  for t: tile_t do
    clear_note(tile_done[t]);
    tile_queue[t].count := 0;
    undefine tile_queue[t].entry;
    object_written[t] := 0;
  end;

  clear_command(engine_input);
  clear_command(engine_output);
  for b: buffer_t do
    clear_buffer(x_buffer[b]);
    clear_buffer(r_buffer[b]);
  end;
  clear_buffer(s_buffer);
  clear_command(previous_pass);
  amp_count := 0;
  undefine amp_owner;

  walker_busy := false;
  undefine walker_position;
  probe_version := 0;
end;


-- Host. It sends nothing while stopped (RUN clear or a transfer requested),
-- and a stop after the final position lasts to the end, so that position
-- needs the last flag only when no stop is left for it.

ruleset patch: patch_t; last: boolean; start: boolean do
  rule "host sends a position"
    sent < POSITIONS & !head_valid & !stopped & (last | sent < POSITIONS - 1 | stops_left > 0)
  ==>
  begin
    host_patch[sent] := patch;
    host_last[sent] := last;
    host_start[sent] := start;
    head_valid := true;
    head_arrival := sent;
    head_factored := false;
    sent := sent + 1;
  end;
end;

rule "host sends an amplitude frame"
  frames_sent < POSITIONS & amp_count < 2
==>
begin
  amp_owner[amp_count] := frames_sent;
  amp_count := amp_count + 1;
  frames_sent := frames_sent + 1;
end;

rule "host sets the factors valid"
  !factors_valid
==>
begin
  factors_valid := true;
end;

rule "host stops"
  !stopped & stops_left > 0
==>
begin
  stopped := true;
  stops_left := stops_left - 1;
end;

rule "host goes on"
  stopped & sent < POSITIONS
==>
begin
  stopped := false;
end;


-- Scheduler head

rule "drop an out-of-range position"
  head_valid & head_patch() = OUT
==>
var newest: arrival_t;
begin
  if host_last[head_arrival] & accepted > 0 then
    newest := accepted - 1;
    if stage[newest] = GATHER | stage[newest] = READY | stage[newest] = DID_F1 |
       stage[newest] = DID_F2 | stage[newest] = DID_I1 then
      position_last[newest] := true;
      after_last := true;
    end;
  end;
  if host_start[head_arrival] then
    pending_start := true;
  end;
  drop_pending[head_arrival] := true;
  head_valid := false;
  undefine head_arrival;
  head_factored := false;
end;

rule "stop flags the newest position"
  stopped & !head_valid & accepted > 0 & !position_last[accepted-1] &
  (stage[accepted-1] = GATHER | stage[accepted-1] = READY | stage[accepted-1] = DID_F1 |
   stage[accepted-1] = DID_F2 | stage[accepted-1] = DID_I1)
==>
begin
  position_last[accepted-1] := true;
  after_last := true;
end;

rule "take the factor set"
  head_valid & head_patch() != OUT & !head_factored &
  (host_start[head_arrival] | pending_start) & factors_valid
==>
begin
  factors_valid := false;
  pending_start := false;
  head_factored := true;
end;

rule "release and gather"
  head_valid & head_patch() != OUT &
  (head_factored | !(host_start[head_arrival] | pending_start)) &
  !held() &
  (accepted < 2 | stage[accepted-2] = WRITTEN) &
  (accepted < 1 | stage[accepted-1] != GATHER) &
  !to_walker.valid
==>
var k: arrival_t;
begin
  k := accepted;
  position_arrival[k] := head_arrival;
  position_patch[k] := head_patch();
  position_last[k] := host_last[head_arrival];

  -- the object must hold every earlier overlapping update in every tile
  for j: arrival_t do
    if j < k then
      if overlap(position_patch[j], position_patch[k]) then
        for t: tile_t do
          assert object_written[t] > j "exit wave reads an object that misses an overlapping update";
        end;
      end;
    end;
  end;
  assert updates_issued = probe_version "exit wave reads a probe that is being updated";
  assert probe_version = expected_probe(k) "exit wave sees the wrong probe version";

  stage[k] := GATHER;
  after_last := position_last[k];
  accepted := accepted + 1;
  to_walker.valid := true;
  to_walker.position := k;
  head_valid := false;
  undefine head_arrival;
  head_factored := false;
end;


-- Walker

rule "walker takes a gather"
  to_walker.valid
==>
var k: arrival_t;
begin
  k := to_walker.position;
  assert !walker_busy "gather while another gather runs";
  for t: tile_t do
    assert tile_queue[t].count = 0 "gather while a tile has an update";
  end;
  assert x_buffer[buffer_of(k)].fill = EMPTY "gather into an X buffer that is still owned";
  x_buffer[buffer_of(k)].fill := FILLING;
  x_buffer[buffer_of(k)].position := k;
  walker_busy := true;
  walker_position := k;
  clear_note(to_walker);
end;

rule "walker finishes a gather"
  walker_busy & !gather_done.valid
==>
begin
  x_buffer[buffer_of(walker_position)].fill := FULL;
  gather_done.valid := true;
  gather_done.position := walker_position;
  walker_busy := false;
  undefine walker_position;
end;

rule "scheduler sees gather done"
  gather_done.valid
==>
begin
  assert stage[gather_done.position] = GATHER "gather done for a position that is not gathering";
  stage[gather_done.position] := READY;
  clear_note(gather_done);
end;


-- Scheduler passes

rule "issue I1 after F2"
  engine_free & i1_due
==>
begin
  i1_due := false;
  stage[last_command.position] := DID_I1;
  issue(I1, last_command.position);
end;

ruleset k: arrival_t do
  rule "issue F1"
    engine_free & !i1_due & stage[k] = READY
  ==>
  begin
    stage[k] := DID_F1;
    issue(F1, k);
  end;

  rule "issue F2"
    engine_free & !i1_due & stage[k] = DID_F1 &
    (barrier_done | !(last_command.pass = F1 & last_command.position = k)) &
    frames_served = position_arrival[k] & amp_count >= 1 & !frame_busy
  ==>
  begin
    stage[k] := DID_F2;
    frames_served := frames_served + 1;
    frame_busy := true;
    i1_due := true;
    issue(F2, k);
  end;

  rule "issue I2"
    engine_free & !i1_due & stage[k] = DID_I1 &
    (barrier_done | !(last_command.pass = I1 & last_command.position = k)) &
    updates_issued = k & update_gate(k)
  ==>
  begin
    assert probe_version + 1 >= k "update reads a probe more than one update behind";
    stage[k] := DID_I2;
    updates_issued := updates_issued + 1;
    for t: tile_t do
      assert tile_queue[t].count < 2 "tile update queue overflow";
      tile_queue[t].entry[tile_queue[t].count] := k;
      tile_queue[t].count := tile_queue[t].count + 1;
    end;
    issue(I2, k);
  end;
end;

ruleset a: arrival_t do
  rule "issue an amplitude drop"
    drop_pending[a] & frames_served = a & amp_count >= 1 & !frame_busy & !amp_drop.valid
  ==>
  begin
    drop_pending[a] := false;
    frames_served := frames_served + 1;
    frame_busy := true;
    amp_drop.valid := true;
    amp_drop.position := a;
  end;
end;

-- The scheduler's timers, modelled as flags that the engine and the store
-- set once the time has passed
procedure writes_done(c: command_t);
begin
  if last_command.pass = c.pass & last_command.position = c.position then
    barrier_done := true;
  end;
end;

procedure frame_freed();
begin
  assert frame_busy "frame freed with no F2 or drop in flight";
  frame_busy := false;
end;

rule "scheduler sees the last difference"
  df_last.valid
==>
begin
  assert stage[df_last.position] = DID_I2 "last difference for a position without I2";
  clear_note(df_last);
end;

ruleset t: tile_t do
  rule "scheduler sees a tile done"
    tile_done[t].valid
  ==>
  var k: arrival_t;
  var all_written: boolean;
  begin
    k := tile_done[t].position;
    assert stage[k] = DID_I2 & !tile_written[k][t] "tile done for a position without an update";
    for j: arrival_t do
      if j < k then
        assert stage[j] = WRITTEN | tile_written[j][t] "tile done out of position order";
      end;
    end;
    tile_written[k][t] := true;
    all_written := true;
    for u: tile_t do
      if !tile_written[k][u] then
        all_written := false;
      end;
    end;
    if all_written then
      assert probe_version = k "probe updates out of order";
      probe_version := probe_version + 1;
      stage[k] := WRITTEN;
      for u: tile_t do
        tile_written[k][u] := false;
      end;
    end;
    clear_note(tile_done[t]);
  end;
end;


-- Spectral engine: one pass at a time at the input, and its writes end
-- before the next pass ends its input (latency below one pass).

rule "spectral takes a command"
  to_spectral.valid
==>
var k: arrival_t;
var b: buffer_t;
begin
  k := to_spectral.position;
  b := buffer_of(k);
  assert !engine_input.valid "command while the engine input is busy";
  if previous_pass.valid & previous_pass.pass = F2 then
    assert to_spectral.pass = I1 & previous_pass.position = k "F2 not followed by its I1";
  end;
  switch to_spectral.pass
  case F1:
    assert x_buffer[b].fill = FULL & x_buffer[b].position = k "F1 reads an X buffer without its exit wave";
    assert r_buffer[b].fill = EMPTY "F1 writes an R buffer still in use";
    fill_buffer(r_buffer[b], FILLING, F1, k);
  case F2:
    assert r_buffer[b].fill = FULL & r_buffer[b].pass = F1 & r_buffer[b].position = k "F2 reads R before F1 wrote it";
    assert s_buffer.fill = EMPTY "F2 writes S still in use";
    assert amp_count >= 1 & amp_owner[0] = position_arrival[k] "F2 starts without its own amplitude frame";
    fill_buffer(s_buffer, FILLING, F2, k);
  case I1:
    assert s_buffer.fill != EMPTY & s_buffer.position = k "I1 reads S of another position";
    assert r_buffer[b].fill = EMPTY "I1 writes an R buffer still in use";
    fill_buffer(r_buffer[b], FILLING, I1, k);
  case I2:
    assert r_buffer[b].fill = FULL & r_buffer[b].pass = I1 & r_buffer[b].position = k "I2 reads R before I1 wrote it";
    assert x_buffer[b].fill = FULL & x_buffer[b].position = k "I2 reads an X buffer without its exit wave";
  end;
  engine_input := to_spectral;
  previous_pass := to_spectral;
  clear_command(to_spectral);
end;

rule "engine input ends"
  engine_input.valid & !engine_output.valid
==>
var b: buffer_t;
begin
  b := buffer_of(engine_input.position);
  switch engine_input.pass
  case F2:
    clear_buffer(r_buffer[b]);
  case I1:
    clear_buffer(s_buffer);
  case I2:
    clear_buffer(r_buffer[b]);
  else
  end;
  engine_output := engine_input;
  clear_command(engine_input);
  assert !engine_free "engine free while already free";
  engine_free := true;
end;

rule "engine output ends"
  engine_output.valid & !df_last.valid
==>
var k: arrival_t;
var b: buffer_t;
begin
  k := engine_output.position;
  b := buffer_of(k);
  switch engine_output.pass
  case F1:
    r_buffer[b].fill := FULL;
    writes_done(engine_output);
  case F2:
    assert amp_count >= 1 & amp_owner[0] = position_arrival[k] "F2 frees a frame that is not its own";
    pop_frame();
    frame_freed();
    s_buffer.fill := FULL;
  case I1:
    r_buffer[b].fill := FULL;
    writes_done(engine_output);
  case I2:
    clear_buffer(x_buffer[b]);
    difference_sent[k] := true;
    df_last.valid := true;
    df_last.position := k;
  end;
  clear_command(engine_output);
end;

rule "amplitude store drops a frame"
  amp_drop.valid
==>
begin
  assert amp_count >= 1 & amp_owner[0] = amp_drop.position "drop discards a frame of another position";
  assert host_patch[amp_drop.position] = OUT "drop for a position in range";
  pop_frame();
  frame_freed();
  clear_note(amp_drop);
end;


-- Tiles write an update once its last difference has reached them. The
-- scheduler sees that difference 9 cycles before the write is done.

ruleset t: tile_t do
  rule "tile writes an update"
    tile_queue[t].count > 0 & difference_sent[tile_queue[t].entry[0]] & !df_last.valid & !tile_done[t].valid
  ==>
  var k: arrival_t;
  begin
    k := tile_queue[t].entry[0];
    assert object_written[t] = k "tile writes updates out of order";
    object_written[t] := k + 1;
    tile_done[t].valid := true;
    tile_done[t].position := k;
    if tile_queue[t].count = 2 then
      tile_queue[t].entry[0] := tile_queue[t].entry[1];
    else
      undefine tile_queue[t].entry[0];
    end;
    undefine tile_queue[t].entry[1];
    tile_queue[t].count := tile_queue[t].count - 1;
  end;
end;


function scoreboard_size(): count_t;
var n: count_t;
begin
  n := 0;
  for k: arrival_t do
    if in_scoreboard(k) then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "scoreboard holds at most three positions"
  scoreboard_size() <= 3;

invariant "an overlapping position is released only after the earlier one is written"
  forall j: arrival_t do forall k: arrival_t do
    (j < k & k < accepted) ->
      (overlap(position_patch[j], position_patch[k]) -> stage[j] = WRITTEN)
  end end;

-- Every run must reach this state, so a state with no other rule enabled
-- is a deadlock.
rule "all positions written"
  sent = POSITIONS & !head_valid & frames_served = POSITIONS &
  forall k: arrival_t do k >= accepted | stage[k] = WRITTEN end
==>
begin
end;
