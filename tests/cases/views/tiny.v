module tiny (clk,
    data,
    ready);
 input clk;
 input [0:0] data;
 output ready;

endmodule
