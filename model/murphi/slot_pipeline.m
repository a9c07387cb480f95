-- One link of the jitter buffer cycle by cycle: the demapper's writes in
-- clk_eth, the release's reads in clk_core, the filled and freed toggles of
-- the queue entries and the freed toggles of the data slots with their
-- two-flop synchronizers, the entry metadata, the shared read port, the
-- demapper's view of the release's position and a reset of either domain. The
-- two clocks step in any order. A sequence number takes the entry seq % DEPTH
-- and the data slot seq % DATA_SLOTS, twice as many as in the design, and
-- each data slot sees two sequence numbers. Left out: the other three links
-- (they only take read turns), the handshake of the position (its value
-- reaches the demapper at some Ethernet edge before the next commit, the
-- message model covers the handshake), link disable, the header words and the
-- time match. A payload has four words instead of 16, since the hazards sit at
-- the first and the last word and 16 words ran for more than 20 minutes. Two
-- entries and four data slots had not finished after 20 minutes either.

const
  DEPTH: 1;
  DATA_SLOTS: 2;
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
  RULE_DATA_SLOT_FREE: true;

type
  seq_t: 0..SEQ_MOD-1;
  entry_t: 0..DEPTH-1;
  data_t: 0..DATA_SLOTS-1;
  word_t: 0..WORDS-1;
  turn_t: 0..READ_TURNS-1;

  write_t: record
    valid: boolean;
    word: word_t;
    seq: seq_t;
  end;

  read_t: record
    valid: boolean;
    slot: data_t;
    word: word_t;
    seq: seq_t;
  end;

var
  memory: array [data_t] of array [word_t] of seq_t;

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
  filled_toggle: array [entry_t] of boolean;
  freed_sync_1: array [entry_t] of boolean;
  freed_sync: array [entry_t] of boolean;
  data_filled_toggle: array [data_t] of boolean;
  data_freed_sync_1: array [data_t] of boolean;
  data_freed_sync: array [data_t] of boolean;
  meta_seq: array [entry_t] of seq_t;
  view_valid: boolean;
  view_position: seq_t;
  write_active: boolean;
  write_word: word_t;
  write_seq: seq_t;
  write_register: write_t;

  -- release and jitter reader, clk_core
  filled_sync_1: array [entry_t] of boolean;
  filled_sync: array [entry_t] of boolean;
  freed_toggle: array [entry_t] of boolean;
  data_freed_toggle: array [data_t] of boolean;
  position: seq_t;
  read_active: boolean;
  read_slot: data_t;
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

function entry_free(e: entry_t): boolean;
begin
  return filled_toggle[e] = freed_sync[e];
end;

function data_free(d: data_t): boolean;
begin
  return data_filled_toggle[d] = data_freed_sync[d];
end;

-- an entry stays busy until its filled toggle flips, last word in the register
-- included; its data slots share the entry, so this covers them too
function eth_free(s: seq_t): boolean;
begin
  return entry_free(s % DEPTH) & (!RULE_DATA_SLOT_FREE | data_free(s % DATA_SLOTS)) &
    !(write_active & write_seq % DEPTH = s % DEPTH) &
    !(RULE_BUSY_UNTIL_FILLED & write_register.valid & write_register.seq % DEPTH = s % DEPTH);
end;

function release_owns(e: entry_t): boolean;
begin
  return core_eth_up & filled_sync[e] != freed_toggle[e];
end;

-- sequence number of the payload being read, one behind the position
function read_seq(): seq_t;
begin
  return (position + SEQ_MOD - 1) % SEQ_MOD;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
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
  for e: entry_t do
    filled_toggle[e] := false;
  end;
  for d: data_t do
    data_filled_toggle[d] := false;
  end;
  write_active := false;
  undefine write_word;
  undefine write_seq;
  view_valid := false;
  undefine view_position;
end;

procedure release_idle();
begin
  for e: entry_t do
    freed_toggle[e] := false;
  end;
  for d: data_t do
    data_freed_toggle[d] := false;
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
  for d: data_t do
    for w: word_t do
      undefine memory[d][w];
    end;
    data_freed_sync_1[d] := false;
    data_freed_sync[d] := false;
  end;
  for e: entry_t do
    freed_sync_1[e] := false;
    freed_sync[e] := false;
    filled_sync_1[e] := false;
    filled_sync[e] := false;
    undefine meta_seq[e];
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
-- A packet may start in any idle cycle with any sequence number in the window
-- of the position that the demapper last received, which it may take at any
-- edge.
ruleset start: boolean; offset: 0..DEPTH-1; take_position: boolean do
  rule "eth edge"
    !eth_reset
  ==>
  var s: seq_t;
  begin
    -- macro write of the registered word
    if write_register.valid then
      assert !(read_address.valid & read_address.slot = write_register.seq % DATA_SLOTS)
        "slot written and read in one cycle";
      memory[write_register.seq % DATA_SLOTS][write_register.word] := write_register.seq;
      if RULE_FILLED_AFTER_WRITE & write_register.word = WORDS-1 then
        filled_toggle[write_register.seq % DEPTH] := !filled_toggle[write_register.seq % DEPTH];
        data_filled_toggle[write_register.seq % DATA_SLOTS] := !data_filled_toggle[write_register.seq % DATA_SLOTS];
      end;
    end;

    -- word presented to the wrapper
    if write_active then
      write_register.valid := true;
      write_register.word := write_word;
      write_register.seq := write_seq;
      if write_word = WORDS-1 then
        if !RULE_FILLED_AFTER_WRITE then
          filled_toggle[write_seq % DEPTH] := !filled_toggle[write_seq % DEPTH];
          data_filled_toggle[write_seq % DATA_SLOTS] := !data_filled_toggle[write_seq % DATA_SLOTS];
        end;
        write_active := false;
        undefine write_word;
        undefine write_seq;
      else
        write_word := write_word + 1;
      end;
    else
      clear_write(write_register);
    end;

    -- accept
    if start & !write_active & eth_core_up & view_valid then
      s := (view_position + offset) % SEQ_MOD;
      if eth_free(s) then
        meta_seq[s % DEPTH] := s;
        write_active := true;
        write_word := 0;
        write_seq := s;
      end;
    end;

    if take_position & eth_core_up then
      view_valid := true;
      view_position := position;
    end;

    if RULE_IDLE_WHILE_PEER_DOWN & !eth_core_up then
      demapper_idle();
    end;

    -- synchronizers
    for e: entry_t do
      freed_sync[e] := freed_sync_1[e];
      freed_sync_1[e] := freed_toggle[e];
    end;
    for d: data_t do
      data_freed_sync[d] := data_freed_sync_1[d];
      data_freed_sync_1[d] := data_freed_toggle[d];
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
-- link in one cycle of every READ_TURNS. The position reaches the demapper
-- within a payload time, so a turn waits until it has.
ruleset turn_due: boolean do
  rule "core edge"
    !core_reset
  ==>
  var head: entry_t;
  begin
    -- read data used by the release
    if read_data.valid then
      assert read_data.seq = read_seq() "release plays data of another sequence number";
      if read_data.word = WORDS-1 then
        if RULE_FREED_AFTER_READ then
          data_freed_toggle[read_slot] := !data_freed_toggle[read_slot];
        end;
        read_active := false;
        undefine read_slot;
        undefine read_word;
      end;
    end;

    -- read pipeline of the wrapper and the macro
    read_data := read_macro;
    if read_address.valid then
      assert !(write_register.valid & write_register.seq % DATA_SLOTS = read_address.slot)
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
          data_freed_toggle[read_slot] := !data_freed_toggle[read_slot];
        end;
        read_word := read_word + 1;
      end;
    end;
    turn := (turn + 1) % READ_TURNS;

    -- late return, the entry with its data slot
    for e: entry_t do
      if RULE_LATE_RETURN & release_owns(e) then
        if distance(position, meta_seq[e]) > 0 &
           distance(position, meta_seq[e]) <= DEPTH then
          freed_toggle[e] := !freed_toggle[e];
          data_freed_toggle[meta_seq[e] % DATA_SLOTS] := !data_freed_toggle[meta_seq[e] % DATA_SLOTS];
        end;
      end;
    end;

    -- turn: commit to the head payload, which hands its entry back at once,
    -- or play a fill payload
    head := position % DEPTH;
    if turn_due & !read_active & (!view_valid | view_position = position) then
      if release_owns(head) & meta_seq[head] = position then
        freed_toggle[head] := !freed_toggle[head];
        read_active := true;
        read_slot := position % DATA_SLOTS;
        read_word := 0;
      end;
      finish_payload(position);
    end;

    if !core_eth_up then
      release_idle();
    end;

    -- synchronizers
    for e: entry_t do
      filled_sync[e] := filled_sync_1[e];
      filled_sync_1[e] := filled_toggle[e];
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
  for e: entry_t do
    freed_sync_1[e] := false;
    freed_sync[e] := false;
  end;
  for d: data_t do
    data_freed_sync_1[d] := false;
    data_freed_sync[d] := false;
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
  for e: entry_t do
    filled_sync_1[e] := false;
    filled_sync[e] := false;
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
invariant "release never owns an entry being written"
  forall e: entry_t do
    release_owns(e) -> !(write_active & write_seq % DEPTH = e) &
      !(write_register.valid & write_register.seq % DEPTH = e)
  end;

invariant "metadata is written only into an entry the release does not own"
  forall e: entry_t do
    (write_active & write_seq % DEPTH = e) -> !release_owns(e)
  end;

invariant "an owned entry has metadata"
  forall e: entry_t do release_owns(e) -> !isundefined(meta_seq[e]) end;

invariant "a data slot is never written while the release reads it"
  read_active -> !(write_active & write_seq % DATA_SLOTS = read_slot) &
    !(write_register.valid & write_register.seq % DATA_SLOTS = read_slot);

liveness "every entry and data slot returns to the demapper"
  forall e: entry_t do entry_free(e) end & forall d: data_t do data_free(d) end &
  !write_active & !read_active;

-- the runs must reach these
cover "a payload is played from the buffer"
  read_data.valid & read_data.word = WORDS-1;
cover "a write and a read in flight together"
  write_register.valid & read_address.valid;
cover "a late entry is returned"
  exists e: entry_t do release_owns(e) &
    distance(position, meta_seq[e]) > 0 & distance(position, meta_seq[e]) <= DEPTH end;
cover "an entry free under the old window while its data slot is read"
  read_active & view_valid & view_position = read_seq() & entry_free(read_seq() % DEPTH);
cover "a slot owned after a reset of each domain"
  eth_resets_left = 0 & core_resets_left = 0 & !eth_reset & !core_reset &
  exists e: entry_t do release_owns(e) end;
