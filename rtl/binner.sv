// Sparse-strip binner

module binner #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tkeep,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         mbist_en,
  input  logic [3:0]   mbist_select,
  input  logic [8:0]   mbist_addr,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [15:0]  mbist_wdata,
  input  logic [3:0]   mbist_wmask,
  input  logic [1:0]   mbist_slice,
  output logic [15:0]  mbist_rdata,

  output logic         status_busy,
  output logic         status_seg_overflow,
  output logic         status_config_error
);

  // Memory-test port numbers, as mbist_select gives them
  localparam int SEG_STORE_0 = 0;
  localparam int SEG_STORE_1 = 1;
  localparam int LINK_0 = 2;
  localparam int LINK_1 = 3;
  localparam int ACTIVE_0 = 4;
  localparam int ACTIVE_1 = 5;
  localparam int ROW_TABLE_0_A = 6;
  localparam int ROW_TABLE_0_B = 7;
  localparam int ROW_TABLE_1_A = 8;
  localparam int ROW_TABLE_1_B = 9;

  // Scan chains are stitched in the scan netlist
  assign scan_out = '0;

  // Reset
  logic rst_n_int;

  reset_control u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_int(rst_n_int)
  );

  // Clock gates of the front units
  logic ingress_clock_enable;
  logic edge_table_clock_enable;
  logic sweep_active;
  logic clk_ingress;
  logic clk_edge_table;
  logic in_reset;
  logic ingress_gate_enable;
  logic edge_table_gate_enable;
  logic sweep_gate_enable;

  // Open every gate while the internal reset is asserted, so that each
  // register sees clock edges in reset whatever its enable starts at
  assign in_reset = ~rst_n_int;
  assign ingress_gate_enable = ingress_clock_enable | in_reset;
  assign edge_table_gate_enable = edge_table_clock_enable | in_reset;
  assign sweep_gate_enable = sweep_active | in_reset;

  clock_gate u_gate_ingress (
    .clk(clk),
    .enable(ingress_gate_enable),
    .test_enable(scan_en),
    .gclk(clk_ingress)
  );

  clock_gate u_gate_edge_table (
    .clk(clk),
    .enable(edge_table_gate_enable),
    .test_enable(scan_en),
    .gclk(clk_edge_table)
  );

  // Ingress
  logic        clearing;
  logic        test_hold;
  logic        ingress_busy;
  logic        fill_done;
  logic        bank_swap;
  logic [9:0]  fill_band_row;
  logic [9:0]  fill_band_col;
  logic [9:0]  fill_width;
  logic        fill_fill_rule;
  logic [15:0] fill_path_id;
  logic        fill_seg_write;
  logic [8:0]  fill_seg_addr;
  logic [63:0] fill_seg_din;
  logic        fill_link_write;
  logic [8:0]  fill_link_addr;
  logic [15:0] fill_link_din;
  logic        fill_row_read;
  logic [7:0]  fill_row_read_addr;
  logic [31:0] fill_row_word;
  logic        fill_row_write;
  logic [7:0]  fill_row_write_addr;
  logic [31:0] fill_row_din;
  logic        seg_overflow;
  logic        config_error;

  ingress u_ingress (
    .clk(clk),
    .clk_core(clk_ingress),
    .rst_n(rst_n_int),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .clearing(clearing),
    .test_hold(test_hold),
    .ingress_clock_enable(ingress_clock_enable),
    .ingress_busy(ingress_busy),
    .fill_done(fill_done),
    .bank_swap(bank_swap),
    .fill_band_row(fill_band_row),
    .fill_band_col(fill_band_col),
    .fill_width(fill_width),
    .fill_fill_rule(fill_fill_rule),
    .fill_path_id(fill_path_id),
    .seg_write(fill_seg_write),
    .seg_addr(fill_seg_addr),
    .seg_din(fill_seg_din),
    .link_write(fill_link_write),
    .link_addr(fill_link_addr),
    .link_din(fill_link_din),
    .row_read(fill_row_read),
    .row_read_addr(fill_row_read_addr),
    .row_word(fill_row_word),
    .row_write(fill_row_write),
    .row_write_addr(fill_row_write_addr),
    .row_din(fill_row_din),
    .seg_overflow(seg_overflow),
    .config_error(config_error)
  );

  // Edge-table macros, driven by the edge table's bank control
  logic        seg_store_0_read;
  logic        seg_store_0_write;
  logic [8:0]  seg_store_0_addr;
  logic [63:0] seg_store_0_din;
  logic [63:0] seg_store_0_dout;
  logic        seg_store_1_read;
  logic        seg_store_1_write;
  logic [8:0]  seg_store_1_addr;
  logic [63:0] seg_store_1_din;
  logic [63:0] seg_store_1_dout;
  logic        link_0_read;
  logic        link_0_write;
  logic [8:0]  link_0_addr;
  logic [15:0] link_0_din;
  logic [15:0] link_0_dout;
  logic        link_1_read;
  logic        link_1_write;
  logic [8:0]  link_1_addr;
  logic [15:0] link_1_din;
  logic [15:0] link_1_dout;
  logic        row_table_0_a_read;
  logic        row_table_0_a_write;
  logic [7:0]  row_table_0_a_addr;
  logic [31:0] row_table_0_a_din;
  logic [31:0] row_table_0_a_dout;
  logic        row_table_0_b_read;
  logic        row_table_0_b_write;
  logic [7:0]  row_table_0_b_addr;
  logic [31:0] row_table_0_b_din;
  logic [31:0] row_table_0_b_dout;
  logic        row_table_1_a_read;
  logic        row_table_1_a_write;
  logic [7:0]  row_table_1_a_addr;
  logic [31:0] row_table_1_a_din;
  logic [31:0] row_table_1_a_dout;
  logic        row_table_1_b_read;
  logic        row_table_1_b_write;
  logic [7:0]  row_table_1_b_addr;
  logic [31:0] row_table_1_b_din;
  logic [31:0] row_table_1_b_dout;

  // Walker tokens and sweep configuration
  logic        walk_valid;
  logic        walk_ready;
  logic [1:0]  walk_kind;
  logic [7:0]  walk_row;
  logic [9:0]  walk_count;
  logic [63:0] walk_entry;
  logic [9:0]  sweep_band_row;
  logic [9:0]  sweep_band_col;
  logic [9:0]  sweep_width;
  logic        sweep_fill_rule;
  logic [15:0] sweep_path_id;
  logic        sweep_done;

  edge_table u_edge_table (
    .clk(clk_edge_table),
    .rst_n(rst_n_int),
    .edge_table_clock_enable(edge_table_clock_enable),
    .clearing(clearing),
    .fill_done(fill_done),
    .bank_swap(bank_swap),
    .fill_band_row(fill_band_row),
    .fill_band_col(fill_band_col),
    .fill_width(fill_width),
    .fill_fill_rule(fill_fill_rule),
    .fill_path_id(fill_path_id),
    .fill_seg_write(fill_seg_write),
    .fill_seg_addr(fill_seg_addr),
    .fill_seg_din(fill_seg_din),
    .fill_link_write(fill_link_write),
    .fill_link_addr(fill_link_addr),
    .fill_link_din(fill_link_din),
    .fill_row_read(fill_row_read),
    .fill_row_read_addr(fill_row_read_addr),
    .fill_row_word(fill_row_word),
    .fill_row_write(fill_row_write),
    .fill_row_write_addr(fill_row_write_addr),
    .fill_row_din(fill_row_din),
    .seg_store_0_read(seg_store_0_read),
    .seg_store_0_write(seg_store_0_write),
    .seg_store_0_addr(seg_store_0_addr),
    .seg_store_0_din(seg_store_0_din),
    .seg_store_0_dout(seg_store_0_dout),
    .seg_store_1_read(seg_store_1_read),
    .seg_store_1_write(seg_store_1_write),
    .seg_store_1_addr(seg_store_1_addr),
    .seg_store_1_din(seg_store_1_din),
    .seg_store_1_dout(seg_store_1_dout),
    .link_0_read(link_0_read),
    .link_0_write(link_0_write),
    .link_0_addr(link_0_addr),
    .link_0_din(link_0_din),
    .link_0_dout(link_0_dout),
    .link_1_read(link_1_read),
    .link_1_write(link_1_write),
    .link_1_addr(link_1_addr),
    .link_1_din(link_1_din),
    .link_1_dout(link_1_dout),
    .row_table_0_a_read(row_table_0_a_read),
    .row_table_0_a_write(row_table_0_a_write),
    .row_table_0_a_addr(row_table_0_a_addr),
    .row_table_0_a_din(row_table_0_a_din),
    .row_table_0_a_dout(row_table_0_a_dout),
    .row_table_0_b_read(row_table_0_b_read),
    .row_table_0_b_write(row_table_0_b_write),
    .row_table_0_b_addr(row_table_0_b_addr),
    .row_table_0_b_din(row_table_0_b_din),
    .row_table_1_a_read(row_table_1_a_read),
    .row_table_1_a_write(row_table_1_a_write),
    .row_table_1_a_addr(row_table_1_a_addr),
    .row_table_1_a_din(row_table_1_a_din),
    .row_table_1_a_dout(row_table_1_a_dout),
    .row_table_1_b_read(row_table_1_b_read),
    .row_table_1_b_write(row_table_1_b_write),
    .row_table_1_b_addr(row_table_1_b_addr),
    .row_table_1_b_din(row_table_1_b_din),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_kind(walk_kind),
    .walk_row(walk_row),
    .walk_count(walk_count),
    .walk_entry(walk_entry),
    .sweep_active(sweep_active),
    .sweep_band_row(sweep_band_row),
    .sweep_band_col(sweep_band_col),
    .sweep_width(sweep_width),
    .sweep_fill_rule(sweep_fill_rule),
    .sweep_path_id(sweep_path_id),
    .sweep_done(sweep_done)
  );

  // Memory test
  logic        test_active;
  logic [9:0]  bist_enable;
  logic [9:0]  bist_read;
  logic [9:0]  bist_write;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_mask;
  logic [63:0] active_0_dout;
  logic [63:0] active_1_dout;

  memory_test u_memory_test (
    .clk(clk),
    .rst_n(rst_n_int),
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
    .test_active(test_active),
    .ingress_hold(test_hold),
    .bist_enable(bist_enable),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_mask(bist_mask),
    .seg_store_0_dout(seg_store_0_dout),
    .seg_store_1_dout(seg_store_1_dout),
    .link_0_dout(link_0_dout),
    .link_1_dout(link_1_dout),
    .active_0_dout(active_0_dout),
    .active_1_dout(active_1_dout),
    .row_table_0_a_dout(row_table_0_a_dout),
    .row_table_0_b_dout(row_table_0_b_dout),
    .row_table_1_a_dout(row_table_1_a_dout),
    .row_table_1_b_dout(row_table_1_b_dout)
  );

  // Segment stores
  sram_512x64 seg_store_0 (
    .clk(clk),
    .rst_n(rst_n_int),
    .read(seg_store_0_read),
    .write(seg_store_0_write),
    .addr(seg_store_0_addr),
    .din(seg_store_0_din),
    .dout(seg_store_0_dout),
    .bist_en(bist_enable[SEG_STORE_0]),
    .bist_read(bist_read[SEG_STORE_0]),
    .bist_write(bist_write[SEG_STORE_0]),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_mask(bist_mask)
  );

  sram_512x64 seg_store_1 (
    .clk(clk),
    .rst_n(rst_n_int),
    .read(seg_store_1_read),
    .write(seg_store_1_write),
    .addr(seg_store_1_addr),
    .din(seg_store_1_din),
    .dout(seg_store_1_dout),
    .bist_en(bist_enable[SEG_STORE_1]),
    .bist_read(bist_read[SEG_STORE_1]),
    .bist_write(bist_write[SEG_STORE_1]),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_mask(bist_mask)
  );

  // Link stores
  sram_512x16 link_0 (
    .clk(clk),
    .rst_n(rst_n_int),
    .read(link_0_read),
    .write(link_0_write),
    .addr(link_0_addr),
    .din(link_0_din),
    .dout(link_0_dout),
    .bist_en(bist_enable[LINK_0]),
    .bist_read(bist_read[LINK_0]),
    .bist_write(bist_write[LINK_0]),
    .bist_addr(bist_addr),
    .bist_din(bist_din[15:0]),
    .bist_mask(bist_mask[15:0])
  );

  sram_512x16 link_1 (
    .clk(clk),
    .rst_n(rst_n_int),
    .read(link_1_read),
    .write(link_1_write),
    .addr(link_1_addr),
    .din(link_1_din),
    .dout(link_1_dout),
    .bist_en(bist_enable[LINK_1]),
    .bist_read(bist_read[LINK_1]),
    .bist_write(bist_write[LINK_1]),
    .bist_addr(bist_addr),
    .bist_din(bist_din[15:0]),
    .bist_mask(bist_mask[15:0])
  );

  // Row tables
  sram_2p_256x32 row_table_0 (
    .clk(clk),
    .rst_n(rst_n_int),
    .a_read(row_table_0_a_read),
    .a_write(row_table_0_a_write),
    .a_addr(row_table_0_a_addr),
    .a_din(row_table_0_a_din),
    .a_dout(row_table_0_a_dout),
    .b_read(row_table_0_b_read),
    .b_write(row_table_0_b_write),
    .b_addr(row_table_0_b_addr),
    .b_din(row_table_0_b_din),
    .b_dout(row_table_0_b_dout),
    .bist_a_en(bist_enable[ROW_TABLE_0_A]),
    .bist_a_read(bist_read[ROW_TABLE_0_A]),
    .bist_a_write(bist_write[ROW_TABLE_0_A]),
    .bist_a_addr(bist_addr[7:0]),
    .bist_a_din(bist_din[31:0]),
    .bist_a_mask(bist_mask[31:0]),
    .bist_b_en(bist_enable[ROW_TABLE_0_B]),
    .bist_b_read(bist_read[ROW_TABLE_0_B]),
    .bist_b_write(bist_write[ROW_TABLE_0_B]),
    .bist_b_addr(bist_addr[7:0]),
    .bist_b_din(bist_din[31:0]),
    .bist_b_mask(bist_mask[31:0])
  );

  sram_2p_256x32 row_table_1 (
    .clk(clk),
    .rst_n(rst_n_int),
    .a_read(row_table_1_a_read),
    .a_write(row_table_1_a_write),
    .a_addr(row_table_1_a_addr),
    .a_din(row_table_1_a_din),
    .a_dout(row_table_1_a_dout),
    .b_read(row_table_1_b_read),
    .b_write(row_table_1_b_write),
    .b_addr(row_table_1_b_addr),
    .b_din(row_table_1_b_din),
    .b_dout(row_table_1_b_dout),
    .bist_a_en(bist_enable[ROW_TABLE_1_A]),
    .bist_a_read(bist_read[ROW_TABLE_1_A]),
    .bist_a_write(bist_write[ROW_TABLE_1_A]),
    .bist_a_addr(bist_addr[7:0]),
    .bist_a_din(bist_din[31:0]),
    .bist_a_mask(bist_mask[31:0]),
    .bist_b_en(bist_enable[ROW_TABLE_1_B]),
    .bist_b_read(bist_read[ROW_TABLE_1_B]),
    .bist_b_write(bist_write[ROW_TABLE_1_B]),
    .bist_b_addr(bist_addr[7:0]),
    .bist_b_din(bist_din[31:0]),
    .bist_b_mask(bist_mask[31:0])
  );

  // Clock gates of the sweep units
  logic clk_entry_sort;
  logic clk_merge;
  logic clk_piece_sort;
  logic clk_strip_emitter;

  clock_gate u_gate_entry_sort (
    .clk(clk),
    .enable(sweep_gate_enable),
    .test_enable(scan_en),
    .gclk(clk_entry_sort)
  );

  clock_gate u_gate_merge (
    .clk(clk),
    .enable(sweep_gate_enable),
    .test_enable(scan_en),
    .gclk(clk_merge)
  );

  clock_gate u_gate_piece_sort (
    .clk(clk),
    .enable(sweep_gate_enable),
    .test_enable(scan_en),
    .gclk(clk_piece_sort)
  );

  clock_gate u_gate_strip_emitter (
    .clk(clk),
    .enable(sweep_gate_enable),
    .test_enable(scan_en),
    .gclk(clk_strip_emitter)
  );

  // Entry sort
  logic        batch_valid;
  logic [1:0]  batch_kind;
  logic [7:0]  batch_row;
  logic [3:0]  batch_count;
  logic        batch_last;
  logic [19:0] sorted_key;
  logic [63:0] sorted_entry;
  logic        sorted_pop;
  logic        batch_rewind;
  logic        batch_release;

  entry_sort u_entry_sort (
    .clk(clk_entry_sort),
    .rst_n(rst_n_int),
    .walk_valid(walk_valid),
    .walk_ready(walk_ready),
    .walk_kind(walk_kind),
    .walk_row(walk_row),
    .walk_count(walk_count),
    .walk_entry(walk_entry),
    .batch_valid(batch_valid),
    .batch_kind(batch_kind),
    .batch_row(batch_row),
    .batch_count(batch_count),
    .batch_last(batch_last),
    .sorted_key(sorted_key),
    .sorted_entry(sorted_entry),
    .sorted_pop(sorted_pop),
    .batch_rewind(batch_rewind),
    .batch_release(batch_release)
  );

  // Merge over the active lists
  logic        list0_read;
  logic        list0_write;
  logic [8:0]  list0_addr;
  logic [63:0] list0_din;
  logic        list1_read;
  logic        list1_write;
  logic [8:0]  list1_addr;
  logic [63:0] list1_din;
  logic        stream_valid;
  logic [1:0]  stream_kind;
  logic [7:0]  stream_row;
  logic [63:0] stream_entry;
  logic        stream_credit;
  logic        verdict_valid;
  logic        verdict_replay;

  merge u_merge (
    .clk(clk_merge),
    .rst_n(rst_n_int),
    .batch_valid(batch_valid),
    .batch_kind(batch_kind),
    .batch_row(batch_row),
    .batch_count(batch_count),
    .batch_last(batch_last),
    .sorted_key(sorted_key),
    .sorted_entry(sorted_entry),
    .sorted_pop(sorted_pop),
    .batch_rewind(batch_rewind),
    .batch_release(batch_release),
    .list0_read(list0_read),
    .list0_write(list0_write),
    .list0_addr(list0_addr),
    .list0_din(list0_din),
    .list0_dout(active_0_dout),
    .list1_read(list1_read),
    .list1_write(list1_write),
    .list1_addr(list1_addr),
    .list1_din(list1_din),
    .list1_dout(active_1_dout),
    .stream_valid(stream_valid),
    .stream_kind(stream_kind),
    .stream_row(stream_row),
    .stream_entry(stream_entry),
    .stream_credit(stream_credit),
    .verdict_valid(verdict_valid),
    .verdict_replay(verdict_replay)
  );

  // Active lists
  sram_512x64 active_0 (
    .clk(clk),
    .rst_n(rst_n_int),
    .read(list0_read),
    .write(list0_write),
    .addr(list0_addr),
    .din(list0_din),
    .dout(active_0_dout),
    .bist_en(bist_enable[ACTIVE_0]),
    .bist_read(bist_read[ACTIVE_0]),
    .bist_write(bist_write[ACTIVE_0]),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_mask(bist_mask)
  );

  sram_512x64 active_1 (
    .clk(clk),
    .rst_n(rst_n_int),
    .read(list1_read),
    .write(list1_write),
    .addr(list1_addr),
    .din(list1_din),
    .dout(active_1_dout),
    .bist_en(bist_enable[ACTIVE_1]),
    .bist_read(bist_read[ACTIVE_1]),
    .bist_write(bist_write[ACTIVE_1]),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_mask(bist_mask)
  );

  // Chunk bus from the piece sort to the lanes
  logic [LANES-1:0]    chunk_valid;
  logic [2:0]          chunk_tag;
  logic [9:0]          chunk_start;
  logic [2:0]          chunk_columns;
  logic [21:0]         chunk_xleft;
  logic [21:0]         chunk_xright;
  logic [5:0]          chunk_ya;
  logic [6:0]          chunk_yb;
  logic [14:0]         chunk_m;
  logic [3:0]          chunk_e;
  logic                chunk_negative;
  logic                chunk_horizontal;
  logic                chunk_delta;
  logic                chunk_left_end;
  logic                chunk_right_end;
  logic                lane_cancel;
  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    piece_valid;
  logic [3*LANES-1:0]  piece_tag;
  logic [28*LANES-1:0] piece_points;
  logic [LANES-1:0]    piece_delta;

  // Piece sort to strip emitter
  logic [1:0]  emit_valid;
  logic [63:0] emit_piece0;
  logic [63:0] emit_piece1;
  logic        emit_path_start;
  logic        emit_path_end;
  logic        emit_ready;

  piece_sort #(
    .LANES(LANES)
  ) u_piece_sort (
    .clk(clk_piece_sort),
    .rst_n(rst_n_int),
    .sweep_width(sweep_width),
    .stream_valid(stream_valid),
    .stream_kind(stream_kind),
    .stream_row(stream_row),
    .stream_entry(stream_entry),
    .stream_credit(stream_credit),
    .chunk_valid(chunk_valid),
    .chunk_tag(chunk_tag),
    .chunk_start(chunk_start),
    .chunk_columns(chunk_columns),
    .chunk_xleft(chunk_xleft),
    .chunk_xright(chunk_xright),
    .chunk_ya(chunk_ya),
    .chunk_yb(chunk_yb),
    .chunk_m(chunk_m),
    .chunk_e(chunk_e),
    .chunk_negative(chunk_negative),
    .chunk_horizontal(chunk_horizontal),
    .chunk_delta(chunk_delta),
    .chunk_left_end(chunk_left_end),
    .chunk_right_end(chunk_right_end),
    .lane_ready(lane_ready),
    .piece_valid(piece_valid),
    .piece_tag(piece_tag),
    .piece_points(piece_points),
    .piece_delta(piece_delta),
    .emit_valid(emit_valid),
    .emit_piece0(emit_piece0),
    .emit_piece1(emit_piece1),
    .emit_path_start(emit_path_start),
    .emit_path_end(emit_path_end),
    .emit_ready(emit_ready),
    .verdict_valid(verdict_valid),
    .verdict_replay(verdict_replay),
    .lane_cancel(lane_cancel)
  );

  // Clip lanes, each with its own clock gate
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic clk_lane;

    clock_gate u_gate_clip_lane (
      .clk(clk),
      .enable(sweep_gate_enable),
      .test_enable(scan_en),
      .gclk(clk_lane)
    );

    clip_lane u_clip_lane (
      .clk(clk_lane),
      .rst_n(rst_n_int),
      .chunk_valid(chunk_valid[lane]),
      .chunk_tag(chunk_tag),
      .chunk_start(chunk_start),
      .chunk_columns(chunk_columns),
      .chunk_xleft(chunk_xleft),
      .chunk_xright(chunk_xright),
      .chunk_ya(chunk_ya),
      .chunk_yb(chunk_yb),
      .chunk_m(chunk_m),
      .chunk_e(chunk_e),
      .chunk_negative(chunk_negative),
      .chunk_horizontal(chunk_horizontal),
      .chunk_delta(chunk_delta),
      .chunk_left_end(chunk_left_end),
      .chunk_right_end(chunk_right_end),
      .chunk_cancel(lane_cancel),
      .lane_ready(lane_ready[lane]),
      .piece_valid(piece_valid[lane]),
      .piece_tag(piece_tag[3*lane +: 3]),
      .piece_points(piece_points[28*lane +: 28]),
      .piece_delta(piece_delta[lane])
    );
  end

  // Strip emitter and east port
  strip_emitter u_strip_emitter (
    .clk(clk),
    .clk_core(clk_strip_emitter),
    .rst_n(rst_n_int),
    .sweep_band_row(sweep_band_row),
    .sweep_band_col(sweep_band_col),
    .sweep_width(sweep_width),
    .sweep_fill_rule(sweep_fill_rule),
    .sweep_path_id(sweep_path_id),
    .emit_valid(emit_valid),
    .emit_piece0(emit_piece0),
    .emit_piece1(emit_piece1),
    .emit_path_start(emit_path_start),
    .emit_path_end(emit_path_end),
    .emit_ready(emit_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tready(m_axis_tready),
    .sweep_done(sweep_done)
  );

  // Flags
  status u_status (
    .clk(clk),
    .rst_n(rst_n_int),
    .seg_overflow(seg_overflow),
    .config_error(config_error),
    .clearing(clearing),
    .ingress_busy(ingress_busy),
    .sweep_active(sweep_active),
    .test_active(test_active),
    .status_busy(status_busy),
    .status_seg_overflow(status_seg_overflow),
    .status_config_error(status_config_error)
  );

endmodule
