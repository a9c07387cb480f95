`timescale 1ns / 1ps

module release_link_tb;
  import peacock_pkg::*;

  localparam real PAYLOAD_NS = 2083.3333333;
  localparam int LEAD_PAYLOADS = QUEUE_DEPTH + 1;
  localparam int HISTORY = 64;

  // cycles between commits QUEUE_DEPTH apart, and from a commit to the first pair of its payload at t2
  localparam int SPACING_MIN = 632;
  localparam int SPACING_PLAYED_MIN = 636;
  localparam int SPACING_PLAYED_MAX = 644;
  localparam int LEAD_PLAYED_MIN = 12;
  localparam int LEAD_PLAYED_MAX = 16;
  localparam int LEAD_FILL_MIN = 19;
  localparam int LEAD_FILL_MAX = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;

  always #6.5104167 clk = ~clk;

  // core time with an optional step
  logic [TIME_BITS-1:0] core_time = {64'd1_000_000, 16'd0};
  logic time_valid = 1'b0;
  logic [TIME_BITS-1:0] time_step = '0;
  int steps_asked = 0;
  int steps_done = 0;

  // each step asked for is added once, whichever edge sees it first
  always @(posedge clk) begin
    if (steps_done != steps_asked) begin
      core_time <= core_time + TIME_BITS'(CORE_PERIOD_FIXED) + time_step;
      steps_done <= steps_asked;
    end else begin
      core_time <= core_time + TIME_BITS'(CORE_PERIOD_FIXED);
    end
  end

  function automatic longint unsigned now_ns();
    return core_time[TIME_BITS-1:16];
  endfunction

  // far end stream: presentation time of each number number
  longint unsigned stream_first;
  real stream_time;
  real stream_payload_ns = PAYLOAD_NS;

  function automatic longint unsigned presentation(input longint unsigned number);
    return longint'(stream_time + real'(number - stream_first) * stream_payload_ns);
  endfunction

  function automatic logic [15:0] pattern(input longint unsigned number, input int pair);
    return {number[7:0], pair[6:0], 1'b1};
  endfunction

  // design under test
  logic [JITTER_SLOTS-1:0] slot_filled_toggle = '0;
  slot_meta_t [JITTER_SLOTS-1:0] slot_meta = '0;
  logic [JITTER_SLOTS-1:0] slot_freed_toggle;
  logic [JITTER_SLOTS-1:0] data_filled_toggle = '0;
  logic [JITTER_SLOTS-1:0] data_freed_toggle;
  logic reacquire_toggle = 1'b0;
  logic position_send;
  logic [1:0] position_mode;
  logic position_generation;
  logic [31:0] position;
  logic position_busy = 1'b0;
  logic [LINKS-1:0] read_request;
  logic [LINKS-1:0][6:0] read_row;
  logic [LINKS-1:0] read_turn;
  logic [LINKS-1:0] read_valid;
  logic [127:0] read_data;
  logic buffer_read_enable;
  logic [JITTER_ROW_BITS-1:0] buffer_read_row;
  logic write_enable = 1'b0;
  logic [JITTER_ROW_BITS-1:0] write_row = '0;
  logic [127:0] write_data = '0;
  logic [4:0] kp_shift = 5'd8;
  logic [4:0] ki_shift = 5'd18;
  logic loop_enable = 1'b0;
  logic tx_strobe;
  logic [15:0] tx_pair;
  logic tx_k;
  logic [15:0] trim;
  logic fill_pulse;
  logic late_pulse;
  logic restart_pulse;
  logic running;
  logic [15:0] phase_error;
  logic eth_up = 1'b1;

  release_link u_release (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .run(run),
    .core_time(core_time),
    .time_valid(time_valid),
    .core_eth_up(eth_up),
    .slot_filled_toggle(slot_filled_toggle),
    .data_filled_toggle(data_filled_toggle),
    .slot_meta(slot_meta),
    .slot_freed_toggle(slot_freed_toggle),
    .data_freed_toggle(data_freed_toggle),
    .reacquire_toggle(reacquire_toggle),
    .position_send(position_send),
    .position_mode(position_mode),
    .position_generation(position_generation),
    .position(position),
    .position_busy(position_busy),
    .read_request(read_request[0]),
    .read_row(read_row[0]),
    .read_turn(read_turn[0]),
    .read_valid(read_valid[0]),
    .read_data(read_data),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .loop_enable(loop_enable),
    .tx_strobe(tx_strobe),
    .tx_pair(tx_pair),
    .tx_k(tx_k),
    .trim(trim),
    .fill_pulse(fill_pulse),
    .late_pulse(late_pulse),
    .restart_pulse(restart_pulse),
    .running(running),
    .phase_error(phase_error)
  );

  // the other links read all the time, so that link 0 keeps to its own turn
  assign read_request[3:1] = 3'b111;
  assign read_row[1] = 7'h11;
  assign read_row[2] = 7'h22;
  assign read_row[3] = 7'h33;

  jitter_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .read_request(read_request),
    .read_row(read_row),
    .read_turn(read_turn),
    .read_valid(read_valid),
    .buffer_read_enable(buffer_read_enable),
    .buffer_read_row(buffer_read_row)
  );

  jitter_buffer u_buffer (
    .clk_write(clk),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data),
    .clk_read(clk),
    .read_enable(buffer_read_enable),
    .read_row(buffer_read_row),
    .read_data(read_data)
  );

  // position crossing, busy for a few cycles after each send
  logic [1:0] last_mode;
  logic last_generation = 1'b0;
  logic [31:0] last_position;
  int busy_count = 0;

  int generation_changes = 0;
  bit stale_watch = 1'b0;
  bit stale_sent = 1'b0;
  longint unsigned stale_number;

  always @(posedge clk) begin
    if (position_send && stale_watch && position == 32'(stale_number)) begin
      stale_sent = 1'b1;
    end
    if (position_send && position_generation !== last_generation) begin
      generation_changes++;
    end
    if (position_send) begin
      last_mode <= position_mode;
      last_generation <= position_generation;
      last_position <= position;
      busy_count <= 6;
    end else if (busy_count > 0) begin
      busy_count <= busy_count - 1;
    end
    position_busy <= rst_n && (position_send || busy_count > 1);
  end

  // far end writer, one payload at a time into entry number % depth and data slot number % 8
  longint unsigned next_sequence;
  longint unsigned late_sequence = '1;
  longint unsigned held_back = '1;
  int producing = 0;
  int lose_every = 0;
  int delivered = 0;

  longint unsigned data_number [JITTER_SLOTS];
  int data_deliveries = 0;
  int entry_waits = 0;
  int delivering = 0;

  // label -1 takes the generation that the demapper knows at acceptance, and a late payload was accepted before its turn
  task automatic deliver(input longint unsigned number, input int label = -1, input bit late = 1'b0);
    int entry = int'(number % QUEUE_DEPTH);
    int slot = int'(number % JITTER_SLOTS);
    logic generation;
    delivering++;
    if (slot_filled_toggle[entry] != slot_freed_toggle[entry]) begin
      entry_waits++;
    end
    // the demapper's window while the release runs, and its entry and data slot
    while ((!late && last_mode == 2'd2 && 32'(number) - last_position >= 32'(QUEUE_DEPTH))
           || slot_filled_toggle[entry] != slot_freed_toggle[entry] || data_filled_toggle[slot] != data_freed_toggle[slot]) begin
      @(posedge clk);
    end
    generation = label < 0 ? last_generation : label[0];
    for (int word = 0; word < 16; word++) begin
      logic [127:0] data;
      for (int pair = 0; pair < 8; pair++) begin
        data[127 - 16 * pair -: 16] = pattern(number, 8 * word + pair);
      end
      write_enable <= 1'b1;
      write_row <= {2'd0, 3'(slot), 4'(word)};
      write_data <= data;
      @(posedge clk);
    end
    write_enable <= 1'b0;
    slot_meta[entry].sequence_number <= 32'(number);
    slot_meta[entry].presentation_time <= presentation(number);
    slot_meta[entry].payload_index <= 5'(number % 32);
    slot_meta[entry].generation <= generation;
    data_number[slot] = number;
    repeat (3) @(posedge clk);
    slot_filled_toggle[entry] <= ~slot_filled_toggle[entry];
    data_filled_toggle[slot] <= ~data_filled_toggle[slot];
    delivered++;
    @(posedge clk);
    delivering--;
  endtask

  initial begin
    @(posedge rst_n);
    forever begin
      // a held-back payload keeps its entry and is written just after its turn, ahead of the next one into its entry
      if (late_sequence != '1 && position > 32'(late_sequence)) begin
        deliver(late_sequence, -1, 1'b1);
        late_sequence = '1;
      end else if (producing != 0 && presentation(next_sequence) < now_ns() + longint'(LEAD_PAYLOADS * PAYLOAD_NS)
                   && !(late_sequence != '1 && next_sequence >= late_sequence + QUEUE_DEPTH)) begin
        if (next_sequence == held_back) begin
          late_sequence = next_sequence;
        end else if (lose_every == 0 || next_sequence % lose_every != 0) begin
          deliver(next_sequence);
        end
        next_sequence++;
      end else begin
        @(posedge clk);
      end
    end
  end

  // transmit monitor, every value sampled at the same edge
  int errors = 0;
  int cycle = 0;
  logic [TIME_BITS-1:0] time_history [HISTORY];
  int pair_number = 0;
  logic [15:0] first_pair;
  logic first_k;
  longint unsigned expected = 0;
  logic expected_known = 1'b0;
  logic was_running = 1'b0;
  int start_cycle = -1;
  int strobe_cycle = -1;
  int played = 0;
  int fills_seen = 0;
  int lates_seen = 0;
  int restarts_seen = 0;
  int starts = 0;
  int residual_due = -1;
  logic averaging = 1'b0;
  longint signed trim_sum = 0;
  longint signed error_sum = 0;
  int averaged = 0;
  longint signed residual_expected;

  // data slot returns against the reads of link 0: the macro reads a row two edges after the reader presents it
  int last_read_cycle [JITTER_SLOTS];
  logic [JITTER_SLOTS-1:0] freed_seen = '0;
  logic [JITTER_SLOTS-1:0] entry_seen = '0;
  int freed_changes = 0;
  int freed_early = 0;
  int unowned_reads = 0;
  int entry_return_cycle [longint unsigned];
  int entries_ahead = 0;
  int first_pair_cycle = -1;
  int restart_offset = -1;
  bit step_at_start = 1'b0;
  bit stepped_start = 1'b0;
  int last_start_number = -1;

  // commits, seen as the position moving on by one while the release plays
  logic [31:0] position_seen = '0;
  int commit_cycle [logic [31:0]];
  bit commit_fill [logic [31:0]];
  logic [31:0] start_number;
  int start_cycle_seen = -1;
  int lead_from = -1;
  bit lead_after_fill = 1'b0;
  int spacings = 0;
  int spacing_least = 1 << 30;
  int spacing_played_least = 1 << 30;
  int spacing_played_most = 0;
  int start_spacing_least = 1 << 30;
  int start_spacing_most = 0;
  int lead_least [2] = '{1 << 30, 1 << 30};
  int lead_most [2] = '{0, 0};

  initial begin
    for (int slot = 0; slot < JITTER_SLOTS; slot++) begin
      last_read_cycle[slot] = -100;
    end
  end

  // an entry goes back at its commit, and its data slot only after the last read, most of a payload later
  always @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (rst_n && slot_freed_toggle[entry] !== entry_seen[entry]) begin
        entry_return_cycle[longint'(slot_meta[entry].sequence_number)] = cycle;
      end
    end
    entry_seen = slot_freed_toggle;

    // no slot has an owner while the Ethernet side is in reset, so its clearing and a read still on its way are not judged
    for (int slot = 0; slot < JITTER_SLOTS; slot++) begin
      if (rst_n && eth_up && data_freed_toggle[slot] !== freed_seen[slot]) begin
        freed_changes++;
        if (cycle - last_read_cycle[slot] < 3) begin
          freed_early++;
          $error("data slot %0d returned %0d cycles after its last read was presented", slot, cycle - last_read_cycle[slot]);
          errors++;
        end
        if (entry_return_cycle.exists(data_number[slot]) && cycle - entry_return_cycle[data_number[slot]] >= 64) begin
          entries_ahead++;
        end
      end
    end
    freed_seen = data_freed_toggle;
    if (buffer_read_enable && buffer_read_row[8:7] == 2'd0) begin
      last_read_cycle[buffer_read_row[6:4]] = cycle;
      if (eth_up && data_filled_toggle[buffer_read_row[6:4]] == data_freed_toggle[buffer_read_row[6:4]]) begin
        unowned_reads++;
        $error("data slot %0d read while the release does not own it", buffer_read_row[6:4]);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    time_history[cycle % HISTORY] = core_time;
    if (late_pulse) begin
      lates_seen++;
    end
    if (tx_strobe && pair_number == 0) begin
      first_pair_cycle = cycle;
      if (lead_from >= 0) begin
        check_lead(cycle - lead_from);
        lead_from = -1;
      end
    end
    if (running && was_running && position == position_seen + 32'd1) begin
      check_commit(position_seen);
    end else if (running && !was_running) begin
      commit_cycle.delete();
      commit_fill.delete();
      start_number = position_seen;
      start_cycle_seen = cycle;
      commit_fill[start_number] = 1'b0;
      lead_from = -1;
    end
    position_seen = position;
    if (restart_pulse) begin
      restarts_seen++;
      restart_offset = cycle - first_pair_cycle;
    end
    if (running && !was_running) begin
      if (step_at_start) begin
        steps_asked++;
        step_at_start = 1'b0;
        stepped_start = 1'b1;
      end
      start_cycle = cycle;
      pair_number = 0;
      expected_known = 1'b0;
      strobe_cycle = -1;
    end
    was_running <= running;
    if (tx_strobe) begin
      if (strobe_cycle < 0) begin
        strobe_cycle = cycle;
      end
      if (pair_number == 0) begin
        first_pair = tx_pair;
        first_k = tx_k;
      end else begin
        if (tx_k) begin
          $error("K flag on pair %0d", pair_number);
          errors++;
        end
        if (pair_number == 1) begin
          check_payload_start();
        end else if (tx_pair[7:0] != 8'd0 && tx_pair != pattern(expected - 1, pair_number)) begin
          $error("pair %0d of payload %0d is %h", pair_number, expected - 1, tx_pair);
          errors++;
        end
      end
      pair_number = (pair_number + 1) % PAYLOAD_PAIRS;
    end
    if (residual_due == cycle) begin
      if ($signed(phase_error) != residual_expected) begin
        $error("start residual %0d, expected %0d", $signed(phase_error), residual_expected);
        errors++;
      end
    end
  end

  // a commit against the one QUEUE_DEPTH before it; after a payload played from the buffer it waits for the last read
  // and falls on the link's read turn, after a fill it does not
  task automatic check_commit(input logic [31:0] number);
    logic [31:0] earlier;
    int spacing;
    earlier = number - 32'(QUEUE_DEPTH);
    commit_cycle[number] = cycle;
    commit_fill[number] = fill_pulse;
    lead_from = cycle;
    lead_after_fill = commit_fill.exists(number - 32'd1) && commit_fill[number - 32'd1];
    if (earlier == start_number) begin
      spacing = cycle - start_cycle_seen;
      if (spacing < start_spacing_least) start_spacing_least = spacing;
      if (spacing > start_spacing_most) start_spacing_most = spacing;
    end
    if (!commit_cycle.exists(earlier)) begin
      return;
    end
    spacing = cycle - commit_cycle[earlier];
    spacings++;
    if (spacing < spacing_least) spacing_least = spacing;
    if (spacing < SPACING_MIN) begin
      $error("commit to %0d only %0d cycles after the commit to %0d, at least %0d specified", number, spacing, earlier, SPACING_MIN);
      errors++;
    end
    if (!lead_after_fill && commit_fill.exists(earlier - 32'd1) && !commit_fill[earlier - 32'd1]) begin
      if (spacing < spacing_played_least) spacing_played_least = spacing;
      if (spacing > spacing_played_most) spacing_played_most = spacing;
      if (spacing % 4 != 0 || spacing < SPACING_PLAYED_MIN || spacing > SPACING_PLAYED_MAX) begin
        $error("commits to %0d and %0d after played payloads %0d cycles apart", earlier, number, spacing);
        errors++;
      end
    end
  endtask

  task automatic check_lead(input int lead);
    int least;
    int most;
    least = lead_after_fill ? LEAD_FILL_MIN : LEAD_PLAYED_MIN;
    most = lead_after_fill ? LEAD_FILL_MAX : LEAD_PLAYED_MAX;
    if (lead < lead_least[lead_after_fill]) lead_least[lead_after_fill] = lead;
    if (lead > lead_most[lead_after_fill]) lead_most[lead_after_fill] = lead;
    if (lead < least || lead > most) begin
      $error("commit %0d cycles ahead of the first pair at t2%s, %0d to %0d specified", lead, lead_after_fill ? " after a fill" : "",
             least, most);
      errors++;
    end
  endtask

  // seen at the second pair of a payload, which holds its number number
  task automatic check_payload_start();
    logic fill;
    longint unsigned number;
    fill = tx_pair[7:0] == 8'd0;
    if (fill) begin
      number = expected;
      fills_seen++;
      if (tx_pair != 16'd0 || first_pair[7:0] != 8'd0) begin
        $error("fill payload %0d carries data", number);
        errors++;
      end
    end else begin
      number = expected_known ? expected : {position[31:8], tx_pair[15:8]};
      if (number > position) begin
        number -= 256;
      end
      if (tx_pair[15:8] != number[7:0]) begin
        $error("payload %0d played where %0d was due", tx_pair[15:8], number[7:0]);
        errors++;
      end
    end
    if (!expected_known) begin
      check_start(number);
    end
    if (first_k != (number % 32 == 0)) begin
      $error("K flag %0b on payload %0d", first_k, number);
      errors++;
    end
    if (number % 32 == 0 ? first_pair != {8'hBC, pattern(number, 0)[7:0]} && !fill : !fill && first_pair != pattern(number, 0)) begin
      $error("first pair %h of payload %0d", first_pair, number);
      errors++;
    end
    expected = number + 1;
    expected_known = 1'b1;
    played++;
    if (averaging) begin
      trim_sum += $signed(trim);
      error_sum += $signed(phase_error);
      averaged++;
    end
  endtask

  // match: the first pair is at t2 three cycles after core time crosses the presentation time
  task automatic check_start(input longint unsigned number);
    longint unsigned target;
    logic [TIME_BITS-1:0] crossed;
    logic [TIME_BITS-1:0] earlier;
    target = presentation(number);
    crossed = time_history[(strobe_cycle - 3) % HISTORY];
    earlier = time_history[(strobe_cycle - 4) % HISTORY];
    starts++;
    last_start_number = int'(number);
    if (!(crossed[TIME_BITS-1:16] >= target && earlier[TIME_BITS-1:16] < target)) begin
      $error("start of %0d at the wrong cycle: target %0d, %0d then %0d", number, target, earlier[TIME_BITS-1:16], crossed[TIME_BITS-1:16]);
      errors++;
    end
    if (strobe_cycle - start_cycle != 1) begin
      $error("first strobe %0d cycles after the start", strobe_cycle - start_cycle);
      errors++;
    end
    residual_expected = longint'((crossed - {target, 16'd0}) >> 12);
    residual_due = stepped_start ? -1 : strobe_cycle + 3;
    stepped_start = 1'b0;
    $display("start %0d on payload %0d, first pair at t2 three cycles after the crossing", starts, number);
  endtask

  // late first payloads, each lead taken from the filled toggles to the presentation time
  localparam real DELIVERY_NS = 19 * 13.0208333;
  localparam int LEAD_LEAST = -100;
  localparam int LEAD_MOST = 500;
  localparam int LEAD_STEP = 10;

  typedef enum int {
    AFTER_ENABLE,
    AFTER_ETH_RESET,
    AFTER_CORE_RESET
  } acquire_from_t;

  task automatic deliver_ahead(input longint unsigned number, input real ahead_ns);
    while (real'(now_ns()) + ahead_ns + DELIVERY_NS < real'(presentation(number))) begin
      @(posedge clk);
    end
    deliver(number);
  endtask

  // first arrives lead_ns ahead of its time and the later payloads 1.5 to 3 us ahead. A late first payload must be
  // discarded and returned, and the next payload that arrives must start at its own time with its own data.
  task automatic late_head_trial(input longint unsigned first, input int lead_ns, input int phase, input acquire_from_t from,
                                 input bit lose_next, output bit discarded, output bit failed);
    int lates_before;
    int errors_before;
    int starts_before;
    int played_before;
    int fills_before;
    int entry;
    int slot;
    longint unsigned due;

    run <= 1'b0;
    repeat (20) @(posedge clk);
    if (from == AFTER_CORE_RESET) begin
      rst_n <= 1'b0;
      slot_filled_toggle <= '0;
      data_filled_toggle <= '0;
      repeat (4) @(posedge clk);
      rst_n <= 1'b1;
      repeat (10) @(posedge clk);
    end
    run <= 1'b1;
    repeat (20 + phase) @(posedge clk);
    stream_first = first - 3;
    stream_payload_ns = PAYLOAD_NS;
    stream_time = real'(now_ns()) + (from == AFTER_ETH_RESET ? 3000.0 : 1500.0 - 3.0 * PAYLOAD_NS);

    // play the three payloads before first, then lose first + 1 in an Ethernet reset
    if (from == AFTER_ETH_RESET) begin
      for (longint unsigned number = first - 3; number < first; number++) begin
        deliver_ahead(number, 3000.0);
      end
      deliver_ahead(first + 1, real'(lead_ns) + PAYLOAD_NS + 1000.0);
      eth_up <= 1'b0;
      slot_filled_toggle <= '0;
      data_filled_toggle <= '0;
      repeat (10 + 2 * phase) @(posedge clk);
      eth_up <= 1'b1;
    end

    lates_before = lates_seen;
    errors_before = errors;
    starts_before = starts;
    played_before = played;
    fills_before = fills_seen;
    deliver_ahead(first, real'(lead_ns));
    if (!lose_next) begin
      deliver_ahead(first + 1, 1500.0);
    end
    deliver_ahead(first + 2, 3000.0);
    deliver_ahead(first + 3, 3000.0);
    while (now_ns() < presentation(first + 3) + 100) begin
      @(posedge clk);
    end

    // a first payload played in time leaves the lost one to a fill
    discarded = lates_seen != lates_before;
    due = !discarded ? first : lose_next ? first + 2 : first + 1;
    entry = int'(first % QUEUE_DEPTH);
    slot = int'(first % JITTER_SLOTS);
    failed = lates_seen - lates_before > 1 || starts != starts_before + 1 || last_start_number != int'(due)
             || played != played_before + int'(first + 4 - due) || fills_seen != fills_before + int'(lose_next && !discarded)
             || errors != errors_before || slot_freed_toggle[entry] != slot_filled_toggle[entry]
             || data_freed_toggle[slot] != data_filled_toggle[slot];
    if (failed) begin
      $error("%0d ns ahead: %0d late, %0d starts, %0s where %0d was due, %0d payloads, %0d fills, %0d errors, entry %0s, data slot %0s",
             lead_ns, lates_seen - lates_before, starts - starts_before,
             starts == starts_before ? "no start" : $sformatf("first on %0d", last_start_number), due, played - played_before,
             fills_seen - fills_before, errors - errors_before,
             slot_freed_toggle[entry] == slot_filled_toggle[entry] ? "returned" : "held",
             data_freed_toggle[slot] == data_filled_toggle[slot] ? "returned" : "held");
      errors++;
    end
  endtask

  // a sweep of leads across the edge between a first payload played and one discarded
  task automatic late_head_sweep(input string name, input longint unsigned base, input acquire_from_t from, input bit lose_next);
    int trials = 0;
    int discards = 0;
    int failures = 0;
    bit discarded;
    bit failed;
    for (int lead = LEAD_LEAST; lead <= LEAD_MOST; lead += LEAD_STEP) begin
      late_head_trial(base + 16 * longint'(trials), lead, trials % 8, from, lose_next, discarded, failed);
      trials++;
      discards += discarded;
      failures += failed;
    end
    run <= 1'b0;
    repeat (20) @(posedge clk);
    if (failures != 0 || discards == 0 || discards == trials) begin
      $error("%s: %0d of %0d trials failed, %0d discarded the first payload", name, failures, trials, discards);
      errors++;
    end else begin
      $display("%s: %0d trials from %0d to %0d ns ahead, %0d discarded the first payload and started on the next", name, trials,
               LEAD_LEAST, LEAD_MOST, discards);
    end
  endtask

  // a reacquire in every cycle around a commit: the stop must hand back each entry and data slot exactly once
  localparam int REACQUIRE_FIRST = 140;
  localparam int REACQUIRE_LAST = 180;

  task automatic reacquire_sweep(input longint unsigned base);
    int trials = 0;
    int failures = 0;
    int hits = 0;
    int restarts_before;
    int played_before;
    int waited;
    int commit_at;
    int spacing;
    int stop_at;
    logic [31:0] committed;
    for (int delay = REACQUIRE_FIRST; delay <= REACQUIRE_LAST; delay++) begin
      run <= 1'b0;
      repeat (20) @(posedge clk);
      stream_first = base + 16 * longint'(trials);
      stream_payload_ns = PAYLOAD_NS;
      stream_time = real'(now_ns()) + 4000.0;
      next_sequence = stream_first;
      producing = 1;
      run <= 1'b1;
      wait (running);
      played_before = played;
      wait (played >= played_before + 3);

      // two commits give the spacing, and the far end stops after the first
      committed = position;
      while (position == committed) begin
        @(posedge clk);
      end
      producing = 0;
      commit_at = cycle;
      committed = position;
      while (position == committed) begin
        @(posedge clk);
      end
      spacing = cycle - commit_at;
      commit_at = cycle;

      restarts_before = restarts_seen;
      repeat (delay) @(posedge clk);
      if (delivering != 0) begin
        $error("reacquire %0d cycles after a commit: a delivery is still on its way", delay);
        errors++;
      end
      reacquire_toggle <= !reacquire_toggle;
      stop_at = -1;
      for (waited = 0; waited < 20; waited++) begin
        @(posedge clk);
        if (restart_pulse && stop_at < 0) begin
          stop_at = cycle;
        end
      end
      hits += stop_at == commit_at + spacing;
      if (restarts_seen != restarts_before + 1 || slot_freed_toggle !== slot_filled_toggle || data_freed_toggle !== data_filled_toggle) begin
        $error("reacquire %0d cycles after a commit, stop %0d cycles after it: %0d restarts, entries %b/%b, data slots %b/%b", delay,
               stop_at - commit_at, restarts_seen - restarts_before, slot_freed_toggle, slot_filled_toggle, data_freed_toggle,
               data_filled_toggle);
        errors++;
        failures++;
      end
      trials++;
    end
    run <= 1'b0;
    repeat (20) @(posedge clk);

    // at least one stop must fall in the cycle of the next commit
    if (failures != 0 || hits == 0) begin
      $error("reacquire around a commit: %0d of %0d trials failed, %0d stops in a commit cycle", failures, trials, hits);
      errors++;
    end else begin
      $display("reacquire around a commit: %0d trials from %0d to %0d cycles after a commit, %0d stops in a commit cycle", trials,
               REACQUIRE_FIRST, REACQUIRE_LAST, hits);
    end
  endtask

  // scenario
  int slot_count;
  int changes_before;
  int offset_first;
  int lates_before;
  int delivered_before;
  logic [JITTER_SLOTS-1:0] freed_before;
  int played_before;
  logic [TIME_BITS-1:0] crossing;
  int trim_limit;
  int trim_at_start;
  int trim_moved;

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    time_valid <= 1'b1;
    stream_first = 100;
    stream_time = real'(now_ns()) + 12_345.0;
    next_sequence = 100;
    held_back = 130;
    producing = 1;
    repeat (10) @(posedge clk);
    run <= 1'b1;

    // normal start and running
    wait (played >= 40);
    if (starts != 1 || fills_seen != 1 || lates_seen != 1) begin
      $error("after 40 payloads: starts %0d fills %0d lates %0d, expected 1 1 1", starts, fills_seen, lates_seen);
      errors++;
    end
    if (last_mode !== 2'd2 || last_position !== position) begin
      $error("position crossing shows mode %0d position %0d", last_mode, last_position);
      errors++;
    end
    $display("running: %0d payloads, %0d fill, %0d late", played, fills_seen, lates_seen);

    // time steps forward by 3000 ns: the phase error stops the link at the first pair of the next payload,
    // and once more on the first payload after the next start
    changes_before = generation_changes;
    step_at_start = 1'b1;
    @(posedge clk);
    time_step = {64'd3000, 16'd0};
    steps_asked++;
    wait (restarts_seen == 1);
    offset_first = restart_offset;
    wait (restarts_seen == 2);
    if (restart_offset != offset_first) begin
      $error("phase error stop %0d cycles after a first pair, %0d before", restart_offset, offset_first);
      errors++;
    end
    wait (starts == 3);
    if (restarts_seen != 2 || generation_changes != changes_before + 2) begin
      $error("after the time steps: restarts %0d, generation changes %0d", restarts_seen, generation_changes - changes_before);
      errors++;
    end
    wait (played >= 60);
    $display("time steps: each stop %0d cycles after a first pair, lates %0d", offset_first, lates_seen);

    // far end restarts its number, slower by 100 ppm, with the loop on
    producing = 0;
    stale_number = longint'(position) + 2;
    delivered_before = delivered + 1;
    repeat (200) @(posedge clk);
    kp_shift <= 5'd5;
    ki_shift <= 5'd12;
    loop_enable <= 1'b1;
    stream_first = 7;
    stream_payload_ns = PAYLOAD_NS / (1.0 - 100.0e-6);
    stream_time = real'(now_ns()) + 20_000.0;
    next_sequence = 7;
    held_back = '1;
    changes_before = generation_changes;
    reacquire_toggle <= 1'b1;
    wait (restarts_seen == 3);
    repeat (20) @(posedge clk);

    // a payload of the old generation is returned at once, neither taken nor counted late
    lates_before = lates_seen;
    stale_watch = 1'b1;
    deliver(stale_number, !last_generation);
    repeat (20) @(posedge clk);
    stale_watch = 1'b0;
    if (slot_freed_toggle !== slot_filled_toggle || data_freed_toggle !== data_filled_toggle || lates_seen != lates_before || stale_sent) begin
      $error("old generation payload %0d: entries %b/%b, data slots %b/%b, lates %0d, taken %0b", stale_number, slot_freed_toggle,
             slot_filled_toggle, data_freed_toggle, data_filled_toggle, lates_seen - lates_before, stale_sent);
      errors++;
    end
    repeat (60) @(posedge clk);
    producing = 1;

    // a reacquire that arrives while the link acquires is ignored
    wait (delivered >= delivered_before + 2);
    if (running) begin
      $error("running before the second reacquire");
      errors++;
    end
    freed_before = slot_freed_toggle;
    reacquire_toggle <= 1'b0;
    repeat (20) @(posedge clk);
    if (slot_freed_toggle !== freed_before || restarts_seen != 3) begin
      $error("reacquire while acquiring: entries returned %b, restarts %0d", slot_freed_toggle ^ freed_before, restarts_seen);
      errors++;
    end
    wait (starts == 4);
    if (last_start_number != 7 || generation_changes != changes_before + 1) begin
      $error("after the reacquire: start on %0d, generation changes %0d", last_start_number, generation_changes - changes_before);
      errors++;
    end
    wait (played >= 400);
    averaging = 1'b1;
    wait (played >= 528);
    averaging = 1'b0;
    if (restarts_seen != 3) begin
      $error("restarts %0d after the reacquire, expected 3", restarts_seen);
      errors++;
    end
    // -100 ppm of the nominal word is -21475 in trim units
    if (trim_sum / averaged > -19000 || trim_sum / averaged < -24000) begin
      $error("mean trim %0d after lock, about -21475 expected", trim_sum / averaged);
      errors++;
    end
    if (error_sum / averaged > 208 || error_sum / averaged < -208) begin
      $error("mean phase error %0d after lock", error_sum / averaged);
      errors++;
    end
    $display("locked: mean trim %0d, mean phase error %0d over %0d payloads", trim_sum / averaged, error_sum / averaged, averaged);

    // link disable returns every slot and sends mode 0
    producing = 0;
    repeat (50) @(posedge clk);
    run <= 1'b0;
    repeat (20) @(posedge clk);
    if (slot_freed_toggle !== slot_filled_toggle || data_freed_toggle !== data_filled_toggle || last_mode !== 2'd0 || tx_strobe !== 1'b0
        || running !== 1'b0) begin
      $error("disable: entries %b/%b, data slots %b/%b, mode %0d", slot_freed_toggle, slot_filled_toggle, data_freed_toggle,
             data_filled_toggle, last_mode);
      errors++;
    end

    // a start with a residual and the loop on: the trim moves no more than 1 ns of loop error would move it
    // the first number is matched 6 to 7 ns late, and the rounding of the next one gives a negative loop error
    kp_shift <= 5'd4;
    ki_shift <= 5'd12;
    crossing = core_time + TIME_BITS'(1536) * TIME_BITS'(CORE_PERIOD_FIXED);
    stream_first = 500;
    stream_payload_ns = PAYLOAD_NS;
    stream_time = real'(crossing[TIME_BITS-1:16] - 6) + 0.4;
    next_sequence = 500;
    producing = 1;
    run <= 1'b1;
    wait (running);
    trim_limit = int'((longint'(16) << (32 - kp_shift)) >>> 20) + int'((longint'(16) << (32 - ki_shift)) >>> 20);
    trim_at_start = $signed(trim);
    trim_moved = 0;
    played_before = played;
    while (played < played_before + 8) begin
      @(posedge clk);
      if ($signed(trim) - trim_at_start > trim_moved) begin
        trim_moved = $signed(trim) - trim_at_start;
      end
      if (trim_at_start - $signed(trim) > trim_moved) begin
        trim_moved = trim_at_start - $signed(trim);
      end
    end
    if (starts != 5 || residual_expected < 16) begin
      $error("start with a residual: start %0d, residual %0d, at least 16 needed", starts, residual_expected);
      errors++;
    end
    if (trim_moved > trim_limit) begin
      $error("trim moved by %0d over the first payloads after a start, limit %0d", trim_moved, trim_limit);
      errors++;
    end
    $display("start with residual %0d and the loop on: trim moved by %0d (limit %0d)", residual_expected, trim_moved, trim_limit);

    producing = 0;
    repeat (50) @(posedge clk);
    run <= 1'b0;
    repeat (20) @(posedge clk);
    if (slot_freed_toggle !== slot_filled_toggle || data_freed_toggle !== data_filled_toggle || running !== 1'b0) begin
      $error("second disable: entries %b/%b, data slots %b/%b", slot_freed_toggle, slot_filled_toggle, data_freed_toggle,
             data_filled_toggle);
      errors++;
    end

    // an Ethernet reset while the link is held and its clock stopped clears the demapper's toggles unseen, and the
    // release must copy them back at the next enable rather than return what it still counts as its own
    producing = 1;
    run <= 1'b1;
    wait (running);
    wait (played >= played_before + 16);
    producing = 0;
    run <= 1'b0;
    repeat (20) @(posedge clk);
    slot_filled_toggle <= '0;
    data_filled_toggle <= '0;
    repeat (20) @(posedge clk);
    if (slot_freed_toggle !== '0 || data_freed_toggle !== '0) begin
      $error("toggles cleared while held: entries %b, data slots %b", slot_freed_toggle, data_freed_toggle);
      errors++;
    end
    $display("held through an unseen Ethernet reset: entries %b, data slots %b", slot_freed_toggle, data_freed_toggle);

    // a far end faster by 120 ppm with the loop on moves the pops across the read turns, and losses put fills among them
    kp_shift <= 5'd5;
    ki_shift <= 5'd12;
    stream_first = 1000;
    stream_payload_ns = PAYLOAD_NS / (1.0 + 120.0e-6);
    stream_time = real'(now_ns()) + 20_000.0;
    next_sequence = 1000;
    lose_every = 6;
    producing = 1;
    run <= 1'b1;
    wait (running);
    played_before = played;
    wait (played >= played_before + 1500);
    producing = 0;
    lose_every = 0;

    // each bound must be reached, or the drift did not cross a turn
    if (spacing_least != SPACING_MIN || spacing_played_least != SPACING_PLAYED_MIN || spacing_played_most != SPACING_PLAYED_MAX) begin
      $error("commit spacing from %0d, after played payloads %0d to %0d, the bounds are %0d, %0d and %0d", spacing_least,
             spacing_played_least, spacing_played_most, SPACING_MIN, SPACING_PLAYED_MIN, SPACING_PLAYED_MAX);
      errors++;
    end
    if (lead_least[0] != LEAD_PLAYED_MIN || lead_most[0] != LEAD_PLAYED_MAX || lead_least[1] != LEAD_FILL_MIN
        || lead_most[1] != LEAD_FILL_MAX) begin
      $error("commit leads %0d to %0d, after a fill %0d to %0d: not every turn was seen", lead_least[0], lead_most[0], lead_least[1],
             lead_most[1]);
      errors++;
    end
    $display("commits %0d apart: %0d spacings from %0d cycles, after played payloads %0d to %0d; first window after a start %0d to %0d",
             QUEUE_DEPTH, spacings, spacing_least, spacing_played_least, spacing_played_most, start_spacing_least, start_spacing_most);
    $display("commit ahead of the first pair: %0d to %0d cycles, after a fill %0d to %0d", lead_least[0], lead_most[0], lead_least[1],
             lead_most[1]);

    if (freed_changes < 100) begin
      $error("only %0d data slot returns seen", freed_changes);
      errors++;
    end
    if (entries_ahead < 100 || entry_waits < 100) begin
      $error("%0d entries returned a payload ahead of their data slot, %0d deliveries waited for an entry", entries_ahead, entry_waits);
      errors++;
    end
    $display("%0d entries returned a payload ahead of their data slot, %0d deliveries waited for an entry", entries_ahead, entry_waits);

    // a late first payload after an enable, and with the next payload lost after an enable, a core reset and an Ethernet reset
    repeat (50) @(posedge clk);
    late_head_sweep("late first payload", 20_000, AFTER_ENABLE, 1'b0);
    late_head_sweep("late first payload, next lost", 30_000, AFTER_ENABLE, 1'b1);
    late_head_sweep("late first payload after a core reset, next lost", 40_000, AFTER_CORE_RESET, 1'b1);
    late_head_sweep("late first payload after an Ethernet reset, next lost", 50_000, AFTER_ETH_RESET, 1'b1);
    reacquire_sweep(60_000);

    if (errors == 0) begin
      $display("release_link_tb PASS, %0d payloads, %0d starts", played, starts);
    end else begin
      $error("release_link_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("release_link_tb timeout");
    $finish;
  end

endmodule
