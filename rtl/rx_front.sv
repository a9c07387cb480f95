module rx_front
  import peacock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,
  input  logic [19:0] phy_rx_data,
  input  logic phy_rx_valid,
  input  logic [TIME_BITS-1:0] core_time,
  input  logic time_valid,
  output logic rx_valid,
  output logic [15:0] rx_pair,
  output logic rx_first,
  output logic [4:0] rx_index,
  output logic [63:0] rx_stamp,
  output logic rx_stamp_valid,
  output logic rx_resync,
  output logic rx_sync,
  output logic code_error,
  output logic sync_loss
);

  localparam int PAIR_BITS = $clog2(PAYLOAD_PAIRS);
  localparam int COUNT_BITS = $clog2(PAYLOAD_PAIRS * PAYLOADS_PER_HYPERFRAME);
  localparam logic [9:0] K28_5_MINUS = 10'b0101111100;
  localparam logic [9:0] K28_5_PLUS = 10'b1010000011;

  typedef enum logic [1:0] {
    HUNT,
    VERIFY,
    SYNC
  } sync_state_t;

  // c0 input register
  logic [19:0] word;
  logic word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (!run) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= phy_rx_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= phy_rx_data;
    end
  end

  // previous valid words, held through the gaps
  logic [19:0] previous;
  logic [8:0] older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      older <= '0;
    end else if (word_valid) begin
      previous <= word;
      older <= previous[19:11];
    end
  end

  // c1 comma search
  // a comma at offset s ends in the current word, and the pair cut at s from the 49-bit
  // stream is the pair before it, so every pair leaves the barrel shift one valid word
  // after its first symbol ends, whatever the offset
  logic [39:0] recent;
  logic [48:0] stream;
  logic [19:0] comma_at;
  logic [31:0] comma_padded;
  logic comma_found;
  logic [4:0] comma_offset;

  assign recent = {word, previous};
  assign stream = {word, previous, older};

  always_comb begin
    for (int offset = 0; offset < 20; offset++) begin
      comma_at[offset] = (recent[offset + 11 +: 10] == K28_5_MINUS) || (recent[offset + 11 +: 10] == K28_5_PLUS);
    end
  end

  always_comb begin
    comma_offset = '0;
    for (int offset = 19; offset >= 0; offset--) begin
      if (comma_at[offset]) begin
        comma_offset = 5'(offset);
      end
    end
  end

  assign comma_found = |comma_at;
  assign comma_padded = {12'd0, comma_at};

  // hyperframe sync
  sync_state_t state;
  logic [4:0] alignment;
  logic [COUNT_BITS-1:0] count;
  logic [1:0] misses;
  logic [3:0] errors;
  logic expected;
  logic hit;
  logic miss_loss;
  logic error_loss;
  logic word_sync;
  logic stray;
  logic [19:0] starts_in_cut;
  logic misplaced_now;
  logic misplaced_next;

  assign expected = (count == '0);
  assign hit = comma_padded[alignment];
  assign miss_loss = (state == SYNC) && expected && !hit && (misses == 2'd3);
  // the 16th code error is seen in the output register, when younger words already carry the sync tag, so the
  // loss also clears the tag in every stage behind it
  assign error_loss = (state == SYNC) && (errors == 4'd15) && code_error;
  assign word_sync = ((state == SYNC) && !miss_loss && !error_loss) || ((state == VERIFY) && expected && hit);

  // while in sync a comma off the expected place is a line error and never realigns. one below the alignment
  // starts in the pair cut from this word, any other in the pair cut from the next valid word
  assign stray = (state == SYNC) && !(expected && hit);

  always_comb begin
    for (int offset = 0; offset < 20; offset++) begin
      starts_in_cut[offset] = 5'(offset) < alignment;
    end
  end

  assign misplaced_now = stray && |(comma_at & starts_in_cut);
  assign misplaced_next = stray && |(comma_at & ~starts_in_cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      alignment <= '0;
      count <= '0;
      misses <= '0;
    end else if (!run) begin
      state <= HUNT;
      alignment <= '0;
      count <= '0;
      misses <= '0;
    end else if (error_loss) begin
      state <= HUNT;
    end else if (word_valid) begin
      case (state)
        HUNT: begin
          if (comma_found) begin
            state <= VERIFY;
            alignment <= comma_offset;
            count <= COUNT_BITS'(1);
          end
        end
        VERIFY: begin
          if (expected && hit) begin
            state <= SYNC;
            count <= COUNT_BITS'(1);
            misses <= '0;
          end else if (comma_found) begin
            alignment <= comma_offset;
            count <= COUNT_BITS'(1);
          end else if (expected) begin
            state <= HUNT;
          end else begin
            count <= count + 1'b1;
          end
        end
        default: begin
          count <= count + 1'b1;
          if (miss_loss) begin
            state <= HUNT;
          end else if (expected) begin
            misses <= hit ? 2'd0 : misses + 1'b1;
          end
        end
      endcase
    end
  end

  // code errors in the current hyperframe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (!run || state != SYNC) begin
      errors <= '0;
    end else if (word_valid && expected) begin
      errors <= {3'd0, code_error};
    end else if (code_error) begin
      errors <= errors + 1'b1;
    end
  end

  // tags of the word whose pair leaves the barrel shift next
  logic pending_sync;
  logic pending_first;
  logic [4:0] pending_index;
  logic pending_resync;
  logic pending_misplaced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_sync <= 1'b0;
      pending_first <= 1'b0;
      pending_index <= '0;
      pending_resync <= 1'b0;
      pending_misplaced <= 1'b0;
    end else if (!run) begin
      pending_sync <= 1'b0;
      pending_first <= 1'b0;
      pending_index <= '0;
      pending_resync <= 1'b0;
      pending_misplaced <= 1'b0;
    end else begin
      if (word_valid || error_loss) begin
        pending_sync <= word_sync;
      end
      if (word_valid) begin
        pending_first <= (count[PAIR_BITS-1:0] == '0);
        pending_index <= count[COUNT_BITS-1:PAIR_BITS];
        pending_resync <= (state == VERIFY);
        pending_misplaced <= misplaced_next;
      end
    end
  end

  // c1 registers
  logic [48:0] window;
  logic window_valid;
  logic window_sync;
  logic window_first;
  logic [4:0] window_index;
  logic window_resync;
  logic window_misplaced;
  logic trigger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_sync <= 1'b0;
      window_first <= 1'b0;
      window_index <= '0;
      window_resync <= 1'b0;
      window_misplaced <= 1'b0;
      trigger <= 1'b0;
    end else if (!run) begin
      window_valid <= 1'b0;
      window_sync <= 1'b0;
      window_first <= 1'b0;
      window_index <= '0;
      window_resync <= 1'b0;
      window_misplaced <= 1'b0;
      trigger <= 1'b0;
    end else begin
      window_valid <= word_valid;
      window_sync <= pending_sync && !error_loss;
      window_first <= pending_first;
      window_index <= pending_index;
      window_resync <= pending_resync;
      window_misplaced <= word_valid && (misplaced_now || pending_misplaced);
      trigger <= word_valid && (state != HUNT) && (count[PAIR_BITS-1:0] == '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= stream;
    end
  end

  // c2 stamp capture, enabled by the trigger flop alone
  logic stamp_clk;

  clock_gate u_stamp_gate (
    .clk(clk),
    .enable(trigger),
    .scan_en(scan_en),
    .gated_clk(stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_stamp <= '0;
      rx_stamp_valid <= 1'b0;
    end else begin
      rx_stamp <= core_time[TIME_BITS-1:TIME_FRACTION_BITS];
      rx_stamp_valid <= time_valid;
    end
  end

  // c2 barrel shift
  logic [19:0] aligned;
  logic aligned_valid;
  logic aligned_sync;
  logic aligned_first;
  logic [4:0] aligned_index;
  logic aligned_resync;
  logic aligned_misplaced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_sync <= 1'b0;
      aligned_first <= 1'b0;
      aligned_index <= '0;
      aligned_resync <= 1'b0;
      aligned_misplaced <= 1'b0;
    end else if (!run) begin
      aligned_valid <= 1'b0;
      aligned_sync <= 1'b0;
      aligned_first <= 1'b0;
      aligned_index <= '0;
      aligned_resync <= 1'b0;
      aligned_misplaced <= 1'b0;
    end else begin
      aligned_valid <= window_valid;
      aligned_sync <= window_sync && !error_loss;
      aligned_first <= window_first;
      aligned_index <= window_index;
      aligned_resync <= window_resync;
      aligned_misplaced <= window_misplaced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= '0;
    end else begin
      aligned <= 20'(window >> alignment);
    end
  end

  // c3 decode, disparity chained across the pair
  logic disparity;
  logic disparity_middle;
  logic disparity_next;
  logic [7:0] first_data;
  logic [7:0] second_data;
  logic first_control;
  logic second_control;
  logic first_error;
  logic second_error;
  logic head;
  logic pair_error;
  logic pair_sync;

  decoder_8b10b u_first (
    .symbol(aligned[9:0]),
    .disparity_in(disparity),
    .data(first_data),
    .control(first_control),
    .symbol_error(first_error),
    .disparity_out(disparity_middle)
  );

  decoder_8b10b u_second (
    .symbol(aligned[19:10]),
    .disparity_in(disparity_middle),
    .data(second_data),
    .control(second_control),
    .symbol_error(second_error),
    .disparity_out(disparity_next)
  );

  // K28.5 belongs only in the first symbol of payload 0
  assign head = aligned_first && (aligned_index == '0);
  assign pair_error = first_error || second_error || second_control || (first_control && !head) || aligned_misplaced;

  assign pair_sync = aligned_sync && !error_loss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_resync <= 1'b0;
      rx_sync <= 1'b0;
      code_error <= 1'b0;
      sync_loss <= 1'b0;
    end else if (!run) begin
      disparity <= 1'b0;
      rx_valid <= 1'b0;
      rx_first <= 1'b0;
      rx_resync <= 1'b0;
      rx_sync <= 1'b0;
      code_error <= 1'b0;
      sync_loss <= 1'b0;
    end else begin
      rx_valid <= aligned_valid && pair_sync;
      rx_first <= aligned_valid && pair_sync && aligned_first;
      rx_resync <= aligned_valid && pair_sync && aligned_first && aligned_resync;
      code_error <= aligned_valid && pair_sync && pair_error;
      sync_loss <= aligned_valid && rx_sync && !pair_sync;
      if (aligned_valid) begin
        disparity <= disparity_next;
        rx_sync <= pair_sync;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_pair <= '0;
      rx_index <= '0;
    end else begin
      rx_pair <= {first_data, second_data};
      rx_index <= aligned_index;
    end
  end

endmodule
