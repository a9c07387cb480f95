module decoder_8b10b (
  input  logic [9:0] symbol,
  input  logic disparity_in,
  output logic [7:0] data,
  output logic control,
  output logic symbol_error,
  output logic disparity_out
);

  // symbol bit 0 is a, the first on the line, and disparity 1 is positive
  logic [5:0] six;
  logic [3:0] four;
  logic [4:0] low_value;
  logic [2:0] high_value;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic six_valid;
  logic six_positive;
  logic six_negative;
  logic six_needs_minus;
  logic six_needs_plus;
  logic comma_six;
  logic four_valid;
  logic four_positive;
  logic four_negative;
  logic four_needs_minus;
  logic four_needs_plus;
  logic alternate_seven;
  logic primary_seven;
  logic edge_ones;
  logic edge_zeros;
  logic disparity_six;
  logic six_error;
  logic four_error;
  logic comma_error;

  assign six = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign four = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // 6b/5b, both disparity forms
  always_comb begin
    low_value = 5'd0;
    six_valid = 1'b1;
    case (six)
      6'b100111, 6'b011000: low_value = 5'd0;
      6'b011101, 6'b100010: low_value = 5'd1;
      6'b101101, 6'b010010: low_value = 5'd2;
      6'b110001:            low_value = 5'd3;
      6'b110101, 6'b001010: low_value = 5'd4;
      6'b101001:            low_value = 5'd5;
      6'b011001:            low_value = 5'd6;
      6'b111000, 6'b000111: low_value = 5'd7;
      6'b111001, 6'b000110: low_value = 5'd8;
      6'b100101:            low_value = 5'd9;
      6'b010101:            low_value = 5'd10;
      6'b110100:            low_value = 5'd11;
      6'b001101:            low_value = 5'd12;
      6'b101100:            low_value = 5'd13;
      6'b011100:            low_value = 5'd14;
      6'b010111, 6'b101000: low_value = 5'd15;
      6'b011011, 6'b100100: low_value = 5'd16;
      6'b100011:            low_value = 5'd17;
      6'b010011:            low_value = 5'd18;
      6'b110010:            low_value = 5'd19;
      6'b001011:            low_value = 5'd20;
      6'b101010:            low_value = 5'd21;
      6'b011010:            low_value = 5'd22;
      6'b111010, 6'b000101: low_value = 5'd23;
      6'b110011, 6'b001100: low_value = 5'd24;
      6'b100110:            low_value = 5'd25;
      6'b010110:            low_value = 5'd26;
      6'b110110, 6'b001001: low_value = 5'd27;
      6'b001110:            low_value = 5'd28;
      6'b101110, 6'b010001: low_value = 5'd29;
      6'b011110, 6'b100001: low_value = 5'd30;
      6'b101011, 6'b010100: low_value = 5'd31;
      6'b001111, 6'b110000: low_value = 5'd28;
      default:              six_valid = 1'b0;
    endcase
  end

  // 4b/3b, both disparity forms
  always_comb begin
    high_value = 3'd0;
    four_valid = 1'b1;
    case (four)
      4'b1011, 4'b0100: high_value = 3'd0;
      4'b1001:          high_value = 3'd1;
      4'b0101:          high_value = 3'd2;
      4'b1100, 4'b0011: high_value = 3'd3;
      4'b1101, 4'b0010: high_value = 3'd4;
      4'b1010:          high_value = 3'd5;
      4'b0110:          high_value = 3'd6;
      4'b1110, 4'b0001: high_value = 3'd7;
      4'b0111, 4'b1000: high_value = 3'd7;
      default:          four_valid = 1'b0;
    endcase
  end

  // sub-block disparity from the ones count, for invalid sub-blocks as well
  assign six_ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);
  assign comma_six = (six == 6'b001111) || (six == 6'b110000);

  assign six_positive = (six_ones > 3'd3) || (six == 6'b000111);
  assign six_negative = (six_ones < 3'd3) || (six == 6'b111000);
  assign six_needs_minus = (six_ones > 3'd3) || (six == 6'b111000);
  assign six_needs_plus = (six_ones < 3'd3) || (six == 6'b000111);

  assign four_positive = (four_ones > 3'd2) || (four == 4'b0011);
  assign four_negative = (four_ones < 3'd2) || (four == 4'b1100);
  assign four_needs_minus = (four_ones > 3'd2) || (four == 4'b1100);
  assign four_needs_plus = (four_ones < 3'd2) || (four == 4'b0011);

  assign disparity_six = six_positive ? 1'b1 : (six_negative ? 1'b0 : disparity_in);
  assign disparity_out = four_positive ? 1'b1 : (four_negative ? 1'b0 : disparity_six);

  // the alternate seven follows a six ending in two equal bits
  assign edge_ones = six[1] && six[0];
  assign edge_zeros = !six[1] && !six[0];
  assign alternate_seven = (four == 4'b0111 && !edge_ones) || (four == 4'b1000 && !edge_zeros);
  assign primary_seven = (four == 4'b1110 && edge_ones) || (four == 4'b0001 && edge_zeros);

  // only K28.5 is a legal control symbol on the line
  assign comma_error = comma_six && (four != (six[5] ? 4'b0101 : 4'b1010));

  assign six_error = !six_valid || (six_needs_minus && disparity_in) || (six_needs_plus && !disparity_in);
  assign four_error = !comma_six && (!four_valid || alternate_seven || primary_seven
                   || (four_needs_minus && disparity_six) || (four_needs_plus && !disparity_six));

  assign symbol_error = six_error || four_error || comma_error;
  assign control = comma_six;
  assign data = {comma_six ? 3'd5 : high_value, low_value};

endmodule
