module binner (VDD,
    VSS,
    clk,
    s_axis_tready,
    s_axis_tdata);
 inout VDD;
 inout VSS;
 input clk;
 output s_axis_tready;
 input [1:0] s_axis_tdata;

endmodule
