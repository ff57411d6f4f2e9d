// Active list merge

module merge (
  input  logic        clk,
  input  logic        rst_n,
  // Sorted batches
  input  logic        batch_valid,
  input  logic [1:0]  batch_kind,
  input  logic [7:0]  batch_row,
  input  logic [3:0]  batch_count,
  input  logic        batch_last,
  input  logic [19:0] sorted_key,
  input  logic [63:0] sorted_entry,
  output logic        sorted_pop,
  output logic        batch_rewind,
  output logic        batch_release,
  // Active lists
  output logic        list0_read,
  output logic        list0_write,
  output logic [8:0]  list0_addr,
  output logic [63:0] list0_din,
  input  logic [63:0] list0_dout,
  output logic        list1_read,
  output logic        list1_write,
  output logic [8:0]  list1_addr,
  output logic [63:0] list1_din,
  input  logic [63:0] list1_dout,
  // Row stream
  output logic        stream_valid,
  output logic [1:0]  stream_kind,
  output logic [7:0]  stream_row,
  output logic [63:0] stream_entry,
  input  logic        stream_credit,
  // Verdict of the piece sort on the row
  input  logic        verdict_valid,
  input  logic        verdict_replay
);

  localparam logic [1:0] BATCH_PATH_START = 2'd0;
  localparam logic [1:0] BATCH_ROW = 2'd1;
  localparam logic [1:0] BATCH_PATH_END = 2'd3;

  localparam logic [1:0] STREAM_PATH_START = 2'd0;
  localparam logic [1:0] STREAM_ROW_END = 2'd1;
  localparam logic [1:0] STREAM_ENTRY = 2'd2;
  localparam logic [1:0] STREAM_PATH_END = 2'd3;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_PASS = 3'd1;
  localparam logic [2:0] STATE_ROW_END = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd3;
  localparam logic [2:0] STATE_VERDICT = 3'd4;

  localparam logic [1:0] PASS_SORT = 2'd0;
  localparam logic [1:0] PASS_BATCH = 2'd1;
  localparam logic [1:0] PASS_LAST = 2'd2;

  localparam logic [3:0] STREAM_CREDITS = 4'd8;

  // Row and pass state
  logic [2:0]  state;
  logic [1:0]  pass_kind;
  logic        source_list;
  logic [9:0]  survivor_count;
  logic        need_sort;
  logic [7:0]  pass_row;
  logic [8:0]  pass_row_next;
  logic [3:0]  pass_batch_count;
  logic        first_taken;

  // Replay of the last pass
  logic        replay;
  logic        verdict_held;
  logic        verdict_held_replay;
  logic        verdict_take;
  logic        replay_start;
  logic        row_done;
  logic        pass_small;
  logic [2:0]  rewind_left;

  // Survivor reads and queue
  logic [9:0]  reads_left;
  logic [8:0]  read_addr;
  logic [9:0]  select_left;
  logic [3:0]  batch_left;
  logic        read_delay1;
  logic        read_delay2;
  logic [1:0]  queue_count;
  logic [1:0][63:0] queue;
  logic        queue_read;
  logic        queue_write;
  logic [19:0] queue_key;
  logic [63:0] held_entry;
  logic        held_valid;

  // Stream credits
  logic [3:0]  credit;
  logic        credit_available;

  // Output pipeline
  logic        select_valid;
  logic        select_write;
  logic        select_stream;
  logic [1:0]  select_kind;
  logic [63:0] select_entry;
  logic        stage1_valid;
  logic        stage1_write;
  logic        stage1_stream;
  logic        stage1_last;
  logic [1:0]  stage1_kind;
  logic [63:0] stage1_entry;
  logic        stage1_from_batch;
  logic [63:0] stage1_value;
  logic        stage2_valid;
  logic        stage2_write;
  logic        stage2_last;
  logic [63:0] stage2_entry;
  logic [6:0]  stage2_distance;
  logic        stage3_valid;
  logic        stage3_write;
  logic        stage3_last;
  logic [63:0] stage3_entry;
  logic        stage4_valid;
  logic        stage4_write;
  logic        stage4_last;
  logic [63:0] stage4_entry;
  logic        write_valid;
  logic [63:0] write_entry;
  logic [8:0]  write_addr;
  logic [9:0]  written;
  logic [19:0] written_key;
  logic        written_key_valid;
  logic        out_of_order;
  logic [21:0] advanced_x;

  // Loop signals
  logic [63:0] source_dout;
  logic [63:0] queue_head;
  logic [19:0] source_key;
  logic [19:0] head_key;
  logic        key_from_queue;
  logic        key_source_list;
  logic [1:0]  queue_count_next;
  logic        head_valid;
  logic        survivors_pending;
  logic        batch_pending;
  logic        more_to_read;
  logic        merging;
  logic        sorting;
  logic        stream_allowed;
  logic        survivor_first;
  logic        take_survivor;
  logic        take_batch;
  logic        sort_take;
  logic        sort_flush;
  logic        held_greater;
  logic        consume;
  logic        queue_room;
  logic        read_enable;
  logic        pass_done;
  logic        pipeline_empty;
  logic        token_issue;
  logic [1:0]  token_kind;
  logic        start_pass;
  logic [1:0]  start_kind;
  logic        release_empty_row;

  // Advance stage signals
  logic [14:0] entry_bottom;
  logic [8:0]  bottom_row;
  logic        ends_here;
  logic [6:0]  next_span;
  logic [6:0]  top_distance;

  // Pick the survivor head: the queue, or the DOUT register when the queue is empty. The key bits take
  // their selects from registers of their own, to keep the select fanout out of the loop.
  assign source_dout = source_list ? list1_dout : list0_dout;
  assign queue_head = (queue_count != 2'd0) ? queue[queue_read] : source_dout;
  assign head_valid = (queue_count != 2'd0) || read_delay2;
  assign source_key = key_source_list ? list1_dout[41:22] : list0_dout[41:22];
  assign head_key = key_from_queue ? queue_key : source_key;

  assign survivors_pending = select_left != 10'd0;
  assign batch_pending = batch_left != 4'd0;
  assign more_to_read = reads_left != 10'd0;
  assign merging = (state == STATE_PASS) && (pass_kind != PASS_SORT);
  assign sorting = (state == STATE_PASS) && (pass_kind == PASS_SORT);
  assign stream_allowed = (pass_kind != PASS_LAST) || credit_available;

  // Merge select: survivors go first on equal keys
  assign survivor_first = $signed(head_key) <= $signed(sorted_key);
  assign take_survivor = merging && stream_allowed && survivors_pending && head_valid
                         && (!batch_pending || survivor_first);
  assign take_batch = merging && stream_allowed && batch_pending
                      && (!survivors_pending || (head_valid && !survivor_first));

  // Sorting pass: the held entry swaps with the head when strictly greater
  assign sort_take = sorting && survivors_pending && head_valid;
  assign sort_flush = sorting && !survivors_pending && held_valid;
  assign held_greater = $signed(held_entry[41:22]) > $signed(head_key);

  // Read ahead while the queue and the reads in flight leave room
  assign consume = take_survivor || sort_take;
  assign queue_room = ({1'b0, queue_count} + {2'b00, read_delay1} + {2'b00, read_delay2}) <= 3'd1;
  assign read_enable = (state == STATE_PASS) && more_to_read && (queue_room || consume);

  assign sorted_pop = take_batch;

  // Selected entry: only the sorting pass picks its data by the compare, the others flag the source
  always_comb begin
    select_valid = 1'b0;
    select_write = 1'b0;
    select_stream = 1'b0;
    select_kind = STREAM_ENTRY;
    if (take_batch || take_survivor) begin
      select_valid = 1'b1;
      select_write = !replay;
      select_stream = pass_kind == PASS_LAST;
    end else if ((sort_take && held_valid) || sort_flush) begin
      select_valid = 1'b1;
      select_write = 1'b1;
    end else if (token_issue) begin
      select_valid = 1'b1;
      select_stream = 1'b1;
      select_kind = token_kind;
    end
  end

  assign select_entry = (sorting && held_valid && (sort_flush || !held_greater)) ? held_entry : queue_head;

  // End of a pass, and of its writes
  assign pass_done = (state == STATE_PASS) && !survivors_pending && !batch_pending && !held_valid;
  assign pipeline_empty = !stage1_valid && !stage2_valid && !stage3_valid && !stage4_valid && !write_valid;

  // Next step for the head batch: a path token, a pass, or an empty row
  always_comb begin
    token_issue = 1'b0;
    token_kind = STREAM_PATH_START;
    start_pass = 1'b0;
    start_kind = PASS_LAST;
    release_empty_row = 1'b0;
    if (state == STATE_IDLE && batch_valid) begin
      if (batch_kind == BATCH_PATH_START) begin
        token_issue = credit_available;
        token_kind = STREAM_PATH_START;
      end else if (batch_kind == BATCH_PATH_END) begin
        token_issue = credit_available;
        token_kind = STREAM_PATH_END;
      end else if (need_sort) begin
        start_pass = 1'b1;
        start_kind = PASS_SORT;
      end else if (!batch_last) begin
        start_pass = 1'b1;
        start_kind = PASS_BATCH;
      end else if (survivor_count == 10'd0 && batch_count == 4'd0) begin
        release_empty_row = 1'b1;
      end else begin
        start_pass = 1'b1;
        start_kind = PASS_LAST;
      end
    end else if (state == STATE_ROW_END) begin
      token_issue = credit_available;
      token_kind = STREAM_ROW_END;
    end
  end

  // The last batch is held until the piece sort finds the row done, so that a replay can merge it again.
  // A window needs nine entries at one column, so a last pass of at most eight entries gets no verdict.
  assign pass_small = ({1'b0, survivor_count} + {7'd0, pass_batch_count}) <= 11'd8;
  assign verdict_take = state == STATE_VERDICT && (verdict_held || verdict_valid) && rewind_left == 3'd0;
  assign replay_start = verdict_take && (verdict_held ? verdict_held_replay : verdict_replay);
  assign row_done = verdict_take && !replay_start;

  assign batch_release = (state == STATE_IDLE && batch_valid && batch_kind != BATCH_ROW && token_issue)
                         || release_empty_row
                         || (state == STATE_DRAIN && pipeline_empty
                             && (pass_kind == PASS_BATCH || (pass_kind == PASS_LAST && pass_small)))
                         || row_done;

  // Turn the batch back to its first entry after the last pass took it
  assign batch_rewind = rewind_left != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_left <= '0;
    end else if (pass_done && pass_kind == PASS_LAST && !pass_small) begin
      rewind_left <= 3'(4'd8 - pass_batch_count);
    end else if (batch_rewind) begin
      rewind_left <= rewind_left - 3'd1;
    end
  end

  // Verdict, which can come before the pass has drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_held <= 1'b0;
      verdict_held_replay <= 1'b0;
    end else if (verdict_take) begin
      verdict_held <= 1'b0;
    end else if (verdict_valid) begin
      verdict_held <= 1'b1;
      verdict_held_replay <= verdict_replay;
    end
  end

  // Pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pass_kind <= PASS_LAST;
      source_list <= 1'b0;
      key_source_list <= 1'b0;
      survivor_count <= '0;
      need_sort <= 1'b0;
      pass_row <= '0;
      pass_row_next <= '0;
      pass_batch_count <= '0;
      replay <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_pass) begin
            state <= STATE_PASS;
            pass_kind <= start_kind;
            pass_row <= batch_row;
            pass_row_next <= {1'b0, batch_row} + 9'd1;
            pass_batch_count <= (start_kind == PASS_SORT) ? 4'd0 : batch_count;
          end else if (token_issue && batch_kind == BATCH_PATH_START) begin
            survivor_count <= '0;
            need_sort <= 1'b0;
          end
        end
        STATE_PASS: begin
          if (pass_done) begin
            state <= (pass_kind == PASS_LAST) ? STATE_ROW_END : STATE_DRAIN;
          end
        end
        STATE_ROW_END: begin
          if (token_issue) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (pipeline_empty && pass_kind == PASS_LAST && !pass_small) begin
            state <= STATE_VERDICT;
          end else if (pipeline_empty) begin
            state <= STATE_IDLE;
            source_list <= !source_list;
            key_source_list <= !key_source_list;
            survivor_count <= written;
            if (pass_kind != PASS_BATCH) begin
              need_sort <= out_of_order;
            end
          end
        end
        default: begin
          if (replay_start) begin
            state <= STATE_PASS;
            replay <= 1'b1;
          end else if (row_done) begin
            state <= STATE_IDLE;
            replay <= 1'b0;
            source_list <= !source_list;
            key_source_list <= !key_source_list;
            survivor_count <= written;
            need_sort <= out_of_order;
          end
        end
      endcase
    end
  end

  // Pass counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left <= '0;
      read_addr <= '0;
      select_left <= '0;
      batch_left <= '0;
      first_taken <= 1'b0;
    end else if (start_pass || replay_start) begin
      reads_left <= survivor_count;
      read_addr <= '0;
      select_left <= survivor_count;
      if (replay_start) begin
        batch_left <= pass_batch_count;
      end else begin
        batch_left <= (start_kind == PASS_SORT) ? 4'd0 : batch_count;
      end
      first_taken <= 1'b0;
    end else begin
      if (read_enable) begin
        reads_left <= reads_left - 10'd1;
        read_addr <= read_addr + 9'd1;
      end
      if (consume) begin
        select_left <= select_left - 10'd1;
      end
      if (take_batch) begin
        batch_left <= batch_left - 4'd1;
      end
      if (take_survivor) begin
        first_taken <= 1'b1;
      end
    end
  end

  // Survivor queue behind the DOUT register
  always_comb begin
    queue_count_next = queue_count;
    if (read_delay2 && !consume) begin
      queue_count_next = queue_count + 2'd1;
    end else if (consume && !read_delay2) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  // The arriving word is always written, also when it is taken at once, so that only the read pointer
  // and the count depend on the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue <= '0;
    end else begin
      read_delay1 <= read_enable;
      read_delay2 <= read_delay1;
      queue_count <= queue_count_next;
      if (read_delay2) begin
        queue[queue_write] <= source_dout;
        queue_write <= !queue_write;
      end
      if (consume) begin
        queue_read <= !queue_read;
      end
    end
  end

  // Key of the queue head for the next cycle, kept apart for the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_from_queue <= 1'b0;
      queue_key <= '0;
    end else begin
      key_from_queue <= queue_count_next != 2'd0;
      if (consume && queue_count == 2'd2) begin
        queue_key <= queue_read ? queue[0][41:22] : queue[1][41:22];
      end else if (queue_count == 2'd0 || (consume && queue_count == 2'd1)) begin
        queue_key <= source_key;
      end
    end
  end

  // Entry held by a sorting pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_entry <= '0;
      held_valid <= 1'b0;
    end else if (sort_take) begin
      if (!held_valid || !held_greater) begin
        held_entry <= queue_head;
      end
      held_valid <= 1'b1;
    end else if (sort_flush) begin
      held_valid <= 1'b0;
    end
  end

  // Stream credits
  assign credit_available = credit != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= STREAM_CREDITS;
    end else if (select_valid && select_stream && !stream_credit) begin
      credit <= credit - 4'd1;
    end else if (stream_credit && !(select_valid && select_stream)) begin
      credit <= credit + 4'd1;
    end
  end

  // Stage 1: selected entry, also the stream output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_write <= 1'b0;
      stage1_stream <= 1'b0;
      stage1_last <= 1'b0;
      stage1_kind <= STREAM_PATH_START;
      stage1_entry <= '0;
      stage1_from_batch <= 1'b0;
    end else begin
      stage1_valid <= select_valid;
      stage1_write <= select_write;
      stage1_stream <= select_stream;
      stage1_last <= pass_kind == PASS_LAST;
      stage1_kind <= select_kind;
      stage1_entry <= select_entry;
      stage1_from_batch <= take_batch;
    end
  end

  // An entering entry arrives from the sorter a cycle after it was taken
  assign stage1_value = stage1_from_batch ? sorted_entry : stage1_entry;

  assign stream_valid = stage1_valid && stage1_stream;
  assign stream_kind = stage1_kind;
  assign stream_row = pass_row;
  assign stream_entry = stage1_value;

  // Drop entries that end in the row, and find the y distance of the advance
  assign entry_bottom = stage1_value[63:49];
  assign bottom_row = entry_bottom[14:6];
  assign ends_here = (bottom_row == {1'b0, pass_row})
                     || (bottom_row == pass_row_next && entry_bottom[5:0] == 6'd0);
  assign next_span = (bottom_row == pass_row_next) ? {1'b0, entry_bottom[5:0]} : 7'd64;
  assign top_distance = 7'd64 - {1'b0, stage1_value[48:43]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_write <= 1'b0;
      stage2_last <= 1'b0;
      stage2_entry <= '0;
      stage2_distance <= '0;
    end else begin
      stage2_valid <= stage1_valid && stage1_write;
      stage2_write <= stage1_write && !(stage1_last && ends_here);
      stage2_last <= stage1_last;
      stage2_entry <= stage1_value;
      stage2_distance <= stage1_value[19] ? next_span : top_distance;
    end
  end

  // Advance xleft to the next row
  slope_step u_advance (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_x        (stage2_entry[41:20]),
    .in_subtract (stage2_entry[19]),
    .in_m        (stage2_entry[14:0]),
    .in_e        (stage2_entry[18:15]),
    .in_d        (stage2_distance),
    .out_x       (advanced_x)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_write <= 1'b0;
      stage3_last <= 1'b0;
      stage3_entry <= '0;
      stage4_valid <= 1'b0;
      stage4_write <= 1'b0;
      stage4_last <= 1'b0;
      stage4_entry <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_write <= stage2_write;
      stage3_last <= stage2_last;
      stage3_entry <= stage2_entry;
      stage4_valid <= stage3_valid;
      stage4_write <= stage3_write;
      stage4_last <= stage3_last;
      stage4_entry <= stage3_entry;
    end
  end

  // Write stage: the last pass writes survivors advanced, with ya zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_entry <= '0;
    end else begin
      write_valid <= stage4_valid && stage4_write;
      if (stage4_last) begin
        write_entry <= {stage4_entry[63:49], 6'd0, stage4_entry[42], advanced_x, stage4_entry[19:0]};
      end else begin
        write_entry <= stage4_entry;
      end
    end
  end

  // Count the writes and check their key order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      written <= '0;
      written_key <= '0;
      written_key_valid <= 1'b0;
      out_of_order <= 1'b0;
    end else if (start_pass) begin
      write_addr <= '0;
      written <= '0;
      written_key_valid <= 1'b0;
      out_of_order <= 1'b0;
    end else if (write_valid) begin
      write_addr <= write_addr + 9'd1;
      written <= written + 10'd1;
      written_key <= write_entry[41:22];
      written_key_valid <= 1'b1;
      if (written_key_valid && $signed(written_key) > $signed(write_entry[41:22])) begin
        out_of_order <= 1'b1;
      end
    end
  end

  // Macro pins: one list is read, the other written
  assign list0_read = !source_list && read_enable;
  assign list1_read = source_list && read_enable;
  assign list0_write = source_list && write_valid;
  assign list1_write = !source_list && write_valid;
  assign list0_addr = source_list ? write_addr : read_addr;
  assign list1_addr = source_list ? read_addr : write_addr;
  assign list0_din = write_entry;
  assign list1_din = write_entry;

  // A last pass without entering entries moves one survivor per cycle once its first read has landed,
  // whenever the piece sort has room. The flag first_taken exists for this check only.
  /* verilator lint_off SYNCASYNCNET */
  survivor_rate: assert property (@(posedge clk) disable iff (!rst_n)
    !(merging && pass_kind == PASS_LAST && pass_batch_count == 4'd0 && first_taken
      && survivors_pending && credit_available) || take_survivor);

  // The queue never takes a word that it has no room for
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !(queue_count == 2'd2 && read_delay2 && !consume));

  credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !(credit == STREAM_CREDITS && stream_credit));
  /* verilator lint_on SYNCASYNCNET */

endmodule
