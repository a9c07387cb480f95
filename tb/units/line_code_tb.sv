module line_code_tb;
  import line_code_reference::*;

  logic [15:0] pair;
  logic comma;
  logic encode_disparity;
  logic [19:0] symbols;
  logic encode_disparity_out;
  logic [9:0] symbol;
  logic decode_disparity;
  logic [7:0] data;
  logic control;
  logic symbol_error;
  logic decode_disparity_out;
  int failures = 0;
  int checks = 0;
  int legal_count = 0;
  int disparity_faults = 0;

  encoder_8b10b u_encoder (
    .pair(pair),
    .comma(comma),
    .disparity_in(encode_disparity),
    .symbols(symbols),
    .disparity_out(encode_disparity_out)
  );

  decoder_8b10b u_decoder (
    .symbol(symbol),
    .disparity_in(decode_disparity),
    .data(data),
    .control(control),
    .symbol_error(symbol_error),
    .disparity_out(decode_disparity_out)
  );

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $error("%s", message);
      end
    end
  endtask

  // legal symbols at each disparity, with what they decode to
  logic legal [2][1024];
  logic [7:0] legal_value [2][1024];
  logic legal_control [2][1024];
  logic legal_after [2][1024];

  initial begin
    logic [10:0] first;
    logic [10:0] second;
    logic [9:0] written;
    logic after;

    // reference against published symbols
    check(encode(8'hBC, 1'b1, 1'b0) == {1'b1, line_order(10'b0011111010)}, "reference K28.5 at negative disparity");
    check(encode(8'hBC, 1'b1, 1'b1) == {1'b0, line_order(10'b1100000101)}, "reference K28.5 at positive disparity");
    check(encode(8'hB5, 1'b0, 1'b0) == {1'b0, line_order(10'b1010101010)}, "reference D21.5");
    check(encode(8'h00, 1'b0, 1'b0) == {1'b0, line_order(10'b1001110100)}, "reference D0.0 at negative disparity");
    check(encode(8'hF1, 1'b0, 1'b0) == {1'b1, line_order(10'b1000110111)}, "reference D17.7 at negative disparity");
    check(encode(8'hEB, 1'b0, 1'b1) == {1'b0, line_order(10'b1101001000)}, "reference D11.7 at positive disparity");
    check(encode(8'h63, 1'b0, 1'b1) == {1'b1, line_order(10'b1100010011)}, "reference D3.3 at positive disparity");

    // pair encoder: every first and second byte at both disparities
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int high = 0; high < 256; high++) begin
        for (int low = 0; low < 256; low++) begin
          pair = {8'(high), 8'(low)};
          comma = 1'b0;
          encode_disparity = 1'(disparity);
          #1;
          first = encode(8'(high), 1'b0, 1'(disparity));
          second = encode(8'(low), 1'b0, first[10]);
          check(symbols == {second[9:0], first[9:0]} && encode_disparity_out == second[10],
                $sformatf("encode %02x %02x at disparity %0d gave %05x", high, low, disparity, symbols));
        end
        pair = {8'(high), 8'(high)};
        comma = 1'b1;
        #1;
        first = encode(8'hBC, 1'b1, 1'(disparity));
        second = encode(8'(high), 1'b0, first[10]);
        check(symbols == {second[9:0], first[9:0]} && encode_disparity_out == second[10],
              $sformatf("encode K28.5 then %02x at disparity %0d gave %05x", high, disparity, symbols));
      end
    end

    // legal symbol sets
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int code = 0; code < 1024; code++) begin
        legal[disparity][code] = 1'b0;
      end
      for (int value = 0; value < 257; value++) begin
        first = encode(8'(value == 256 ? 8'hBC : value), value == 256, 1'(disparity));
        legal[disparity][first[9:0]] = 1'b1;
        legal_value[disparity][first[9:0]] = 8'(value == 256 ? 8'hBC : value);
        legal_control[disparity][first[9:0]] = (value == 256);
        legal_after[disparity][first[9:0]] = first[10];
      end
    end

    // decoder: all 1024 patterns at both disparities
    for (int disparity = 0; disparity < 2; disparity++) begin
      for (int code = 0; code < 1024; code++) begin
        symbol = 10'(code);
        decode_disparity = 1'(disparity);
        #1;
        written = line_order(symbol);
        after = block_disparity(6'(written[3:0]), 4, block_disparity(written[9:4], 6, 1'(disparity)));
        check(decode_disparity_out == after,
              $sformatf("decode %03x at disparity %0d: disparity after %0d, expected %0d", code, disparity, decode_disparity_out, after));
        if (decode_disparity_out != after) begin
          disparity_faults++;
        end
        check(symbol_error == !legal[disparity][code],
              $sformatf("decode %03x at disparity %0d: error %0d, legal %0d", code, disparity, symbol_error, legal[disparity][code]));
        if (legal[disparity][code]) begin
          legal_count++;
          check(data == legal_value[disparity][code] && control == legal_control[disparity][code]
                && decode_disparity_out == legal_after[disparity][code],
                $sformatf("decode %03x at disparity %0d gave %02x control %0d", code, disparity, data, control));
        end
      end
    end
    check(legal_count == 514, $sformatf("%0d legal symbols, expected 514", legal_count));
    $display("disparity after each of 2048 patterns: %0d against the sub-block rule", disparity_faults);

    if (failures == 0) begin
      $display("line_code_tb PASS, %0d checks", checks);
    end else begin
      $fatal(1, "line_code_tb FAIL, %0d of %0d checks", failures, checks);
    end
    $finish;
  end

endmodule
