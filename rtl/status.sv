// Status flags

module status (
  input  logic clk,
  input  logic rst_n,
  input  logic seg_overflow,
  input  logic config_error,
  input  logic clearing,
  input  logic ingress_busy,
  input  logic sweep_active,
  input  logic test_active,
  output logic status_busy,
  output logic status_seg_overflow,
  output logic status_config_error
);

  logic busy;

  assign busy = clearing | ingress_busy | sweep_active | test_active;

  // Register the flags at the north pins, busy through reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy <= 1'b1;
      status_seg_overflow <= 1'b0;
      status_config_error <= 1'b0;
    end else begin
      status_busy <= busy;
      status_seg_overflow <= status_seg_overflow | seg_overflow;
      status_config_error <= status_config_error | config_error;
    end
  end

endmodule
