module mapper_link
  import peacock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,
  input  logic egress_up,

  input  logic rx_valid,
  input  logic [15:0] rx_pair,
  input  logic rx_first,
  input  logic [4:0] rx_index,
  input  logic [63:0] rx_stamp,
  input  logic rx_stamp_valid,
  input  logic rx_resync,
  input  logic rx_sync,
  input  logic [63:0] offset,

  input  logic [EGRESS_SLOTS-1:0] slot_free,
  output logic [EGRESS_SLOTS-1:0] meta_load,
  output logic [31:0] meta_sequence,
  output logic [63:0] meta_presentation_time,
  output logic [4:0] meta_index,
  output logic meta_resync,

  output logic write_request,
  output logic [1:0] write_slot,
  output logic [3:0] write_word,
  output logic write_last,
  output logic [127:0] write_data,
  input  logic write_grant
);

  logic active;
  logic [6:0] pair_count;
  logic [31:0] next_sequence;
  logic [7:0] gap_timer;
  logic [1:0] slot;
  logic [111:0] accumulator;

  logic start;
  logic start_accepted;
  logic continuing;
  logic word_done;
  logic payload_done;
  logic gap_done;

  // payload boundaries
  assign start = rx_valid && rx_first;
  assign start_accepted = start && rx_sync && rx_stamp_valid && egress_up && slot_free[slot];
  assign continuing = active && rx_sync && egress_up && rx_valid && !rx_first;
  assign word_done = continuing && pair_count[2:0] == 3'd7;
  assign payload_done = continuing && pair_count == 7'd127;
  assign gap_done = gap_timer == 8'(PAYLOAD_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair_count <= '0;
      next_sequence <= '0;
      gap_timer <= '0;
    end else if (!run) begin
      active <= 1'b0;
      pair_count <= '0;
      next_sequence <= '0;
      gap_timer <= '0;
    end else begin
      if (start) begin
        active <= start_accepted;
      end else if (payload_done || !rx_sync || !egress_up) begin
        active <= 1'b0;
      end

      if (start) begin
        pair_count <= 7'd1;
      end else if (rx_valid) begin
        pair_count <= pair_count + 7'd1;
      end

      // out of sync the number still advances once per payload time
      if (start || gap_done) begin
        next_sequence <= next_sequence + 32'd1;
      end

      if (rx_sync || gap_done) begin
        gap_timer <= '0;
      end else begin
        gap_timer <= gap_timer + 8'd1;
      end
    end
  end

  // slot metadata, loaded into the slot at the first pair
  always_comb begin
    for (int s = 0; s < EGRESS_SLOTS; s++) begin
      meta_load[s] = start_accepted && slot == 2'(s);
    end
  end

  assign meta_sequence = next_sequence;
  assign meta_presentation_time = rx_stamp + offset;
  assign meta_index = rx_index;
  assign meta_resync = rx_resync;

  // word assembly, first pair in the top bits
  logic accumulator_clk;
  logic write_data_clk;

  clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(rx_valid),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= {accumulator[95:0], rx_pair};
  end

  clock_gate u_write_data_gate (
    .clk(clk),
    .enable(word_done),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= {accumulator, rx_pair};
  end

  // the slot pointer survives a link disable so that it stays in step with the egress side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      write_request <= 1'b0;
      write_slot <= '0;
      write_word <= '0;
      write_last <= 1'b0;
    end else if (!egress_up) begin
      slot <= '0;
      write_request <= 1'b0;
      write_last <= 1'b0;
    end else begin
      if (payload_done) begin
        slot <= slot + 2'd1;
      end

      if (word_done) begin
        write_request <= 1'b1;
        write_slot <= slot;
        write_word <= pair_count[6:3];
        write_last <= payload_done;
      end else if (write_grant) begin
        write_request <= 1'b0;
      end
    end
  end

  // a word waits at most three cycles for its turn and the next takes eight pairs
  always_ff @(posedge clk) begin
    if (word_done) begin
      assert (!write_request || write_grant);
    end
  end

endmodule
