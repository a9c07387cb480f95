module tx_back_tb;
  import line_code_reference::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic tx_strobe = 1'b0;
  logic [15:0] tx_pair = '0;
  logic tx_k = 1'b0;
  logic [15:0] trim = '0;
  logic [19:0] phy_tx_data;
  logic phy_tx_valid;
  logic [15:0] phy_tx_trim;

  tx_back u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .tx_strobe(tx_strobe),
    .tx_pair(tx_pair),
    .tx_k(tx_k),
    .trim(trim),
    .phy_tx_data(phy_tx_data),
    .phy_tx_valid(phy_tx_valid),
    .phy_tx_trim(phy_tx_trim)
  );

  always #5 clk = ~clk;

  int failures = 0;
  int symbols_checked = 0;
  int commas = 0;
  longint cycle = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $error("cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // legal symbols at each disparity, with the disparity after them
  logic legal [2][1024];
  logic legal_after [2][1024];
  logic line_disparity;

  task automatic check_symbol(input logic [9:0] symbol);
    check(legal[line_disparity][symbol], $sformatf("symbol %03x illegal at disparity %0d", symbol, line_disparity));
    line_disparity = legal_after[line_disparity][symbol];
    symbols_checked++;
  endtask

  // expected output, a two-stage model of the unit
  logic [19:0] middle_data;
  logic middle_valid = 1'b0;
  logic [19:0] expected_data;
  logic expected_valid = 1'b0;
  logic [15:0] expected_trim = '0;
  logic model_disparity = 1'b0;
  int strobes = 0;

  always @(posedge clk) begin
    logic [10:0] first;
    logic [10:0] second;
    cycle <= cycle + 1;
    first = encode(tx_k ? 8'hBC : tx_pair[15:8], tx_k, model_disparity);
    second = encode(tx_pair[7:0], 1'b0, first[10]);
    if (!run) begin
      model_disparity = 1'b0;
    end else if (tx_strobe) begin
      model_disparity = second[10];
      strobes++;
    end
    middle_data <= {second[9:0], first[9:0]};
    middle_valid <= run && tx_strobe;
    expected_data <= middle_data;
    expected_valid <= run && middle_valid;
    expected_trim <= trim;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      check(phy_tx_valid == expected_valid, $sformatf("valid %0d, expected %0d", phy_tx_valid, expected_valid));
      if (phy_tx_valid) begin
        check(phy_tx_data == expected_data, $sformatf("data %05x, expected %05x", phy_tx_data, expected_data));
        check_symbol(phy_tx_data[9:0]);
        check_symbol(phy_tx_data[19:10]);
        if (phy_tx_data[9:0] == 10'h17C || phy_tx_data[9:0] == 10'h283) begin
          commas++;
        end
      end
      check(phy_tx_trim == expected_trim, $sformatf("trim %04x, expected %04x", phy_tx_trim, expected_trim));
    end
  end

  // four strobes in five, a K flag every 16 pairs, and stops
  initial begin
    logic [10:0] code;
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int value = 0; value < 1024; value++) begin
        legal[disparity][value] = 1'b0;
      end
      for (int value = 0; value < 257; value++) begin
        code = encode(8'(value == 256 ? 8'hBC : value), value == 256, 1'(disparity));
        legal[disparity][code[9:0]] = 1'b1;
        legal_after[disparity][code[9:0]] = code[10];
      end
    end
    line_disparity = 1'b0;

    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    run = 1'b1;
    for (int step = 0; step < 20000; step++) begin
      @(negedge clk);
      if (step == 5000 || step == 12000) begin
        run = 1'b0;
      end
      if (step == 5010 || step == 12003) begin
        run = 1'b1;
        line_disparity = 1'b0;
      end
      tx_strobe = (step % 5 != 2) && !(step >= 8000 && step < 8100);
      tx_pair = 16'($urandom);
      tx_k = (step % 16 == 0);
      if (step % 160 == 0) begin
        trim = 16'($urandom);
      end
    end
    repeat (4) @(negedge clk);
    check(symbols_checked > 2 * (strobes - 10) && commas > 900, $sformatf("%0d symbols for %0d strobes, %0d commas", symbols_checked, strobes, commas));
    if (failures == 0) begin
      $display("tx_back_tb PASS, %0d symbols and %0d K28.5 checked", symbols_checked, commas);
    end else begin
      $fatal(1, "tx_back_tb FAIL, %0d failures", failures);
    end
    $finish;
  end

endmodule
