-- One link of the jitter buffer cycle by cycle: the demapper's slot writes in
-- clk_eth, the release's reads in clk_core, the filled and freed toggles with
-- their two-flop synchronizers, the slot metadata, the shared read port and a
-- reset of either domain. The two clocks step in any order. Left out: the
-- other three links (they only take read turns), the position handshake (the
-- demapper reads the release's position directly, the message model covers
-- the handshake), the header words and the time match. A payload has four
-- words instead of 16, since the hazards sit at the first and the last word
-- and 16 words ran for more than 20 minutes.

const
  DEPTH: 2;
  SEQ_MOD: 4;
  WORDS: 4;
  READ_TURNS: 4;
  ETH_RESETS: 1;
  CORE_RESETS: 1;
  PULSE_EDGES: 3;

  -- rule switches, each turned off once to see its counterexample
  RULE_FILLED_AFTER_WRITE: true;
  RULE_FREED_AFTER_READ: true;
  RULE_LATE_RETURN: true;
  RULE_IDLE_WHILE_PEER_DOWN: true;
  RULE_BUSY_UNTIL_FILLED: true;
  RULE_RESET_PULSE: true;

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..DEPTH-1;
  word_t: 0..WORDS-1;
  turn_t: 0..READ_TURNS-1;

  write_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    seq: seq_t;
  end;

  read_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    seq: seq_t;
  end;

var
  memory: array [slot_t] of array [word_t] of seq_t;

  -- resets and peer views
  eth_reset: boolean;
  core_reset: boolean;
  eth_resets_left: 0..ETH_RESETS;
  core_resets_left: 0..CORE_RESETS;
  core_eth_up_1: boolean;
  core_eth_up: boolean;
  eth_core_up_1: boolean;
  eth_core_up: boolean;
  core_edges_in_eth_reset: 0..PULSE_EDGES;
  eth_edges_in_core_reset: 0..PULSE_EDGES;

  -- demapper, clk_eth
  filled_toggle: array [slot_t] of boolean;
  freed_sync_1: array [slot_t] of boolean;
  freed_sync: array [slot_t] of boolean;
  meta_seq: array [slot_t] of seq_t;
  write_active: boolean;
  write_slot: slot_t;
  write_word: word_t;
  write_seq: seq_t;
  write_register: write_t;

  -- release and jitter reader, clk_core
  filled_sync_1: array [slot_t] of boolean;
  filled_sync: array [slot_t] of boolean;
  freed_toggle: array [slot_t] of boolean;
  position: seq_t;
  read_active: boolean;
  read_slot: slot_t;
  read_word: 0..WORDS;
  turn: turn_t;
  read_address: read_t;
  read_macro: read_t;
  read_data: read_t;
  last_out_valid: boolean;
  last_out: seq_t;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

-- a slot stays busy until its filled toggle flips, last word in the register included
function eth_free(d: slot_t): boolean;
begin
  return filled_toggle[d] = freed_sync[d] & !(write_active & write_slot = d) &
    !(RULE_BUSY_UNTIL_FILLED & write_register.valid & write_register.slot = d);
end;

function release_owns(d: slot_t): boolean;
begin
  return core_eth_up & filled_sync[d] != freed_toggle[d];
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.slot;
  undefine w.word;
  undefine w.seq;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.word;
  undefine r.seq;
end;

procedure demapper_idle();
begin
  for d: slot_t do
    filled_toggle[d] := false;
  end;
  write_active := false;
  undefine write_slot;
  undefine write_word;
  undefine write_seq;
end;

procedure release_idle();
begin
  for d: slot_t do
    freed_toggle[d] := false;
  end;
  read_active := false;
  undefine read_slot;
  undefine read_word;
  clear_read(read_address);
  clear_read(read_macro);
  clear_read(read_data);
  last_out_valid := false;
  undefine last_out;
end;

procedure finish_payload(s: seq_t);
begin
  if last_out_valid then
    assert s = (last_out + 1) % SEQ_MOD "output out of order";
  end;
  last_out_valid := true;
  last_out := s;
  position := (s + 1) % SEQ_MOD;
end;

startstate
begin
  for d: slot_t do
    for w: word_t do
      undefine memory[d][w];
    end;
    freed_sync_1[d] := false;
    freed_sync[d] := false;
    filled_sync_1[d] := false;
    filled_sync[d] := false;
  end;
  eth_reset := false;
  core_reset := false;
  eth_resets_left := ETH_RESETS;
  core_resets_left := CORE_RESETS;
  core_eth_up_1 := true;
  core_eth_up := true;
  eth_core_up_1 := true;
  eth_core_up := true;
  core_edges_in_eth_reset := 0;
  eth_edges_in_core_reset := 0;
  demapper_idle();
  clear_write(write_register);
  release_idle();
  position := 0;
  turn := 0;
end;

-- clk_eth edge
-- A packet may start in any idle cycle with any sequence number in the window.
ruleset start: boolean; offset: 0..DEPTH-1 do
  rule "eth edge"
    !eth_reset
  ==>
  var s: seq_t;
  var d: slot_t;
  begin
    -- macro write of the registered word
    if write_register.valid then
      assert !(read_address.valid & read_address.slot = write_register.slot)
        "slot written and read in one cycle";
      memory[write_register.slot][write_register.word] := write_register.seq;
      if RULE_FILLED_AFTER_WRITE & write_register.word = WORDS-1 then
        filled_toggle[write_register.slot] := !filled_toggle[write_register.slot];
      end;
    end;

    -- word presented to the wrapper
    if write_active then
      write_register.valid := true;
      write_register.slot := write_slot;
      write_register.word := write_word;
      write_register.seq := write_seq;
      if write_word = WORDS-1 then
        if !RULE_FILLED_AFTER_WRITE then
          filled_toggle[write_slot] := !filled_toggle[write_slot];
        end;
        write_active := false;
        undefine write_slot;
        undefine write_word;
        undefine write_seq;
      else
        write_word := write_word + 1;
      end;
    else
      clear_write(write_register);
    end;

    -- accept
    if start & !write_active & eth_core_up then
      s := (position + offset) % SEQ_MOD;
      d := s % DEPTH;
      if eth_free(d) then
        meta_seq[d] := s;
        write_active := true;
        write_slot := d;
        write_word := 0;
        write_seq := s;
      end;
    end;

    if RULE_IDLE_WHILE_PEER_DOWN & !eth_core_up then
      demapper_idle();
    end;

    -- synchronizers
    for d: slot_t do
      freed_sync[d] := freed_sync_1[d];
      freed_sync_1[d] := freed_toggle[d];
    end;
    eth_core_up := eth_core_up_1;
    eth_core_up_1 := !core_reset;
    if core_reset & eth_edges_in_core_reset < PULSE_EDGES then
      eth_edges_in_core_reset := eth_edges_in_core_reset + 1;
    end;
  end;
end;

-- clk_core edge
-- A turn is the NCO asking for the next payload. The jitter reader serves this
-- link in one cycle of every READ_TURNS.
ruleset turn_due: boolean do
  rule "core edge"
    !core_reset
  ==>
  var head: slot_t;
  begin
    -- read data used by the release
    if read_data.valid then
      assert read_data.seq = position "release plays data of another sequence number";
      if read_data.word = WORDS-1 then
        if RULE_FREED_AFTER_READ then
          freed_toggle[read_slot] := !freed_toggle[read_slot];
        end;
        finish_payload(position);
        read_active := false;
        undefine read_slot;
        undefine read_word;
      end;
    end;

    -- read pipeline of the wrapper and the macro
    read_data := read_macro;
    if read_address.valid then
      assert !(write_register.valid & write_register.slot = read_address.slot)
        "slot read and written in one cycle";
      read_macro := read_address;
      read_macro.seq := memory[read_address.slot][read_address.word];
    else
      clear_read(read_macro);
    end;
    clear_read(read_address);

    -- read request on this link's turn
    if read_active & turn = 0 then
      if read_word < WORDS then
        read_address.valid := true;
        read_address.slot := read_slot;
        read_address.word := read_word;
        undefine read_address.seq;
        if read_word = WORDS-1 & !RULE_FREED_AFTER_READ then
          freed_toggle[read_slot] := !freed_toggle[read_slot];
        end;
        read_word := read_word + 1;
      end;
    end;
    turn := (turn + 1) % READ_TURNS;

    -- late return
    for d: slot_t do
      if RULE_LATE_RETURN & release_owns(d) & !(read_active & read_slot = d) then
        if distance(position, meta_seq[d]) > 0 &
           distance(position, meta_seq[d]) <= DEPTH then
          freed_toggle[d] := !freed_toggle[d];
        end;
      end;
    end;

    -- turn: play the head payload or a fill payload
    head := position % DEPTH;
    if turn_due & !read_active then
      if release_owns(head) & meta_seq[head] = position then
        read_active := true;
        read_slot := head;
        read_word := 0;
      else
        finish_payload(position);
      end;
    end;

    if !core_eth_up then
      release_idle();
    end;

    -- synchronizers
    for d: slot_t do
      filled_sync[d] := filled_sync_1[d];
      filled_sync_1[d] := filled_toggle[d];
    end;
    core_eth_up := core_eth_up_1;
    core_eth_up_1 := !eth_reset;
    if eth_reset & core_edges_in_eth_reset < PULSE_EDGES then
      core_edges_in_eth_reset := core_edges_in_eth_reset + 1;
    end;
  end;
end;

-- resets, asserted asynchronously. each peer view samples the other domain's
-- reset in two flops of its own clock and has no reset, so it falls at the
-- second edge of the far clock and the far side is idle after the third. A
-- reset lasts PULSE_EDGES edges of the other clock, so the far side has gone
-- idle before the near side leaves reset.
rule "eth reset asserted"
  !eth_reset & eth_resets_left > 0
==>
begin
  eth_resets_left := eth_resets_left - 1;
  eth_reset := true;
  core_edges_in_eth_reset := 0;
  demapper_idle();
  clear_write(write_register);
  for d: slot_t do
    freed_sync_1[d] := false;
    freed_sync[d] := false;
  end;
end;

rule "eth reset released"
  eth_reset & (core_edges_in_eth_reset = PULSE_EDGES | core_reset | !RULE_RESET_PULSE)
==>
begin
  eth_reset := false;
end;

rule "core reset asserted"
  !core_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_reset := true;
  eth_edges_in_core_reset := 0;
  release_idle();
  for d: slot_t do
    filled_sync_1[d] := false;
    filled_sync[d] := false;
  end;
  position := 0;
  turn := 0;
end;

rule "core reset released"
  core_reset & (eth_edges_in_core_reset = PULSE_EDGES | eth_reset | !RULE_RESET_PULSE)
==>
begin
  core_reset := false;
end;

-- properties
invariant "release never owns a slot being written"
  forall d: slot_t do
    release_owns(d) -> !(write_active & write_slot = d) &
      !(write_register.valid & write_register.slot = d)
  end;

invariant "metadata is written only into a slot the release does not own"
  forall d: slot_t do
    (write_active & write_slot = d) -> !release_owns(d)
  end;

invariant "an owned slot has metadata"
  forall d: slot_t do release_owns(d) -> !isundefined(meta_seq[d]) end;

liveness "every slot returns to the demapper"
  forall d: slot_t do eth_free(d) end & !write_active & !read_active;

-- the runs must reach these
cover "a payload is played from the buffer"
  read_data.valid & read_data.word = WORDS-1;
cover "a write and a read in flight together"
  write_register.valid & read_address.valid;
cover "a late slot is returned"
  exists d: slot_t do release_owns(d) & !(read_active & read_slot = d) &
    distance(position, meta_seq[d]) > 0 & distance(position, meta_seq[d]) <= DEPTH end;
cover "a slot owned after a reset of each domain"
  eth_resets_left = 0 & core_resets_left = 0 & !eth_reset & !core_reset &
  exists d: slot_t do release_owns(d) end;
