// Piece sort

module piece_sort #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [9:0]          sweep_width,
  // Row stream
  input  logic                stream_valid,
  input  logic [1:0]          stream_kind,
  input  logic [7:0]          stream_row,
  input  logic [63:0]         stream_entry,
  output logic                stream_credit,
  // Chunks to the lanes
  output logic [LANES-1:0]    chunk_valid,
  output logic [2:0]          chunk_tag,
  output logic [9:0]          chunk_start,
  output logic [2:0]          chunk_columns,
  output logic [21:0]         chunk_xleft,
  output logic [21:0]         chunk_xright,
  output logic [5:0]          chunk_ya,
  output logic [6:0]          chunk_yb,
  output logic [14:0]         chunk_m,
  output logic [3:0]          chunk_e,
  output logic                chunk_negative,
  output logic                chunk_horizontal,
  output logic                chunk_delta,
  output logic                chunk_left_end,
  output logic                chunk_right_end,
  output logic                lane_cancel,
  input  logic [LANES-1:0]    lane_ready,
  // Pieces from the lanes
  input  logic [LANES-1:0]    piece_valid,
  input  logic [3*LANES-1:0]  piece_tag,
  input  logic [28*LANES-1:0] piece_points,
  input  logic [LANES-1:0]    piece_delta,
  // Pieces to the strip emitter
  output logic [1:0]          emit_valid,
  output logic [63:0]         emit_piece0,
  output logic [63:0]         emit_piece1,
  output logic                emit_path_start,
  output logic                emit_path_end,
  input  logic                emit_ready,
  // Row verdict to the merge
  output logic                verdict_valid,
  output logic                verdict_replay
);

  localparam logic [1:0] STREAM_PATH_START = 2'd0;
  localparam logic [1:0] STREAM_ROW_END = 2'd1;
  localparam logic [1:0] STREAM_ENTRY = 2'd2;
  localparam logic [1:0] STREAM_PATH_END = 2'd3;

  localparam logic [9:0] NO_COLUMN = 10'h3FF;
  localparam logic [3:0] STREAM_DEPTH = 4'd8;
  localparam logic [3:0] REMAINDER_DEPTH = 4'd8;

  // Columns are counted from column -1, so column v is u = v + 1 here
  typedef struct packed {
    logic [7:0]  row;
    logic [21:0] xleft;
    logic [21:0] xright;
    logic [5:0]  ya;
    logic [6:0]  yb;
    logic [14:0] m;
    logic [3:0]  e;
    logic        negative;
    logic        horizontal;
    logic        winding;
    logic        delta;
  } chunk_span_t;

  typedef struct packed {
    chunk_span_t chunk;
    logic        right_clamped;
  } span_t;

  typedef struct packed {
    logic [1:0] kind;
    logic       no_pieces;
    logic       clipped;
    logic [9:0] first;
    logic [9:0] last;
    span_t      span;
  } stream_record_t;

  typedef struct packed {
    logic [9:0] start;
    logic [9:0] last;
    logic [8:0] position;
    span_t      span;
  } remainder_t;

  // Intake
  logic [14:0] intake_bottom;
  logic [6:0]  intake_yb;
  logic        intake_horizontal;
  logic        land_valid;
  logic [1:0]  land_kind;
  logic [7:0]  land_row;
  logic [19:0] land_slope;
  logic [21:0] land_xleft;
  logic        land_winding;
  logic [5:0]  land_ya;
  logic [6:0]  land_yb;
  logic        land_horizontal;
  logic [6:0]  land_span;
  logic [23:0] land_length_end;
  logic [21:0] span_other;
  logic        slope_valid;
  logic [1:0]  slope_kind;
  logic [7:0]  slope_row;
  logic [19:0] slope_field;
  logic [21:0] slope_xleft;
  logic        slope_winding;
  logic [5:0]  slope_ya;
  logic [6:0]  slope_yb;
  logic        slope_horizontal;
  logic [23:0] slope_length_end;
  logic        end_valid;
  logic [1:0]  end_kind;
  logic [7:0]  end_row;
  logic [19:0] end_slope;
  logic [21:0] end_xleft;
  logic        end_winding;
  logic [5:0]  end_ya;
  logic [6:0]  end_yb;
  logic        end_horizontal;
  logic [23:0] end_length_end;
  logic [23:0] end_xright;
  logic        range_valid;
  logic [1:0]  range_kind;
  logic [7:0]  range_row;
  logic [19:0] range_slope;
  logic [21:0] range_xleft;
  logic        range_winding;
  logic [5:0]  range_ya;
  logic [6:0]  range_yb;
  logic        range_horizontal;
  logic [21:0] range_xright;
  logic [13:0] range_last_raw;
  logic        range_nonempty;
  logic        columns_valid;
  logic [1:0]  columns_kind;
  span_t       columns_span;
  logic [11:0] columns_first_raw;
  logic [13:0] columns_last_raw;
  logic [9:0]  width;
  logic        no_pieces;
  logic        right_clamped;
  logic [9:0]  first_column;
  logic [9:0]  last_column;
  logic [9:0]  window_start;
  logic        window_clips;
  logic        window_empty;
  stream_record_t intake_record;

  // Stream buffer
  stream_record_t [7:0] stream_records;
  logic [2:0]  stream_read;
  logic [2:0]  stream_write;
  logic [3:0]  stream_count;
  stream_record_t head;
  logic        head_valid;
  logic        head_entry;
  logic        head_skip;
  logic [9:0]  head_columns;
  logic        stream_pop;

  // Remainders of long entries, kept in start order
  remainder_t [7:0] remainders;
  logic [2:0]  remainder_read;
  logic [2:0]  remainder_write;
  logic [3:0]  remainder_count;
  remainder_t  remainder_head;
  logic        remainder_valid;
  logic [9:0]  remainder_columns;

  // Dealer
  logic        pending_valid;
  logic [9:0]  pending_start;
  logic [2:0]  pending_columns;
  logic [8:0]  pending_position;
  logic        pending_left_end;
  logic        pending_right_end;
  chunk_span_t pending_span;
  logic [8:0]  deal_position;
  logic [9:0]  last_first;
  logic        deal_tag;
  logic        deal_ahead;
  logic [9:0]  stream_front;
  logic        remainder_first;
  logic        head_needs_remainder;
  logic        remainders_full;
  logic        load_pending;
  logic        take_remainder;
  logic        take_stream;
  logic        remainder_blocked;
  logic        row_end_pop;
  logic        marker_pop;
  logic        dealer_idle;
  logic [9:0]  choice_start;
  logic [9:0]  choice_next_start;
  logic [9:0]  head_next_start;
  logic [9:0]  remainder_next_start;
  logic [9:0]  choice_last;
  logic [9:0]  choice_columns;
  logic [8:0]  choice_position;
  span_t       choice_span;
  logic        remainder_push;
  logic        remainder_pop;
  logic        remainder_beyond;
  logic        stream_beyond;
  logic        skip_remainder;
  logic        skip_stream;
  logic [2:0]  deal_columns;
  logic        deal_right_end;
  logic [9:0]  dealer_front;
  logic        deal_now;
  logic [2:0]  deal_buffer;
  logic [LANES-1:0] deal_lane;
  logic        any_lane;
  logic        any_buffer;

  // Window close
  logic        heads_level;
  logic        next_known;
  logic        close_now;
  logic        closed;
  logic [9:0]  close_column;
  logic        window_cut;
  logic        verdict_now;
  logic        verdict_cut;
  logic        verdict_sent;
  logic [3:0]  pass_entries;

  // Chunk buffers
  logic [7:0]        buffer_valid;
  logic [7:0]        buffer_tag;
  logic [7:0][7:0]   buffer_row;
  logic [7:0][8:0]   buffer_position;
  logic [7:0][9:0]   buffer_head;
  logic [7:0][2:0]   buffer_columns;
  logic [3:0]        buffer_index [8];
  logic [3:0]        buffer_produced [8];
  logic [7:0]        buffer_winding;
  logic [7:0]        buffer_negative;
  logic [7:0][13:0]  buffer_first_left;
  logic [14:0]       buffer_pieces [8][8];
  logic [7:0]        position_before [8];
  logic [7:0]        buffer_free;
  logic [7:0]        held_by_output;
  logic [7:0]        arriving;
  logic [7:0]        piece_write;
  logic [7:0][14:0]  piece_write_data;
  logic [7:0][13:0]  piece_write_left;

  // Release
  logic [9:0]        column0;
  logic [9:0]        column1;
  logic [9:0]        column2;
  logic [9:0]        column3;
  logic [9:0]        front;
  logic              release_tag;
  logic [2:0]        below_front;
  logic [7:0]        in_row;
  logic [7:0]        in_window;
  logic [7:0][1:0]   offset;
  logic [7:0]        precedes [8];
  logic [7:0]        first_hot;
  logic [7:0]        second_hot;
  logic              second_any;
  logic [2:0]        first_buffer;
  logic [2:0]        second_buffer;
  logic [1:0]        release_reach;
  logic [7:0]        head_ready;
  logic [7:0]        next_ready;
  logic [7:0]        self_first;
  logic [7:0]        release_first_hot;
  logic [7:0]        release_self_hot;
  logic [7:0]        release_other_hot;
  logic              self_ok;
  logic              other_ok;
  logic              release_first;
  logic              release_self;
  logic              release_other;
  logic              release_switch;
  logic              advance_by_three;
  logic              jump;

  // Jump target: the smallest head past the window a cycle ago. A buffer in the window then is either
  // empty now or still in the window, so this is the smallest head whenever the window is empty.
  logic [7:0][9:0]   head_value;
  logic [7:0]        head_lower [8];
  logic [7:0]        head_smallest;
  logic [9:0]        heads_minimum;
  logic [9:0]        jump_heads;
  logic              jump_valid;
  logic [9:0]        jump_target;
  logic [9:0]        jump_target1;
  logic [9:0]        jump_target2;
  logic [9:0]        jump_target3;

  // Output stages
  logic              out_valid0;
  logic              out_valid1;
  logic [2:0]        out_buffer0;
  logic [2:0]        out_buffer1;
  logic [2:0]        out_slot0;
  logic [2:0]        out_slot1;
  logic [9:0]        out_column0;
  logic [9:0]        out_column1;
  logic              out_next1;
  logic              out_path_start;
  logic              out_path_end;
  logic [9:0]        emit_column1;
  logic [13:0]       left0;
  logic [13:0]       left1;

  // Rebuild a piece from its left and right points: a negative slope enters on the right
  function automatic logic [63:0] piece_word(input logic [14:0] right, input logic [13:0] left,
                                             input logic negative, input logic winding,
                                             input logic [7:0] row, input logic [9:0] column);
    logic [8:0]  tile_column;
    logic [27:0] points;
    tile_column = (column == 10'd0) ? 9'd0 : 9'(column - 10'd1);
    points = negative ? {left, right[13:0]} : {right[13:0], left};
    return {5'd0, column == 10'd0, tile_column, row, 11'd0, right[14], winding, points};
  endfunction

  // Find the entry's span in the row
  assign intake_bottom = stream_entry[63:49];
  assign intake_yb = (intake_bottom[14:6] == {1'b0, stream_row}) ? {1'b0, intake_bottom[5:0]} : 7'd64;
  assign intake_horizontal = intake_yb == {1'b0, stream_entry[48:43]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_kind <= STREAM_PATH_START;
      land_row <= '0;
      land_slope <= '0;
      land_xleft <= '0;
      land_winding <= 1'b0;
      land_ya <= '0;
      land_yb <= '0;
      land_horizontal <= 1'b0;
      land_span <= '0;
      land_length_end <= '0;
    end else begin
      land_valid <= stream_valid;
      land_kind <= stream_kind;
      land_row <= stream_row;
      land_slope <= stream_entry[19:0];
      land_xleft <= stream_entry[41:20];
      land_winding <= stream_entry[42];
      land_ya <= stream_entry[48:43];
      land_yb <= intake_yb;
      land_horizontal <= intake_horizontal;
      land_span <= intake_yb - {1'b0, stream_entry[48:43]};
      land_length_end <= {{2{stream_entry[41]}}, stream_entry[41:20]} + {2'b00, stream_entry[17:0], 4'd0};
    end
  end

  // Other end of a sloped entry in the row
  slope_step u_span (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_x        (land_xleft),
    .in_subtract (1'b0),
    .in_m        (land_slope[14:0]),
    .in_e        (land_slope[18:15]),
    .in_d        (land_span),
    .out_x       (span_other)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
      slope_kind <= STREAM_PATH_START;
      slope_row <= '0;
      slope_field <= '0;
      slope_xleft <= '0;
      slope_winding <= 1'b0;
      slope_ya <= '0;
      slope_yb <= '0;
      slope_horizontal <= 1'b0;
      slope_length_end <= '0;
      end_valid <= 1'b0;
      end_kind <= STREAM_PATH_START;
      end_row <= '0;
      end_slope <= '0;
      end_xleft <= '0;
      end_winding <= 1'b0;
      end_ya <= '0;
      end_yb <= '0;
      end_horizontal <= 1'b0;
      end_length_end <= '0;
    end else begin
      slope_valid <= land_valid;
      slope_kind <= land_kind;
      slope_row <= land_row;
      slope_field <= land_slope;
      slope_xleft <= land_xleft;
      slope_winding <= land_winding;
      slope_ya <= land_ya;
      slope_yb <= land_yb;
      slope_horizontal <= land_horizontal;
      slope_length_end <= land_length_end;
      end_valid <= slope_valid;
      end_kind <= slope_kind;
      end_row <= slope_row;
      end_slope <= slope_field;
      end_xleft <= slope_xleft;
      end_winding <= slope_winding;
      end_ya <= slope_ya;
      end_yb <= slope_yb;
      end_horizontal <= slope_horizontal;
      end_length_end <= slope_length_end;
    end
  end

  // Right end of the span, and the last column before limits
  assign end_xright = end_horizontal ? end_length_end : {{2{span_other[21]}}, span_other};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_kind <= STREAM_PATH_START;
      range_row <= '0;
      range_slope <= '0;
      range_xleft <= '0;
      range_winding <= 1'b0;
      range_ya <= '0;
      range_yb <= '0;
      range_horizontal <= 1'b0;
      range_xright <= '0;
      range_last_raw <= '0;
      range_nonempty <= 1'b0;
    end else begin
      range_valid <= end_valid;
      range_kind <= end_kind;
      range_row <= end_row;
      range_slope <= end_slope;
      range_xleft <= end_xleft;
      range_winding <= end_winding;
      range_ya <= end_ya;
      range_yb <= end_yb;
      range_horizontal <= end_horizontal;
      range_xright <= end_xright[21:0];
      range_last_raw <= 14'((end_xright - 24'd1) >> 10);
      range_nonempty <= $signed(end_xright) > $signed({{2{end_xleft[21]}}, end_xleft});
    end
  end

  // Column range, limited to column -1 and the width
  assign width = (sweep_width == 10'd0) ? 10'd512 : sweep_width;
  assign columns_first_raw = range_xleft[21:10];
  assign columns_last_raw = range_nonempty ? range_last_raw : {{2{range_xleft[21]}}, range_xleft[21:10]};
  assign no_pieces = $signed(columns_first_raw) >= $signed({2'b00, width});
  assign right_clamped = $signed(columns_last_raw) >= $signed({4'd0, width});
  assign first_column = no_pieces ? NO_COLUMN : (columns_first_raw[11] ? 10'd0 : columns_first_raw[9:0] + 10'd1);
  always_comb begin
    if (right_clamped) begin
      last_column = width;
    end else if (columns_last_raw[13]) begin
      last_column = 10'd0;
    end else begin
      last_column = columns_last_raw[9:0] + 10'd1;
    end
  end

  // Clip the span to the window of a replayed pass: the window starts at the column after the last close
  assign window_clips = window_start > first_column;
  assign window_empty = last_column < window_start;

  always_comb begin
    columns_valid = range_valid;
    columns_kind = range_kind;
    columns_span.chunk.row = range_row;
    columns_span.chunk.xleft = range_xleft;
    columns_span.chunk.xright = range_xright;
    columns_span.chunk.ya = range_ya;
    columns_span.chunk.yb = range_yb;
    columns_span.chunk.m = range_slope[14:0];
    columns_span.chunk.e = range_slope[18:15];
    columns_span.chunk.negative = range_slope[19] && !range_horizontal;
    columns_span.chunk.horizontal = range_horizontal;
    columns_span.chunk.winding = range_winding;
    columns_span.chunk.delta = range_ya == 6'd0 && !range_horizontal;
    columns_span.right_clamped = right_clamped;
    intake_record.kind = columns_kind;
    intake_record.no_pieces = no_pieces || window_empty;
    intake_record.clipped = window_clips;
    intake_record.first = window_clips ? window_start : first_column;
    intake_record.last = last_column;
    intake_record.span = columns_span;
  end

  // Stream buffer
  assign head = stream_records[stream_read];
  assign head_valid = stream_count != 4'd0;
  assign head_entry = head_valid && head.kind == STREAM_ENTRY;
  assign head_skip = head_entry && head.no_pieces;
  assign head_columns = head.last - head.first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_records <= '0;
      stream_read <= '0;
      stream_write <= '0;
      stream_count <= '0;
      stream_credit <= 1'b0;
    end else begin
      stream_credit <= stream_pop;
      if (columns_valid) begin
        stream_records[stream_write] <= intake_record;
        stream_write <= stream_write + 3'd1;
      end
      if (stream_pop) begin
        stream_read <= stream_read + 3'd1;
      end
      if (columns_valid && !stream_pop) begin
        stream_count <= stream_count + 4'd1;
      end else if (stream_pop && !columns_valid) begin
        stream_count <= stream_count - 4'd1;
      end
    end
  end

  // Deal next the chunk that starts leftmost: a remainder wins a tie, since its entry comes first
  assign remainder_head = remainders[remainder_read];
  assign remainder_valid = remainder_count != 4'd0;
  assign remainder_columns = remainder_head.last - remainder_head.start;
  assign remainders_full = remainder_count == REMAINDER_DEPTH;

  always_comb begin
    if (!head_valid) begin
      stream_front = last_first;
    end else if (head_entry) begin
      stream_front = head.first;
    end else if (head.kind == STREAM_ROW_END) begin
      stream_front = NO_COLUMN;
    end else begin
      // A path marker: the first row of the next path starts at column -1
      stream_front = 10'd0;
    end
  end

  assign remainder_first = remainder_valid && remainder_head.start <= stream_front;
  assign head_needs_remainder = head_columns >= 10'd8 && !closed;
  assign remainder_blocked = head_entry && !head_skip && !remainder_first && head_needs_remainder && remainders_full;
  assign load_pending = !pending_valid || deal_now;

  // After a close only chunks at the close column are dealt, and the rest of the pass is skipped
  assign remainder_beyond = closed && remainder_head.start != close_column;
  assign stream_beyond = closed && head.first != close_column;
  assign skip_remainder = remainder_valid && remainder_beyond;
  assign skip_stream = head_entry && !head_skip && stream_beyond;

  assign take_remainder = load_pending && remainder_valid && remainder_first && !remainder_beyond;
  assign take_stream = load_pending && head_entry && !head_skip && !remainder_first && !remainder_blocked
                       && !stream_beyond;

  assign dealer_idle = !pending_valid && !remainder_valid && !deal_ahead;
  assign row_end_pop = head_valid && head.kind == STREAM_ROW_END && dealer_idle;
  assign marker_pop = head_valid && (head.kind == STREAM_PATH_START || head.kind == STREAM_PATH_END)
                      && dealer_idle && buffer_valid == 8'd0 && emit_ready;
  assign stream_pop = take_stream || head_skip || skip_stream || row_end_pop || marker_pop;

  // Start of what remains after the chunk, for both candidates ahead of the choice
  assign head_next_start = head.first + 10'd8;
  assign remainder_next_start = remainder_head.start + 10'd8;

  always_comb begin
    if (take_remainder) begin
      choice_next_start = remainder_next_start;
    end else begin
      choice_next_start = head_next_start;
    end
  end

  always_comb begin
    if (take_remainder) begin
      choice_start = remainder_head.start;
      choice_last = remainder_head.last;
      choice_columns = remainder_columns;
      choice_position = remainder_head.position;
      choice_span = remainder_head.span;
    end else begin
      choice_start = head.first;
      choice_last = head.last;
      choice_columns = head_columns;
      choice_position = deal_position;
      choice_span = head.span;
    end
  end

  assign remainder_push = (take_remainder || take_stream) && choice_columns >= 10'd8 && !closed;
  assign remainder_pop = take_remainder || skip_remainder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_start <= '0;
      pending_columns <= '0;
      pending_position <= '0;
      pending_left_end <= 1'b0;
      pending_right_end <= 1'b0;
      pending_span <= '0;
    end else if (take_remainder || take_stream) begin
      pending_valid <= 1'b1;
      pending_start <= choice_start;
      pending_columns <= (choice_columns >= 10'd7) ? 3'd7 : choice_columns[2:0];
      pending_position <= choice_position;
      pending_left_end <= take_stream && !head.clipped;
      pending_right_end <= choice_columns <= 10'd7 && !choice_span.right_clamped;
      pending_span <= choice_span.chunk;
    end else if (deal_now) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainders <= '0;
      remainder_read <= '0;
      remainder_write <= '0;
      remainder_count <= '0;
    end else begin
      if (remainder_push) begin
        remainders[remainder_write] <= {choice_next_start, choice_last, choice_position, choice_span};
        remainder_write <= remainder_write + 3'd1;
      end
      if (remainder_pop) begin
        remainder_read <= remainder_read + 3'd1;
      end
      if (remainder_push && !remainder_pop) begin
        remainder_count <= remainder_count + 4'd1;
      end else if (remainder_pop && !remainder_push) begin
        remainder_count <= remainder_count - 4'd1;
      end
    end
  end

  // Row order of the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deal_position <= '0;
      last_first <= '0;
      deal_tag <= 1'b0;
      deal_ahead <= 1'b0;
    end else begin
      if (row_end_pop) begin
        deal_position <= '0;
        last_first <= '0;
        deal_tag <= !deal_tag;
        deal_ahead <= 1'b1;
      end else begin
        if (take_stream) begin
          deal_position <= deal_position + 9'd1;
          last_first <= head.first;
        end else if (head_skip) begin
          // An entry that a window pass skips still bounds where the next one starts
          last_first <= head.first;
        end
        if (release_switch) begin
          deal_ahead <= 1'b0;
        end
      end
    end
  end

  // Hand the pending chunk to a free lane and a free buffer
  // A buffer that the output stage still reads is free again once that stage moves on
  assign buffer_free = ~buffer_valid & ~(held_by_output & {8{!emit_ready}});
  assign any_lane = lane_ready != '0;
  assign any_buffer = buffer_free != 8'd0;
  assign deal_now = pending_valid && any_lane && any_buffer;

  // A chunk dealt after a close keeps only its column at the close
  assign deal_columns = closed ? 3'd0 : pending_columns;
  assign deal_right_end = pending_right_end && (!closed || pending_columns == 3'd0);

  always_comb begin
    deal_buffer = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (buffer_free[index]) begin
        deal_buffer = 3'(index);
      end
    end
  end

  always_comb begin
    deal_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_ready[lane]) begin
        deal_lane = '0;
        deal_lane[lane] = 1'b1;
      end
    end
  end

  assign chunk_valid = deal_now ? deal_lane : '0;
  assign chunk_tag = deal_buffer;
  assign chunk_start = pending_start;
  assign chunk_columns = deal_columns;
  assign chunk_xleft = pending_span.xleft;
  assign chunk_xright = pending_span.xright;
  assign chunk_ya = pending_span.ya;
  assign chunk_yb = pending_span.yb;
  assign chunk_m = pending_span.m;
  assign chunk_e = pending_span.e;
  assign chunk_negative = pending_span.negative;
  assign chunk_horizontal = pending_span.horizontal;
  assign chunk_delta = pending_span.delta;
  assign chunk_left_end = pending_left_end;
  assign chunk_right_end = deal_right_end;

  // Window close: every buffer holds a chunk of this pass whose next piece is waiting at the column where
  // the next chunk starts. No piece can leave then, and no buffer can free.
  always_comb begin
    heads_level = 1'b1;
    for (int index = 0; index < 8; index++) begin
      heads_level = heads_level && in_row[index] && offset[index] == offset[0]
                    && buffer_produced[index] > buffer_index[index];
    end
  end

  assign next_known = pending_valid || remainder_first || head_entry;
  assign close_now = heads_level && offset[0] != 2'd3 && !closed && !deal_ahead && next_known
                     && buffer_head[0] == dealer_front;

  // Stop every lane at the close, since each one cuts a chunk of this pass past the close column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 1'b0;
      close_column <= '0;
      window_cut <= 1'b0;
      lane_cancel <= 1'b0;
    end else begin
      lane_cancel <= close_now;
      if (row_end_pop) begin
        closed <= 1'b0;
        window_cut <= 1'b0;
      end else if (close_now) begin
        closed <= 1'b1;
        close_column <= dealer_front;
        for (int index = 0; index < 8; index++) begin
          if (buffer_index[index] != {1'b0, buffer_columns[index]}) begin
            window_cut <= 1'b1;
          end
        end
      end else if (skip_remainder || skip_stream || (deal_now && closed && pending_columns != 3'd0)) begin
        window_cut <= 1'b1;
      end
    end
  end

  // Verdict in the cycle that deals the last chunk of the pass: done, or replay from the column after the close.
  // The merge waits for none after a pass of at most eight entries, which cannot close.
  assign verdict_now = head_valid && head.kind == STREAM_ROW_END && !remainder_valid && (!pending_valid || deal_now)
                       && !verdict_sent && pass_entries > 4'd8;
  assign verdict_cut = window_cut || (deal_now && closed && pending_columns != 3'd0);
  assign verdict_valid = verdict_now;
  assign verdict_replay = verdict_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_sent <= 1'b0;
      window_start <= '0;
      pass_entries <= '0;
    end else begin
      if (row_end_pop) begin
        pass_entries <= '0;
      end else if ((take_stream || head_skip || skip_stream) && pass_entries <= 4'd8) begin
        pass_entries <= pass_entries + 4'd1;
      end
      if (verdict_now) begin
        window_start <= verdict_cut ? close_column + 10'd1 : 10'd0;
      end
      if (row_end_pop) begin
        verdict_sent <= 1'b0;
      end else if (verdict_now) begin
        verdict_sent <= 1'b1;
      end
    end
  end

  // Each buffer takes the pieces of the one lane that cuts its chunk, in the next free slot. A slot keeps
  // the right point and the delta flag, since every left point but the first is the right point of the
  // piece before it, moved to x = 0.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      piece_write[index] = 1'b0;
      piece_write_data[index] = '0;
      piece_write_left[index] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (piece_valid[lane] && piece_tag[3 * lane +: 3] == 3'(index)) begin
          piece_write[index] = 1'b1;
          if (buffer_negative[index]) begin
            piece_write_data[index] = piece_write_data[index] | {piece_delta[lane], piece_points[28 * lane +: 14]};
            piece_write_left[index] = piece_write_left[index] | piece_points[28 * lane + 14 +: 14];
          end else begin
            piece_write_data[index] = piece_write_data[index] | {piece_delta[lane], piece_points[28 * lane + 14 +: 14]};
            piece_write_left[index] = piece_write_left[index] | piece_points[28 * lane +: 14];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        for (int slot = 0; slot < 8; slot++) begin
          buffer_pieces[index][slot] <= '0;
        end
      end
      buffer_first_left <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (piece_write[index] && buffer_produced[index] == 4'd0) begin
          buffer_first_left[index] <= piece_write_left[index];
        end
        for (int slot = 0; slot < 8; slot++) begin
          if (piece_write[index] && buffer_produced[index] == 4'(slot)) begin
            buffer_pieces[index][slot] <= piece_write_data[index];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        buffer_produced[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (deal_now && deal_buffer == 3'(index)) begin
          buffer_produced[index] <= '0;
        end else if (piece_write[index]) begin
          buffer_produced[index] <= buffer_produced[index] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_tag <= '0;
      buffer_row <= '0;
      buffer_position <= '0;
      buffer_head <= '0;
      buffer_columns <= '0;
      for (int index = 0; index < 8; index++) begin
        buffer_index[index] <= '0;
        position_before[index] <= '0;
      end
      buffer_winding <= '0;
      buffer_negative <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (deal_now && deal_buffer == 3'(index)) begin
          buffer_valid[index] <= 1'b1;
          buffer_tag[index] <= deal_tag;
          buffer_row[index] <= pending_span.row;
          buffer_position[index] <= pending_position;
          buffer_head[index] <= pending_start;
          buffer_columns[index] <= deal_columns;
          buffer_index[index] <= '0;
          buffer_winding[index] <= pending_span.winding;
          buffer_negative[index] <= pending_span.negative;
          for (int other = 0; other < 8; other++) begin
            if (other != index) begin
              position_before[index][other] <= pending_position < buffer_position[other];
              position_before[other][index] <= buffer_position[other] < pending_position;
            end
          end
        end else if (close_now) begin
          buffer_columns[index] <= 3'(buffer_index[index]);
        end else if (release_first_hot[index]) begin
          if (release_self_hot[index]) begin
            buffer_head[index] <= buffer_head[index] + 10'd2;
            buffer_index[index] <= buffer_index[index] + 4'd2;
            buffer_valid[index] <= buffer_index[index] + 4'd1 != {1'b0, buffer_columns[index]};
          end else begin
            buffer_head[index] <= buffer_head[index] + 10'd1;
            buffer_index[index] <= buffer_index[index] + 4'd1;
            buffer_valid[index] <= buffer_index[index] != {1'b0, buffer_columns[index]};
          end
        end else if (release_other_hot[index]) begin
          buffer_head[index] <= buffer_head[index] + 10'd1;
          buffer_index[index] <= buffer_index[index] + 4'd1;
          buffer_valid[index] <= buffer_index[index] != {1'b0, buffer_columns[index]};
        end
      end
    end
  end

  // Heads at the release column or the next two are compared by offset and list position
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      in_row[index] = buffer_valid[index] && buffer_tag[index] == release_tag;
      if (!in_row[index]) begin
        offset[index] = 2'd3;
      end else if (buffer_head[index] == column0) begin
        offset[index] = 2'd0;
      end else if (buffer_head[index] == column1) begin
        offset[index] = 2'd1;
      end else if (buffer_head[index] == column2) begin
        offset[index] = 2'd2;
      end else begin
        offset[index] = 2'd3;
      end
      in_window[index] = offset[index] != 2'd3;
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      for (int other = 0; other < 8; other++) begin
        precedes[index][other] = offset[index] < offset[other]
                                 || (offset[index] == offset[other] && position_before[index][other]);
      end
    end
  end

  // First: the head that no other candidate precedes; second: the head that only the first precedes
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      first_hot[index] = in_window[index];
      for (int other = 0; other < 8; other++) begin
        if (other != index && in_window[other]) begin
          first_hot[index] = first_hot[index] && precedes[index][other];
        end
      end
    end
    for (int index = 0; index < 8; index++) begin
      second_hot[index] = in_window[index] && !first_hot[index];
      for (int other = 0; other < 8; other++) begin
        if (other != index && in_window[other] && !first_hot[other]) begin
          second_hot[index] = second_hot[index] && precedes[index][other];
        end
      end
    end
  end

  always_comb begin
    first_buffer = 3'd0;
    second_buffer = 3'd0;
    for (int index = 0; index < 8; index++) begin
      if (first_hot[index]) begin
        first_buffer = 3'(index);
      end
      if (second_hot[index]) begin
        second_buffer = 3'(index);
      end
    end
  end

  assign second_any = second_hot != 8'd0;

  // A piece may leave once no chunk still to be dealt can start at or left of its column
  assign below_front[0] = column0 < front;
  assign below_front[1] = column1 < front;
  assign below_front[2] = column2 < front;

  // Per buffer, all in parallel: a piece counts from the cycle in which its lane presents it, since the
  // output stage reads it a cycle later
  assign arriving = piece_write;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      head_ready[index] = (buffer_produced[index] > buffer_index[index]
                           || (arriving[index] && buffer_produced[index] == buffer_index[index]))
                          && below_front[offset[index]];
      next_ready[index] = buffer_index[index] != {1'b0, buffer_columns[index]}
                          && (buffer_produced[index] > buffer_index[index] + 4'd1
                              || (arriving[index] && buffer_produced[index] == buffer_index[index] + 4'd1))
                          && ((offset[index] == 2'd0 && below_front[1]) || (offset[index] == 2'd1 && below_front[2]));
      // The next piece of this buffer comes before every other head in the window
      self_first[index] = buffer_index[index] != {1'b0, buffer_columns[index]}
                          && offset[index] <= 2'd1;
      for (int other = 0; other < 8; other++) begin
        if (other != index && in_window[other]) begin
          self_first[index] = self_first[index]
                              && (offset[index] + 2'd1 < offset[other]
                                  || (offset[index] + 2'd1 == offset[other] && position_before[index][other]));
        end
      end
    end
  end

  // The second piece is the first buffer's next one when that comes first, else the second buffer's head.
  // Each buffer decides its own update from its one-hot select, which keeps the global terms off the path.
  assign self_ok = (first_hot & self_first) != 8'd0;
  assign other_ok = second_any && !self_ok;
  assign release_first = emit_ready && (first_hot & head_ready) != 8'd0;
  assign release_self = release_first && self_ok && (first_hot & next_ready) != 8'd0;
  assign release_other = release_first && other_ok && (second_hot & head_ready) != 8'd0;
  assign release_first_hot = {8{emit_ready}} & first_hot & head_ready;
  assign release_self_hot = release_first_hot & self_first & next_ready;
  assign release_other_hot = {8{release_first && other_ok}} & second_hot & head_ready;

  // Offsets of the released pieces as thermometer codes, so that the largest one is their OR
  always_comb begin
    release_reach = 2'b00;
    for (int index = 0; index < 8; index++) begin
      if (release_first_hot[index] || release_other_hot[index]) begin
        release_reach = release_reach | {offset[index] >= 2'd2, offset[index] != 2'd0};
      end
      if (release_self_hot[index]) begin
        release_reach = release_reach | {offset[index] != 2'd0, 1'b1};
      end
    end
  end

  // Row switch once the release row is dealt and empty; a path marker also restarts the release column
  assign release_switch = deal_ahead && in_row == 8'd0;

  // Release column: follow the last piece, step over empty columns, or jump
  assign jump_target = (jump_heads < front) ? jump_heads : front;
  assign jump_target1 = (jump_heads < front) ? jump_heads + 10'd1 : front + 10'd1;
  assign jump_target2 = (jump_heads < front) ? jump_heads + 10'd2 : front + 10'd2;
  assign jump_target3 = (jump_heads < front) ? jump_heads + 10'd3 : front + 10'd3;
  assign jump = in_window == 8'd0 && jump_valid && jump_heads >= column3 && front >= column3;
  assign advance_by_three = in_window == 8'd0 && below_front[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column0 <= 10'd0;
      column1 <= 10'd1;
      column2 <= 10'd2;
      column3 <= 10'd3;
      release_tag <= 1'b0;
    end else if (release_switch || marker_pop) begin
      column0 <= 10'd0;
      column1 <= 10'd1;
      column2 <= 10'd2;
      column3 <= 10'd3;
      if (release_switch) begin
        release_tag <= !release_tag;
      end
    end else begin
      if (release_reach[1]) begin
        column0 <= column2;
        column1 <= column3;
        column2 <= column3 + 10'd1;
        column3 <= column3 + 10'd2;
      end else if (release_reach[0]) begin
        column0 <= column1;
        column1 <= column2;
        column2 <= column3;
        column3 <= column3 + 10'd1;
      end else if (jump) begin
        column0 <= jump_target;
        column1 <= jump_target1;
        column2 <= jump_target2;
        column3 <= jump_target3;
      end else if (advance_by_three) begin
        column0 <= column3;
        column1 <= column3 + 10'd1;
        column2 <= column3 + 10'd2;
        column3 <= column3 + 10'd3;
      end
    end
  end

  // Front of the release row: where the dealer stands, or past the row once it is dealt
  always_comb begin
    if (pending_valid) begin
      dealer_front = pending_start;
    end else if (remainder_first) begin
      dealer_front = remainder_head.start;
    end else begin
      dealer_front = stream_front;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= '0;
    end else if ((deal_ahead && !release_switch) || row_end_pop) begin
      front <= NO_COLUMN;
    end else if (close_now) begin
      front <= dealer_front + 10'd1;
    end else if (!closed) begin
      front <= dealer_front;
    end
  end

  // Smallest head past the window, from all pairs compared at once; the lower index wins a tie
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      head_value[index] = (in_row[index] && !in_window[index]) ? buffer_head[index] : NO_COLUMN;
    end
    for (int index = 0; index < 8; index++) begin
      for (int other = 0; other < 8; other++) begin
        if (index < other) begin
          head_lower[index][other] = head_value[index] <= head_value[other];
        end else begin
          head_lower[index][other] = 1'b0;
        end
      end
    end
    heads_minimum = '0;
    for (int index = 0; index < 8; index++) begin
      head_smallest[index] = 1'b1;
      for (int other = 0; other < 8; other++) begin
        if (index < other) begin
          head_smallest[index] = head_smallest[index] && head_lower[index][other];
        end else if (other < index) begin
          head_smallest[index] = head_smallest[index] && !head_lower[other][index];
        end
      end
      if (head_smallest[index]) begin
        heads_minimum = heads_minimum | head_value[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_heads <= '0;
      jump_valid <= 1'b0;
    end else begin
      jump_heads <= heads_minimum;
      jump_valid <= !(release_switch || marker_pop);
    end
  end

  // Stage 1 of the output: which pieces leave
  assign held_by_output = ((out_valid0 ? 8'd1 : 8'd0) << out_buffer0) | ((out_valid1 ? 8'd1 : 8'd0) << out_buffer1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid0 <= 1'b0;
      out_valid1 <= 1'b0;
      out_buffer0 <= '0;
      out_buffer1 <= '0;
      out_slot0 <= '0;
      out_slot1 <= '0;
      out_column0 <= '0;
      out_column1 <= '0;
      out_next1 <= 1'b0;
      out_path_start <= 1'b0;
      out_path_end <= 1'b0;
    end else if (emit_ready) begin
      out_valid0 <= release_first;
      out_valid1 <= release_self || release_other;
      out_buffer0 <= first_buffer;
      out_buffer1 <= release_self ? first_buffer : second_buffer;
      out_slot0 <= 3'(buffer_index[first_buffer]);
      out_slot1 <= release_self ? 3'(buffer_index[first_buffer] + 4'd1) : 3'(buffer_index[second_buffer]);
      out_column0 <= buffer_head[first_buffer];
      out_column1 <= release_self ? buffer_head[first_buffer] : buffer_head[second_buffer];
      out_next1 <= release_self;
      out_path_start <= marker_pop && head.kind == STREAM_PATH_START;
      out_path_end <= marker_pop && head.kind == STREAM_PATH_END;
    end
  end

  // Stage 2: read the pieces
  assign emit_column1 = out_column1 + (out_next1 ? 10'd1 : 10'd0);
  assign left0 = (out_slot0 == 3'd0) ? buffer_first_left[out_buffer0]
                                     : {buffer_pieces[out_buffer0][out_slot0 - 3'd1][13:7], 7'd0};
  assign left1 = (out_slot1 == 3'd0) ? buffer_first_left[out_buffer1]
                                     : {buffer_pieces[out_buffer1][out_slot1 - 3'd1][13:7], 7'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= '0;
      emit_piece0 <= '0;
      emit_piece1 <= '0;
      emit_path_start <= 1'b0;
      emit_path_end <= 1'b0;
    end else if (emit_ready) begin
      emit_valid <= {out_valid1, out_valid0};
      emit_piece0 <= piece_word(buffer_pieces[out_buffer0][out_slot0], left0, buffer_negative[out_buffer0],
                                buffer_winding[out_buffer0], buffer_row[out_buffer0], out_column0);
      emit_piece1 <= piece_word(buffer_pieces[out_buffer1][out_slot1], left1, buffer_negative[out_buffer1],
                                buffer_winding[out_buffer1], buffer_row[out_buffer1], emit_column1);
      emit_path_start <= out_path_start;
      emit_path_end <= out_path_end;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  // No chunk is dealt in the cycle that stops the lanes
  cancel_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_cancel && deal_now));

  stream_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !(columns_valid && !stream_pop && stream_count == STREAM_DEPTH));
  /* verilator lint_on SYNCASYNCNET */

endmodule
