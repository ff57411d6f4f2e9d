// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERNS = 3;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_POSITION_BITS = 11;
  localparam int MAX_SEGMENTS = PATTERNS + MAX_POSITION_BITS + 3;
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

  // Scan flops of the netlist: FLOPS, flop_state, sample_flops(), flop_name(),
  // RESET_PINS, reset_pin_state, sample_reset_pins() and reset_pin_name()
  `include "scan_flops.svh"

  // Chain table from the chain file
  logic [31:0] lengths [CHAINS];
  logic [31:0] places [FLOPS];
  int longest;
  int position_loads;
  int segments;
  int shifts;

  // Streams of one segment per pattern, a flush, a capture load and an unload
  logic stream [CHAINS][MAX_SEGMENTS * MAX_LENGTH];
  int errors;
  int chain_errors [CHAINS];
  int flop_errors [CHAINS];
  logic [31:0] random_state;

  // Capture cycle
  int reset_flop;
  string reset_name;
  int reset_chain;
  int reset_position;
  int capture_shifts;
  int capture_errors;
  int reset_pin_errors;
  int unload_errors;
  int flop_at [CHAINS][MAX_LENGTH];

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
    if (segment < segments) return "flush";
    if (segment == segments) return "capture load";
    return "unload";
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
    if (capture_shifts > 0 && shifts >= capture_shifts && shifts < capture_shifts + length) begin
      check_unload(chain, shifts - capture_shifts, expected);
      return;
    end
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

  // Sample the flops and reset pins in one process. Verilator copies a function into every call, and a
  // sampling function that reads the netlist by hierarchical reference cannot be kept out of line.
  event sample_request;
  event sample_done;

  always @(sample_request) begin
    sample_flops();
    sample_reset_pins();
    -> sample_done;
  end

  task automatic sample();
    -> sample_request;
    @(sample_done);
  endtask

  // Compare one scan output with the value captured by the flop it now shows
  function automatic void check_unload(int chain, int unloaded, logic expected);
    int position = int'(lengths[chain]) - 1 - unloaded;
    if (scan_out[chain] !== expected) begin
      errors++;
      capture_errors++;
      unload_errors++;
      chain_errors[chain]++;
      if (unload_errors <= REPORT_LIMIT) begin
        $display("CAPTURE UNLOAD %s chain %0d: scan_out is %b after %0d unload shifts, expected %b from %s (position %0d)",
                 $isunknown(scan_out[chain]) ? "UNKNOWN" : "MISMATCH", chain, scan_out[chain], unloaded, expected,
                 flop_name(flop_at[chain][position]), position);
      end
    end
  endfunction

  // Require every asynchronous reset and set pin of the scan flops to be high
  task automatic check_reset_pins(string moment);
    int active = 0;
    sample();
    for (int index = 0; index < RESET_PINS; index++) begin
      if (reset_pin_state[index] !== 1'b1) begin
        active++;
        if (reset_pin_errors + active <= REPORT_LIMIT) begin
          $display("CAPTURE RESET: %s is %b %s", reset_pin_name(index), reset_pin_state[index], moment);
        end
      end
    end
    reset_pin_errors += active;
    capture_errors += active;
    errors += active;
    $display("Reset pins %s: %0d of %0d inactive", moment, RESET_PINS - active, RESET_PINS);
  endtask

  // Compare every scan flop with the bit its chain position should hold
  task automatic check_flops(int shifts);
    sample();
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
  endtask

  // Sample every scan flop and put the values in the streams, where the unload expects them
  task automatic record_capture();
    int unknown = 0;
    int changed = 0;
    sample();
    capture_shifts = shifts;
    for (int index = 0; index < FLOPS; index++) begin
      int chain = int'(places[index][31:16]);
      int position = int'(places[index][15:0]);
      if (chain == NO_CHAIN) continue;
      if (flop_state[index] !== stream[chain][shifts - 1 - position]) changed++;
      stream[chain][shifts - 1 - position] = flop_state[index];
      if ($isunknown(flop_state[index])) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) $display("CAPTURE UNKNOWN: %s captured %b", flop_name(index), flop_state[index]);
      end
    end
    errors += unknown;
    capture_errors += unknown;
    $display("Captured %0d scan flops, %0d changed, %0d unknown", FLOPS, changed, unknown);

    // Fail a capture edge that changed nothing, which would leave the unload check without a test
    if (changed == 0) begin
      errors++;
      capture_errors++;
      $display("CAPTURE EDGE: no scan flop changed, so scan_en did not take the flops out of shift");
    end
  endtask

  // Shift every chain until SHIFTS reaches LAST, checking each load
  task automatic shift_to(int last);
    while (shifts < last) begin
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
  endtask

  initial begin
    string chain_table;
    string length_table;
    int seed;
    int total;

    // Read the chain table
    if (!$value$plusargs("lengths=%s", length_table) || !$value$plusargs("places=%s", chain_table)) begin
      $display("SCAN SHIFT FAIL: +lengths= and +places= are required");
      $fatal(1);
    end
    $readmemh(length_table, lengths);
    $readmemh(chain_table, places);
    if (!$value$plusargs("reset_flop=%d", reset_flop)) begin
      $display("SCAN SHIFT FAIL: +reset_flop= is required");
      $fatal(1);
    end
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
    capture_shifts = 0;
    $display("Scan flops in the netlist: %0d, longest chain %0d, %0d loads, %0d shifts, seed %0d",
             FLOPS, longest, segments + 2, total + 2 * longest, seed);

    // Find the reset register in the chain table
    if (reset_flop < 0 || reset_flop >= FLOPS || places[reset_flop][31:16] == NO_CHAIN) begin
      $display("SCAN SHIFT FAIL: reset register %0d is not a scan flop of any chain", reset_flop);
      $fatal(1);
    end
    reset_name = flop_name(reset_flop);
    reset_chain = int'(places[reset_flop][31:16]);
    reset_position = int'(places[reset_flop][15:0]);
    $display("Reset register %s: chain %0d position %0d", reset_name, reset_chain, reset_position);
    for (int index = 0; index < FLOPS; index++) begin
      if (places[index][31:16] != NO_CHAIN) flop_at[places[index][31:16]][places[index][15:0]] = index;
    end

    // Fill the streams
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        stream[chain][bit_index] = pattern_bit(bit_index / longest, bit_index);
      end
    end

    // Follow with a random capture load, with 0 for the reset register, and a random unload
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = total; bit_index < total + 2 * longest; bit_index++) begin
        stream[chain][bit_index] = next_random();
      end
    end
    stream[reset_chain][total + longest - 1 - reset_position] = 1'b0;

    // Shift every segment through every chain
    errors = 0;
    capture_errors = 0;
    reset_pin_errors = 0;
    unload_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      flop_errors[chain] = 0;
    end
    @(negedge clk);
    shifts = 0;
    shift_to(total);

    // Load the capture pattern
    $display("Capture cycle with scan_mode high and rst_n high");
    shift_to(total + longest);
    sample();
    if (flop_state[reset_flop] !== 1'b0) begin
      errors++;
      capture_errors++;
      $display("CAPTURE LOAD: reset register %s holds %b after the capture load, expected 0",
               reset_name, flop_state[reset_flop]);
    end else begin
      $display("Reset register holds 0 after the capture load");
    end

    // Lower scan_en for exactly one rising edge
    check_reset_pins("before the capture edge, scan_en high");
    scan_en = 1'b0;
    #1;
    check_reset_pins("before the capture edge, scan_en low");
    @(posedge clk);
    #1;
    check_reset_pins("right after the capture edge");
    record_capture();
    if (flop_state[reset_flop] !== 1'b1) begin
      errors++;
      capture_errors++;
      $display("CAPTURE RESET REGISTER: %s captured %b, expected rst_n (1)", reset_name, flop_state[reset_flop]);
    end else begin
      $display("Reset register captured rst_n (1)");
    end
    @(negedge clk);
    check_reset_pins("at the falling edge after capture, scan_en low");
    scan_en = 1'b1;
    #1;
    check_reset_pins("after capture, scan_en high");

    // Unload the captured values, which leave in chain order
    for (int chain = 0; chain < CHAINS; chain++) check_output(chain, shifts);
    shift_to(total + 2 * longest);
    if (capture_errors == 0) begin
      $display("Capture check passed: internal reset inactive, captured values unloaded in chain order");
    end else begin
      $display("CAPTURE CHECK FAIL: %0d errors, %0d reset pin samples active or unknown, %0d unload mismatches",
               capture_errors, reset_pin_errors, unload_errors);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Chain %0d: %0d flops, %0d mismatches", chain, lengths[chain], chain_errors[chain]);
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d mismatches, %0d of them in the capture check", errors, capture_errors);
      $fatal(1);
    end
  end

endmodule
