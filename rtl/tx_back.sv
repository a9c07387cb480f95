module tx_back (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic tx_strobe,
  input  logic [15:0] tx_pair,
  input  logic tx_k,
  input  logic [15:0] trim,
  output logic [19:0] phy_tx_data,
  output logic phy_tx_valid,
  output logic [15:0] phy_tx_trim
);

  logic [19:0] symbols;
  logic disparity_next;
  logic disparity;
  logic [19:0] encoded;
  logic encoded_valid;

  // t3 encode
  encoder_8b10b u_encoder (
    .pair(tx_pair),
    .comma(tx_k),
    .disparity_in(disparity),
    .symbols(symbols),
    .disparity_out(disparity_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= 1'b0;
      encoded_valid <= 1'b0;
    end else if (!run) begin
      disparity <= 1'b0;
      encoded_valid <= 1'b0;
    end else begin
      encoded_valid <= tx_strobe;
      if (tx_strobe) begin
        disparity <= disparity_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encoded <= '0;
    end else begin
      encoded <= symbols;
    end
  end

  // t4 output registers at the block edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_tx_valid <= 1'b0;
    end else if (!run) begin
      phy_tx_valid <= 1'b0;
    end else begin
      phy_tx_valid <= encoded_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_tx_data <= '0;
      phy_tx_trim <= '0;
    end else begin
      phy_tx_data <= encoded;
      phy_tx_trim <= trim;
    end
  end

endmodule
