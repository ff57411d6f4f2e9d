// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_SLACK = 4;
  localparam int IDLE_CYCLES = 64;
  localparam int REPORT_LIMIT = 20;

  // Ports, inputs at their idle values
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [15:0] m_axis_tkeep;
  logic m_axis_tready = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic mbist_en = 1'b0;
  logic [3:0] mbist_select = '0;
  logic [8:0] mbist_addr = '0;
  logic mbist_write = 1'b0;
  logic mbist_read = 1'b0;
  logic [15:0] mbist_wdata = '0;
  logic [3:0] mbist_wmask = '0;
  logic [1:0] mbist_slice = '0;
  wire [15:0] mbist_rdata;
  wire status_busy;
  wire status_seg_overflow;
  wire status_config_error;

  binner dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_select(mbist_select),
    .mbist_addr(mbist_addr),
    .mbist_write(mbist_write),
    .mbist_read(mbist_read),
    .mbist_wdata(mbist_wdata),
    .mbist_wmask(mbist_wmask),
    .mbist_slice(mbist_slice),
    .mbist_rdata(mbist_rdata),
    .status_busy(status_busy),
    .status_seg_overflow(status_seg_overflow),
    .status_config_error(status_config_error)
  );

  // Core clock, 117.5 MHz
  always #4.255 clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("%0.2f ns: %s", $realtime, message);
  endtask

  // Flag any control output that is X or Z
  task automatic check_known(string phase, int cycle);
    if ($isunknown(s_axis_tready)) fail($sformatf("UNKNOWN s_axis_tready = %b, %s cycle %0d", s_axis_tready, phase, cycle));
    if ($isunknown(m_axis_tvalid)) fail($sformatf("UNKNOWN m_axis_tvalid = %b, %s cycle %0d", m_axis_tvalid, phase, cycle));
    if ($isunknown(m_axis_tlast)) fail($sformatf("UNKNOWN m_axis_tlast = %b, %s cycle %0d", m_axis_tlast, phase, cycle));
    if ($isunknown(m_axis_tkeep)) fail($sformatf("UNKNOWN m_axis_tkeep = %b, %s cycle %0d", m_axis_tkeep, phase, cycle));
    if ($isunknown(scan_out)) fail($sformatf("UNKNOWN scan_out = %b, %s cycle %0d", scan_out, phase, cycle));
    if ($isunknown(status_busy)) fail($sformatf("UNKNOWN status_busy = %b, %s cycle %0d", status_busy, phase, cycle));
    if ($isunknown(status_seg_overflow))
      fail($sformatf("UNKNOWN status_seg_overflow = %b, %s cycle %0d", status_seg_overflow, phase, cycle));
    if ($isunknown(status_config_error))
      fail($sformatf("UNKNOWN status_config_error = %b, %s cycle %0d", status_config_error, phase, cycle));
  endtask

  // Hold the port levels that reset and the table clear give
  task automatic check_closed(string phase, int cycle);
    if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready is %b, %s cycle %0d", s_axis_tready, phase, cycle));
    if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b, %s cycle %0d", m_axis_tvalid, phase, cycle));
    if (status_busy !== 1'b1) fail($sformatf("status_busy is %b, %s cycle %0d", status_busy, phase, cycle));
  endtask

  initial begin
    int busy_cycles;
    int data_unknown;

    // Hold reset from power-up, every register starting at X
    $display("Reset held for %0d cycles from power-up", RESET_CYCLES);
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_known("reset", cycle);
      check_closed("reset", cycle);
    end

    // Release and watch the table clear
    rst_n = 1'b1;
    busy_cycles = 0;
    for (int cycle = 1; cycle <= CLEAR_CYCLES + CLEAR_SLACK && status_busy !== 1'b0; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_known("clear", cycle);
      if (status_busy !== 1'b0) begin
        busy_cycles = cycle;
        check_closed("clear", cycle);
      end
    end
    if (status_busy !== 1'b0) begin
      fail($sformatf("status_busy still %b %0d cycles after release", status_busy, CLEAR_CYCLES + CLEAR_SLACK));
    end
    $display("status_busy fell %0d cycles after release", busy_cycles + 1);

    // Stay idle and keep checking
    data_unknown = 0;
    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_known("idle", cycle);
      if (m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b with no input, idle cycle %0d", m_axis_tvalid, cycle));
      if (status_busy !== 1'b0) fail($sformatf("status_busy is %b with no input, idle cycle %0d", status_busy, cycle));
      if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready is %b after the clear, idle cycle %0d", s_axis_tready, cycle));
      if ($isunknown(m_axis_tdata) || $isunknown(mbist_rdata)) data_unknown++;
    end
    $display("Idle for %0d cycles, data outputs unknown in %0d of them (not judged)", IDLE_CYCLES, data_unknown);

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
