`timescale 1ns/1ps

module core_registers_tb;
  import peacock_pkg::*;

  localparam logic [9:0] LINK_ENABLE = 10'd2;
  localparam logic [9:0] STATUS = 10'd3;
  localparam logic [9:0] TIME_LOADS = 10'd12;
  localparam logic [3:0] DPLL_STATUS = 4'd3;
  localparam logic [3:0] RX_SYNC_LOSSES = 4'd5;
  localparam int RANDOM_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic request_valid = 1'b0;
  logic request_write = 1'b0;
  logic [9:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic response_send;
  logic [31:0] response_data;
  logic [LINKS-1:0] link_enable;
  logic [LINKS-1:0][63:0] offset;
  logic [LINKS-1:0][4:0] proportional_shift;
  logic [LINKS-1:0][4:0] integral_shift;
  logic [LINKS-1:0] loop_enable;
  logic [LINKS-1:0] hyperframe_sync = '0;
  logic [LINKS-1:0] release_running = '0;
  logic time_valid = 1'b0;
  logic [LINKS-1:0] sync_loss = '0;
  int errors = 0;
  int reads = 0;

  // reference: the sticky bits and the RX_SYNC_LOSSES counts
  logic [LINKS-1:0] lost = '0;
  int losses [LINKS];

  always #5 clk = !clk;

  core_registers dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .response_send(response_send),
    .response_data(response_data),
    .link_enable(link_enable),
    .offset(offset),
    .proportional_shift(proportional_shift),
    .integral_shift(integral_shift),
    .loop_enable(loop_enable),
    .hyperframe_sync(hyperframe_sync),
    .release_running(release_running),
    .time_valid(time_valid),
    .time_load(1'b0),
    .trim('0),
    .phase_error('0),
    .code_error('0),
    .sync_loss(sync_loss),
    .tx_payload('0),
    .fill_payload('0),
    .late_payload('0),
    .restart('0)
  );

  function automatic logic [31:0] status_word(logic [LINKS-1:0] bits);
    return {16'd0, bits, 3'd0, time_valid, release_running, hyperframe_sync};
  endfunction

  function automatic logic [9:0] link_address(int n, logic [3:0] field);
    return {4'h1, 2'(n), field};
  endfunction

  // one clock cycle: the request and the losses are driven after the falling edge and taken at the rising edge,
  // where the reference takes them too. a read answers with the state before that edge.
  task automatic cycle(input bit valid, input bit write, input logic [9:0] address, input logic [31:0] data,
                       input logic [LINKS-1:0] loss, output logic [31:0] answer, output logic [31:0] expected);
    @(negedge clk);
    request_valid = valid;
    request_write = write;
    request_address = address;
    request_data = data;
    sync_loss = loss;
    expected = 'x;
    if (address == STATUS) expected = status_word(lost);
    for (int n = 0; n < LINKS; n++) if (address == link_address(n, RX_SYNC_LOSSES)) expected = losses[n];
    @(posedge clk);
    if (valid && write && address == STATUS) lost = lost & ~data[12 +: LINKS];
    lost = lost | loss;
    for (int n = 0; n < LINKS; n++) losses[n] += loss[n];
    #1;
    answer = response_send ? response_data : 'x;
    request_valid = 1'b0;
    request_write = 1'b0;
    request_data = '0;
    sync_loss = '0;
  endtask

  task automatic idle(input logic [LINKS-1:0] loss);
    logic [31:0] answer;
    logic [31:0] expected;
    cycle(1'b0, 1'b0, STATUS, '0, loss, answer, expected);
  endtask

  task automatic write(input logic [9:0] address, input logic [31:0] data, input logic [LINKS-1:0] loss = '0);
    logic [31:0] answer;
    logic [31:0] expected;
    cycle(1'b1, 1'b1, address, data, loss, answer, expected);
  endtask

  // reads carry ones on the data lines, which must clear nothing
  task automatic expect_status(input logic [LINKS-1:0] bits, input string what);
    logic [31:0] answer;
    logic [31:0] expected;
    cycle(1'b1, 1'b0, STATUS, '1, '0, answer, expected);
    reads++;
    if (answer !== status_word(bits)) begin
      $display("ERROR: %s: STATUS read %h, expected %h", what, answer, status_word(bits));
      errors++;
    end
  endtask

  task automatic expect_losses(input int n, input int count, input string what);
    logic [31:0] answer;
    logic [31:0] expected;
    cycle(1'b1, 1'b0, link_address(n, RX_SYNC_LOSSES), '1, '0, answer, expected);
    reads++;
    if (answer !== 32'(count)) begin
      $display("ERROR: %s: link %0d RX_SYNC_LOSSES read %h, expected %0d", what, n, answer, count);
      errors++;
    end
  endtask

  // the reset falls inside a cycle and rises just after a rising edge, so that the next cycle is the first after it
  task automatic reset_core(input logic [LINKS-1:0] loss_in_reset);
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    sync_loss = loss_in_reset;
    lost = '0;
    for (int n = 0; n < LINKS; n++) losses[n] = 0;
    repeat (3) @(posedge clk);
    #2;
    sync_loss = '0;
    rst_n = 1'b1;
  endtask

  logic [9:0] other_addresses [] = '{LINK_ENABLE, TIME_LOADS, 10'd0, 10'd1, 10'd7, 10'd11, 10'd13, 10'd15, 10'h083,
                                     10'h103, 10'h203, 10'h3C3, link_address(0, DPLL_STATUS),
                                     link_address(1, DPLL_STATUS), link_address(2, RX_SYNC_LOSSES),
                                     link_address(3, 4'd11)};

  initial begin
    logic [31:0] answer;
    logic [31:0] expected;
    logic [LINKS-1:0] loss;
    hyperframe_sync = 4'b1010;
    release_running = 4'b0110;
    time_valid = 1'b1;

    // losses held through the reset leave nothing behind it
    #1 rst_n = 1'b0;
    sync_loss = '1;
    repeat (3) @(posedge clk);
    #2;
    sync_loss = '0;
    rst_n = 1'b1;
    expect_status(4'b0000, "first read after reset");
    expect_status(4'b0000, "second read after reset");
    for (int n = 0; n < LINKS; n++) expect_losses(n, 0, "after reset");

    // a loss on each link alone, read in the next cycle, held, and cleared by a one in its own bit
    for (int n = 0; n < LINKS; n++) begin
      idle(LINKS'(1 << n));
      expect_status(LINKS'(1 << n), $sformatf("read after a loss on link %0d alone", n));
      expect_status(LINKS'(1 << n), $sformatf("second read after a loss on link %0d alone", n));
      for (int m = 0; m < LINKS; m++) expect_losses(m, m <= n, $sformatf("after a loss on link %0d alone", n));
      repeat (5) idle('0);
      expect_status(LINKS'(1 << n), $sformatf("read 5 cycles after a loss on link %0d", n));
      write(STATUS, 32'(1) << (12 + n));
      expect_status(4'b0000, $sformatf("read after the clear of link %0d", n));
    end

    // other values on the live bits, so that a wrong read position shows
    hyperframe_sync = 4'b0101;
    release_running = 4'b1001;
    time_valid = 1'b0;
    expect_status(4'b0000, "live bits changed");
    idle(4'b1111);
    expect_status(4'b1111, "read after a loss on every link");
    hyperframe_sync = 4'b1111;
    release_running = 4'b1111;
    time_valid = 1'b1;
    expect_status(4'b1111, "live bits all set");
    write(STATUS, 32'hFFFF_FFFF);
    expect_status(4'b0000, "read after a write of ones to every bit");
    hyperframe_sync = 4'b1010;
    release_running = 4'b0110;

    // writes that must leave the bits
    idle(4'b0101);
    write(STATUS, 32'h0);
    expect_status(4'b0101, "write of 0");
    write(STATUS, 32'h0000_A000);
    expect_status(4'b0101, "write of 1 to bits 13 and 15, which are clear");
    write(STATUS, 32'hFFFF_0FFF);
    expect_status(4'b0101, "write of ones to bits 31:16 and 11:0");
    write(STATUS, 32'h0000_1000);
    expect_status(4'b0100, "write of 1 to bit 12 with bit 14 set");
    write(STATUS, 32'h0000_4000);
    expect_status(4'b0000, "write of 1 to bit 14");

    // writes to other addresses, and writes not taken, with every data bit set
    idle(4'b1111);
    foreach (other_addresses[i]) begin
      write(other_addresses[i], 32'hFFFF_FFFF);
      expect_status(4'b1111, $sformatf("write of ones to address %h", other_addresses[i]));
    end
    cycle(1'b0, 1'b1, STATUS, 32'hFFFF_FFFF, '0, answer, expected);
    expect_status(4'b1111, "write strobe without a valid request");
    cycle(1'b1, 1'b0, STATUS, 32'hFFFF_FFFF, '0, answer, expected);
    expect_status(4'b1111, "read with ones on the data lines");

    // a loss in the cycle of the write that clears its bit keeps the bit
    write(STATUS, 32'h0000_F000, 4'b0110);
    expect_status(4'b0110, "loss in the cycle of the clearing write");
    write(STATUS, 32'h0000_2000, 4'b0001);
    expect_status(4'b0101, "clear of link 1 in the cycle of a loss on link 0");
    write(STATUS, 32'h0000_4000, 4'b0100);
    expect_status(4'b0101, "loss on link 2 in the cycle of its clear");
    write(STATUS, 32'h0000_F000);
    expect_status(4'b0000, "clear of every bit");
    for (int k = 0; k < 3; k++) write(STATUS, 32'h0000_8000, 4'b1000);
    expect_status(4'b1000, "loss on link 3 held through three clears");
    write(STATUS, 32'h0000_8000);
    expect_status(4'b0000, "clear after the loss on link 3 ended");
    idle(4'b0010);
    write(STATUS, 32'h0000_2000);
    expect_status(4'b0000, "clear in the cycle after a loss");

    // the core reset clears the bits and the counts, and the first read after it finds them clear
    idle(4'b1011);
    expect_status(4'b1011, "before the reset");
    reset_core('0);
    expect_status(4'b0000, "first read after a core reset");
    for (int n = 0; n < LINKS; n++) expect_losses(n, 0, "after a core reset");
    idle(4'b0100);
    reset_core(4'b1111);
    expect_status(4'b0000, "first read after a core reset with losses in it");
    expect_status(4'b0000, "second read after a core reset with losses in it");

    // random losses, requests and live bits, every STATUS and RX_SYNC_LOSSES read against the reference
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      logic [9:0] address;
      logic [31:0] data;
      int kind;
      for (int n = 0; n < LINKS; n++) loss[n] = $urandom_range(7) == 0;
      hyperframe_sync = LINKS'($urandom);
      release_running = LINKS'($urandom);
      time_valid = 1'($urandom);
      data = $urandom;
      kind = $urandom_range(9);
      case (kind)
        0, 1, 2: address = STATUS;
        3: address = link_address($urandom_range(LINKS - 1), RX_SYNC_LOSSES);
        4: address = other_addresses[$urandom_range(other_addresses.size() - 1)];
        default: address = STATUS;
      endcase
      cycle(kind != 9, kind >= 4, address, data, loss, answer, expected);
      if (kind <= 3) begin
        reads++;
        if (answer !== expected) begin
          $display("ERROR: random cycle %0d: address %h read %h, expected %h", i, address, answer, expected);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("core_registers_tb PASS, %0d reads checked", reads);
    end else begin
      $display("core_registers_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
