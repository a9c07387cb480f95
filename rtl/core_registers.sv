module core_registers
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

  output logic [LINKS-1:0] link_enable,
  output logic [LINKS-1:0][63:0] offset,
  output logic [LINKS-1:0][4:0] proportional_shift,
  output logic [LINKS-1:0][4:0] integral_shift,
  output logic [LINKS-1:0] loop_enable,

  input  logic [LINKS-1:0] hyperframe_sync,
  input  logic [LINKS-1:0] release_running,
  input  logic time_valid,
  input  logic time_load,
  input  logic [LINKS-1:0][15:0] trim,
  input  logic [LINKS-1:0][15:0] phase_error,
  input  logic [LINKS-1:0] code_error,
  input  logic [LINKS-1:0] sync_loss,
  input  logic [LINKS-1:0] tx_payload,
  input  logic [LINKS-1:0] fill_payload,
  input  logic [LINKS-1:0] late_payload,
  input  logic [LINKS-1:0] restart
);

  localparam logic [4:0] PROPORTIONAL_RESET = 5'd8;
  localparam logic [4:0] INTEGRAL_RESET = 5'd18;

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

  logic [LINKS-1:0][31:0] offset_staged;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= '0;
      offset_staged <= '0;
      offset <= '0;
      proportional_shift <= {LINKS{PROPORTIONAL_RESET}};
      integral_shift <= {LINKS{INTEGRAL_RESET}};
      loop_enable <= '0;
    end else if (writing) begin
      if (!is_link && request_address == 10'd2) begin
        link_enable <= request_data[LINKS-1:0];
      end
      if (is_link && field == 4'd0) begin
        offset_staged[link] <= request_data;
      end
      // the high half commits both halves in one cycle, so a stamp never sees a mixed offset
      if (is_link && field == 4'd1) begin
        offset[link] <= {request_data, offset_staged[link]};
      end
      if (is_link && field == 4'd2) begin
        proportional_shift[link] <= request_data[4:0];
        integral_shift[link] <= request_data[12:8];
        loop_enable[link] <= request_data[16];
      end
    end
  end

  // event counters
  localparam int COUNTERS = 6;

  logic [LINKS-1:0][COUNTERS-1:0] events;
  logic [LINKS-1:0][COUNTERS-1:0][31:0] counters;
  logic [31:0] time_loads;

  always_comb begin
    for (int index = 0; index < LINKS; index++) begin
      events[index] = {restart[index], late_payload[index], fill_payload[index], tx_payload[index], sync_loss[index], code_error[index]};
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

  logic time_loads_clk;

  clock_gate u_time_loads_gate (
    .clk(clk),
    .enable(time_load),
    .scan_en(scan_en),
    .gated_clk(time_loads_clk)
  );

  always_ff @(posedge time_loads_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_loads <= '0;
    end else begin
      time_loads <= time_loads + 32'd1;
    end
  end

  // sticky losses of hyperframe sync
  // a loss in the cycle of a clearing write sets the bit, so that no loss goes unseen
  logic status_write;
  logic [LINKS-1:0] sync_lost;

  assign status_write = writing && request_address == 10'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_lost <= '0;
    end else begin
      sync_lost <= sync_loss | (sync_lost & ~({LINKS{status_write}} & request_data[12 +: LINKS]));
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_link) begin
      case (field)
        4'd0: read_data = offset[link][31:0];
        4'd1: read_data = offset[link][63:32];
        4'd2: read_data = {15'd0, loop_enable[link], 3'd0, integral_shift[link], 3'd0, proportional_shift[link]};
        4'd3: read_data = {phase_error[link], trim[link]};
        4'd4: read_data = counters[link][0];
        4'd5: read_data = counters[link][1];
        4'd6: read_data = counters[link][2];
        4'd7: read_data = counters[link][3];
        4'd8: read_data = counters[link][4];
        4'd9: read_data = counters[link][5];
        default: read_data = '0;
      endcase
    end else begin
      case (request_address)
        10'd2: read_data = {28'd0, link_enable};
        10'd3: read_data = {16'd0, sync_lost, 3'd0, time_valid, release_running, hyperframe_sync};
        10'd12: read_data = time_loads;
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
