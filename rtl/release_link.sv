module release_link
  import peacock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,

  input  logic [TIME_BITS-1:0] core_time,
  input  logic time_valid,

  input  logic core_eth_up,
  input  logic [JITTER_SLOTS-1:0] slot_filled_toggle,
  input  logic [JITTER_SLOTS-1:0] data_filled_toggle,
  input  slot_meta_t [JITTER_SLOTS-1:0] slot_meta,
  output logic [JITTER_SLOTS-1:0] slot_freed_toggle,
  output logic [JITTER_SLOTS-1:0] data_freed_toggle,
  input  logic reacquire_toggle,

  output logic position_send,
  output logic [1:0] position_mode,
  output logic position_generation,
  output logic [31:0] position,
  input  logic position_busy,

  output logic read_request,
  output logic [6:0] read_row,
  input  logic read_turn,
  input  logic read_valid,
  input  logic [127:0] read_data,

  input  logic [4:0] kp_shift,
  input  logic [4:0] ki_shift,
  input  logic loop_enable,

  output logic tx_strobe,
  output logic [15:0] tx_pair,
  output logic tx_k,
  output logic [15:0] trim,

  output logic fill_pulse,
  output logic late_pulse,
  output logic restart_pulse,
  output logic running,
  output logic [15:0] phase_error
);

  typedef enum logic [1:0] {
    SEARCH,
    ARMED,
    PLAYING,
    DRAIN
  } state_t;

  localparam logic [1:0] MODE_DISABLED = 2'd0;
  localparam logic [1:0] MODE_ACQUIRE = 2'd1;
  localparam logic [1:0] MODE_RUNNING = 2'd2;
  localparam logic [2:0] LAST_ENTRY = 3'(QUEUE_DEPTH - 1);

  // time kept in the measurement target, wider steps alias after 2^44 ns (4.9 hours)
  localparam int TARGET_BITS = 44;

  // release latency in 64.16, split into whole and fractional nanoseconds
  localparam logic [31:0] LATENCY_FIXED = RELEASE_LATENCY * CORE_PERIOD_FIXED;
  localparam logic [TARGET_BITS-1:0] LATENCY_WHOLE = TARGET_BITS'(LATENCY_FIXED[31:16]);
  localparam logic [15:0] LATENCY_FRACTION = LATENCY_FIXED[15:0];

  state_t state;

  // entry flags from the demapper
  logic [JITTER_SLOTS-1:0] filled;
  logic reacquire_sync;
  logic reacquire_seen;
  logic reacquire_event;
  logic [JITTER_SLOTS-1:0] owned;

  cdc_sync #(
    .WIDTH(JITTER_SLOTS)
  ) u_filled_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(slot_filled_toggle),
    .q(filled)
  );

  // data slot flags serve only the return of every slot while the link is held
  logic [JITTER_SLOTS-1:0] data_filled;

  cdc_sync #(
    .WIDTH(JITTER_SLOTS)
  ) u_data_filled_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(data_filled_toggle),
    .q(data_filled)
  );

  cdc_sync u_reacquire_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(reacquire_toggle),
    .q(reacquire_sync)
  );

  always_comb begin
    for (int slot = 0; slot < JITTER_SLOTS; slot++) begin
      owned[slot] = core_eth_up && slot < QUEUE_DEPTH && (filled[slot] != slot_freed_toggle[slot]);
    end
  end

  assign reacquire_event = reacquire_sync != reacquire_seen;

  // one metadata mux, head and sweep take alternate cycles
  logic meta_phase;
  logic [2:0] meta_slot;
  logic [31:0] meta_sequence;
  logic [63:0] meta_time;
  logic [4:0] meta_index;
  logic meta_current;
  logic generation;
  logic [2:0] sweep_slot;
  logic [2:0] head_slot;

  assign meta_slot = meta_phase ? head_slot : sweep_slot;
  assign meta_sequence = slot_meta[meta_slot].sequence_number;
  assign meta_time = slot_meta[meta_slot].presentation_time;
  assign meta_index = slot_meta[meta_slot].payload_index;
  assign meta_current = slot_meta[meta_slot].generation == generation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_phase <= 1'b0;
    end else if (!run) begin
      meta_phase <= 1'b0;
    end else begin
      meta_phase <= !meta_phase;
    end
  end

  // head of the queue, registered from the slot metadata
  logic position_valid;
  logic [2:0] head_slot_next;
  logic head_owned;
  logic head_check;
  logic head_present;
  logic [63:0] head_time;
  logic [4:0] head_index;
  logic [2:0] head_data_slot;
  logic position_change;

  assign head_slot_next = head_slot == LAST_ENTRY ? 3'd0 : head_slot + 3'd1;
  assign head_owned = owned[head_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_check <= 1'b0;
      head_present <= 1'b0;
    end else if (!run) begin
      head_check <= 1'b0;
      head_present <= 1'b0;
    end else if (position_change) begin
      head_check <= 1'b0;
      head_present <= 1'b0;
    end else if (meta_phase) begin
      head_check <= 1'b1;
      head_present <= position_valid && head_owned && meta_current && meta_sequence == position;
    end else begin
      head_present <= head_present && position_valid && head_owned;
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(meta_phase),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_time <= '0;
      head_index <= '0;
      head_data_slot <= '0;
    end else begin
      head_time <= meta_time;
      head_index <= meta_index;
      head_data_slot <= meta_sequence[2:0];
    end
  end

  // t0 subtractor, the match while acquiring and the phase detector while playing
  logic [TARGET_BITS-1:0] target;
  logic [63:0] compare_time;
  logic [15:0] compare_fraction;
  logic [TIME_BITS-1:0] time_difference;
  logic measure_t2;
  logic measure_t3;
  logic phase_measure;
  logic not_before;
  logic within_period;
  logic match_check;
  logic match_hit;
  logic match_passed;

  // a measurement can fall just after a stop, so it keeps the subtractor for its cycle
  assign phase_measure = state == PLAYING || measure_t3;
  assign compare_time = phase_measure ? 64'(target) : head_time;
  assign compare_fraction = phase_measure ? LATENCY_FRACTION : 16'd0;
  assign time_difference = core_time - {compare_time, compare_fraction};
  assign not_before = !time_difference[TIME_BITS-1];
  assign within_period = time_difference[TIME_BITS-1:32] == '0 && time_difference[31:0] < CORE_PERIOD_FIXED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_check <= 1'b0;
      match_hit <= 1'b0;
      match_passed <= 1'b0;
    end else if (!run) begin
      match_check <= 1'b0;
      match_hit <= 1'b0;
      match_passed <= 1'b0;
    end else begin
      match_check <= head_check && head_present && time_valid && !position_change && !phase_measure;
      match_hit <= not_before && within_period;
      match_passed <= not_before && !within_period;
    end
  end

  // entry sweep, one entry every other cycle: take a position, or return what lies outside the window or the generation
  logic [31:0] sweep_sequence;
  logic [31:0] sweep_distance;
  logic sweep_candidate;
  logic sweep_outside;
  logic sweep_take;
  logic sweep_return;
  logic sweep_late;
  logic fetch_held;
  logic fetch_reading;
  logic [2:0] fetch_slot;

  assign sweep_sequence = meta_sequence;
  assign sweep_distance = sweep_sequence - position;
  assign sweep_outside = position_valid && sweep_distance >= 32'(QUEUE_DEPTH);
  assign sweep_candidate = !meta_phase && owned[sweep_slot] && !(fetch_reading && fetch_slot == sweep_sequence[2:0]) && state != DRAIN;
  assign sweep_take = sweep_candidate && meta_current && state == SEARCH && (!position_valid || (head_check && !head_present));
  assign sweep_return = sweep_candidate && !sweep_take && (!meta_current || sweep_outside);
  assign sweep_late = sweep_return && meta_current && sweep_distance[31];

  // a flag of this generation outside the window can only be late, by QUEUE_DEPTH at most
  always_ff @(posedge clk) begin
    if (run && sweep_return && meta_current && position_valid) begin
      assert (sweep_distance[31] && sweep_distance >= 32'(-QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_slot <= '0;
    end else if (!run) begin
      sweep_slot <= '0;
    end else if (!meta_phase) begin
      sweep_slot <= sweep_slot == LAST_ENTRY ? 3'd0 : sweep_slot + 3'd1;
    end
  end

  // prefetch of two words, filled and played alternately
  logic [1:0] entry_valid;
  logic [1:0][127:0] entry_word;
  logic [1:0] entry_k;
  logic [1:0] entry_first;
  logic [1:0] entry_fill;
  logic play_pointer;
  logic load_pointer;
  logic current_valid;
  logic next_valid;
  logic current_k;
  logic current_first;
  logic current_fill;
  logic [127:0] current_word;
  logic [2:0] pair_count;
  logic strobe;
  logic pop;
  logic push;
  logic push_k;
  logic push_first;
  logic flush;

  // fetch of the payload being read
  logic fetch_active;
  logic [3:0] fetch_word;
  logic fetch_fill;
  logic fetch_index_zero;
  logic read_in_flight;
  logic read_first;
  logic read_k;
  logic read_last;

  // the fetch pointer holds still until its word returns, so it names the word in flight
  assign read_row = {fetch_slot, fetch_word};
  assign read_first = fetch_word == 4'd0;
  assign read_k = fetch_index_zero && read_first;
  assign read_last = fetch_word == 4'd15;
  logic read_taken;
  logic read_issue;
  logic fill_push;
  logic fetch_step;

  assign read_taken = read_request && read_turn;
  assign fetch_reading = fetch_held || read_request || read_in_flight;
  assign read_issue = fetch_active && !fetch_fill && !read_request && !read_in_flight && !next_valid && !flush;
  assign fill_push = fetch_active && fetch_fill && !read_request && !read_in_flight && !next_valid && !flush;
  assign fetch_step = push;

  assign pop = state == PLAYING && strobe && pair_count == 3'd7;
  assign push = (read_valid && read_in_flight && state != DRAIN) || fill_push;
  assign push_k = read_k;
  assign push_first = read_first;

  // decisions
  logic discard;
  logic start;
  logic commit;
  logic stop;
  logic held_return;
  logic [1:0] mode;
  logic limit_exceeded;
  logic [4:0] payload_index;
  logic measure_pending;

  // a discard waits for the read port, so that a slot is never returned with a read on its way
  assign discard = (state == SEARCH || state == ARMED) && match_check && match_passed && !read_request && !read_in_flight && !sweep_return;
  assign start = state == ARMED && match_check && match_hit;
  // a stop leaves the head to the drain, which returns its entry with the data slot that a commit would hold
  assign commit = state == PLAYING && !stop && !fetch_active && !fetch_held && !read_in_flight && !read_request && head_check;
  // a phase error is measured at the first pair of a payload, and a reacquire while acquiring is ignored
  // an Ethernet reset takes every slot away, so it stops the release in any state that holds a position
  assign stop = (state == PLAYING && (reacquire_event || limit_exceeded)) || (!core_eth_up && state != DRAIN && (state != SEARCH || position_valid));
  assign flush = stop || discard || state == DRAIN;
  assign held_return = fetch_held && ((read_valid && read_in_flight && read_last && state == PLAYING)
      || (state == DRAIN && !read_in_flight));
  assign position_change = sweep_take || discard || start || commit;
  assign mode = !run ? MODE_DISABLED : state == PLAYING ? MODE_RUNNING : MODE_ACQUIRE;

  // measurement target, presentation time plus the release latency
  logic target_clk;

  clock_gate u_target_gate (
    .clk(clk),
    .enable(start || (commit && head_present)),
    .scan_en(scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else begin
      target <= head_time[TARGET_BITS-1:0] + LATENCY_WHOLE;
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      position <= '0;
      position_valid <= 1'b0;
      head_slot <= '0;
      reacquire_seen <= 1'b0;
    end else if (!run) begin
      state <= SEARCH;
      position <= '0;
      position_valid <= 1'b0;
      head_slot <= '0;
      reacquire_seen <= reacquire_sync;
    end else begin
      reacquire_seen <= reacquire_sync;
      case (state)
        // a discard empties the prefetch, so the search goes on with the next position
        SEARCH: begin
          if (fetch_active && !fetch_held && current_valid && next_valid && !stop && !discard) begin
            state <= ARMED;
          end
        end
        // a stop drops the position that a match needs, so the armed state drains like a running one
        ARMED: begin
          if (stop) begin
            state <= DRAIN;
          end else if (discard) begin
            state <= SEARCH;
          end else if (start) begin
            state <= PLAYING;
          end
        end
        PLAYING: begin
          if (stop) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!read_in_flight) begin
            state <= SEARCH;
          end
        end
      endcase
      if (stop) begin
        position_valid <= 1'b0;
      end else if (sweep_take) begin
        position <= sweep_sequence;
        position_valid <= 1'b1;
        head_slot <= sweep_slot;
      end else if (discard || start || commit) begin
        position <= position + 32'd1;
        head_slot <= head_slot_next;
      end
    end
  end

  // fetch pointer and reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_slot <= '0;
      fetch_word <= '0;
      fetch_fill <= 1'b0;
      fetch_index_zero <= 1'b0;
      fetch_held <= 1'b0;
      read_request <= 1'b0;
      read_in_flight <= 1'b0;
    end else if (!run) begin
      fetch_active <= 1'b0;
      fetch_slot <= '0;
      fetch_word <= '0;
      fetch_fill <= 1'b0;
      fetch_index_zero <= 1'b0;
      fetch_held <= 1'b0;
      read_request <= 1'b0;
      // a read already taken is still tracked, so the slots are returned after it
      read_in_flight <= read_taken || (read_in_flight && !read_valid);
    end else begin
      if (read_taken) begin
        read_in_flight <= 1'b1;
      end else if (read_valid) begin
        read_in_flight <= 1'b0;
      end

      if (flush) begin
        read_request <= 1'b0;
      end else if (read_issue) begin
        read_request <= 1'b1;
      end else if (read_taken) begin
        read_request <= 1'b0;
      end

      if (held_return) begin
        fetch_held <= 1'b0;
      end else if (start) begin
        fetch_held <= 1'b1;
      end else if (commit) begin
        fetch_held <= head_present;
      end

      if (stop || discard) begin
        fetch_active <= 1'b0;
      end else if (state == SEARCH && !fetch_active && !current_valid && !read_in_flight && head_check && head_present) begin
        fetch_active <= 1'b1;
        fetch_slot <= head_data_slot;
        fetch_word <= '0;
        fetch_fill <= 1'b0;
        fetch_index_zero <= head_index == 5'd0;
      end else if (commit) begin
        fetch_active <= 1'b1;
        fetch_slot <= head_data_slot;
        fetch_word <= '0;
        fetch_fill <= !head_present;
        fetch_index_zero <= head_present ? head_index == 5'd0 : payload_index == 5'd31;
      end else if (fetch_step) begin
        fetch_word <= fetch_word + 4'd1;
        if (fetch_word == 4'd15) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  // payload index, predicted for fill payloads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_index <= '0;
    end else if (!run) begin
      payload_index <= '0;
    end else if (start || (commit && head_present)) begin
      payload_index <= head_index;
    end else if (commit) begin
      payload_index <= payload_index + 5'd1;
    end
  end

  // returns: an entry comes back at its commit or with its data slot, a data slot after its last read
  logic [JITTER_SLOTS-1:0] owned_data;
  logic [JITTER_SLOTS-1:0] entry_return;
  logic [JITTER_SLOTS-1:0] data_return;

  always_comb begin
    owned_data = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (owned[entry]) begin
        owned_data[slot_meta[entry].sequence_number[2:0]] = 1'b1;
      end
    end
  end

  always_comb begin
    entry_return = '0;
    data_return = '0;
    if (sweep_return) begin
      entry_return[sweep_slot] = 1'b1;
      data_return[sweep_sequence[2:0]] = 1'b1;
    end
    if (discard) begin
      entry_return[head_slot] = 1'b1;
      data_return[head_data_slot] = 1'b1;
    end
    if (start || (commit && head_present)) begin
      entry_return[head_slot] = 1'b1;
    end
    if (held_return) begin
      data_return[fetch_slot] = 1'b1;
    end
    // a stop hands back everything, because it belongs to the old generation
    if (state == DRAIN && !read_in_flight) begin
      entry_return = entry_return | owned;
      data_return = data_return | owned_data;
    end
  end

  // while the link is held every flag is copied back, because the clock may have stopped through an Ethernet reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_freed_toggle <= '0;
      data_freed_toggle <= '0;
    end else if (!core_eth_up) begin
      slot_freed_toggle <= '0;
      data_freed_toggle <= '0;
    end else if (!run) begin
      if (!read_taken && !read_in_flight) begin
        slot_freed_toggle <= filled;
        data_freed_toggle <= data_filled;
      end
    end else begin
      slot_freed_toggle <= slot_freed_toggle ^ entry_return;
      data_freed_toggle <= data_freed_toggle ^ data_return;
    end
  end

  // queue control, a pop only moves on from a word that is there
  assign current_valid = entry_valid[play_pointer];
  assign next_valid = &entry_valid;
  assign current_k = entry_k[play_pointer];
  assign current_first = entry_first[play_pointer];
  assign current_fill = entry_fill[play_pointer];
  assign current_word = entry_word[play_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_k <= '0;
      entry_first <= '0;
      entry_fill <= '0;
      play_pointer <= 1'b0;
      load_pointer <= 1'b0;
      pair_count <= '0;
    end else if (!run || flush) begin
      entry_valid <= '0;
      entry_k <= '0;
      entry_first <= '0;
      entry_fill <= '0;
      play_pointer <= 1'b0;
      load_pointer <= 1'b0;
      pair_count <= '0;
    end else begin
      if (state == PLAYING && strobe) begin
        pair_count <= pair_count + 3'd1;
      end
      if (pop && current_valid) begin
        entry_valid[play_pointer] <= 1'b0;
        play_pointer <= !play_pointer;
      end
      if (push) begin
        entry_valid[load_pointer] <= 1'b1;
        entry_k[load_pointer] <= push_k;
        entry_first[load_pointer] <= push_first;
        entry_fill[load_pointer] <= fill_push;
        load_pointer <= !load_pointer;
      end
    end
  end

  // queue data, no reset; a fill word keeps whatever it loads and is zeroed at the select
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && load_pointer == 1'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word[entry] <= read_data;
    end
  end

  // t2, pair select on the strobe
  logic [15:0] selected_pair;
  logic first_pair;

  assign selected_pair = current_fill ? 16'd0 : current_word[127 - 16 * pair_count -: 16];
  assign first_pair = state == PLAYING && strobe && current_first && pair_count == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_strobe <= 1'b0;
      tx_pair <= '0;
      tx_k <= 1'b0;
      measure_t2 <= 1'b0;
      measure_t3 <= 1'b0;
    end else if (!run) begin
      tx_strobe <= 1'b0;
      tx_pair <= '0;
      tx_k <= 1'b0;
      measure_t2 <= 1'b0;
      measure_t3 <= 1'b0;
    end else begin
      tx_strobe <= state == PLAYING && strobe;
      tx_k <= first_pair && current_k;
      measure_t2 <= first_pair && measure_pending;
      measure_t3 <= measure_t2;
      if (state == PLAYING && strobe) begin
        tx_pair <= first_pair && current_k ? {8'hBC, selected_pair[7:0]} : selected_pair;
      end
    end
  end

  // one measurement per payload read from the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_pending <= 1'b0;
    end else if (!run || stop) begin
      measure_pending <= 1'b0;
    end else if (start || (commit && head_present)) begin
      measure_pending <= 1'b1;
    end else if (commit || first_pair) begin
      measure_pending <= 1'b0;
    end
  end

  // loop filter and nco
  release_dpll u_dpll (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .run(run),
    .active(state == PLAYING),
    .start(start),
    .measure(measure_t3),
    .time_error(time_difference[59:12]),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .loop_enable(loop_enable),
    .strobe(strobe),
    .phase_error(phase_error),
    .limit_exceeded(limit_exceeded),
    .trim(trim)
  );

  // generation, toggled at every stop and when the link is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= 1'b0;
    end else if (!run) begin
      if (position_mode != MODE_DISABLED) begin
        generation <= !generation;
      end
    end else if (stop) begin
      generation <= !generation;
    end
  end

  // position updates to the demapper, the latest value is sent once the crossing is free
  logic position_pending;

  assign position_send = position_pending && !position_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_mode <= MODE_DISABLED;
      position_generation <= 1'b0;
      position_pending <= 1'b1;
    end else begin
      position_mode <= mode;
      position_generation <= generation;
      if (!core_eth_up || position_change || mode != position_mode) begin
        position_pending <= 1'b1;
      end else if (position_send) begin
        position_pending <= 1'b0;
      end
    end
  end

  // counters and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pulse <= 1'b0;
      late_pulse <= 1'b0;
      restart_pulse <= 1'b0;
    end else if (!run) begin
      fill_pulse <= 1'b0;
      late_pulse <= 1'b0;
      restart_pulse <= 1'b0;
    end else begin
      fill_pulse <= commit && !head_present;
      late_pulse <= sweep_late || discard;
      restart_pulse <= stop && state == PLAYING;
    end
  end

  assign running = state == PLAYING;

endmodule
