module reg_port (
  input  logic clk_reg,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic reg_core_up,
  input  logic reg_eth_up,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_ack,

  input  logic clk_core,
  input  logic core_rst_n,
  input  logic core_reg_up,
  output logic core_request_valid,
  output logic core_request_write,
  output logic [9:0] core_request_address,
  output logic [31:0] core_request_data,
  input  logic core_response_send,
  input  logic [31:0] core_response_data,

  input  logic clk_eth,
  input  logic eth_rst_n,
  input  logic eth_reg_up,
  output logic eth_request_valid,
  output logic eth_request_write,
  output logic [9:0] eth_request_address,
  output logic [31:0] eth_request_data,
  input  logic eth_response_send,
  input  logic [31:0] eth_response_data
);

  localparam logic [31:0] IDENTITY = 32'h5052_4F45;

  typedef enum logic [1:0] {
    TARGET_LOCAL,
    TARGET_CORE,
    TARGET_ETH
  } target_t;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    WAIT_ETH,
    DONE
  } state_t;

  // port input registers
  logic request;
  logic write;
  logic [9:0] word_address;
  logic [31:0] write_data;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      word_address <= '0;
      write_data <= '0;
    end else begin
      request <= reg_req;
      write <= reg_write;
      word_address <= reg_addr[11:2];
      write_data <= reg_wdata;
    end
  end

  // address decode
  target_t target;
  logic [3:0] link_register;

  assign link_register = word_address[3:0];

  always_comb begin
    target = TARGET_LOCAL;
    if (word_address[9:6] == 4'h1) begin
      if (link_register <= 4'd9) begin
        target = TARGET_CORE;
      end else if (link_register <= 4'd12) begin
        target = TARGET_ETH;
      end
    end else if (word_address[9:6] == 4'h0) begin
      if (word_address == 10'd2 || word_address == 10'd3 || word_address == 10'd12) begin
        target = TARGET_CORE;
      end else if (word_address >= 10'd4 && word_address <= 10'd11) begin
        target = TARGET_ETH;
      end
    end
  end

  // local registers
  logic [31:0] scratch;
  logic [31:0] local_read;

  always_comb begin
    local_read = '0;
    if (word_address == 10'd0) begin
      local_read = IDENTITY;
    end else if (word_address == 10'd1) begin
      local_read = scratch;
    end
  end

  // access sequence
  state_t state;
  logic core_send;
  logic eth_send;
  logic core_busy;
  logic eth_busy;
  logic [31:0] core_reply;
  logic core_reply_valid;
  logic [31:0] eth_reply;
  logic eth_reply_valid;
  logic starting;

  // an access waits while the previous hand-off to its domain is still being acknowledged
  logic crossing_busy;

  assign crossing_busy = ((target == TARGET_CORE) && reg_core_up && core_busy) || ((target == TARGET_ETH) && reg_eth_up && eth_busy);
  assign starting = (state == IDLE) && request && !reg_ack && !crossing_busy;
  assign core_send = starting && (target == TARGET_CORE) && reg_core_up;
  assign eth_send = starting && (target == TARGET_ETH) && reg_eth_up;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      scratch <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (starting) begin
            if (core_send) begin
              state <= WAIT_CORE;
            end else if (eth_send) begin
              state <= WAIT_ETH;
            end else begin
              // local, unmapped, or a domain in reset: complete at once
              state <= DONE;
              reg_rdata <= (target == TARGET_LOCAL && !write) ? local_read : '0;
              if (write && word_address == 10'd1) begin
                scratch <= write_data;
              end
            end
          end
        end
        WAIT_CORE: begin
          if (core_reply_valid) begin
            state <= DONE;
            reg_rdata <= core_reply;
          end else if (!reg_core_up) begin
            state <= DONE;
            reg_rdata <= '0;
          end
        end
        WAIT_ETH: begin
          if (eth_reply_valid) begin
            state <= DONE;
            reg_rdata <= eth_reply;
          end else if (!reg_eth_up) begin
            state <= DONE;
            reg_rdata <= '0;
          end
        end
        default: begin
          reg_ack <= request;
          if (!request) begin
            state <= IDLE;
            reg_rdata <= '0;
          end
        end
      endcase
    end
  end

  // core crossing
  logic [42:0] core_request_bundle;

  cdc_handshake #(
    .WIDTH(43)
  ) u_core_request (
    .src_clk(clk_reg),
    .src_rst_n(reg_rst_n),
    .src_peer_up(reg_core_up),
    .src_send(core_send),
    .src_data({write, word_address, write_data}),
    .src_busy(core_busy),
    .scan_en(scan_en),
    .dst_clk(clk_core),
    .dst_rst_n(core_rst_n),
    .dst_peer_up(core_reg_up),
    .dst_data(core_request_bundle),
    .dst_valid(core_request_valid)
  );

  assign core_request_write = core_request_bundle[42];
  assign core_request_address = core_request_bundle[41:32];
  assign core_request_data = core_request_bundle[31:0];

  logic core_response_busy;

  cdc_handshake #(
    .WIDTH(32)
  ) u_core_response (
    .src_clk(clk_core),
    .src_rst_n(core_rst_n),
    .src_peer_up(core_reg_up),
    .src_send(core_response_send),
    .src_data(core_response_data),
    .src_busy(core_response_busy),
    .scan_en(scan_en),
    .dst_clk(clk_reg),
    .dst_rst_n(reg_rst_n),
    .dst_peer_up(reg_core_up),
    .dst_data(core_reply),
    .dst_valid(core_reply_valid)
  );

  // eth crossing
  logic [42:0] eth_request_bundle;

  cdc_handshake #(
    .WIDTH(43)
  ) u_eth_request (
    .src_clk(clk_reg),
    .src_rst_n(reg_rst_n),
    .src_peer_up(reg_eth_up),
    .src_send(eth_send),
    .src_data({write, word_address, write_data}),
    .src_busy(eth_busy),
    .scan_en(scan_en),
    .dst_clk(clk_eth),
    .dst_rst_n(eth_rst_n),
    .dst_peer_up(eth_reg_up),
    .dst_data(eth_request_bundle),
    .dst_valid(eth_request_valid)
  );

  assign eth_request_write = eth_request_bundle[42];
  assign eth_request_address = eth_request_bundle[41:32];
  assign eth_request_data = eth_request_bundle[31:0];

  logic eth_response_busy;

  cdc_handshake #(
    .WIDTH(32)
  ) u_eth_response (
    .src_clk(clk_eth),
    .src_rst_n(eth_rst_n),
    .src_peer_up(eth_reg_up),
    .src_send(eth_response_send),
    .src_data(eth_response_data),
    .src_busy(eth_response_busy),
    .scan_en(scan_en),
    .dst_clk(clk_reg),
    .dst_rst_n(reg_rst_n),
    .dst_peer_up(reg_eth_up),
    .dst_data(eth_reply),
    .dst_valid(eth_reply_valid)
  );

endmodule
