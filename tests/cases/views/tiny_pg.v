module tiny (clk,
    data,
    ready,
    VPWR);
 input clk;
 input [0:0] data;
 output ready;
 inout VPWR;

endmodule
