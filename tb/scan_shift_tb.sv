// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERNS = 3;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_POSITION_BITS = 11;
  localparam int MAX_SEGMENTS = PATTERNS + MAX_POSITION_BITS + 1;
  localparam int REPORT_LIMIT = 10;
  localparam int NO_CHAIN = 'hFFFF;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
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

  // Shift clock, 50 MHz
  always #10 clk = ~clk;

  // Scan flops of the netlist: FLOPS, flop_state, sample_flops() and flop_name()
  `include "scan_flops.svh"

  // Chain table from the chain file
  logic [31:0] lengths [CHAINS];
  logic [31:0] places [FLOPS];
  int longest;
  int position_loads;
  int segments;

  // Streams of one segment per pattern and a flush segment
  logic stream [CHAINS][MAX_SEGMENTS * MAX_LENGTH];
  int errors;
  int chain_errors [CHAINS];
  int flop_errors [CHAINS];
  logic [31:0] random_state;

  function automatic logic next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  function automatic string pattern_name(int segment);
    if (segment == 0) return "0101";
    if (segment < PATTERNS) return $sformatf("random %0d", segment);
    if (segment < PATTERNS + position_loads) return $sformatf("position bit %0d", segment - PATTERNS + 1);
    return "flush";
  endfunction

  // Pick the bit that a segment leaves in each chain position
  function automatic logic pattern_bit(int segment, int bit_index);
    int position = (segment + 1) * longest - 1 - bit_index;
    if (segment == 0) return bit_index[0];
    if (segment >= PATTERNS && segment < PATTERNS + position_loads) return position[segment - PATTERNS + 1];
    return next_random();
  endfunction

  // Compare one scan output with the bit shifted in LENGTH clocks before
  function automatic void check_output(int chain, int shifts);
    int length = int'(lengths[chain]);
    logic expected;
    if (shifts < length) return;
    expected = stream[chain][shifts - length];
    if (scan_out[chain] !== expected) begin
      errors++;
      chain_errors[chain]++;
      if (chain_errors[chain] <= REPORT_LIMIT) begin
        $display("%s chain %0d: scan_out is %b after %0d shifts, expected %b (bit %0d of the stream)",
                 $isunknown(scan_out[chain]) ? "UNKNOWN" : "MISMATCH", chain, scan_out[chain], shifts,
                 expected, shifts - length);
      end
    end
  endfunction

  // Compare every scan flop with the bit its chain position should hold
  function automatic void check_flops(int shifts);
    sample_flops();
    for (int index = 0; index < FLOPS; index++) begin
      int chain = int'(places[index][31:16]);
      int position = int'(places[index][15:0]);
      logic expected;
      if (chain == NO_CHAIN) continue;
      expected = stream[chain][shifts - 1 - position];
      if (flop_state[index] !== expected) begin
        errors++;
        chain_errors[chain]++;
        flop_errors[chain]++;
        if (flop_errors[chain] <= REPORT_LIMIT) begin
          $display("%s chain %0d position %0d: %s holds %b after %0d shifts, expected %b",
                   $isunknown(flop_state[index]) ? "UNKNOWN" : "MISMATCH", chain, position,
                   flop_name(index), flop_state[index], shifts, expected);
        end
      end
    end
  endfunction

  initial begin
    string chain_table;
    string length_table;
    int seed;
    int shifts;
    int total;

    // Read the chain table
    if (!$value$plusargs("lengths=%s", length_table) || !$value$plusargs("places=%s", chain_table)) begin
      $display("SCAN SHIFT FAIL: +lengths= and +places= are required");
      $fatal(1);
    end
    $readmemh(length_table, lengths);
    $readmemh(chain_table, places);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("position_loads=%d", position_loads)) position_loads = 0;
    if (position_loads > MAX_POSITION_BITS) position_loads = MAX_POSITION_BITS;
    random_state = 32'h9E3779B9 ^ seed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d has no usable length in the chain table", chain);
        $fatal(1);
      end
      if (int'(lengths[chain]) > longest) longest = int'(lengths[chain]);
    end
    segments = PATTERNS + position_loads + 1;
    total = segments * longest;
    $display("Scan flops in the netlist: %0d, longest chain %0d, %0d loads, %0d shifts, seed %0d",
             FLOPS, longest, segments, total, seed);

    // Fill the streams
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        stream[chain][bit_index] = pattern_bit(bit_index / longest, bit_index);
      end
    end

    // Shift every segment through every chain
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      flop_errors[chain] = 0;
    end
    @(negedge clk);
    for (shifts = 0; shifts < total; ) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][shifts];
      @(posedge clk);
      @(negedge clk);
      shifts++;

      for (int chain = 0; chain < CHAINS; chain++) check_output(chain, shifts);

      if (shifts % longest == 0) begin
        check_flops(shifts);
        $display("Pattern %-15s loaded after %0d shifts, %0d mismatches so far",
                 pattern_name(shifts / longest - 1), shifts, errors);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Chain %0d: %0d flops, %0d mismatches", chain, lengths[chain], chain_errors[chain]);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
      $fatal(1);
    end
  end

endmodule
