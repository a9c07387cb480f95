module link_control (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  output logic clock_enable,
  output logic run
);

  // the gate closes only after the held units have cleared and returned their slots
  localparam int CLOSE_DELAY = 16;
  localparam int RUN_DELAY = 4;

  logic [4:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
      run <= 1'b0;
      count <= '0;
    end else if (enable) begin
      clock_enable <= 1'b1;
      if (run) begin
        count <= '0;
      end else if (count >= 5'(RUN_DELAY - 1)) begin
        run <= 1'b1;
        count <= '0;
      end else begin
        count <= count + 5'd1;
      end
    end else begin
      run <= 1'b0;
      if (!clock_enable) begin
        count <= '0;
      end else if (count == 5'(CLOSE_DELAY - 1)) begin
        clock_enable <= 1'b0;
        count <= '0;
      end else begin
        count <= count + 5'd1;
      end
    end
  end

endmodule
