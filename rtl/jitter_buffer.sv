module jitter_buffer
  import peacock_pkg::*;
(
  input  logic clk_write,
  input  logic write_enable,
  input  logic [JITTER_ROW_BITS-1:0] write_row,
  input  logic [127:0] write_data,

  input  logic clk_read,
  input  logic read_enable,
  input  logic [JITTER_ROW_BITS-1:0] read_row,
  output logic [127:0] read_data
);

  localparam int MACROS = 4;

  // one copy of address and select per macro, so that each copy can be placed beside its pins
  logic [MACROS-1:0] write_select_n;
  logic [MACROS-1:0][JITTER_ROW_BITS-1:0] write_address;
  logic [127:0] write_word;
  logic [MACROS-1:0] read_select_n;
  logic [MACROS-1:0][JITTER_ROW_BITS-1:0] read_address;
  logic [127:0] macro_data;

  // write port
  always_ff @(posedge clk_write) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      write_select_n[macro] <= !write_enable;
      write_address[macro] <= write_row;
    end
    write_word <= write_data;
  end

  // read port
  always_ff @(posedge clk_read) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      read_select_n[macro] <= !read_enable;
      read_address[macro] <= read_row;
    end
  end

  // read data captured straight from the pins
  always_ff @(posedge clk_read) begin
    read_data <= macro_data;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
      .clk0(clk_write),
      .csb0(write_select_n[macro]),
      .web0(1'b0),
      .wmask0(4'hF),
      .addr0(write_address[macro]),
      .din0(write_word[32*macro +: 32]),
      .dout0(),
      .clk1(clk_read),
      .csb1(read_select_n[macro]),
      .addr1(read_address[macro]),
      .dout1(macro_data[32*macro +: 32])
    );
  end

endmodule
