// Memory-test port

module memory_test (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_en,
  input  logic [3:0]  mbist_select,
  input  logic [8:0]  mbist_addr,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [15:0] mbist_wdata,
  input  logic [3:0]  mbist_wmask,
  input  logic [1:0]  mbist_slice,
  output logic [15:0] mbist_rdata,

  input  logic        status_busy,
  output logic        test_active,
  output logic        ingress_hold,

  output logic [9:0]  bist_enable,
  output logic [9:0]  bist_read,
  output logic [9:0]  bist_write,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_din,
  output logic [63:0] bist_mask,

  input  logic [63:0] seg_store_0_dout,
  input  logic [63:0] seg_store_1_dout,
  input  logic [15:0] link_0_dout,
  input  logic [15:0] link_1_dout,
  input  logic [63:0] active_0_dout,
  input  logic [63:0] active_1_dout,
  input  logic [31:0] row_table_0_a_dout,
  input  logic [31:0] row_table_0_b_dout,
  input  logic [31:0] row_table_1_a_dout,
  input  logic [31:0] row_table_1_b_dout
);

  logic        enable_q;
  logic [3:0]  select_q;
  logic [8:0]  addr_q;
  logic        write_q;
  logic        read_q;
  logic [15:0] wdata_q;
  logic [3:0]  wmask_q;
  logic [1:0]  slice_q;
  logic        busy_q;

  logic        running_q;
  logic        ignored_q;
  logic        tested_q;
  logic        start;
  logic        running_next;

  logic [15:0] port_selected;
  logic [15:0] port_settled_q;
  logic [15:0] request_allowed;
  logic        read_taken;

  logic        read_stage_1_q;
  logic        read_stage_2_q;
  logic [3:0]  select_stage_1_q;
  logic [3:0]  select_stage_2_q;
  logic [1:0]  slice_stage_1_q;
  logic [1:0]  slice_stage_2_q;
  logic [63:0] read_word;
  logic [15:0] read_slice;

  // Sample the south pins, and status_busy as the tester sees it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      select_q <= '0;
      addr_q <= '0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      wdata_q <= '0;
      wmask_q <= '0;
      slice_q <= '0;
      busy_q <= 1'b1;
    end else begin
      enable_q <= mbist_en;
      select_q <= mbist_select;
      addr_q <= mbist_addr;
      write_q <= mbist_write;
      read_q <= mbist_read;
      wdata_q <= mbist_wdata;
      wmask_q <= mbist_wmask;
      slice_q <= mbist_slice;
      busy_q <= status_busy;
    end
  end

  // Start a test when mbist_en rises while idle. A rise while busy is ignored
  // until mbist_en falls again.
  assign start = enable_q & ~running_q & ~ignored_q & ~busy_q;
  assign running_next = enable_q & (running_q | start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      ignored_q <= 1'b0;
      tested_q <= 1'b0;
    end else begin
      running_q <= running_next;
      ignored_q <= enable_q & ~running_next;
      tested_q <= tested_q | start;
    end
  end

  assign test_active = running_q;

  // Keep the west port closed while mbist_en is high and after any test until reset
  assign ingress_hold = enable_q | tested_q;

  // Decode every select, so that a read of a select without a macro port is carried out too
  for (genvar port = 0; port < 16; port++) begin : select_port
    assign port_selected[port] = running_q & (select_q == port);
  end

  // Enable only the selected macro port
  assign bist_enable = port_selected[9:0];

  // Take a request only after the port's BIST enable has been high for a cycle,
  // because the macro allows no access in the cycle after BIST_EN changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_settled_q <= '0;
    end else begin
      port_settled_q <= port_selected;
    end
  end

  assign request_allowed = port_selected & port_settled_q & {16{enable_q}};
  assign bist_read = request_allowed[9:0] & {10{read_q}};
  assign bist_write = request_allowed[9:0] & {10{write_q}};
  assign read_taken = read_q & |request_allowed;

  // Repeat the pattern over the word and widen the slice mask
  assign bist_addr = addr_q;
  assign bist_din = {4{wdata_q}};
  assign bist_mask = {{16{wmask_q[3]}}, {16{wmask_q[2]}}, {16{wmask_q[1]}}, {16{wmask_q[0]}}};

  // Follow a read through the macro and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_1_q <= 1'b0;
      read_stage_2_q <= 1'b0;
      select_stage_1_q <= '0;
      select_stage_2_q <= '0;
      slice_stage_1_q <= '0;
      slice_stage_2_q <= '0;
    end else begin
      read_stage_1_q <= read_taken;
      read_stage_2_q <= read_stage_1_q;
      select_stage_1_q <= select_q;
      select_stage_2_q <= select_stage_1_q;
      slice_stage_1_q <= slice_q;
      slice_stage_2_q <= slice_stage_1_q;
    end
  end

  // Pick the slice of the port read, zero beyond the macro's width
  always_comb begin
    case (select_stage_2_q)
      4'd0: read_word = seg_store_0_dout;
      4'd1: read_word = seg_store_1_dout;
      4'd2: read_word = {48'b0, link_0_dout};
      4'd3: read_word = {48'b0, link_1_dout};
      4'd4: read_word = active_0_dout;
      4'd5: read_word = active_1_dout;
      4'd6: read_word = {32'b0, row_table_0_a_dout};
      4'd7: read_word = {32'b0, row_table_0_b_dout};
      4'd8: read_word = {32'b0, row_table_1_a_dout};
      4'd9: read_word = {32'b0, row_table_1_b_dout};
      default: read_word = '0;
    endcase
  end

  assign read_slice = read_word[slice_stage_2_q * 16 +: 16];

  // Hold the read data at the pins until the next read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_rdata <= '0;
    end else if (read_stage_2_q) begin
      mbist_rdata <= read_slice;
    end
  end

endmodule
