module demapper_link
  import peacock_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_up,
  input  logic scan_en,

  input  logic clk_core,
  input  logic core_rst_n,
  input  logic core_eth_up,
  input  logic position_send,
  input  logic [34:0] position_data,
  output logic position_busy,

  input  logic [JITTER_SLOTS-1:0] slot_freed_toggle,
  input  logic [JITTER_SLOTS-1:0] data_freed_toggle,
  output logic [JITTER_SLOTS-1:0] slot_filled_toggle,
  output logic [JITTER_SLOTS-1:0] data_filled_toggle,
  output slot_meta_t [JITTER_SLOTS-1:0] slot_meta,

  input  logic [2:0] header_entry,
  input  slot_meta_t header_meta,
  input  logic load,
  input  logic fill,
  input  logic written,
  input  logic [2:0] written_entry,
  input  logic [2:0] written_data_slot,
  input  logic window_miss,
  input  logic window_hit,

  output logic [1:0] mode,
  output logic generation,
  output logic [31:0] window_start,
  output logic base_valid,
  output logic [JITTER_SLOTS-1:0] entry_free,
  output logic [JITTER_SLOTS-1:0] data_free,
  output logic reacquire_toggle
);

  localparam logic [1:0] MODE_ACQUIRE = 2'd1;
  localparam logic [1:0] MODE_RUNNING = 2'd2;
  localparam int REACQUIRE_COUNT = 4;
  localparam int MISS_BITS = 8;

  // position from the release
  logic update_valid;
  logic [34:0] update_data;
  logic [1:0] update_mode;
  logic update_generation;
  logic [31:0] update_position;

  assign update_mode = update_data[34:33];
  assign update_generation = update_data[32];
  assign update_position = update_data[31:0];

  cdc_handshake #(
    .WIDTH(35)
  ) u_position (
    .src_clk(clk_core),
    .src_rst_n(core_rst_n),
    .src_peer_up(core_eth_up),
    .src_send(position_send),
    .src_data(position_data),
    .src_busy(position_busy),
    .scan_en(scan_en),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_peer_up(core_up),
    .dst_data(update_data),
    .dst_valid(update_valid)
  );

  // mode, window and reacquire
  logic [2:0] miss_count;
  logic [2:0] miss_next;
  logic [MISS_BITS-1:0] miss_last;
  logic [MISS_BITS-1:0] miss_step;
  logic reacquire_pending;

  // the step is taken on the low byte alone. it decides rightly for misses less than 256 - DEPTH apart, and a far miss
  // that aliases onto a near one can only advance a count that the next packet inside the window clears
  assign miss_step = header_meta.sequence_number[MISS_BITS-1:0] - miss_last;

  // a duplicate holds the count, a step of up to DEPTH either way advances it
  always_comb begin
    miss_next = 3'd1;
    if (miss_count != 3'd0 && miss_step == '0) begin
      miss_next = miss_count;
    end else if (miss_count != 3'd0 && (miss_step <= MISS_BITS'(DEPTH) || miss_step >= MISS_BITS'(-DEPTH))) begin
      miss_next = miss_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= '0;
      generation <= 1'b0;
      window_start <= '0;
      base_valid <= 1'b0;
      miss_count <= '0;
      miss_last <= '0;
      reacquire_pending <= 1'b0;
      reacquire_toggle <= 1'b0;
    end else if (!core_up) begin
      mode <= '0;
      generation <= 1'b0;
      base_valid <= 1'b0;
      miss_count <= '0;
      reacquire_pending <= 1'b0;
      reacquire_toggle <= 1'b0;
    end else begin
      if (update_valid) begin
        mode <= update_mode;
        generation <= update_generation;
        window_start <= update_position;
        // the base of an acquisition is dropped only by a new generation, later reports of the same one move the window to the release
        base_valid <= update_mode == MODE_ACQUIRE && mode == MODE_ACQUIRE && update_generation == generation && base_valid;
      end else if (fill && mode == MODE_ACQUIRE && !base_valid && header_meta.generation == generation) begin
        // the first payload accepted and written in this acquisition sets the window until the release reports its position
        window_start <= header_meta.sequence_number;
        base_valid <= 1'b1;
      end

      // a running report comes once per payload, so it keeps the miss count and a pending reacquire
      if (update_valid && update_mode != MODE_RUNNING) begin
        miss_count <= '0;
        reacquire_pending <= 1'b0;
      end else if (window_hit) begin
        miss_count <= '0;
      end else if (window_miss && mode == MODE_RUNNING && !reacquire_pending) begin
        miss_last <= header_meta.sequence_number[MISS_BITS-1:0];
        if (miss_next == 3'(REACQUIRE_COUNT)) begin
          miss_count <= '0;
          reacquire_pending <= 1'b1;
          reacquire_toggle <= !reacquire_toggle;
        end else begin
          miss_count <= miss_next;
        end
      end
    end
  end

  // queue entries, each returned when the release commits to its payload
  logic [DEPTH-1:0] freed_sync;

  cdc_sync #(
    .WIDTH(DEPTH)
  ) u_freed_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(slot_freed_toggle[DEPTH-1:0]),
    .q(freed_sync)
  );

  for (genvar entry = 0; entry < JITTER_SLOTS; entry++) begin : g_slot
    if (entry < DEPTH) begin : g_used
      logic meta_clk;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_filled_toggle[entry] <= 1'b0;
        end else if (!core_up) begin
          slot_filled_toggle[entry] <= 1'b0;
        end else if (written && written_entry == 3'(entry)) begin
          slot_filled_toggle[entry] <= !slot_filled_toggle[entry];
        end
      end

      assign entry_free[entry] = slot_filled_toggle[entry] == freed_sync[entry];

      // metadata loads once per payload, so its bank runs on a gated clock
      clock_gate u_meta_gate (
        .clk(clk),
        .enable(load && header_entry == 3'(entry)),
        .scan_en(scan_en),
        .gated_clk(meta_clk)
      );

      slot_meta_t meta_bank;

      // no reset, because the release keeps an entry for two cycles after an Ethernet reset and reads its metadata
      always_ff @(posedge meta_clk) begin
        meta_bank <= header_meta;
      end

      assign slot_meta[entry] = meta_bank;
    end else begin : g_unused
      assign slot_filled_toggle[entry] = 1'b0;
      assign entry_free[entry] = 1'b0;
      assign slot_meta[entry] = '0;
    end
  end

  // data slots, each filled with its entry and returned after the last read of its payload
  logic [JITTER_SLOTS-1:0] data_freed_sync;

  cdc_sync #(
    .WIDTH(JITTER_SLOTS)
  ) u_data_freed_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(data_freed_toggle),
    .q(data_freed_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_filled_toggle <= '0;
    end else if (!core_up) begin
      data_filled_toggle <= '0;
    end else if (written) begin
      data_filled_toggle[written_data_slot] <= !data_filled_toggle[written_data_slot];
    end
  end

  assign data_free = ~(data_filled_toggle ^ data_freed_sync);

endmodule
