module encoder_8b10b (
  input  logic [15:0] pair,
  input  logic comma,
  input  logic disparity_in,
  output logic [19:0] symbols,
  output logic disparity_out
);

  // symbol bit 0 is a, the first on the line, and disparity 1 is positive
  localparam logic [9:0] K28_5_MINUS = 10'b0101111100;

  // returns {disparity after the symbol, symbol}
  function automatic logic [10:0] encode(input logic [7:0] value, input logic disparity);
    logic [5:0] six;
    logic [3:0] four;
    logic six_unbalanced;
    logic four_unbalanced;
    logic disparity_six;
    logic alternate;
    six_unbalanced = 1'b1;
    case (value[4:0])
      5'd0:  six = 6'b100111;
      5'd1:  six = 6'b011101;
      5'd2:  six = 6'b101101;
      5'd3:  begin six = 6'b110001; six_unbalanced = 1'b0; end
      5'd4:  six = 6'b110101;
      5'd5:  begin six = 6'b101001; six_unbalanced = 1'b0; end
      5'd6:  begin six = 6'b011001; six_unbalanced = 1'b0; end
      5'd7:  begin six = 6'b111000; six_unbalanced = 1'b0; end
      5'd8:  six = 6'b111001;
      5'd9:  begin six = 6'b100101; six_unbalanced = 1'b0; end
      5'd10: begin six = 6'b010101; six_unbalanced = 1'b0; end
      5'd11: begin six = 6'b110100; six_unbalanced = 1'b0; end
      5'd12: begin six = 6'b001101; six_unbalanced = 1'b0; end
      5'd13: begin six = 6'b101100; six_unbalanced = 1'b0; end
      5'd14: begin six = 6'b011100; six_unbalanced = 1'b0; end
      5'd15: six = 6'b010111;
      5'd16: six = 6'b011011;
      5'd17: begin six = 6'b100011; six_unbalanced = 1'b0; end
      5'd18: begin six = 6'b010011; six_unbalanced = 1'b0; end
      5'd19: begin six = 6'b110010; six_unbalanced = 1'b0; end
      5'd20: begin six = 6'b001011; six_unbalanced = 1'b0; end
      5'd21: begin six = 6'b101010; six_unbalanced = 1'b0; end
      5'd22: begin six = 6'b011010; six_unbalanced = 1'b0; end
      5'd23: six = 6'b111010;
      5'd24: six = 6'b110011;
      5'd25: begin six = 6'b100110; six_unbalanced = 1'b0; end
      5'd26: begin six = 6'b010110; six_unbalanced = 1'b0; end
      5'd27: six = 6'b110110;
      5'd28: begin six = 6'b001110; six_unbalanced = 1'b0; end
      5'd29: six = 6'b101110;
      5'd30: six = 6'b011110;
      default: six = 6'b101011;
    endcase

    // negative forms are the complements, D.7 included
    if (disparity && (six_unbalanced || value[4:0] == 5'd7)) begin
      six = ~six;
    end
    disparity_six = disparity ^ six_unbalanced;

    // alternate seven avoids a run of five across the sub-blocks
    alternate = disparity_six ? (!six[1] && !six[0]) : (six[1] && six[0]);
    four_unbalanced = 1'b1;
    case (value[7:5])
      3'd0: four = 4'b1011;
      3'd1: begin four = 4'b1001; four_unbalanced = 1'b0; end
      3'd2: begin four = 4'b0101; four_unbalanced = 1'b0; end
      3'd3: begin four = 4'b1100; four_unbalanced = 1'b0; end
      3'd4: four = 4'b1101;
      3'd5: begin four = 4'b1010; four_unbalanced = 1'b0; end
      3'd6: begin four = 4'b0110; four_unbalanced = 1'b0; end
      default: four = alternate ? 4'b0111 : 4'b1110;
    endcase
    if (disparity_six && (four_unbalanced || value[7:5] == 3'd3)) begin
      four = ~four;
    end

    encode = {disparity_six ^ four_unbalanced, four[0], four[1], four[2], four[3],
              six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  logic [10:0] first_minus;
  logic [10:0] first_plus;
  logic [10:0] second_minus;
  logic [10:0] second_plus;
  logic [10:0] first;
  logic [10:0] second;

  // both disparities in parallel, so the chain is two mux levels
  assign first_minus = comma ? {1'b1, K28_5_MINUS} : encode(pair[15:8], 1'b0);
  assign first_plus = comma ? {1'b0, ~K28_5_MINUS} : encode(pair[15:8], 1'b1);
  assign second_minus = encode(pair[7:0], 1'b0);
  assign second_plus = encode(pair[7:0], 1'b1);

  assign first = disparity_in ? first_plus : first_minus;
  assign second = first[10] ? second_plus : second_minus;

  assign symbols = {second[9:0], first[9:0]};
  assign disparity_out = second[10];

endmodule
