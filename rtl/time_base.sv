module time_base
  import peacock_pkg::*;
(
  input  logic clk_eth,
  input  logic eth_rst_n,
  input  logic scan_en,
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
    .scan_en(scan_en),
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

  // expected time, loaded from a snapshot and then advanced with the count
  logic [TIME_BITS-1:0] expected;
  logic [TIME_BITS-1:0] expected_next;
  logic compare;

  assign expected_next = expected + TIME_BITS'(CORE_PERIOD_FIXED);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expected <= '0;
      compare <= 1'b0;
    end else begin
      compare <= snapshot_usable;
      if (snapshot_usable) begin
        expected <= {snapshot, {TIME_FRACTION_BITS{1'b0}}} + HANDOFF_DELAY + TIME_BITS'(CORE_PERIOD_FIXED);
      end else begin
        expected <= expected_next;
      end
    end
  end

  // error against the running count, then load or slew
  logic [TIME_BITS-1:0] difference;
  logic difference_large;
  logic decide;
  logic error_large;
  logic [31:0] error_step;

  assign difference = expected - core_time;
  assign difference_large = difference[TIME_BITS-1] ? (difference < (~LOAD_LIMIT + 1'b1)) : (difference > LOAD_LIMIT);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= compare;
    end
  end

  logic error_clk;

  clock_gate u_error_gate (
    .clk(clk_core),
    .enable(compare),
    .scan_en(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_large <= 1'b0;
      error_step <= '0;
    end else begin
      error_large <= difference_large;
      error_step <= 32'($signed(difference) >>> 8);
    end
  end

  assign time_load = decide && (force_load || error_large);

  // a small error is removed a quarter at a time, spread over the next snapshot interval
  logic [31:0] slew_step;

  logic slew_clk;

  clock_gate u_slew_gate (
    .clk(clk_core),
    .enable(time_load || !time_valid || decide),
    .scan_en(scan_en),
    .gated_clk(slew_clk)
  );

  always_ff @(posedge slew_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slew_step <= '0;
    end else if (time_load || !time_valid) begin
      slew_step <= '0;
    end else begin
      slew_step <= error_step;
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
      core_time <= expected_next;
      time_valid <= 1'b1;
    end else begin
      core_time <= core_time + next_increment;
    end
  end

endmodule
