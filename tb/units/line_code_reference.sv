package line_code_reference;

  // codes for negative running disparity, written a..i and f..j with a on the left
  localparam logic [5:0] SIX_MINUS [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam logic [3:0] FOUR_MINUS [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };

  // written order to line order, bit 0 first on the line
  function automatic logic [9:0] line_order(input logic [9:0] written);
    for (int position = 0; position < 10; position++) begin
      line_order[position] = written[9 - position];
    end
  endfunction

  // returns {disparity after, symbol}, disparity 1 positive
  function automatic logic [10:0] encode(input logic [7:0] value, input logic control, input logic disparity);
    logic [5:0] six;
    logic [3:0] four;
    logic after_six;
    logic after_four;
    int ones;
    six = control ? 6'b001111 : SIX_MINUS[value[4:0]];
    ones = $countones(six);
    if (disparity && (ones != 3 || six == 6'b111000)) begin
      six = ~six;
    end
    ones = $countones(six);
    after_six = (ones > 3) ? 1'b1 : ((ones < 3) ? 1'b0 : disparity);
    if (control) begin
      four = after_six ? 4'b1010 : 4'b0101;
    end else begin
      four = FOUR_MINUS[value[7:5]];
      if (value[7:5] == 3'd7 && ((!after_six && six[1:0] == 2'b11) || (after_six && six[1:0] == 2'b00))) begin
        four = 4'b0111;
      end
      if (after_six && ($countones(four) != 2 || four == 4'b1100)) begin
        four = ~four;
      end
    end
    ones = $countones(four);
    after_four = (ones > 2) ? 1'b1 : ((ones < 2) ? 1'b0 : after_six);
    encode = {after_four, line_order({six, four})};
  endfunction

  // running disparity after a received sub-block, valid or not, written with its first bit on the left
  function automatic logic block_disparity(input logic [5:0] block, input int width, input logic disparity);
    int ones;
    ones = $countones(block);
    if (2 * ones > width) return 1'b1;
    if (2 * ones < width) return 1'b0;
    if (width == 6) return (block == 6'b000111) ? 1'b1 : ((block == 6'b111000) ? 1'b0 : disparity);
    return (block == 6'b000011) ? 1'b1 : ((block == 6'b001100) ? 1'b0 : disparity);
  endfunction

endpackage
