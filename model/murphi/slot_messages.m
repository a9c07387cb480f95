-- One link of the jitter buffer as messages: the far end and the network, the
-- demapper (Ethernet side) and the release (core side). A tick is one payload
-- time. A sequence number takes the queue entry seq % DEPTH and the data slot
-- seq % DATA_SLOTS, twice as many, as in the design. Writes, synchronizer
-- delays and the time match are not modelled here, and neither are the other
-- three links, link disable or resets (see the pipeline model). Sequence
-- numbers wrap at SEQ_MOD instead of 2^32, a multiple of DATA_SLOTS that
-- leaves numbers outside both the window and the late span. At this size the
-- liveness proof would take hours, so make model runs it on a copy with one
-- entry, two data slots, SEQ_MOD 6 and CHECK_LIVENESS set. The safety run takes
-- over ten minutes with both the far end's restart and the release's stop, so
-- make model runs two copies, each with one of them.

const
  DEPTH: 2;
  DATA_SLOTS: 4;
  SEQ_MOD: 8;
  NETWORK_SIZE: 2;
  NETWORK_DELAY: 2;
  REACQUIRE_COUNT: 2;
  LATE_SPAN: 2;
  FAR_END_RESTARTS: 1;
  RELEASE_STOPS: 1;
  CHECK_LIVENESS: false;

  -- rule switches, each turned off once to see its counterexample
  RULE_REACQUIRE: true;
  RULE_LATE_RETURN: true;
  RULE_GENERATION: true;
  RULE_DATA_SLOT_FREE: true;
  RULE_DATA_WITH_ENTRY: true;
  RULE_ENTRY_AT_COMMIT: true;

type
  seq_t: 0..SEQ_MOD-1;
  entry_t: 0..DEPTH-1;
  data_t: 0..DATA_SLOTS-1;
  count_t: 0..3;
  mode_t: enum { acquire, running };

var
  -- far end and network
  far_seq: seq_t;
  far_restarts: 0..FAR_END_RESTARTS;
  network: array [seq_t] of 0..NETWORK_SIZE;

  -- demapper
  entry_given: array [entry_t] of boolean;
  data_given: array [data_t] of boolean;
  meta_seq: array [entry_t] of seq_t;
  meta_generation: array [entry_t] of boolean;
  data_seq: array [data_t] of seq_t;
  demapper_mode: mode_t;
  demapper_base_valid: boolean;
  demapper_base: seq_t;
  demapper_generation: boolean;
  out_count: count_t;
  out_last: seq_t;
  reacquire_pending: boolean;

  -- crossings
  filled_flight: array [entry_t] of boolean;
  filled_missed_turn: array [entry_t] of boolean;
  freed_flight: array [entry_t] of boolean;
  freed_with_data: array [entry_t] of boolean;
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
  release_owned: array [entry_t] of boolean;
  reading: boolean;
  reading_entry: entry_t;
  reading_slot: data_t;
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

procedure return_entry(e: entry_t);
begin
  assert !freed_flight[e] "second freed toggle for one entry";
  release_owned[e] := false;
  freed_flight[e] := true;
end;

-- An entry handed back without being played takes its data slot along. Both
-- toggles leave in the same cycle and a packet needs both free, so they travel
-- as one message.
procedure return_unplayed(e: entry_t);
begin
  if RULE_DATA_WITH_ENTRY then
    freed_with_data[e] := true;
  end;
  return_entry(e);
end;

-- The release returns the data slot one cycle before its next commit, once the
-- last word's read data is registered, and the freed toggle crosses ahead of
-- the position update that the commit sends. No window move can let in the
-- slot's next packet before the slot is back, so the tick returns it first.
procedure finish_read();
begin
  assert data_given[reading_slot] "freed toggle for a data slot that was not given";
  data_given[reading_slot] := false;
  undefine data_seq[reading_slot];
  if !RULE_ENTRY_AT_COMMIT then
    assert entry_given[reading_entry] & !filled_flight[reading_entry] "freed toggle for an entry that was not given";
    entry_given[reading_entry] := false;
    undefine meta_seq[reading_entry];
    undefine meta_generation[reading_entry];
  end;
  reading := false;
  undefine reading_entry;
  undefine reading_slot;
end;

procedure release_stop();
begin
  if reading then
    finish_read();
  end;
  for e: entry_t do
    if release_owned[e] then
      return_unplayed(e);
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
var e: entry_t;
var d: data_t;
begin
  e := s % DEPTH;
  d := s % DATA_SLOTS;
  assert !filled_flight[e] "filled toggle while one is in flight";
  assert !(reading & reading_slot = d) "payload written into a data slot that is being read";
  entry_given[e] := true;
  data_given[d] := true;
  meta_seq[e] := s;
  meta_generation[e] := demapper_generation;
  data_seq[d] := s;
  filled_flight[e] := true;
  filled_missed_turn[e] := false;
end;

function free_for(s: seq_t): boolean;
begin
  return !entry_given[s % DEPTH] & (!RULE_DATA_SLOT_FREE | !data_given[s % DATA_SLOTS]);
end;

procedure demapper_receive(s: seq_t);
begin
  if demapper_mode = running then
    if distance(s, demapper_base) < DEPTH then
      out_count := 0;
      undefine out_last;
      if free_for(s) then
        accept(s);
      end;
    else
      if out_count > 0 & s = out_last then
        -- a repeat holds the count
      elsif out_count > 0 & (distance(s, out_last) <= DEPTH | distance(out_last, s) <= DEPTH) then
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
    if free_for(s) then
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

-- the commit takes the header into held registers and hands the entry back,
-- the data slot stays with the release until its last read
procedure release_turn();
var e: entry_t;
var d: data_t;
begin
  e := release_position % DEPTH;
  d := release_position % DATA_SLOTS;
  if last_out_valid then
    assert release_position = (last_out + 1) % SEQ_MOD "output out of order";
  end;
  if release_owned[e] then
    assert meta_seq[e] = release_position "entry holds another sequence number at its turn";
    assert data_given[d] & data_seq[d] = release_position
      "data slot does not hold the payload of its entry";
    played_real := true;
    reading := true;
    reading_entry := e;
    reading_slot := d;
    if RULE_ENTRY_AT_COMMIT then
      return_entry(e);
    else
      release_owned[e] := false;
    end;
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

  for e: entry_t do
    entry_given[e] := false;
    undefine meta_seq[e];
    undefine meta_generation[e];
    filled_flight[e] := false;
    filled_missed_turn[e] := false;
    freed_flight[e] := false;
    freed_with_data[e] := false;
    release_owned[e] := false;
  end;
  for d: data_t do
    data_given[d] := false;
    undefine data_seq[d];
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
  reading := false;
  undefine reading_entry;
  undefine reading_slot;
  release_update := false;
  release_stops := RELEASE_STOPS;
  last_out_valid := false;
  undefine last_out;
  played_real := false;
end;

-- payload time
-- Toggles and position updates take a few cycles against 160 for a payload, so
-- a tick waits for every update and lets a toggle miss at most one turn. A
-- phase error is measured at a turn, so that stop is part of the tick. The
-- last read of a payload falls a few cycles before the commit to the next one,
-- long after the updates of its own commit, so it is part of the tick too.
ruleset phase_error: boolean do
  rule "tick"
    !position_flight & !release_update &
    forall e: entry_t do !(filled_flight[e] & filled_missed_turn[e]) end &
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

    if reading then
      finish_read();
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

    for e: entry_t do
      if filled_flight[e] then
        filled_missed_turn[e] := true;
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
ruleset e: entry_t do
  rule "demapper takes entry freed"
    freed_flight[e]
  ==>
  begin
    assert entry_given[e] "freed toggle for an entry that was not given";
    assert !filled_flight[e] "freed toggle overtakes filled toggle";
    if freed_with_data[e] then
      assert data_given[meta_seq[e] % DATA_SLOTS] "freed toggle for a data slot that was not given";
      data_given[meta_seq[e] % DATA_SLOTS] := false;
      undefine data_seq[meta_seq[e] % DATA_SLOTS];
    end;
    freed_flight[e] := false;
    freed_with_data[e] := false;
    entry_given[e] := false;
    undefine meta_seq[e];
    undefine meta_generation[e];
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
ruleset e: entry_t do
  rule "release takes filled"
    filled_flight[e]
  ==>
  var s: seq_t;
  begin
    filled_flight[e] := false;
    filled_missed_turn[e] := false;
    assert !release_owned[e] "filled toggle for an entry the release owns";
    s := meta_seq[e];

    if RULE_GENERATION & meta_generation[e] != release_generation then
      return_unplayed(e);
    elsif !release_position_valid then
      release_position_valid := true;
      release_position := s;
      release_owned[e] := true;
      send_position();
    elsif distance(s, release_position) < DEPTH then
      release_owned[e] := true;
    elsif !RULE_LATE_RETURN then
      release_owned[e] := true;
    elsif distance(release_position, s) <= LATE_SPAN then
      return_unplayed(e);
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
invariant "release owns only given entries"
  forall e: entry_t do release_owned[e] -> (entry_given[e] & !freed_flight[e]) end;

invariant "a given entry is owned or on its way"
  forall e: entry_t do entry_given[e] ->
    (release_owned[e] | filled_flight[e] | freed_flight[e] | (reading & reading_entry = e)) end;

invariant "the data slot being read is given"
  reading -> data_given[reading_slot];

invariant "a given data slot belongs to a given entry, is read or is on its way back"
  forall d: data_t do data_given[d] ->
    ((reading & reading_slot = d) |
     (entry_given[d % DEPTH] & meta_seq[d % DEPTH] % DATA_SLOTS = d &
      (!freed_flight[d % DEPTH] | freed_with_data[d % DEPTH]))) end;

liveness "link plays received payloads"
  !CHECK_LIVENESS | (release_mode = running & played_real);

-- the runs must reach these
cover "a received payload is played" played_real;
cover "a reacquire toggle is sent" reacquire_flight | !RULE_REACQUIRE;
cover "played again after the far end's restart and the release's stop"
  played_real & far_restarts = 0 & release_stops = 0;
cover "a late flag is in flight" exists e: entry_t do
  filled_flight[e] & release_mode = running & distance(release_position, meta_seq[e]) > 0 &
  distance(release_position, meta_seq[e]) <= LATE_SPAN end;
cover "a packet accepted into the entry of the payload being read"
  reading & entry_given[reading_entry] & meta_seq[reading_entry] != data_seq[reading_slot];
cover "an entry free while the data slot of its last payload is read" exists e: entry_t do
  reading & reading_entry = e & !entry_given[e] end;
