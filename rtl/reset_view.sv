module reset_view (
  input  logic clk,
  input  logic rst_n,
  output logic up
);

  // the port clears the first stage at once and the viewing clock releases it. the second and third stages take its
  // fall at this clock too, so that every unit that reads the view sees it change at the same edge.
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // resynchronized fall
  always_ff @(posedge clk) begin
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign up = stage3;

endmodule
