-- One link of the jitter buffer as messages: the far end and the network, the
-- demapper (Ethernet side) and the release (core side). A tick is one payload
-- time. Writes, synchronizer delays and the time match are not modelled here,
-- and neither are the other three links, link disable or resets (see the
-- pipeline model). Sequence numbers wrap at SEQ_MOD instead of 2^32, and six
-- is used because eight ran for ten minutes.

const
  DEPTH: 2;
  SEQ_MOD: 6;
  NETWORK_SIZE: 2;
  NETWORK_DELAY: 2;
  REACQUIRE_COUNT: 2;
  LATE_SPAN: 2;
  FAR_END_RESTARTS: 1;
  RELEASE_STOPS: 1;

  -- rule switches, each turned off once to see its counterexample
  RULE_REACQUIRE: true;
  RULE_LATE_RETURN: true;
  RULE_GENERATION: true;

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..3;
  mode_t: enum { acquire, running };

var
  -- far end and network
  far_seq: seq_t;
  far_restarts: 0..FAR_END_RESTARTS;
  network: array [seq_t] of 0..NETWORK_SIZE;

  -- demapper
  demapper_given: array [slot_t] of boolean;
  meta_seq: array [slot_t] of seq_t;
  meta_generation: array [slot_t] of boolean;
  demapper_mode: mode_t;
  demapper_base_valid: boolean;
  demapper_base: seq_t;
  demapper_generation: boolean;
  out_count: count_t;
  out_last: seq_t;
  reacquire_pending: boolean;

  -- crossings
  filled_flight: array [slot_t] of boolean;
  filled_missed_turn: array [slot_t] of boolean;
  freed_flight: array [slot_t] of boolean;
  reacquire_flight: boolean;
  reacquire_missed_turn: boolean;
  position_flight: boolean;
  position_mode: mode_t;
  position_value: seq_t;
  position_generation: boolean;

  -- release
  release_mode: mode_t;
  release_position_valid: boolean;
  release_position: seq_t;
  release_generation: boolean;
  release_owned: array [slot_t] of boolean;
  release_update: boolean;
  release_stops: 0..RELEASE_STOPS;
  last_out_valid: boolean;
  last_out: seq_t;
  played_real: boolean;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function network_count(): 0..SEQ_MOD * NETWORK_SIZE;
var total: 0..SEQ_MOD * NETWORK_SIZE;
begin
  total := 0;
  for s: seq_t do
    total := total + network[s];
  end;
  return total;
end;

procedure send_position();
begin
  if position_flight then
    release_update := true;
  else
    position_flight := true;
    position_mode := release_mode;
    position_generation := release_generation;
    if release_position_valid then
      position_value := release_position;
    else
      undefine position_value;
    end;
    release_update := false;
  end;
end;

procedure return_slot(d: slot_t);
begin
  assert !freed_flight[d] "second freed toggle for one slot";
  release_owned[d] := false;
  freed_flight[d] := true;
end;

procedure release_stop();
begin
  for d: slot_t do
    if release_owned[d] then
      return_slot(d);
    end;
  end;
  release_mode := acquire;
  release_generation := !release_generation;
  release_position_valid := false;
  undefine release_position;
  last_out_valid := false;
  undefine last_out;
  played_real := false;
  send_position();
end;

procedure accept(s: seq_t);
var d: slot_t;
begin
  d := s % DEPTH;
  assert !filled_flight[d] "filled toggle while one is in flight";
  demapper_given[d] := true;
  meta_seq[d] := s;
  meta_generation[d] := demapper_generation;
  filled_flight[d] := true;
  filled_missed_turn[d] := false;
end;

procedure demapper_receive(s: seq_t);
var d: slot_t;
begin
  d := s % DEPTH;
  if demapper_mode = running then
    if distance(s, demapper_base) < DEPTH then
      out_count := 0;
      undefine out_last;
      if !demapper_given[d] then
        accept(s);
      end;
    else
      if out_count > 0 & s = (out_last + 1) % SEQ_MOD then
        if out_count < 3 then
          out_count := out_count + 1;
        end;
      else
        out_count := 1;
      end;
      out_last := s;
      if RULE_REACQUIRE & out_count >= REACQUIRE_COUNT & !reacquire_pending then
        reacquire_flight := true;
        reacquire_missed_turn := false;
        reacquire_pending := true;
      end;
    end;
  else
    if !demapper_given[d] then
      if !demapper_base_valid then
        demapper_base_valid := true;
        demapper_base := s;
        accept(s);
      elsif distance(s, demapper_base) < DEPTH then
        accept(s);
      end;
    end;
  end;
end;

procedure release_turn();
var d: slot_t;
begin
  d := release_position % DEPTH;
  if last_out_valid then
    assert release_position = (last_out + 1) % SEQ_MOD "output out of order";
  end;
  if release_owned[d] then
    assert meta_seq[d] = release_position "slot holds another sequence number at its turn";
    played_real := true;
    return_slot(d);
  end;
  last_out_valid := true;
  last_out := release_position;
  release_position := (release_position + 1) % SEQ_MOD;
  send_position();
end;

startstate
begin
  far_seq := 0;
  far_restarts := FAR_END_RESTARTS;
  for s: seq_t do
    network[s] := 0;
  end;

  for d: slot_t do
    demapper_given[d] := false;
    undefine meta_seq[d];
    undefine meta_generation[d];
    filled_flight[d] := false;
    filled_missed_turn[d] := false;
    freed_flight[d] := false;
    release_owned[d] := false;
  end;
  demapper_mode := acquire;
  demapper_base_valid := false;
  undefine demapper_base;
  demapper_generation := false;
  out_count := 0;
  undefine out_last;
  reacquire_pending := false;

  reacquire_flight := false;
  reacquire_missed_turn := false;
  position_flight := false;
  undefine position_mode;
  undefine position_value;
  undefine position_generation;

  release_mode := acquire;
  release_position_valid := false;
  undefine release_position;
  release_generation := false;
  release_update := false;
  release_stops := RELEASE_STOPS;
  last_out_valid := false;
  undefine last_out;
  played_real := false;
end;

-- payload time
-- Toggles and position updates take a few cycles against 160 for a payload, so
-- a tick waits for every update and lets a toggle miss at most one turn. A
-- phase error is measured at a turn, so that stop is part of the tick.
ruleset phase_error: boolean do
  rule "tick"
    !position_flight & !release_update &
    forall d: slot_t do !(filled_flight[d] & filled_missed_turn[d]) end &
    !(reacquire_flight & reacquire_missed_turn) &
    (!phase_error | (release_mode = running & release_stops > 0))
  ==>
  begin
    if network_count() < NETWORK_SIZE then
      network[far_seq] := network[far_seq] + 1;
    end;
    far_seq := (far_seq + 1) % SEQ_MOD;
    for s: seq_t do
      if distance(far_seq, s) > NETWORK_DELAY then
        network[s] := 0;
      end;
    end;

    if release_mode = running then
      release_turn();
      if phase_error then
        release_stops := release_stops - 1;
        release_stop();
      end;
    elsif release_position_valid then
      if release_owned[release_position % DEPTH] then
        release_mode := running;
        send_position();
      end;
    end;

    for d: slot_t do
      if filled_flight[d] then
        filled_missed_turn[d] := true;
      end;
    end;
    reacquire_missed_turn := reacquire_flight;
  end;
end;

-- network
ruleset s: seq_t do
  rule "deliver"
    network[s] > 0
  ==>
  begin
    network[s] := network[s] - 1;
    demapper_receive(s);
  end;

  rule "lose"
    network[s] > 0
  ==>
  begin
    network[s] := network[s] - 1;
  end;

  rule "duplicate"
    network[s] > 0 & network_count() < NETWORK_SIZE
  ==>
  begin
    network[s] := network[s] + 1;
  end;

  rule "far end restarts"
    far_restarts > 0 & s != far_seq
  ==>
  begin
    far_restarts := far_restarts - 1;
    far_seq := s;
    played_real := false;
  end;
end;

-- demapper side of the crossings
ruleset d: slot_t do
  rule "demapper takes freed"
    freed_flight[d]
  ==>
  begin
    assert demapper_given[d] "freed toggle for a slot that was not given";
    assert !filled_flight[d] "freed toggle overtakes filled toggle";
    freed_flight[d] := false;
    demapper_given[d] := false;
    undefine meta_seq[d];
    undefine meta_generation[d];
  end;
end;

-- An acquire report of the generation already known moves the window to the
-- release's position and keeps the base; any other acquire report drops it.
rule "demapper takes position"
  position_flight
==>
begin
  if position_mode = running then
    demapper_base_valid := true;
    demapper_base := position_value;
  elsif demapper_mode = acquire & position_generation = demapper_generation & demapper_base_valid then
    if !isundefined(position_value) then
      demapper_base := position_value;
    end;
  else
    demapper_base_valid := false;
    undefine demapper_base;
    out_count := 0;
    undefine out_last;
  end;
  if position_mode = acquire then
    reacquire_pending := false;
  end;
  demapper_mode := position_mode;
  demapper_generation := position_generation;
  position_flight := false;
  undefine position_mode;
  undefine position_value;
  undefine position_generation;
end;

-- release side of the crossings
ruleset d: slot_t do
  rule "release takes filled"
    filled_flight[d]
  ==>
  var s: seq_t;
  begin
    filled_flight[d] := false;
    filled_missed_turn[d] := false;
    assert !release_owned[d] "filled toggle for a slot the release owns";
    s := meta_seq[d];

    if RULE_GENERATION & meta_generation[d] != release_generation then
      return_slot(d);
    elsif !release_position_valid then
      release_position_valid := true;
      release_position := s;
      release_owned[d] := true;
      send_position();
    elsif distance(s, release_position) < DEPTH then
      release_owned[d] := true;
    elsif !RULE_LATE_RETURN then
      release_owned[d] := true;
    elsif distance(release_position, s) <= LATE_SPAN then
      return_slot(d);
    else
      error "filled toggle outside the window and not late";
    end;
  end;
end;

rule "release takes reacquire"
  reacquire_flight
==>
begin
  reacquire_flight := false;
  reacquire_missed_turn := false;
  if release_mode = running then
    release_stop();
  end;
end;

rule "release sends position"
  release_update & !position_flight
==>
begin
  send_position();
end;

-- properties
invariant "release owns only given slots"
  forall d: slot_t do release_owned[d] -> (demapper_given[d] & !freed_flight[d]) end;

invariant "a given slot is owned or on its way"
  forall d: slot_t do demapper_given[d] ->
    (release_owned[d] | filled_flight[d] | freed_flight[d]) end;

liveness "link plays received payloads"
  release_mode = running & played_real;

-- the runs must reach these
cover "a received payload is played" played_real;
cover "a reacquire toggle is sent" reacquire_flight | !RULE_REACQUIRE;
cover "played again after a far end restart" played_real & far_restarts = 0;
cover "a late flag is in flight" exists d: slot_t do
  filled_flight[d] & release_mode = running & distance(release_position, meta_seq[d]) > 0 &
  distance(release_position, meta_seq[d]) <= LATE_SPAN end;
