`timescale 1ns/1ps

module eth_registers_tb;
  import peacock_pkg::*;

  // every counter counts an event on each cycle until it passes bit 27, which the top-level bench can never reach
  localparam longint EVENTS = 64'd134217731;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic request_valid = 1'b0;
  logic request_write = 1'b0;
  logic [9:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic response_send;
  logic [31:0] response_data;
  logic [47:0] destination_mac;
  logic [47:0] source_mac;
  logic [7:0] subtype;
  logic tx_packet = 1'b0;
  logic rx_packet = 1'b0;
  logic drop_header = 1'b0;
  logic [LINKS-1:0] rx_payload = '0;
  logic [LINKS-1:0] drop_window = '0;
  logic [LINKS-1:0] drop_slot = '0;
  int errors = 0;

  always #5 clk = !clk;

  eth_registers dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_send(response_send),
    .response_data(response_data),
    .destination_mac(destination_mac),
    .source_mac(source_mac),
    .subtype(subtype),
    .tx_packet(tx_packet),
    .rx_packet(rx_packet),
    .drop_header(drop_header),
    .rx_payload(rx_payload),
    .drop_window(drop_window),
    .drop_slot(drop_slot)
  );

  task automatic read_check(input logic [9:0] address, input logic [31:0] expected);
    @(negedge clk);
    request_valid = 1'b1;
    request_write = 1'b0;
    request_address = address;
    @(negedge clk);
    request_valid = 1'b0;
    if (!response_send || response_data !== expected) begin
      $display("ERROR: address %0d read %h, expected %h", address, response_data, expected);
      errors++;
    end
  endtask

  // the events are held for a number of cycles that the events themselves count
  longint cycles = 0;
  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    {tx_packet, rx_packet, drop_header} = '1;
    rx_payload = '1;
    drop_window = '1;
    drop_slot = '1;
    while (cycles < EVENTS) begin
      @(negedge clk);
      cycles++;
    end
    {tx_packet, rx_packet, drop_header} = '0;
    rx_payload = '0;
    drop_window = '0;
    drop_slot = '0;
    read_check(10'd9, EVENTS[31:0]);
    read_check(10'd10, EVENTS[31:0]);
    read_check(10'd11, EVENTS[31:0]);
    for (int link = 0; link < LINKS; link++) begin
      for (int field = 10; field <= 12; field++) begin
        read_check({4'h1, 2'(link), 4'(field)}, EVENTS[31:0]);
      end
    end
    if (errors == 0) begin
      $display("eth_registers_tb PASS, 15 counters at %0d events", EVENTS);
    end else begin
      $display("eth_registers_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
