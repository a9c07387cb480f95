module jitter_reader
  import peacock_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LINKS-1:0] read_request,
  input  logic [LINKS-1:0][6:0] read_row,
  output logic [LINKS-1:0] read_turn,
  output logic [LINKS-1:0] read_valid,

  output logic buffer_read_enable,
  output logic [JITTER_ROW_BITS-1:0] buffer_read_row
);

  localparam int READ_LATENCY = 3;

  logic [1:0] turn;
  logic [READ_LATENCY-1:0] pending;
  logic [READ_LATENCY-1:0][1:0] pending_link;

  // fixed turns, cycle n serves link n mod 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      read_turn[link] = turn == link[1:0];
    end
  end

  assign buffer_read_enable = read_request[turn];
  assign buffer_read_row = {turn, read_row[turn]};

  // return path, matched to the buffer latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_link <= '0;
    end else begin
      pending <= {pending[READ_LATENCY-2:0], buffer_read_enable};
      pending_link <= {pending_link[READ_LATENCY-2:0], turn};
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      read_valid[link] = pending[READ_LATENCY-1] && pending_link[READ_LATENCY-1] == link[1:0];
    end
  end

endmodule
