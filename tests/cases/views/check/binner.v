module binner (clk,
    s_axis_tready,
    s_axis_tdata);
 input clk;
 output s_axis_tready;
 input [1:0] s_axis_tdata;

endmodule
