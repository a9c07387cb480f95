module eth_registers
  import peacock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic request_valid,
  input  logic request_write,
  input  logic [9:0] request_address,
  input  logic [31:0] request_data,
  output logic response_send,
  output logic [31:0] response_data,

  output logic [47:0] destination_mac,
  output logic [47:0] source_mac,
  output logic [7:0] subtype,

  input  logic tx_packet,
  input  logic rx_packet,
  input  logic drop_header,
  input  logic [LINKS-1:0] rx_payload,
  input  logic [LINKS-1:0] drop_window,
  input  logic [LINKS-1:0] drop_slot
);

  localparam logic [7:0] SUBTYPE_RESET = 8'h02;

  // request decode
  logic is_link;
  logic [1:0] link;
  logic [3:0] field;
  logic writing;

  assign is_link = request_address[9:6] == 4'h1;
  assign link = request_address[5:4];
  assign field = request_address[3:0];
  assign writing = request_valid && request_write;

  // configuration bank, clocked only when a write arrives
  logic config_clk;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(writing),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      destination_mac <= '0;
      source_mac <= '0;
      subtype <= SUBTYPE_RESET;
    end else if (writing && !is_link) begin
      case (request_address)
        10'd4: destination_mac[47:32] <= request_data[15:0];
        10'd5: destination_mac[31:0] <= request_data;
        10'd6: source_mac[47:32] <= request_data[15:0];
        10'd7: source_mac[31:0] <= request_data;
        10'd8: subtype <= request_data[7:0];
        default: ;
      endcase
    end
  end

  // event counters
  localparam int COUNTERS = 3;

  logic [LINKS-1:0][COUNTERS-1:0] events;
  logic [LINKS-1:0][COUNTERS-1:0][31:0] counters;
  logic [31:0] tx_packets;
  logic [31:0] rx_packets;
  logic [31:0] header_drops;

  always_comb begin
    for (int index = 0; index < LINKS; index++) begin
      events[index] = {drop_slot[index], drop_window[index], rx_payload[index]};
    end
  end

  for (genvar index = 0; index < LINKS; index++) begin : g_link_counters
    for (genvar kind = 0; kind < COUNTERS; kind++) begin : g_kind
      logic counter_clk;

      clock_gate u_counter_gate (
        .clk(clk),
        .enable(events[index][kind]),
        .scan_en(scan_en),
        .gated_clk(counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          counters[index][kind] <= '0;
        end else begin
          counters[index][kind] <= counters[index][kind] + 32'd1;
        end
      end
    end
  end

  logic tx_packets_clk;

  clock_gate u_tx_packets_gate (
    .clk(clk),
    .enable(tx_packet),
    .scan_en(scan_en),
    .gated_clk(tx_packets_clk)
  );

  always_ff @(posedge tx_packets_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_packets <= '0;
    end else begin
      tx_packets <= tx_packets + 32'd1;
    end
  end

  logic rx_packets_clk;

  clock_gate u_rx_packets_gate (
    .clk(clk),
    .enable(rx_packet),
    .scan_en(scan_en),
    .gated_clk(rx_packets_clk)
  );

  always_ff @(posedge rx_packets_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_packets <= '0;
    end else begin
      rx_packets <= rx_packets + 32'd1;
    end
  end

  logic header_drops_clk;

  clock_gate u_header_drops_gate (
    .clk(clk),
    .enable(drop_header),
    .scan_en(scan_en),
    .gated_clk(header_drops_clk)
  );

  always_ff @(posedge header_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_drops <= '0;
    end else begin
      header_drops <= header_drops + 32'd1;
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_link) begin
      case (field)
        4'd10: read_data = counters[link][0];
        4'd11: read_data = counters[link][1];
        4'd12: read_data = counters[link][2];
        default: read_data = '0;
      endcase
    end else begin
      case (request_address)
        10'd4: read_data = {16'd0, destination_mac[47:32]};
        10'd5: read_data = destination_mac[31:0];
        10'd6: read_data = {16'd0, source_mac[47:32]};
        10'd7: read_data = source_mac[31:0];
        10'd8: read_data = {24'd0, subtype};
        10'd9: read_data = tx_packets;
        10'd10: read_data = rx_packets;
        10'd11: read_data = header_drops;
        default: read_data = '0;
      endcase
    end
  end

  // answer every request, writes with zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_send <= 1'b0;
      response_data <= '0;
    end else begin
      response_send <= request_valid;
      if (request_valid) begin
        response_data <= request_write ? '0 : read_data;
      end
    end
  end

endmodule
