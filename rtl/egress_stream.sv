module egress_stream
  import peacock_pkg::*;
(
  input  logic clk_eth,
  input  logic eth_rst_n,
  input  logic eth_core_up,
  input  logic scan_en,
  input  logic [47:0] dst_mac,
  input  logic [47:0] src_mac,
  input  logic [7:0] subtype,

  input  logic [LINKS*EGRESS_SLOTS-1:0] slot_filled_toggle,
  input  slot_meta_t slot_meta [LINKS*EGRESS_SLOTS],
  output logic [LINKS*EGRESS_SLOTS-1:0] slot_freed_toggle,

  output logic read_enable,
  output logic [EGRESS_ROW_BITS-1:0] read_row,
  input  logic [127:0] read_data,

  output logic [127:0] eth_tx_data,
  output logic eth_tx_valid,
  output logic eth_tx_sop,
  output logic eth_tx_eop,
  input  logic eth_tx_ready,
  output logic tx_packet
);

  localparam int SLOTS = LINKS * EGRESS_SLOTS;
  localparam int READ_LATENCY = 3;
  localparam int HELD_WORDS = READ_LATENCY + 2;
  localparam int FIFO_ENTRIES = HELD_WORDS - 1;
  localparam int POINTER_BITS = $clog2(FIFO_ENTRIES);
  localparam int COUNT_BITS = $clog2(FIFO_ENTRIES + 1);

  typedef struct packed {
    logic valid;
    logic sop;
    logic eop;
    logic header;
    logic second;
    logic [3:0] slot;
  } tag_t;

  typedef struct packed {
    logic sop;
    logic eop;
    logic [3:0] slot;
  } word_tag_t;

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    ISSUE
  } state_t;

  logic [SLOTS-1:0] filled;
  logic [SLOTS-1:0] outstanding;
  logic [1:0] read_pointer [LINKS];
  logic [LINKS-1:0] link_ready;
  logic [1:0] last_link;
  logic [1:0] chosen_link;
  logic chosen_valid;

  state_t state;
  logic [3:0] packet_slot;
  logic [4:0] word;
  logic issue;
  logic credit;

  slot_meta_t header;
  logic [1:0] header_link;
  logic [127:0] header_word0;
  logic [127:0] header_word1;
  logic [7:0] flags;

  tag_t stage [READ_LATENCY];
  logic [127:0] arrival_data;

  word_tag_t [FIFO_ENTRIES-1:0] fifo_tag;
  logic [FIFO_ENTRIES-1:0][127:0] fifo_data;
  logic [POINTER_BITS-1:0] fifo_write_pointer;
  logic [POINTER_BITS-1:0] fifo_read_pointer;
  logic [COUNT_BITS-1:0] fifo_count;
  logic fifo_push;
  logic fifo_pop;
  logic out_valid;
  logic [3:0] out_slot;
  logic out_load;
  logic bypass;

  logic eop_accepted;
  logic [3:0] accepted_slot;

  cdc_sync #(
    .WIDTH(SLOTS)
  ) u_filled_sync (
    .clk(clk_eth),
    .rst_n(eth_rst_n),
    .d(slot_filled_toggle),
    .q(filled)
  );

  // next slot of each link, handed over in order
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      logic [3:0] index;
      index = {2'(l), read_pointer[l]};
      link_ready[l] = filled[index] != slot_freed_toggle[index] && !outstanding[index];
    end
  end

  // round robin from the link after the last one served
  always_comb begin
    chosen_valid = 1'b0;
    chosen_link = last_link;
    for (int step = 1; step <= LINKS; step++) begin
      logic [1:0] candidate;
      candidate = last_link + 2'(step);
      if (!chosen_valid && link_ready[candidate]) begin
        chosen_valid = 1'b1;
        chosen_link = candidate;
      end
    end
  end

  // reads stop once every place in the fifo and the output register is taken or promised. the count lags the issue
  // by a cycle, so at one read a cycle it stands at READ_LATENCY + 1, and the places number READ_LATENCY + 2
  always_comb begin
    int used;
    used = int'(out_valid) + int'(fifo_count);
    for (int i = 0; i < READ_LATENCY; i++) begin
      used = used + int'(stage[i].valid);
    end
    credit = used < HELD_WORDS;
  end

  assign issue = state == ISSUE && credit;
  assign read_enable = issue && word >= 5'd2;
  assign read_row = {packet_slot, 4'(word - 5'd2)};

  // packet scheduler
  always_ff @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      state <= IDLE;
      packet_slot <= '0;
      word <= '0;
      last_link <= '0;
      for (int l = 0; l < LINKS; l++) begin
        read_pointer[l] <= '0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (eth_core_up && chosen_valid) begin
            state <= CAPTURE;
            packet_slot <= {chosen_link, read_pointer[chosen_link]};
            last_link <= chosen_link;
            read_pointer[chosen_link] <= read_pointer[chosen_link] + 2'd1;
          end
        end
        CAPTURE: begin
          state <= ISSUE;
          word <= '0;
        end
        default: begin
          if (issue) begin
            word <= word + 5'd1;
            if (word == 5'(PACKET_WORDS - 1)) begin
              state <= IDLE;
            end
          end
        end
      endcase

      // a started packet finishes while the core is in reset, unstarted ones are dropped
      if (!eth_core_up) begin
        for (int l = 0; l < LINKS; l++) begin
          read_pointer[l] <= '0;
        end
      end
    end
  end

  // header fields, held from capture to the packet's end
  logic header_clk;

  clock_gate u_header_gate (
    .clk(clk_eth),
    .enable(state == CAPTURE),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= slot_meta[packet_slot];
    header_link <= packet_slot[3:2];
  end

  always_comb begin
    flags = '0;
    flags[FLAG_FILL] = header.fill;
    flags[FLAG_RESYNC] = header.resync;
  end

  assign header_word0 = {dst_mac, src_mac, ETHERTYPE, subtype, 6'd0, header_link};
  assign header_word1 = {16'(PAYLOAD_BYTES), header.sequence_number, header.presentation_time, 3'd0, header.payload_index, flags};

  // tags follow the buffer read latency
  always_ff @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      for (int i = 0; i < READ_LATENCY; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0].valid <= issue;
      stage[0].sop <= word == 5'd0;
      stage[0].eop <= word == 5'(PACKET_WORDS - 1);
      stage[0].header <= word < 5'd2;
      stage[0].second <= word == 5'd1;
      stage[0].slot <= packet_slot;
      for (int i = 1; i < READ_LATENCY; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign arrival_data = !stage[READ_LATENCY-1].header ? read_data : stage[READ_LATENCY-1].second ? header_word1 : header_word0;

  // output register and fifo; ready is used as it arrives to avoid losing or repeating a word
  assign out_load = !out_valid || eth_tx_ready;
  assign bypass = out_load && fifo_count == '0;
  assign fifo_push = stage[READ_LATENCY-1].valid && !bypass;
  assign fifo_pop = out_load && fifo_count != '0;

  // an arrival is written at the write pointer even when it bypasses, since that entry is free then
  for (genvar entry = 0; entry < FIFO_ENTRIES; entry++) begin : g_fifo
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(clk_eth),
      .enable(stage[READ_LATENCY-1].valid && fifo_write_pointer == POINTER_BITS'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data[entry] <= arrival_data;
      fifo_tag[entry].sop <= stage[READ_LATENCY-1].sop;
      fifo_tag[entry].eop <= stage[READ_LATENCY-1].eop;
      fifo_tag[entry].slot <= stage[READ_LATENCY-1].slot;
    end
  end

  always_ff @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      out_valid <= 1'b0;
      out_slot <= '0;
      eth_tx_data <= '0;
      eth_tx_sop <= 1'b0;
      eth_tx_eop <= 1'b0;
    end else begin
      if (fifo_push) begin
        if (fifo_write_pointer == POINTER_BITS'(FIFO_ENTRIES - 1)) begin
          fifo_write_pointer <= '0;
        end else begin
          fifo_write_pointer <= fifo_write_pointer + 1'b1;
        end
      end

      if (fifo_pop) begin
        if (fifo_read_pointer == POINTER_BITS'(FIFO_ENTRIES - 1)) begin
          fifo_read_pointer <= '0;
        end else begin
          fifo_read_pointer <= fifo_read_pointer + 1'b1;
        end
      end

      if (out_load) begin
        if (fifo_count != '0) begin
          out_valid <= 1'b1;
          out_slot <= fifo_tag[fifo_read_pointer].slot;
          eth_tx_data <= fifo_data[fifo_read_pointer];
          eth_tx_sop <= fifo_tag[fifo_read_pointer].sop;
          eth_tx_eop <= fifo_tag[fifo_read_pointer].eop;
        end else begin
          out_valid <= stage[READ_LATENCY-1].valid;
          out_slot <= stage[READ_LATENCY-1].slot;
          eth_tx_data <= arrival_data;
          eth_tx_sop <= stage[READ_LATENCY-1].sop;
          eth_tx_eop <= stage[READ_LATENCY-1].eop;
        end
      end

      fifo_count <= fifo_count + COUNT_BITS'(fifo_push) - COUNT_BITS'(fifo_pop);
    end
  end

  assign eth_tx_valid = out_valid;

  // slot return one cycle after its eop is taken
  always_ff @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      eop_accepted <= 1'b0;
      accepted_slot <= '0;
    end else begin
      eop_accepted <= out_valid && eth_tx_ready && eth_tx_eop;
      accepted_slot <= out_slot;
    end
  end

  assign tx_packet = eop_accepted;

  // a slot still in flight when the core goes down is held from the mapper until its eop is taken
  always_ff @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      outstanding <= '0;
      slot_freed_toggle <= '0;
    end else begin
      if (!eth_core_up) begin
        slot_freed_toggle <= outstanding;
      end

      if (state == IDLE && eth_core_up && chosen_valid) begin
        outstanding[{chosen_link, read_pointer[chosen_link]}] <= 1'b1;
      end

      if (eop_accepted) begin
        outstanding[accepted_slot] <= 1'b0;
        slot_freed_toggle[accepted_slot] <= eth_core_up && filled[accepted_slot];
      end
    end
  end

`ifndef SYNTHESIS
  // the check waits for the first reset, since until then the count holds whatever the simulation starts with
  logic reset_seen = 1'b0;

  always @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the credit rule keeps the fifo from overflowing
  always_ff @(posedge clk_eth) begin
    if (reset_seen && eth_rst_n && fifo_push) begin
      assert (fifo_count < COUNT_BITS'(FIFO_ENTRIES));
    end
  end
`endif

endmodule
