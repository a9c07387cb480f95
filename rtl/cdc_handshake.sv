module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_peer_up,
  input  logic src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic src_busy,
  input  logic scan_en,

  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_peer_up,
  output logic [WIDTH-1:0] dst_data,
  output logic dst_valid
);

  // source side
  logic request;
  logic acknowledge_sync;
  logic [WIDTH-1:0] held;

  // a side whose peer is in reset returns to the idle state, so both toggles restart from zero together
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (!src_peer_up) begin
      request <= 1'b0;
    end else if (src_send && !src_busy) begin
      request <= ~request;
    end
  end

  // the held word has no reset, because the destination may still take it for two cycles after the source's reset
  logic held_clk;

  clock_gate u_held_gate (
    .clk(src_clk),
    .enable(src_send && !src_busy),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= src_data;
  end

  assign src_busy = !src_peer_up || (request != acknowledge_sync);

  // destination side
  logic request_sync;
  logic acknowledge;

  cdc_sync u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else if (!dst_peer_up) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= request_sync != acknowledge;
      if (request_sync != acknowledge) begin
        acknowledge <= request_sync;
      end
    end
  end

  logic dst_data_clk;

  clock_gate u_dst_data_gate (
    .clk(dst_clk),
    .enable(dst_peer_up && request_sync != acknowledge),
    .scan_en(scan_en),
    .gated_clk(dst_data_clk)
  );

  always_ff @(posedge dst_data_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else begin
      dst_data <= held;
    end
  end

  cdc_sync u_acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

endmodule
