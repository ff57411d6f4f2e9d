// Clip lane

module clip_lane (
  input  logic        clk,
  input  logic        rst_n,
  // Chunk
  input  logic        chunk_valid,
  input  logic [2:0]  chunk_tag,
  input  logic [9:0]  chunk_start,
  input  logic [2:0]  chunk_columns,
  input  logic [21:0] chunk_xleft,
  input  logic [21:0] chunk_xright,
  input  logic [5:0]  chunk_ya,
  input  logic [6:0]  chunk_yb,
  input  logic [14:0] chunk_m,
  input  logic [3:0]  chunk_e,
  input  logic        chunk_negative,
  input  logic        chunk_horizontal,
  input  logic        chunk_delta,
  input  logic        chunk_left_end,
  input  logic        chunk_right_end,
  input  logic        chunk_cancel,
  output logic        lane_ready,
  // Pieces
  output logic        piece_valid,
  output logic [2:0]  piece_tag,
  output logic [27:0] piece_points,
  output logic        piece_delta
);

  // One column edge on its way through the divider. The left and right x are the point's x as seen
  // from the column right and left of the edge.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic [2:0] tag;
    logic       negative;
    logic       delta;
    logic       known;
    logic [6:0] y;
    logic [6:0] span;
    logic [6:0] left_x;
    logic [6:0] right_x;
  } edge_info_t;

  // Chunk registers
  logic        busy;
  logic        waiting;
  logic [3:0]  edge_index;
  logic [3:0]  edge_last;
  logic [9:0]  edge_column;
  logic [2:0]  tag;
  logic [22:0] crossing_base;
  logic [14:0] mantissa;
  logic [16:0] mantissa_triple;
  logic [3:0]  exponent;
  logic        negative;
  logic        horizontal;
  logic        delta;
  logic        left_end;
  logic        right_end;
  logic [5:0]  ya;
  logic [6:0]  yb;
  logic [6:0]  span;
  logic [6:0]  left_end_x;
  logic [6:0]  right_end_x;

  // Issue signals
  logic        load;
  logic        issue;
  logic        issue_last;
  logic [21:0] chunk_xa;
  logic        end_parity;
  logic        ends_in_left_column;
  edge_info_t  issue_info;
  logic [23:0] edge_x;
  logic [23:0] distance_minuend;
  logic [23:0] distance_subtrahend;
  logic [23:0] distance;
  logic [44:0] scaled;
  logic [21:0] numerator;

  // Divider stages: stage 0 holds the scaled distance, each later stage two more quotient bits
  edge_info_t  [3:0] stage_info;
  logic [3:0][14:0]  stage_mantissa;
  logic [2:0][16:0]  stage_triple;
  logic [3:1]        stage_saturated;
  logic [21:0]       remainder0;
  logic [19:0]       remainder1;
  logic [17:0]       remainder2;
  logic [15:0]       remainder3;
  logic [1:0]        quotient1;
  logic [3:0]        quotient2;
  logic [5:0]        quotient3;
  logic [16:0]       step0;
  logic [16:0]       step1;
  logic [16:0]       step2;

  // Output stage
  edge_info_t  final_info;
  logic        last_bit;
  logic [6:0]  quotient_even;
  logic [6:0]  quotient_odd;
  logic [6:0]  crossing_even;
  logic [6:0]  crossing_odd;
  logic [6:0]  edge_y;
  logic [6:0]  previous_x;
  logic [6:0]  previous_y;

  function automatic logic [16:0] radix4_step(input logic [16:0] window, input logic [14:0] divisor,
                                              input logic [16:0] triple);
    logic [17:0] less_one;
    logic [17:0] less_two;
    logic [17:0] less_three;
    less_one = {1'b0, window} - {3'b000, divisor};
    less_two = {1'b0, window} - {2'b00, divisor, 1'b0};
    less_three = {1'b0, window} - {1'b0, triple};
    // The rest is below the divisor, so 15 bits hold it
    if (!less_three[17]) begin
      return {2'd3, 15'(less_three[16:0])};
    end else if (!less_two[17]) begin
      return {2'd2, 15'(less_two[16:0])};
    end else if (!less_one[17]) begin
      return {2'd1, 15'(less_one[16:0])};
    end
    return {2'd0, window[14:0]};
  endfunction

  // Take a new chunk while idle or in the cycle of the last edge
  assign issue = busy && !waiting;
  assign issue_last = issue && edge_index == edge_last;
  assign lane_ready = !busy || issue_last;
  assign load = chunk_valid && lane_ready;

  // Precompute the chunk constants. The base is xa + 1024, so that the distance from the top end to the
  // left edge of column u is 1024 u - base.
  assign chunk_xa = chunk_negative ? chunk_xright : chunk_xleft;
  assign end_parity = chunk_start[0] ^ chunk_columns[0];
  assign ends_in_left_column = chunk_start == 10'd0 && chunk_columns == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      edge_last <= '0;
      crossing_base <= '0;
      mantissa <= '0;
      mantissa_triple <= '0;
      exponent <= '0;
      negative <= 1'b0;
      horizontal <= 1'b0;
      delta <= 1'b0;
      left_end <= 1'b0;
      right_end <= 1'b0;
      ya <= '0;
      yb <= '0;
      span <= '0;
      left_end_x <= '0;
      right_end_x <= '0;
    end else if (load) begin
      tag <= chunk_tag;
      edge_last <= {1'b0, chunk_columns} + 4'd1;
      crossing_base <= {chunk_xa[21], chunk_xa} + 23'd1024;
      mantissa <= chunk_m;
      mantissa_triple <= {1'b0, chunk_m, 1'b0} + {2'b00, chunk_m};
      exponent <= chunk_e;
      negative <= chunk_negative;
      horizontal <= chunk_horizontal;
      delta <= chunk_delta;
      left_end <= chunk_left_end;
      right_end <= chunk_right_end;
      ya <= chunk_ya;
      yb <= chunk_yb;
      span <= chunk_yb - {1'b0, chunk_ya};
      if (chunk_start == 10'd0) begin
        left_end_x <= 7'd0;
      end else begin
        left_end_x <= chunk_xleft[10:4] - {!chunk_start[0], 6'd0};
      end
      if (ends_in_left_column) begin
        right_end_x <= 7'd0;
      end else begin
        right_end_x <= chunk_xright[10:4] - {!end_parity, 6'd0};
      end
    end
  end

  // Edge sequence: edges 0 and 1 back to back, then one every two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      edge_index <= '0;
      edge_column <= '0;
    end else if (chunk_cancel) begin
      busy <= 1'b0;
      waiting <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      waiting <= 1'b0;
      edge_index <= '0;
      edge_column <= chunk_start;
    end else if (issue) begin
      busy <= !issue_last;
      waiting <= edge_index != 4'd0;
      edge_index <= edge_index + 4'd1;
      edge_column <= edge_column + 10'd1;
    end else begin
      waiting <= 1'b0;
    end
  end

  // Classify the edge: an end point, or a crossing of the column edge at x = 1024 * (edge_column - 1)
  always_comb begin
    issue_info.valid = issue;
    issue_info.first = edge_index == 4'd0;
    issue_info.tag = tag;
    issue_info.negative = negative;
    issue_info.delta = delta && ((edge_index == 4'd1 && left_end && !negative)
                                 || (edge_index == edge_last && right_end && negative));
    issue_info.span = span;
    issue_info.left_x = 7'd0;
    issue_info.right_x = (edge_column == 10'd1) ? 7'd0 : 7'd64;
    issue_info.known = horizontal;
    issue_info.y = {1'b0, ya};
    if (edge_index == 4'd0 && left_end) begin
      issue_info.known = 1'b1;
      issue_info.left_x = left_end_x;
      issue_info.y = negative ? yb : {1'b0, ya};
    end else if (edge_index == edge_last && right_end) begin
      issue_info.known = 1'b1;
      issue_info.right_x = right_end_x;
      issue_info.y = negative ? {1'b0, ya} : yb;
    end
  end

  // Distance from the top end to the edge, scaled by 2^(23 - 2e) and limited to 22 bits
  assign edge_x = {4'd0, edge_column, 10'd0};
  assign distance_minuend = negative ? {crossing_base[22], crossing_base} : edge_x;
  assign distance_subtrahend = negative ? edge_x : {crossing_base[22], crossing_base};
  assign distance = distance_minuend - distance_subtrahend;
  assign scaled = {distance[21:0], 23'd0} >> {exponent, 1'b0};
  assign numerator = (distance[23:22] != 2'b00 || scaled[44:22] != 23'd0) ? 22'h3FFFFF : scaled[21:0];

  // Stage 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_info[0] <= '0;
      stage_mantissa[0] <= '0;
      stage_triple[0] <= '0;
      remainder0 <= '0;
    end else begin
      stage_info[0] <= issue_info;
      stage_info[0].valid <= issue_info.valid && !chunk_cancel;
      stage_mantissa[0] <= mantissa;
      stage_triple[0] <= mantissa_triple;
      remainder0 <= numerator;
    end
  end

  // Restoring steps of two quotient bits, against one, two and three times the mantissa in parallel
  assign step0 = radix4_step(remainder0[21:5], stage_mantissa[0], stage_triple[0]);
  assign step1 = radix4_step(remainder1[19:3], stage_mantissa[1], stage_triple[1]);
  assign step2 = radix4_step(remainder2[17:1], stage_mantissa[2], stage_triple[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_info[3:1] <= '0;
      stage_mantissa[3:1] <= '0;
      stage_triple[2:1] <= '0;
      stage_saturated <= '0;
      remainder1 <= '0;
      remainder2 <= '0;
      remainder3 <= '0;
      quotient1 <= '0;
      quotient2 <= '0;
      quotient3 <= '0;
    end else begin
      stage_info[3:1] <= stage_info[2:0];
      stage_info[1].valid <= stage_info[0].valid && !chunk_cancel;
      stage_info[2].valid <= stage_info[1].valid && !chunk_cancel;
      stage_info[3].valid <= stage_info[2].valid && !chunk_cancel;
      stage_mantissa[3:1] <= stage_mantissa[2:0];
      stage_triple[2:1] <= stage_triple[1:0];
      stage_saturated <= {stage_saturated[2:1], remainder0[21:7] >= stage_mantissa[0]};
      remainder1 <= {step0[14:0], remainder0[4:0]};
      remainder2 <= {step1[14:0], remainder1[2:0]};
      remainder3 <= {step2[14:0], remainder2[0]};
      quotient1 <= step0[16:15];
      quotient2 <= {quotient1, step1[16:15]};
      quotient3 <= {quotient2, step2[16:15]};
    end
  end

  // Last quotient bit, with the crossing y ready for either value of it
  assign final_info = stage_info[3];
  assign last_bit = remainder3 >= {1'b0, stage_mantissa[3]};
  assign quotient_even = stage_saturated[3] ? 7'd127 : {quotient3, 1'b0};
  assign quotient_odd = stage_saturated[3] ? 7'd127 : {quotient3, 1'b1};
  assign crossing_even = final_info.y + ((quotient_even < final_info.span) ? quotient_even : final_info.span);
  assign crossing_odd = final_info.y + ((quotient_odd < final_info.span) ? quotient_odd : final_info.span);

  always_comb begin
    if (final_info.known) begin
      edge_y = final_info.y;
    end else if (last_bit) begin
      edge_y = crossing_odd;
    end else begin
      edge_y = crossing_even;
    end
  end

  // Join each edge with the one before it into a piece
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
      piece_tag <= '0;
      piece_points <= '0;
      piece_delta <= 1'b0;
      previous_x <= '0;
      previous_y <= '0;
    end else begin
      piece_valid <= final_info.valid && !final_info.first && !chunk_cancel;
      if (final_info.valid) begin
        previous_x <= final_info.left_x;
        previous_y <= edge_y;
        piece_tag <= final_info.tag;
        piece_delta <= final_info.delta;
        if (final_info.negative) begin
          piece_points <= {previous_y, previous_x, edge_y, final_info.right_x};
        end else begin
          piece_points <= {edge_y, final_info.right_x, previous_y, previous_x};
        end
      end
    end
  end

endmodule
