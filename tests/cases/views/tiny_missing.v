module tiny (clk,
    data);
 input clk;
 input [0:0] data;

endmodule
