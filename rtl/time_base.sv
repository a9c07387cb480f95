module time_base
  import peacock_pkg::*;
(
  input  logic clk_eth,
  input  logic eth_rst_n,
  input  logic eth_core_up,
  input  logic [63:0] ptp_time,

  input  logic clk_core,
  input  logic core_rst_n,
  input  logic core_eth_up,
  output logic [TIME_BITS-1:0] core_time,
  output logic time_valid,
  output logic time_load
);

  // age of a snapshot in the cycle it arrives: one eth cycle in the input register, half a core cycle of
  // phase on average, two synchronizer stages and the register behind them (12.8 + 6.5 + 26.0 + 13.0 ns)
  localparam logic [TIME_BITS-1:0] HANDOFF_DELAY = TIME_BITS'(64'd59) << TIME_FRACTION_BITS;
  localparam logic [TIME_BITS-1:0] LOAD_LIMIT = TIME_BITS'(64'd100) << TIME_FRACTION_BITS;
  localparam int SNAPSHOT_INTERVAL = 64;
  localparam int SETTLE_CYCLES = 8;

  // ptp input register
  logic [63:0] ptp_register;
  logic ptp_loaded;

  always_ff @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      ptp_register <= '0;
      ptp_loaded <= 1'b0;
    end else begin
      ptp_register <= ptp_time;
      ptp_loaded <= 1'b1;
    end
  end

  // snapshot request from the core side
  logic [5:0] interval_count;
  logic request_toggle;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      interval_count <= '0;
      request_toggle <= 1'b0;
    end else if (!core_eth_up) begin
      interval_count <= '0;
      request_toggle <= 1'b0;
    end else begin
      interval_count <= interval_count + 6'd1;
      if (interval_count == 6'(SNAPSHOT_INTERVAL - 1)) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  logic request_seen;
  logic request_previous;
  logic snapshot_due;

  cdc_sync u_request_sync (
    .clk(clk_eth),
    .rst_n(eth_rst_n),
    .d(request_toggle),
    .q(request_seen)
  );

  always_ff @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      request_previous <= 1'b0;
    end else if (!eth_core_up) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_seen;
    end
  end

  assign snapshot_due = ptp_loaded && eth_core_up && (request_seen != request_previous);

  // snapshot hand-off
  logic [63:0] snapshot;
  logic snapshot_valid;
  logic snapshot_busy;

  cdc_handshake #(
    .WIDTH(64)
  ) u_snapshot (
    .src_clk(clk_eth),
    .src_rst_n(eth_rst_n),
    .src_peer_up(eth_core_up),
    .src_send(snapshot_due),
    .src_data(ptp_register),
    .src_busy(snapshot_busy),
    .dst_clk(clk_core),
    .dst_rst_n(core_rst_n),
    .dst_peer_up(core_eth_up),
    .dst_data(snapshot),
    .dst_valid(snapshot_valid)
  );

  // a load is forced after either reset; the first snapshot after the eth side returns may predate it
  logic force_load;
  logic [3:0] settle_count;
  logic snapshot_usable;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      force_load <= 1'b1;
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (!core_eth_up) begin
      force_load <= 1'b1;
      settle_count <= 4'(SETTLE_CYCLES);
    end else begin
      if (settle_count != '0) begin
        settle_count <= settle_count - 4'd1;
      end
      if (time_load) begin
        force_load <= 1'b0;
      end
    end
  end

  assign snapshot_usable = snapshot_valid && (settle_count == '0);

  // stage 1: expected time and the time it is compared with
  logic stage1_valid;
  logic [TIME_BITS-1:0] stage1_expected;
  logic [TIME_BITS-1:0] stage1_time;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_expected <= '0;
      stage1_time <= '0;
    end else begin
      stage1_valid <= snapshot_usable;
      if (snapshot_usable) begin
        stage1_expected <= {snapshot, {TIME_FRACTION_BITS{1'b0}}} + HANDOFF_DELAY;
        stage1_time <= core_time;
      end
    end
  end

  // stage 2: error and the value a load would take two cycles on
  logic stage2_valid;
  logic [TIME_BITS-1:0] stage2_error;
  logic [TIME_BITS-1:0] stage2_load_value;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_error <= '0;
      stage2_load_value <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      if (stage1_valid) begin
        stage2_error <= stage1_expected - stage1_time;
        stage2_load_value <= stage1_expected + TIME_BITS'(3 * CORE_PERIOD_FIXED);
      end
    end
  end

  // stage 3: load or slew decision
  logic stage3_valid;
  logic stage3_large;
  logic [31:0] stage3_step;
  logic [TIME_BITS-1:0] stage3_load_value;
  logic error_negative;
  logic error_large;

  assign error_negative = stage2_error[TIME_BITS-1];
  assign error_large = error_negative ? (stage2_error < (~LOAD_LIMIT + 1'b1)) : (stage2_error > LOAD_LIMIT);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage3_valid <= 1'b0;
      stage3_large <= 1'b0;
      stage3_step <= '0;
      stage3_load_value <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      if (stage2_valid) begin
        stage3_large <= error_large;
        stage3_step <= 32'($signed(stage2_error) >>> 8);
        stage3_load_value <= stage2_load_value + TIME_BITS'(CORE_PERIOD_FIXED);
      end
    end
  end

  assign time_load = stage3_valid && (force_load || stage3_large);

  // a small error is removed a quarter at a time, spread over the next snapshot interval
  logic [31:0] slew_step;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slew_step <= '0;
    end else if (time_load || !time_valid) begin
      slew_step <= '0;
    end else if (stage3_valid) begin
      slew_step <= stage3_step;
    end
  end

  // time count
  logic [TIME_BITS-1:0] next_increment;

  assign next_increment = TIME_BITS'(CORE_PERIOD_FIXED) + {{(TIME_BITS - 32){slew_step[31]}}, slew_step};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_time <= '0;
      time_valid <= 1'b0;
    end else if (time_load) begin
      core_time <= stage3_load_value;
      time_valid <= 1'b1;
    end else begin
      core_time <= core_time + next_increment;
    end
  end

endmodule
