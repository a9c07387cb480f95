module egress_buffer
  import peacock_pkg::*;
(
  input  logic clk_write,
  input  logic write_enable,
  input  logic [EGRESS_ROW_BITS-1:0] write_row,
  input  logic [127:0] write_data,

  input  logic clk_read,
  input  logic read_enable,
  input  logic [EGRESS_ROW_BITS-1:0] read_row,
  output logic [127:0] read_data
);

  // macro i holds bits 32i+31:32i; every pin register is its own copy so that it can stand beside its macro
  for (genvar i = 0; i < 4; i++) begin : g_macro
    logic write_select_n;
    logic [EGRESS_ROW_BITS-1:0] write_address;
    logic [31:0] write_word;
    logic read_select_n;
    logic [EGRESS_ROW_BITS-1:0] read_address;
    logic [31:0] macro_read_data;

    // write port
    always_ff @(posedge clk_write) begin
      write_select_n <= !write_enable;
      write_address <= write_row;
      write_word <= write_data[32*i +: 32];
    end

    // read port
    always_ff @(posedge clk_read) begin
      read_select_n <= !read_enable;
      read_address <= read_row;
    end

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0(clk_write),
      .csb0(write_select_n),
      .web0(1'b0),
      .wmask0(4'hF),
      .addr0(write_address),
      .din0(write_word),
      .dout0(),
      .clk1(clk_read),
      .csb1(read_select_n),
      .addr1(read_address),
      .dout1(macro_read_data)
    );

    // read data is valid after the falling edge, so it is taken at the next rising edge with no logic between
    always_ff @(posedge clk_read) begin
      read_data[32*i +: 32] <= macro_read_data;
    end
  end

endmodule
