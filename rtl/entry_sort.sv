// Entering entry sort

module entry_sort (
  input  logic        clk,
  input  logic        rst_n,
  // Walker tokens
  input  logic        walk_valid,
  output logic        walk_ready,
  input  logic [1:0]  walk_kind,
  input  logic [7:0]  walk_row,
  input  logic [9:0]  walk_count,
  input  logic [63:0] walk_entry,
  // Batches to the merge
  output logic        batch_valid,
  output logic [1:0]  batch_kind,
  output logic [7:0]  batch_row,
  output logic [3:0]  batch_count,
  output logic        batch_last,
  output logic [19:0] sorted_key,
  output logic [63:0] sorted_entry,
  input  logic        sorted_pop,
  input  logic        batch_rewind,
  input  logic        batch_release
);

  localparam logic [1:0] WALK_PATH_START = 2'd0;
  localparam logic [1:0] WALK_ROW_START = 2'd1;
  localparam logic [1:0] WALK_ENTRY = 2'd2;
  localparam logic [1:0] WALK_PATH_END = 2'd3;

  localparam logic [1:0] BATCH_PATH_START = 2'd0;
  localparam logic [1:0] BATCH_ROW = 2'd1;
  localparam logic [1:0] BATCH_PATH_END = 2'd3;

  localparam logic [1:0] ARRAY_FREE = 2'd0;
  localparam logic [1:0] ARRAY_FILLING = 2'd1;
  localparam logic [1:0] ARRAY_SORTING = 2'd2;
  localparam logic [1:0] ARRAY_READY = 2'd3;

  localparam logic [2:0] DESCRIPTOR_DEPTH = 3'd4;

  // A network lane: the key with its sign bit flipped, so that unsigned order is key order, and the
  // arrival index, which makes every lane distinct and the sort stable
  typedef struct packed {
    logic [19:0] key;
    logic [2:0]  index;
  } lane_t;

  typedef lane_t [7:0] lanes_t;

  // Entry arrays, one filling while the other is merged
  // Both arrays side by side, addressed by {array, slot}
  logic [63:0]     entries [16];
  logic [1:0][1:0] array_state;
  logic [19:0]     sorted_keys [16];
  logic [2:0]      sorted_indices [16];

  // Batch being filled
  logic       fill_open;
  logic       fill_array;
  logic [2:0] fill_count;
  logic [9:0] row_left;
  logic [7:0] fill_row;

  // Descriptors: {kind, row, count, last, array}
  logic [3:0][15:0] descriptors;
  logic [1:0]       descriptor_read;
  logic [1:0]       descriptor_write;
  logic [2:0]       descriptor_count;
  logic [15:0]      head;
  logic             head_array;
  logic             head_holds_array;

  // Sorting network
  logic       sort_start;
  logic       sort_array;
  logic [3:0] sort_count;
  lanes_t     layer0;
  lanes_t     layer1;
  lanes_t     layer2;
  lanes_t     layer3;
  lanes_t     layer4;
  lanes_t     layer5;
  lanes_t     layer6;
  lanes_t     stage1;
  lanes_t     stage2;
  lanes_t     stage3;
  lanes_t     stage4;
  lanes_t     stage5;
  logic [5:1] stage_valid;
  logic [5:1] stage_array;

  // Walker intake
  logic        walk_take;
  logic        take_entry;
  logic        free_index;
  logic        entry_array;
  logic [2:0]  entry_slot;
  logic        batch_close;
  logic        push;
  logic [15:0] push_descriptor;
  logic        pop;

  function automatic lanes_t exchange(input lanes_t lanes, input int low, input int high);
    lanes_t result;
    result = lanes;
    if ({lanes[low].key, lanes[low].index} > {lanes[high].key, lanes[high].index}) begin
      result[low] = lanes[high];
      result[high] = lanes[low];
    end
    return result;
  endfunction

  // Take a token while a descriptor slot and an array are free; a new batch goes to array 1 when array 0
  // is busy
  assign free_index = array_state[0] != ARRAY_FREE;
  assign walk_ready = (descriptor_count < DESCRIPTOR_DEPTH)
                      && (fill_open || array_state[0] == ARRAY_FREE || array_state[1] == ARRAY_FREE);
  assign walk_take = walk_valid && walk_ready;
  assign take_entry = walk_take && walk_kind == WALK_ENTRY;
  assign entry_array = fill_open ? fill_array : free_index;
  assign entry_slot = fill_open ? fill_count : 3'd0;
  assign batch_close = take_entry && (entry_slot == 3'd7 || row_left == 10'd1);

  always_comb begin
    push = 1'b0;
    push_descriptor = '0;
    if (walk_take) begin
      case (walk_kind)
        WALK_PATH_START: begin
          push = 1'b1;
          push_descriptor = {BATCH_PATH_START, 14'd0};
        end
        WALK_PATH_END: begin
          push = 1'b1;
          push_descriptor = {BATCH_PATH_END, 14'd0};
        end
        WALK_ROW_START: begin
          push = walk_count == 10'd0;
          push_descriptor = {BATCH_ROW, walk_row, 4'd0, 1'b1, 1'b0};
        end
        default: begin
          push = batch_close;
          push_descriptor = {BATCH_ROW, fill_row, {1'b0, entry_slot} + 4'd1, row_left == 10'd1, entry_array};
        end
      endcase
    end
  end

  // Fill the batch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_open <= 1'b0;
      fill_array <= 1'b0;
      fill_count <= '0;
      row_left <= '0;
      fill_row <= '0;
    end else if (walk_take && walk_kind == WALK_ROW_START) begin
      row_left <= walk_count;
      fill_row <= walk_row;
    end else if (take_entry) begin
      row_left <= row_left - 10'd1;
      fill_open <= !batch_close;
      fill_array <= entry_array;
      fill_count <= entry_slot + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 16; slot++) begin
        entries[slot] <= '0;
      end
    end else if (take_entry) begin
      entries[{entry_array, entry_slot}] <= walk_entry;
    end
  end

  // Descriptor queue
  assign head = descriptors[descriptor_read];
  assign head_array = head[0];
  assign head_holds_array = head[15:14] == BATCH_ROW && head[5:2] != 4'd0;
  assign pop = batch_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptors <= '0;
      descriptor_read <= '0;
      descriptor_write <= '0;
      descriptor_count <= '0;
    end else begin
      if (push) begin
        descriptors[descriptor_write] <= push_descriptor;
        descriptor_write <= descriptor_write + 2'd1;
      end
      if (pop) begin
        descriptor_read <= descriptor_read + 2'd1;
      end
      if (push && !pop) begin
        descriptor_count <= descriptor_count + 3'd1;
      end else if (pop && !push) begin
        descriptor_count <= descriptor_count - 3'd1;
      end
    end
  end

  // Array states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      array_state <= {ARRAY_FREE, ARRAY_FREE};
    end else begin
      for (int array = 0; array < 2; array++) begin
        if (take_entry && entry_array == array[0]) begin
          array_state[array] <= batch_close ? ARRAY_SORTING : ARRAY_FILLING;
        end else if (stage_valid[5] && stage_array[5] == array[0]) begin
          array_state[array] <= ARRAY_READY;
        end else if (pop && head_holds_array && head_array == array[0]) begin
          array_state[array] <= ARRAY_FREE;
        end
      end
    end
  end

  // Start the network in the cycle after the batch closes, from the array registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_start <= 1'b0;
      sort_array <= 1'b0;
      sort_count <= '0;
    end else begin
      sort_start <= batch_close;
      sort_array <= entry_array;
      sort_count <= {1'b0, entry_slot} + 4'd1;
    end
  end

  // Pad the lanes past the batch with the largest key
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane < sort_count) begin
        layer0[lane] = {entries[{sort_array, 3'(lane)}][41:22] ^ 20'h80000, 3'(lane)};
      end else begin
        layer0[lane] = {20'hFFFFF, 3'(lane)};
      end
    end
  end

  // Nineteen compare-exchange elements in six layers, one register stage each
  always_comb begin
    layer1 = exchange(layer0, 0, 1);
    layer1 = exchange(layer1, 2, 3);
    layer1 = exchange(layer1, 4, 5);
    layer1 = exchange(layer1, 6, 7);
    layer2 = exchange(stage1, 0, 2);
    layer2 = exchange(layer2, 1, 3);
    layer2 = exchange(layer2, 4, 6);
    layer2 = exchange(layer2, 5, 7);
    layer3 = exchange(stage2, 1, 2);
    layer3 = exchange(layer3, 5, 6);
    layer4 = exchange(stage3, 0, 4);
    layer4 = exchange(layer4, 1, 5);
    layer4 = exchange(layer4, 2, 6);
    layer4 = exchange(layer4, 3, 7);
    layer5 = exchange(stage4, 2, 4);
    layer5 = exchange(layer5, 3, 5);
    layer6 = exchange(stage5, 1, 2);
    layer6 = exchange(layer6, 3, 4);
    layer6 = exchange(layer6, 5, 6);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      stage4 <= '0;
      stage5 <= '0;
      stage_valid <= '0;
      stage_array <= '0;
    end else begin
      stage1 <= layer1;
      stage2 <= layer2;
      stage3 <= layer3;
      stage4 <= layer4;
      stage5 <= layer5;
      stage_valid <= {stage_valid[4:1], sort_start};
      stage_array <= {stage_array[4:1], sort_array};
    end
  end

  // Sorted keys and indices, rotated as the merge takes entries. The merge rotates the batch on to eight
  // steps after its last pass, so that a replay finds it as sorted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 16; slot++) begin
        sorted_keys[slot] <= '0;
        sorted_indices[slot] <= '0;
      end
    end else begin
      for (int array = 0; array < 2; array++) begin
        if (stage_valid[5] && stage_array[5] == array[0]) begin
          for (int lane = 0; lane < 8; lane++) begin
            sorted_keys[{array[0], 3'(lane)}] <= layer6[lane].key ^ 20'h80000;
            sorted_indices[{array[0], 3'(lane)}] <= layer6[lane].index;
          end
        end else if ((sorted_pop || batch_rewind) && head_array == array[0]) begin
          for (int lane = 0; lane < 7; lane++) begin
            sorted_keys[{array[0], 3'(lane)}] <= sorted_keys[{array[0], 3'(lane + 1)}];
            sorted_indices[{array[0], 3'(lane)}] <= sorted_indices[{array[0], 3'(lane + 1)}];
          end
          sorted_keys[{array[0], 3'd7}] <= sorted_keys[{array[0], 3'd0}];
          sorted_indices[{array[0], 3'd7}] <= sorted_indices[{array[0], 3'd0}];
        end
      end
    end
  end

  // Head batch
  assign batch_valid = (descriptor_count != 3'd0)
                       && (!head_holds_array || array_state[head_array] == ARRAY_READY);
  assign batch_kind = head[15:14];
  assign batch_row = head[13:6];
  assign batch_count = head[5:2];
  assign batch_last = head[1];
  assign sorted_key = sorted_keys[{head_array, 3'd0}];

  // Register the head entry, so that the merge gets the entry it took a cycle after the pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_entry <= '0;
    end else begin
      sorted_entry <= entries[{head_array, sorted_indices[{head_array, 3'd0}]}];
    end
  end

endmodule
