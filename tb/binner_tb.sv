// Binner top-level testbench

`timescale 1ns/1ps

module binner_tb;

  localparam int CASE_DEPTH = 1 << 18;
  localparam int ROW_DEPTH = 1 << 14;
  localparam longint STALL_LIMIT = 100000;
  localparam int ROW_LINE_LIMIT = 40;
  localparam int MEASURED_PIECES = 512;
  localparam longint CLEAR_CYCLES = 256;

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
  logic m_axis_tready = 1'b0;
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

  binner dut (.*);

  // Run options
  string test_name = "";
  real period_ns = 8.51;
  int unsigned seed = 0;
  bit backpressure = 1'b0;
  int unsigned ready_percent = 70;
  longint max_cycles = 1000000;
  bit print_rows = 1'b0;
  string next_case = "";

  // Case data
  logic [71:0] stimulus [CASE_DEPTH];
  logic [67:0] expected [CASE_DEPTH];
  logic [15:0] status_file [1];
  logic [159:0] row_info [ROW_DEPTH];
  int stimulus_end = 0;
  int expected_end = 0;

  // Shared state of the driver and the monitor
  bit failed = 1'b0;
  bit stimulus_reset = 1'b0;
  bit memory_test_ran = 1'b0;
  int paths_sent = 0;
  longint activity = 0;
  longint west_edges [$];
  bit west_lasts [$];
  string driver_state = "starting";

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%s: cycle %0d: %s", test_name, edge_count, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Deterministic random source, so that a run repeats from its seed alone
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string describe(input logic [63:0] word);
    string column;
    if (word[63])
      return $sformatf("header path_id %0d band_row %0d band_col %0d width %0d fill_rule %0d",
                       word[15:0], word[25:16], word[35:26], word[45:36] == 0 ? 512 : int'(word[45:36]), word[46]);
    column = word[58] ? "-1" : $sformatf("%0d", word[57:49]);
    return $sformatf("piece row %0d column %s entry (%0d,%0d) exit (%0d,%0d) winding %s delta %0d backdrop %0d",
                     word[48:41], column, word[6:0], word[13:7], word[20:14], word[27:21],
                     word[28] ? "-1" : "+1", word[29], $signed(word[40:30]));
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Record what every rising edge samples
  longint edge_count = 0;
  bit rst_at_edge = 1'b0;
  longint last_low_edge = 0;
  int mbist_high_edges = 0;
  logic [3:0] select_at_edge = '0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    rst_at_edge = rst_n;
    if (!rst_n)
      last_low_edge = edge_count;
    mbist_high_edges = mbist_en ? mbist_high_edges + 1 : 0;
    select_at_edge = mbist_select;
  end

  // Monitor state
  bit reset_active = 1'b0;
  bit reset_from_stimulus = 1'b0;
  bit phase_pending = 1'b0;
  bit clearing = 1'b0;
  longint reset_edge = 0;
  longint release_edge = 0;
  bit held_valid = 1'b0;
  logic [127:0] held_data = '0;
  logic held_last = 1'b0;
  logic [15:0] held_keep = '0;
  bit path_open = 1'b0;
  int phase_paths = 0;
  int paths_done = 0;
  longint words_compared = 0;
  int expected_index = 0;
  int phase_number = 0;
  bit powered_up = 1'b0;
  int held_beats = 0;
  int held_paths = 0;
  int holding_edges = 0;

  // Row timing
  bit row_open = 1'b0;
  int row_number = 0;
  int row_pieces = 0;
  longint row_first_edge = 0;
  longint row_last_edge = 0;
  longint row_last_ready_low = 0;
  longint previous_row_end = 0;
  longint previous_ready_low = 0;
  longint ready_low_edges = 0;
  int row_cycles_max = -1;
  int measured_rows = 0;
  int row_lines = 0;

  // Row time against the bound of the rows file
  int info_phase = 0;
  int replay_phase = -1;
  int path_info = -1;
  longint rows_checked = 0;
  longint rows_stalled = 0;
  longint slowest_time = -1;
  string slowest_row = "";
  longint least_margin = -1;
  string least_margin_row = "";

  function automatic bit info_is(input int index, input int phase, input int path);
    return !row_info[index][159] && int'(row_info[index][151:144]) == phase && int'(row_info[index][143:132]) == path;
  endfunction

  // Point path_info at the first row of the path that starts now
  function automatic void find_path_info();
    info_phase = replay_phase >= 0 ? replay_phase : phase_number;
    path_info = -1;
    for (int i = 0; i < ROW_DEPTH && !row_info[i][159]; i++)
      if (info_is(i, info_phase, phase_paths)) begin
        path_info = i;
        break;
      end
  endfunction

  function automatic string row_counts(input logic [159:0] info);
    string shared;
    shared = "";
    if (info[157:152] != 0)
      shared = $sformatf(", last beat waits for %0d following rows", info[157:152]);
    return $sformatf("%0d pieces, %0d survivors, %0d entering, %0d sorting passes, %0d crowded columns, %0d chunks, %0d rows skipped%s",
                     info[123:108], info[107:96], info[95:84], info[83:72], info[63:54], info[53:32], info[71:64],
                     shared);
  endfunction

  // Check the time from the path's previous row end (or header) to this row's last beat
  function automatic void check_row_time(input longint cycles, input longint first_to_last);
    int index;
    logic [159:0] info;
    longint stalled;
    longint counted;
    longint bound;
    string where;
    index = -1;
    for (int i = path_info; i >= 0 && i < ROW_DEPTH && info_is(i, info_phase, phase_paths); i++)
      if (int'(row_info[i][131:124]) == row_number) begin
        index = i;
        break;
      end
    where = $sformatf("phase %0d path %0d row %0d", info_phase, phase_paths, row_number);
    if (index < 0) begin
      fail($sformatf("row time: %s is not in the case's rows file", where));
      return;
    end
    info = row_info[index];
    if (int'(info[123:108]) != row_pieces) begin
      fail($sformatf("row time: %s has %0d pieces, the rows file lists %0d", where, row_pieces, info[123:108]));
      return;
    end

    // The bound holds while the receiver is ready, so a row with m_axis_tready low in its time is only counted
    stalled = row_last_ready_low - previous_ready_low;
    if (stalled > 0) begin
      rows_stalled++;
      return;
    end
    counted = cycles;
    bound = longint'(info[31:0]);
    rows_checked++;
    if (counted > bound) begin
      fail($sformatf("row time over its bound: %s: %0d cycles, bound %0d (%s)", where, counted, bound, row_counts(info)));
      return;
    end
    if (counted > slowest_time) begin
      slowest_time = counted;
      slowest_row = $sformatf("%s: %0d cycles of %0d (%s)", where, counted, bound, row_counts(info));
    end
    if (least_margin < 0 || bound - counted < least_margin) begin
      least_margin = bound - counted;
      least_margin_row = $sformatf("%s: %0d cycles of %0d", where, counted, bound);
    end
    if (print_rows && (info[95:84] > 8 || info[83:72] > 0 || info[63:54] > 0 || counted > 1000)) begin
      row_lines++;
      if (row_lines <= ROW_LINE_LIMIT)
        $display("row time: %s: %0d cycles of %0d, first to last beat %0d (%s)", where, counted, bound, first_to_last,
                 row_counts(info));
    end
  endfunction

  function automatic void close_row(input bit keep);
    int cycles;
    if (!row_open)
      return;
    row_open = 1'b0;
    if (!keep)
      return;
    cycles = int'(row_last_edge - row_first_edge + 1);
    if (row_pieces == MEASURED_PIECES) begin
      measured_rows++;
      if (cycles > row_cycles_max)
        row_cycles_max = cycles;
    end
    check_row_time(row_last_edge - previous_row_end, cycles);
    previous_row_end = row_last_edge;
    previous_ready_low = row_last_ready_low;
  endfunction

  function automatic void count_row(input logic [63:0] word, input longint transfer_edge);
    if (row_open && int'(word[48:41]) != row_number)
      close_row(1'b1);
    if (failed)
      return;
    if (!row_open) begin
      row_open = 1'b1;
      row_number = int'(word[48:41]);
      row_pieces = 0;
      row_first_edge = transfer_edge;
    end
    row_pieces++;
    row_last_edge = transfer_edge;
    row_last_ready_low = ready_low_edges;
  endfunction

  // Start a new phase after a reset
  function automatic void switch_phase();
    powered_up = 1'b1;
    held_beats = 0;
    held_paths = 0;
    holding_edges = 0;
    while (west_edges.size() > 0 && west_edges[0] <= edge_count) begin
      void'(west_edges.pop_front());
      void'(west_lasts.pop_front());
    end
    close_row(1'b0);
    path_open = 1'b0;
    phase_paths = 0;
    if (reset_from_stimulus) begin
      while (!expected[expected_index][66]) begin
        if (expected[expected_index][67]) begin
          fail($sformatf("reset in the stimulus has no phase marker left in the expected output (word %0d)", expected_index));
          return;
        end
        expected_index++;
      end
      expected_index++;
      phase_number++;
      $display("%s: reset, phase %0d starts at expected word %0d", test_name, phase_number, expected_index);
    end
  endfunction

  function automatic void report_mismatch(input string what, input logic [63:0] want, input logic [63:0] got);
    fail($sformatf("%s at expected word %0d, path %0d, row %0d, column %s\n  expected %016h %s\n  got      %016h %s",
                   what, expected_index, paths_done + 1, want[48:41], want[58] ? "-1" : $sformatf("%0d", want[57:49]),
                   want, describe(want), got, describe(got)));
  endfunction

  // Compare one output word with the expected stream
  function automatic void check_word(input logic [63:0] word, input bit last_here, input longint transfer_edge);
    logic [67:0] entry;
    entry = expected[expected_index];
    if (entry[67] || entry[66]) begin
      fail($sformatf("output beyond the expected words of phase %0d (expected word %0d, path %0d): got %016h %s",
                     phase_number, expected_index, paths_done + 1, word, describe(word)));
      return;
    end
    if (entry[64] != last_here) begin
      if (last_here)
        report_mismatch("tlast on a word that is not the path's last", entry[63:0], word);
      else
        report_mismatch("the path's last word has no tlast or is not last in its beat", entry[63:0], word);
      return;
    end
    if (entry[63:0] !== word)
      report_mismatch("word mismatch", entry[63:0], word);
    if (failed)
      return;
    if (!word[63])
      count_row(word, transfer_edge);
    expected_index++;
    words_compared++;
  endfunction

  // Check and unpack one beat taken at the east port
  function automatic void take_beat(input longint transfer_edge);
    logic [63:0] first;
    logic [63:0] second;
    bit two;
    first = m_axis_tdata[63:0];
    second = m_axis_tdata[127:64];
    two = m_axis_tkeep == 16'hffff;
    if (m_axis_tkeep != 16'h00ff && !two) begin
      fail($sformatf("m_axis_tkeep %04h is neither 00ff nor ffff (path %0d)", m_axis_tkeep, paths_done + 1));
      return;
    end
    if (!two && second != 0) begin
      fail($sformatf("one-word beat with bits [127:64] = %016h (path %0d)", second, paths_done + 1));
      return;
    end
    if (first[63]) begin
      if (path_open) begin
        fail($sformatf("header inside path %0d: %016h %s", paths_done + 1, first, describe(first)));
        return;
      end
      if (two) begin
        fail($sformatf("header not alone in its beat (path %0d): second word %016h", paths_done + 1, second));
        return;
      end
      close_row(1'b1);
      previous_row_end = transfer_edge;
      previous_ready_low = ready_low_edges;
      find_path_info();
      path_open = 1'b1;
    end else if (!path_open) begin
      fail($sformatf("path %0d does not begin with a header: %016h %s", paths_done + 1, first, describe(first)));
      return;
    end
    if (two && second[63]) begin
      fail($sformatf("header in the second word of a beat (path %0d): %016h", paths_done + 1, second));
      return;
    end
    if (!two && !first[63] && !m_axis_tlast) begin
      fail($sformatf("one-piece beat that is not the path's last (path %0d)", paths_done + 1));
      return;
    end
    check_word(first, m_axis_tlast && !two, transfer_edge);
    if (two && !failed)
      check_word(second, m_axis_tlast, transfer_edge);
    if (failed)
      return;
    if (m_axis_tlast) begin
      close_row(1'b1);
      path_open = 1'b0;
      phase_paths++;
      paths_done++;
      if (paths_done <= 10 || paths_done % 20 == 0)
        $display("%s: %0d paths done, %0d words compared, cycle %0d", test_name, paths_done, words_compared, edge_count);
    end
  endfunction

  // Monitor: everything is judged at the falling edge, where every port is stable
  longint activity_seen = 0;
  longint stall_cycles = 0;

  always @(negedge clk) begin
    if (!failed) begin

      // Follow resets and the table clear
      if (!rst_at_edge && !reset_active) begin
        reset_active = 1'b1;
        reset_edge = edge_count;
        reset_from_stimulus = stimulus_reset;
        phase_pending = 1'b1;
        clearing = 1'b1;
        memory_test_ran = 1'b0;
        held_valid = 1'b0;
      end
      if (phase_pending && edge_count > reset_edge) begin
        phase_pending = 1'b0;
        switch_phase();
      end
      if (reset_active && rst_at_edge) begin
        reset_active = 1'b0;
        release_edge = edge_count;
      end
      if (clearing && !reset_active && edge_count >= release_edge + 2) begin
        if (!status_busy && edge_count < release_edge + CLEAR_CYCLES)
          fail($sformatf("status_busy fell %0d cycles after reset ended, before the table clear of %0d cycles",
                         edge_count - release_edge, CLEAR_CYCLES));
        else if (!status_busy) begin
          clearing = 1'b0;
          if (status_seg_overflow || status_config_error)
            fail($sformatf("sticky flags not cleared by reset: seg_overflow %0b config_error %0b",
                           status_seg_overflow, status_config_error));
        end
      end
      if (reset_active && !rst_at_edge && edge_count > reset_edge && !status_busy)
        fail("status_busy low while reset is asserted");
      if (clearing && edge_count > reset_edge) begin
        if (s_axis_tready)
          fail("s_axis_tready high during reset or the table clear");
        if (m_axis_tvalid)
          fail("m_axis_tvalid high during reset or the table clear");
      end

      // Keep status_busy high while the block holds a path, allowing two edges for it to rise
      while (west_edges.size() > 0 && west_edges[0] <= edge_count) begin
        if (west_lasts[0]) begin
          held_beats = 0;
          held_paths++;
        end else
          held_beats++;
        void'(west_edges.pop_front());
        void'(west_lasts.pop_front());
      end
      if (!clearing && (held_beats > 0 || held_paths > phase_paths)) begin
        holding_edges++;
        if (holding_edges >= 3 && !status_busy)
          fail($sformatf("status_busy low while the block holds a path (paths taken %0d, sent out %0d)",
                         held_paths, phase_paths));
      end else
        holding_edges = 0;

      // Memory-test rules at the west port
      if (mbist_high_edges >= 2 && s_axis_tready)
        fail("s_axis_tready high while mbist_en is high");
      if (memory_test_ran && s_axis_tready)
        fail("s_axis_tready high after a memory test, before a reset");

      // Keep a valid beat unchanged until it is taken
      if (held_valid && powered_up && last_low_edge + 1 < edge_count &&
          (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tlast !== held_last || m_axis_tkeep !== held_keep))
        fail($sformatf("east beat changed before it was taken (path %0d): tvalid %0b data %032h -> %032h",
                       paths_done + 1, m_axis_tvalid, held_data, m_axis_tdata));

      // Drive the receiver and take the beat of the coming edge
      m_axis_tready = backpressure ? (next_random() % 100 < ready_percent) : 1'b1;
      if (!m_axis_tready)
        ready_low_edges++;
      if (!failed && powered_up && m_axis_tvalid && m_axis_tready) begin
        take_beat(edge_count + 1);
        activity++;
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      held_keep = m_axis_tkeep;

      // Watch for a hang
      if (activity != activity_seen) begin
        activity_seen = activity;
        stall_cycles = 0;
      end else begin
        stall_cycles++;
        if (stall_cycles > STALL_LIMIT)
          fail($sformatf("no progress for %0d cycles while %s (paths sent %0d, received %0d in this phase)",
                         STALL_LIMIT, driver_state, paths_sent, phase_paths));
      end
      if (edge_count > max_cycles)
        fail($sformatf("run passed +max_cycles=%0d while %s", max_cycles, driver_state));
    end
  end

`ifdef CLOCK_GATE_CHECK
  // Clock gates closed while idle
  // These probes reach inside the design, so only the clock gate check defines
  // CLOCK_GATE_CHECK. Sign-off's builds leave them out, because they also run on
  // netlists and on flattened mutants, where the gated clocks have other names.
  localparam int LANES = 4;
  localparam int GATED_CLOCKS = 6 + LANES;
  string gated_name [GATED_CLOCKS] = '{"clk_ingress", "clk_edge_table", "clk_entry_sort", "clk_merge",
                                       "clk_piece_sort", "clk_strip_emitter", "gen_lane[0].clk_lane",
                                       "gen_lane[1].clk_lane", "gen_lane[2].clk_lane", "gen_lane[3].clk_lane"};
  int gated_edges [GATED_CLOCKS];
  longint gate_checked_cycles = 0;

  always @(posedge dut.clk_ingress) gated_edges[0]++;
  always @(posedge dut.clk_edge_table) gated_edges[1]++;
  always @(posedge dut.clk_entry_sort) gated_edges[2]++;
  always @(posedge dut.clk_merge) gated_edges[3]++;
  always @(posedge dut.clk_piece_sort) gated_edges[4]++;
  always @(posedge dut.clk_strip_emitter) gated_edges[5]++;
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_probe
    always @(posedge dut.gen_lane[lane].clk_lane) gated_edges[6 + lane]++;
  end

  // Check each edge after which status_busy is low, once the first reset has been seen
  always @(negedge clk) begin
    if (!failed && last_low_edge > 0 && !scan_en && !status_busy) begin
      gate_checked_cycles++;
      foreach (gated_edges[i])
        if (gated_edges[i] != 0)
          fail($sformatf("%s rose at an edge after which status_busy is low", gated_name[i]));
    end
    foreach (gated_edges[i])
      gated_edges[i] = 0;
  end
`endif

  // West port driver
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic send_beat(input logic [63:0] data, input bit user, input bit last, input bit no_gap);
    if (backpressure && !no_gap && next_random() % 8 == 0) begin
      s_axis_tvalid = 1'b0;
      repeat (1 + next_random() % 3) begin
        activity++;
        next_cycle();
      end
    end
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready)
      next_cycle();
    activity++;
    west_edges.push_back(edge_count + 1);
    west_lasts.push_back(last);
    if (last)
      paths_sent++;
    next_cycle();
  endtask

  task automatic idle(input longint cycles);
    s_axis_tvalid = 1'b0;
    for (longint i = 0; i < cycles; i++) begin
      activity++;
      next_cycle();
    end
  endtask

  // Start with rst_n high for a few cycles, so that the reset that follows has a falling edge
  task automatic power_up();
    driver_state = "in the power-up reset";
    rst_n = 1'b1;
    repeat (3) next_cycle();
  endtask

  task automatic wait_clear();
    driver_state = "waiting for the table clear";
    do next_cycle(); while (reset_active || clearing);
  endtask

  task automatic apply_reset(input longint cycles, input bit from_stimulus, input bit keep_offering);
    s_axis_tvalid = 1'b0;
    stimulus_reset = from_stimulus;
    paths_sent = 0;
    rst_n = 1'b0;
    for (longint i = 0; i < cycles; i++)
      next_cycle();
    rst_n = 1'b1;
    if (!keep_offering)
      wait_clear();
  endtask

  task automatic drain();
    s_axis_tvalid = 1'b0;
    driver_state = "draining the output";
    while (phase_paths < paths_sent || status_busy || clearing || reset_active)
      next_cycle();
  endtask

  // Play stimulus items first to last; hold the west port at item pause_at for the mid-path memory-test check
  task automatic play(input int first, input int last, input int pause_at);
    logic [71:0] item;
    bit keep_offering;
    keep_offering = 1'b0;
    for (int index = first; index <= last && !failed; index++) begin
      item = stimulus[index];
      if (index == pause_at)
        ignored_test_in_path(item[63:0], item[64], item[65]);
      case (item[71:68])
        4'd0: begin
          driver_state = $sformatf("sending stimulus item %0d", index);
          send_beat(item[63:0], item[64], item[65], keep_offering);
          keep_offering = 1'b0;
        end
        4'd1: idle(longint'(item[31:0]));
        4'd2: begin
          driver_state = $sformatf("resetting at stimulus item %0d", index);
          keep_offering = item[32];
          apply_reset(item[31:0] == 0 ? 1 : longint'(item[31:0]), 1'b1, keep_offering);
          if (keep_offering && stimulus[index + 1][71:68] != 4'd0)
            fail($sformatf("stimulus item %0d asks for a first-cycle access but no beat follows", index));
        end
        4'd3: drain();
        default: fail($sformatf("stimulus item %0d has unknown op %0d", index, item[71:68]));
      endcase
    end
  endtask

  // Load one case
  task automatic load_case(input string name);
    string base;
    int handle;
    int resets;
    int markers;
    base = {"tests/cases/", name};
    handle = $fopen({base, ".in.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", base, ".in.hex"});
      return;
    end
    $fclose(handle);
    handle = $fopen({base, ".exp.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", base, ".exp.hex"});
      return;
    end
    $fclose(handle);
    handle = $fopen({base, ".status.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", base, ".status.hex"});
      return;
    end
    $fclose(handle);

    // Fill with values that no valid line has, to find a truncated file
    foreach (stimulus[i]) stimulus[i] = {4'he, 68'h0};
    foreach (expected[i]) expected[i] = '1;
    status_file[0] = 16'hffff;
    $readmemh({base, ".in.hex"}, stimulus);
    $readmemh({base, ".exp.hex"}, expected);
    $readmemh({base, ".status.hex"}, status_file);

    // Check the end markers and that every reset has its phase
    resets = 0;
    stimulus_end = -1;
    for (int i = 0; i < CASE_DEPTH; i++) begin
      if (stimulus[i][71:68] == 4'hf) begin
        stimulus_end = i;
        break;
      end
      if (stimulus[i][71:68] == 4'he) break;
      if (stimulus[i][71:68] == 4'd2) resets++;
    end
    markers = 0;
    expected_end = -1;
    for (int i = 0; i < CASE_DEPTH; i++) begin
      if (expected[i] == '1) break;
      if (expected[i][67]) begin
        expected_end = i;
        break;
      end
      if (expected[i][66]) markers++;
    end
    if (stimulus_end < 0)
      fail({base, ".in.hex has no end item"});
    else if (expected_end < 0)
      fail({base, ".exp.hex has no end marker"});
    else if ((status_file[0] & ~16'h0005) != 0)
      fail({base, ".status.hex does not hold one flag word of bits 0 and 2"});
    else if (resets != markers)
      fail($sformatf("%s has %0d resets but %s.exp.hex has %0d phase markers", base, resets, base, markers));
    else
      $display("%s: %0d stimulus items, %0d expected words, %0d resets, expected flags %03b",
               name, stimulus_end, expected_end - markers, resets, status_file[0][2:0]);

    // Row time bounds, one line for each row with pieces
    handle = $fopen({base, ".rows.hex"}, "r");
    if (handle == 0) begin
      fail({"cannot open ", base, ".rows.hex"});
      return;
    end
    $fclose(handle);
    foreach (row_info[i]) row_info[i] = '0;
    $readmemh({base, ".rows.hex"}, row_info);
    for (int i = 0; i < ROW_DEPTH; i++) begin
      if (row_info[i][159]) break;
      if (i == ROW_DEPTH - 1 || row_info[i][31:0] == 0) begin
        fail({base, ".rows.hex has a row without a bound or no end marker"});
        return;
      end
    end
  endtask

  // Wait for the output, check that nothing more comes, and compare the flags
  task automatic finish_run(input logic [2:0] flags);
    drain();
    if (failed) return;
    if (!expected[expected_index][67]) begin
      fail($sformatf("output ended early: expected word %0d is still owed (path %0d): %016h %s",
                     expected_index, paths_done + 1, expected[expected_index][63:0],
                     describe(expected[expected_index][63:0])));
      return;
    end
    driver_state = "idle after the last path";
    repeat (64) begin
      activity++;
      next_cycle();
      if (status_busy)
        fail("status_busy high while the block is idle and empty");
    end
    if ({status_config_error, status_seg_overflow} != {flags[2], flags[0]}) begin
      fail($sformatf("status flags config_error %0b seg_overflow %0b, expected %0b %0b",
                     status_config_error, status_seg_overflow, flags[2], flags[0]));
      return;
    end
    $display("%s: %0d paths, %0d words compared, flags %03b, %0d cycles", test_name, paths_done, words_compared,
             flags, edge_count);
    if (!backpressure && rows_stalled > 0) begin
      fail($sformatf("%0d rows saw m_axis_tready low in a run that holds it high", rows_stalled));
      return;
    end
    if (words_compared > paths_done && rows_checked == 0 && !(backpressure && rows_stalled > 0)) begin
      fail("no row time was checked although pieces left");
      return;
    end
    $display("%s: row time within its bound on %0d rows, %0d rows not checked because m_axis_tready fell in their time",
             test_name, rows_checked, rows_stalled);
    if (rows_checked > 0)
      $display("%s: least margin %0d cycles at %s", test_name, least_margin, least_margin_row);
    if (slowest_time >= 0)
      $display("%s: slowest row: %s", test_name, slowest_row);
    if (row_lines > ROW_LINE_LIMIT)
      $display("%s: %0d more rows not printed", test_name, row_lines - ROW_LINE_LIMIT);
    if (test_name == "workload") begin
      if (measured_rows == 0) begin
        fail("no row of 512 pieces was measured");
        return;
      end
      $display("%s: %0d rows of %0d pieces measured", test_name, measured_rows, MEASURED_PIECES);
      $display("FIGURE row_cycles %0d", row_cycles_max);
    end
  endtask

  // Play a further case after the first one, from a reset of its own
  task automatic run_next_case(input string name);
    $display("%s: next case %s", test_name, name);
    load_case(name);
    if (failed) return;
    expected_index = 0;
    phase_number = 0;
    paths_done = 0;
    words_compared = 0;
    rows_checked = 0;
    rows_stalled = 0;
    slowest_time = -1;
    least_margin = -1;
    row_lines = 0;
    driver_state = {"resetting before case ", name};
    apply_reset(4, 1'b0, 1'b0);
    play(0, stimulus_end - 1, -1);
    if (!failed)
      finish_run(status_file[0][2:0]);
  endtask

  // Memory test
  localparam int MACRO_PORTS = 10;
  int slices_of [MACRO_PORTS] = '{4, 4, 1, 1, 4, 4, 2, 2, 2, 2};
  logic [15:0] macro_model [8][512][4];
  longint read_edge [$];
  logic [15:0] read_value [$];
  string read_note [$];
  string read_expected_note = "";
  logic [15:0] read_expected = '0;
  bit read_known = 1'b0;
  longint reads_checked = 0;
  int requests_ignored = 0;

  function automatic int storage_of(input int select);
    return select < 6 ? select : (select < 8 ? 6 : 7);
  endfunction

  function automatic int depth_of(input int select);
    return select < 6 ? 512 : 256;
  endfunction

  function automatic logic [15:0] pattern(input int select, input int address, input int round, input int layer);
    logic [15:0] value;
    value = 16'(address * 16'h9e37 + select * 16'h7f4b + round * 16'h3c6d + layer * 16'h5a93);
    return value ^ {value[7:0], value[15:8]};
  endfunction

  // Compare mbist_rdata with the read that returned last, then issue one request
  task automatic memory_cycle(input bit write, input bit read, input int select, input int address,
                              input logic [15:0] data, input logic [3:0] mask, input int slice);
    int storage;
    bit carried;
    while (read_edge.size() > 0 && read_edge[0] <= edge_count) begin
      read_expected = read_value[0];
      read_expected_note = read_note[0];
      read_known = 1'b1;
      void'(read_edge.pop_front());
      void'(read_value.pop_front());
      void'(read_note.pop_front());
      reads_checked++;
    end
    if (read_known && mbist_rdata !== read_expected)
      fail($sformatf("mbist_rdata %04h, expected %04h from the read of %s (data from the third edge after the request)",
                     mbist_rdata, read_expected, read_expected_note));

    // A request counts only after two edges of mbist_en and one of the same select
    carried = mbist_en && mbist_high_edges >= 2 && select_at_edge == 4'(select);
    if (!carried && (write || read))
      requests_ignored++;
    mbist_write = write;
    mbist_read = read;
    mbist_select = 4'(select);
    mbist_addr = 9'(address);
    mbist_wdata = data;
    mbist_wmask = mask;
    mbist_slice = 2'(slice);
    if (carried && write && select < MACRO_PORTS) begin
      storage = storage_of(select);
      for (int s = 0; s < slices_of[select]; s++)
        if (mask[s])
          macro_model[storage][address % depth_of(select)][s] = data;
    end
    if (carried && read) begin
      read_edge.push_back(edge_count + 4);
      if (select < MACRO_PORTS && slice < slices_of[select])
        read_value.push_back(macro_model[storage_of(select)][address % depth_of(select)][slice]);
      else
        read_value.push_back(16'h0);
      read_note.push_back($sformatf("port %0d address %0d slice %0d at edge %0d", select, address, slice,
                                    edge_count + 1));
    end
    activity++;
    next_cycle();
  endtask

  task automatic memory_idle(input int cycles);
    repeat (cycles) memory_cycle(1'b0, 1'b0, int'(mbist_select), 0, 16'h0, 4'h0, 0);
  endtask

  // Write a port in layers with rotating slice masks, so that the slices of a word differ
  task automatic write_port(input int select, input int round, input bit settle);
    int slices;
    logic [3:0] full;
    logic [3:0] mask;
    int address;
    if (settle)
      memory_cycle(1'b0, 1'b0, select, 0, 16'h0, 4'h0, 0);
    slices = slices_of[select];
    full = 4'((1 << slices) - 1);
    for (int layer = 0; layer < (slices == 1 ? 2 : slices); layer++)
      for (int a = 0; a < depth_of(select); a++) begin
        mask = layer == 0 || slices == 1 ? full : 4'((full << layer) & full);
        mask = 4'(((mask << (a % slices)) | (mask >> (slices - a % slices))) & full);
        address = select >= 6 && a % 2 == 1 ? a + 256 : a;
        memory_cycle(1'b1, 1'b0, select, address, pattern(select, a, round, layer), mask, 0);
      end

    // Write with an empty mask, which must change nothing
    for (int a = 0; a < depth_of(select); a += 7)
      memory_cycle(1'b1, 1'b0, select, a, 16'hdead, 4'h0, 0);
  endtask

  task automatic read_port(input int select, input bit settle);
    if (settle)
      memory_cycle(1'b0, 1'b0, select, 0, 16'h0, 4'h0, 0);
    for (int a = 0; a < depth_of(select); a++)
      for (int s = 0; s < slices_of[select]; s++)
        memory_cycle(1'b0, 1'b1, select, a, 16'h0, 4'h0, s);

    // Read the slices beyond the width, which must be zero
    for (int a = 1; a < depth_of(select); a += 97)
      for (int s = slices_of[select]; s < 4; s++)
        memory_cycle(1'b0, 1'b1, select, a, 16'h0, 4'h0, s);
    memory_idle(6);
  endtask

  task automatic memory_test();
    driver_state = "starting the memory test";

    // Read in the first two cycles of mbist_en: both are ignored, so mbist_rdata must hold
    read_expected = mbist_rdata;
    read_expected_note = "none (the value before the test)";
    read_known = 1'b1;
    mbist_en = 1'b1;
    memory_cycle(1'b0, 1'b1, 0, 1, 16'h0, 4'h0, 0);
    memory_cycle(1'b0, 1'b1, 0, 2, 16'h0, 4'h0, 0);
    for (int i = 0; i < 6 && !status_busy; i++)
      memory_idle(1);
    if (!status_busy) begin
      fail("memory test not accepted: status_busy stays low after mbist_en rose while idle");
      return;
    end
    memory_test_ran = 1'b1;
    memory_idle(4);

    // Round one in ascending port order with a settling cycle at each change of port
    driver_state = "running the memory test";
    for (int select = 0; select < MACRO_PORTS && !failed; select++) begin
      write_port(select, 1, 1'b1);
      read_port(select, 1'b0);
      $display("%s: macro port %0d written and read back, %0d reads checked", test_name, select, reads_checked);
    end
    for (int select = 10; select < 16; select++) begin
      memory_cycle(1'b0, 1'b0, select, 0, 16'h0, 4'h0, 0);
      for (int a = 0; a < 512; a += 37)
        memory_cycle(1'b1, 1'b0, select, a, 16'hbeef, 4'hf, 0);
      memory_cycle(1'b0, 1'b1, select, 3, 16'h0, 4'h0, 0);
    end

    // Read a non-zero word, then the select under test twice. The first read comes in the
    // cycle after the change and is ignored, so the word must stay; the second must return zero.
    for (int select = 10; select < 16 && !failed; select++) begin
      int port;
      logic [15:0] word;
      port = select - 10;
      word = macro_model[storage_of(port)][select][0];
      if (word === 16'h0 || $isunknown(word)) begin
        fail($sformatf("port %0d address %0d slice 0 holds %04h in the model, not a non-zero word", port, select,
                       word));
        return;
      end
      memory_cycle(1'b0, 1'b0, port, 0, 16'h0, 4'h0, 0);
      memory_cycle(1'b0, 1'b1, port, select, 16'h0, 4'h0, 0);
      memory_cycle(1'b0, 1'b1, select, select, 16'h0, 4'h0, 0);
      memory_cycle(1'b0, 1'b1, select, select, 16'h0, 4'h0, 0);
      memory_idle(5);
    end
    if (!failed)
      $display("%s: selects 10 to 15 read as zero after a non-zero word, %0d reads checked", test_name, reads_checked);

    for (int select = 0; select < MACRO_PORTS && !failed; select++)
      read_port(select, 1'b1);

    // Round two in descending order, without settling, so the first request at each port is ignored
    for (int select = MACRO_PORTS - 1; select >= 0 && !failed; select--) begin
      write_port(select, 2, 1'b0);
      read_port(select, 1'b0);
    end
    for (int select = 0; select < MACRO_PORTS && !failed; select++)
      read_port(select, 1'b0);
    $display("%s: memory test done, %0d reads checked, %0d requests ignored as stated", test_name, reads_checked,
             requests_ignored);
    memory_idle(4);
    mbist_en = 1'b0;
    mbist_write = 1'b0;
    mbist_read = 1'b0;
  endtask

  // Raise mbist_en in mid-path, where it must be ignored, with writes to every port
  task automatic ignored_test_in_path(input logic [63:0] data, input bit user, input bit last);
    driver_state = "holding mbist_en high in mid-path";
    if (!status_busy) begin
      fail("status_busy low in mid-path");
      return;
    end
    s_axis_tvalid = 1'b0;
    mbist_en = 1'b1;
    next_cycle();
    next_cycle();
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    for (int i = 0; i < 64; i++) begin
      if (s_axis_tready)
        fail("s_axis_tready high while mbist_en is high in mid-path");
      mbist_write = 1'b1;
      mbist_select = 4'(i % 10);
      mbist_addr = 9'(i * 8);
      mbist_wdata = 16'h0;
      mbist_wmask = 4'hf;
      activity++;
      next_cycle();
    end
    mbist_write = 1'b0;
    mbist_en = 1'b0;
  endtask

  // Find the stimulus that leads up to the first path of at least eight beats, after the last reset before it
  int replay_first = 0;
  int replay_last = -1;
  int replay_pause = -1;
  int replay_words_first = 0;
  int replay_words_last = -1;

  task automatic choose_replay();
    int beats;
    int path_start;
    int words;
    int phase_start;
    int markers;
    beats = 0;
    path_start = 0;
    for (int i = 0; i < stimulus_end; i++) begin
      case (stimulus[i][71:68])
        4'd0: begin
          if (beats == 0) path_start = i;
          beats++;
          if (stimulus[i][65]) begin
            if (beats >= 8) begin
              replay_last = i;
              break;
            end
            beats = 0;
          end
        end
        4'd2: begin
          replay_first = i + 1;
          beats = 0;
        end
        default: ;
      endcase
    end
    if (replay_last < 0) begin
      fail("the case has no path of eight beats to replay");
      return;
    end

    // Pause at the middle beat of the path, skipping idle items
    words = 0;
    for (int i = path_start; i <= replay_last && replay_pause < 0; i++)
      if (stimulus[i][71:68] == 4'd0) begin
        if (words == beats / 2)
          replay_pause = i;
        words++;
      end

    // Find its expected words: the phase of the stimulus prefix, up to the end of the chosen path
    markers = 0;
    for (int i = 0; i < replay_first; i++)
      if (stimulus[i][71:68] == 4'd2) markers++;
    replay_phase = markers;
    phase_start = 0;
    for (int i = 0; markers > 0; i++)
      if (expected[i][66]) begin
        markers--;
        phase_start = i + 1;
      end
    words = 0;
    for (int i = replay_first; i <= replay_last; i++)
      if (stimulus[i][71:68] == 4'd0 && stimulus[i][65]) words++;
    replay_words_first = phase_start;
    for (int i = phase_start; words > 0; i++) begin
      if (expected[i][66] || expected[i][67]) begin
        fail("the expected output of the replayed paths is incomplete");
        return;
      end
      if (expected[i][64]) begin
        words--;
        replay_words_last = i;
      end
    end
  endtask

  // Expected output of the memory-test run: the replayed paths before and after the test's reset
  task automatic build_memory_test_expected();
    logic [67:0] words [$];
    for (int i = replay_words_first; i <= replay_words_last; i++)
      words.push_back(expected[i]);
    foreach (words[i]) expected[i] = words[i];
    expected[words.size()] = 68'h4_0000_0000_0000_0000;
    foreach (words[i]) expected[words.size() + 1 + i] = words[i];
    expected[2 * words.size() + 1] = 68'h8_0000_0000_0000_0000;
  endtask

  task automatic run_memory_test();
    string source;
    logic [2:0] flags_after_replay;
    if (!$value$plusargs("mbist_case=%s", source))
      source = "banks";
    load_case(source);
    if (failed) return;
    choose_replay();
    if (failed) return;
    $display("%s: replaying %s items %0d to %0d, mbist_en raised at item %0d", test_name, source, replay_first,
             replay_last, replay_pause);
    build_memory_test_expected();

    // Raise mbist_en during the clear and keep it high: the test must not start
    power_up();
    driver_state = "holding mbist_en high through the table clear";
    rst_n = 1'b0;
    repeat (4) next_cycle();
    rst_n = 1'b1;
    mbist_en = 1'b1;
    wait_clear();
    repeat (32) begin
      activity++;
      next_cycle();
      if (status_busy)
        fail("memory test started from an mbist_en that rose during the table clear");
    end
    mbist_en = 1'b0;
    repeat (8) begin
      activity++;
      next_cycle();
    end
    if (!s_axis_tready)
      fail("s_axis_tready low while idle after mbist_en fell");

    // Replay with mbist_en in mid-path, then raise it again while the output drains
    play(replay_first, replay_last, replay_pause);
    if (failed) return;
    mbist_en = 1'b1;
    drain();
    driver_state = "holding mbist_en high after the path";
    repeat (32) begin
      activity++;
      next_cycle();
      if (status_busy)
        fail("memory test started from an mbist_en that rose while status_busy was high");
    end
    mbist_en = 1'b0;
    flags_after_replay = {status_config_error, 1'b0, status_seg_overflow};
    repeat (4) next_cycle();

    memory_test();
    if (failed) return;

    // After the test the block takes nothing until a reset
    driver_state = "offering a beat after the memory test";
    repeat (2) next_cycle();
    s_axis_tdata = stimulus[replay_first][63:0];
    s_axis_tuser = stimulus[replay_first][64];
    s_axis_tlast = stimulus[replay_first][65];
    s_axis_tvalid = 1'b1;
    repeat (200) begin
      if (s_axis_tready)
        fail("s_axis_tready high after a memory test, before a reset");
      activity++;
      next_cycle();
    end

    // Reset, then the same paths again
    driver_state = "resetting after the memory test";
    apply_reset(3, 1'b1, 1'b0);
    play(replay_first, replay_last, -1);
    finish_run(flags_after_replay);
  endtask

  // Test sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      backpressure = 1'b1;
      random_state = seed * 32'h9e3779b9 + 32'h6b43a9b5;
      if (random_state == 0) random_state = 1;
    end
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    print_rows = test_name == "passes" || test_name == "label" || test_name == "crowded";
    $display("%s: period %0.3f ns, %s", test_name, period_ns,
             backpressure ? $sformatf("seed %0d, m_axis_tready high %0d%%", seed, ready_percent) : "m_axis_tready high");

    if (test_name == "mbist")
      run_memory_test();
    else begin
      load_case(test_name);
      if (!failed) begin
        power_up();
        rst_n = 1'b0;
        repeat (4) next_cycle();
        rst_n = 1'b1;
        wait_clear();
        play(0, stimulus_end - 1, -1);
        if (!failed)
          finish_run(status_file[0][2:0]);
        if (!failed && $value$plusargs("then=%s", next_case))
          run_next_case(next_case);
      end
    end
`ifdef CLOCK_GATE_CHECK
    if (!failed && gate_checked_cycles == 0)
      fail("no idle cycle was checked for closed clock gates");
    if (!failed)
      $display("%s: clock gates closed in %0d idle cycles", test_name, gate_checked_cycles);
`endif
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
