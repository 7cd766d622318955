// Region results and partition decision
module cost_decide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctx_load,
  input  logic [15:0] ctx_lambda,
  input  logic [11:0] part_costs [8],
  input  logic [3:0]  mi_w,
  input  logic [3:0]  mi_h,

  input  logic        event_valid,
  input  logic [3:0]  event_mask,
  input  logic [1:0]  event_tsize,
  input  logic [3:0]  event_x,
  input  logic [3:0]  event_y,
  input  logic [39:0] best_cost [5],
  input  logic [3:0]  best_mode [5],
  input  logic [39:0] block4_cost,
  input  logic [15:0] block4_modes,

  input  logic        rotate,
  output logic [39:0] node8_cost,
  output logic [3:0]  node8_mode [64],
  output logic        node8_tx [64],
  output logic        node8_split [64],
  output logic [15:0] node8_modes [64],
  output logic [39:0] node16_cost [16],
  output logic [3:0]  node16_mode [16],
  output logic [1:0]  node16_tx [16],
  output logic        node16_split [16],
  output logic [39:0] node32_cost [4],
  output logic [3:0]  node32_mode [4],
  output logic [1:0]  node32_tx [4],
  output logic        node32_split [4],
  output logic [39:0] node64_cost,
  output logic [3:0]  node64_mode,
  output logic [1:0]  node64_tx,
  output logic        node64_split,
  output logic        busy
);

  localparam int HALF = 20;

  function automatic logic [39:0] join_saturate(input logic [20:0] high, input logic [19:0] low);
    return high[20] ? '1 : {high[19:0], low};
  endfunction

  // pick one of four values with a one-hot select
  function automatic logic [HALF-1:0] pick(input logic [3:0] hot, input logic [HALF-1:0] value0,
                                           input logic [HALF-1:0] value1, input logic [HALF-1:0] value2,
                                           input logic [HALF-1:0] value3);
    return ({HALF{hot[0]}} & value0) | ({HALF{hot[1]}} & value1) | ({HALF{hot[2]}} & value2) |
           ({HALF{hot[3]}} & value3);
  endfunction

  localparam int HEAD_LOW = 0;
  localparam int HEAD_HIGH = 1;
  localparam int BEST_LOW = 2;
  localparam int BEST_HIGH = 3;
  localparam int PART = 4;
  localparam int CHILD_LOW = 5;
  localparam int CHILD_HIGH = 6;
  localparam int PARENT_LOW = 7;
  localparam int PARENT_HIGH = 8;
  localparam int SELECTS = 9;

  typedef enum logic [3:0] {
    IDLE,
    MERGE_LOW,
    MERGE,
    PUSH,
    WAIT,
    SUM_LOW,
    SUM,
    CHOOSE_LOW,
    CHOOSE,
    CARRY_LOW,
    CARRY
  } state_t;

  state_t      state;
  logic [3:0]  remaining;
  logic [1:0]  level;
  logic        level_update;
  logic [1:0]  level_next;
  logic [3:0]  level_hot [SELECTS];
  logic [1:0]  tsize;
  logic [2:0]  column;
  logic [2:0]  row;
  logic        last_level;

  logic [39:0] head_cost;
  logic [3:0]  head_mode;
  logic [1:0]  head_tx;
  logic [39:0] level_best;
  logic [3:0]  level_mode;
  logic        first_pass;
  logic        best_below_low;
  logic        best_below_high;
  logic        best_equal_high;
  logic        take_best;

  logic [39:0] merged_cost;
  logic [3:0]  merged_mode;
  logic [1:0]  merged_tx;
  logic [11:0] none_part;
  logic [11:0] split_part;
  logic [27:0] none_product;
  logic [27:0] split_product;
  logic [20:0] none_low;
  logic [20:0] split_low;
  logic [40:0] none_total;
  logic [40:0] split_total;
  logic [39:0] none_cost;
  logic [39:0] split_cost;
  logic [39:0] child_sum;
  logic [39:0] split_sum [1:3];
  logic        split_below_low;
  logic        split_below_high;
  logic        split_equal_high;
  logic [39:0] chosen_cost;
  logic        chosen_split;
  logic [39:0] result_cost;
  logic [39:0] parent_sum;
  logic [20:0] carry_low;

  logic [3:0]  span;
  logic [3:0]  origin_x;
  logic [3:0]  origin_y;
  logic        whole;
  logic        beyond;
  logic        first_child;

  logic [3:0]  push;
  logic [39:0] push_cost;
  logic        push_split;
  logic        node8_clk;
  logic        node16_clk;
  logic        node32_clk;
  logic        node64_clk;
  logic [39:0] node8_costs [64];

  // walk the finished levels from the smallest
  assign last_level = level == 2'd3 || !remaining[level + 2'd1];

  always_comb begin
    level_update = 1'b0;
    level_next = level + 2'd1;
    case (state)
      IDLE: begin
        level_update = event_valid;
        level_next = (event_mask[0]) ? 2'd0 : (event_mask[1]) ? 2'd1 : (event_mask[2]) ? 2'd2 : 2'd3;
      end
      MERGE_LOW, MERGE, WAIT, SUM_LOW, SUM, CHOOSE_LOW, CHOOSE, CARRY_LOW: begin
        level_update = 1'b0;
      end
      default: begin
        level_update = !last_level;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ctx_load) begin
      state <= IDLE;
      remaining <= '0;
      level <= '0;
    end else begin
      if (level_update) begin
        level <= level_next;
      end
      case (state)
        IDLE: begin
          if (event_valid) begin
            state <= MERGE_LOW;
            remaining <= event_mask;
          end
        end
        MERGE_LOW: begin
          state <= MERGE;
        end
        MERGE: begin
          if (tsize == 2'd0) begin
            state <= WAIT;
          end else begin
            state <= PUSH;
          end
        end
        WAIT: begin
          state <= SUM_LOW;
        end
        SUM_LOW: begin
          state <= SUM;
        end
        SUM: begin
          state <= CHOOSE_LOW;
        end
        CHOOSE_LOW: begin
          state <= CHOOSE;
        end
        CHOOSE: begin
          state <= CARRY_LOW;
        end
        CARRY_LOW: begin
          state <= CARRY;
        end
        default: begin
          if (last_level) begin
            state <= IDLE;
          end else begin
            state <= MERGE_LOW;
          end
        end
      endcase
    end
  end

  // The level selects operands across the datapath, so it is kept again as one-hot copies, one for
  // each half of every selected operand.
  for (genvar copy = 0; copy < SELECTS; copy++) begin : g_level
    logic [3:0] hot;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || ctx_load) begin
        hot <= 4'b0001;
      end else if (level_update) begin
        hot <= 4'b0001 << level_next;
      end
    end

    assign level_hot[copy] = hot;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int copy = 0; copy < SELECTS; copy++) begin
        assert (level_hot[copy] == 4'b0001 << level);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && event_valid) begin
      tsize <= event_tsize;
      column <= event_x[3:1];
      row <= event_y[3:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && event_valid) begin
      assert (state == IDLE);
    end
  end

  // merge with earlier passes, larger transforms win ties
  assign head_cost[HALF-1:0] = pick(level_hot[HEAD_LOW], node8_cost[HALF-1:0], node16_cost[0][HALF-1:0],
                                    node32_cost[0][HALF-1:0], node64_cost[HALF-1:0]);
  assign head_cost[39:HALF] = pick(level_hot[HEAD_HIGH], node8_cost[39:HALF], node16_cost[0][39:HALF],
                                   node32_cost[0][39:HALF], node64_cost[39:HALF]);
  assign head_mode = 4'(pick(level_hot[HEAD_HIGH], HALF'(node8_mode[0]), HALF'(node16_mode[0]), HALF'(node32_mode[0]),
                             HALF'(node64_mode)));
  assign head_tx = 2'(pick(level_hot[HEAD_HIGH], HALF'(node8_tx[0]), HALF'(node16_tx[0]), HALF'(node32_tx[0]),
                           HALF'(node64_tx)));

  assign level_best[HALF-1:0] = pick(level_hot[BEST_LOW], best_cost[1][HALF-1:0], best_cost[2][HALF-1:0],
                                     best_cost[3][HALF-1:0], best_cost[4][HALF-1:0]);
  assign level_best[39:HALF] = pick(level_hot[BEST_HIGH], best_cost[1][39:HALF], best_cost[2][39:HALF],
                                    best_cost[3][39:HALF], best_cost[4][39:HALF]);
  assign level_mode = 4'(pick(level_hot[BEST_HIGH], HALF'(best_mode[1]), HALF'(best_mode[2]), HALF'(best_mode[3]),
                              HALF'(best_mode[4])));
  assign first_pass = tsize == ((level == 2'd3) ? 2'd3 : level + 2'd1);

  always_ff @(posedge clk) begin
    if (state == MERGE_LOW) begin
      best_below_low <= level_best[HALF-1:0] < head_cost[HALF-1:0];
      best_below_high <= level_best[39:HALF] < head_cost[39:HALF];
      best_equal_high <= level_best[39:HALF] == head_cost[39:HALF];
    end
  end

  assign take_best = first_pass || best_below_high || (best_equal_high && best_below_low);

  always_ff @(posedge clk) begin
    if (state == MERGE) begin
      merged_cost <= take_best ? level_best : head_cost;
      merged_mode <= take_best ? level_mode : head_mode;
      merged_tx <= take_best ? tsize : head_tx;
    end
  end

  // multiply the NONE and SPLIT partition costs by lambda
  always_ff @(posedge clk) begin
    if (state == MERGE_LOW) begin
      none_part <= 12'(pick(level_hot[PART], HALF'(part_costs[0]), HALF'(part_costs[2]), HALF'(part_costs[4]),
                            HALF'(part_costs[6])));
      split_part <= 12'(pick(level_hot[PART], HALF'(part_costs[1]), HALF'(part_costs[3]), HALF'(part_costs[5]),
                             HALF'(part_costs[7])));
    end
  end

  // multiply by six bits as three radix-4 digits, with three times lambda formed ahead
  function automatic logic [21:0] times_digits(input logic [15:0] single, input logic [17:0] triple,
                                               input logic [5:0] digits);
    logic [21:0] product;
    product = '0;
    for (int j = 0; j < 3; j++) begin
      logic [17:0] row;
      case (digits[2*j +: 2])
        2'd0: row = '0;
        2'd1: row = 18'(single);
        2'd2: row = {1'b0, single, 1'b0};
        default: row = triple;
      endcase
      product = product + (22'(row) << (2 * j));
    end
    return product;
  endfunction

  // Every partial product has its own copy of lambda, loaded with the context, and its own
  // three times lambda a cycle later, long before the first event of the superblock.
  logic [11:0] part_costs_of [2];
  logic [21:0] partial [2][2];

  assign part_costs_of[0] = none_part;
  assign part_costs_of[1] = split_part;

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar k = 0; k < 2; k++) begin : g_part
      logic [15:0] factor;
      logic [17:0] triple;

      (* keep *)
      always_ff @(posedge clk) begin
        if (ctx_load) begin
          factor <= ctx_lambda;
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        triple <= 18'(factor) + {1'b0, factor, 1'b0};
      end

      always_ff @(posedge clk) begin
        if (rst_n && state == MERGE) begin
          assert (triple == 18'(3 * factor));
        end
      end

      always_ff @(posedge clk) begin
        partial[side][k] <= times_digits(factor, triple, part_costs_of[side][6*k +: 6]);
      end
    end
  end

  // add the partial products
  always_ff @(posedge clk) begin
    none_product <= 28'(partial[0][0]) + (28'(partial[0][1]) << 6);
    split_product <= 28'(partial[1][0]) + (28'(partial[1][1]) << 6);
  end

  // add the partition costs, low halves first
  assign child_sum[HALF-1:0] = pick(level_hot[CHILD_LOW], block4_cost[HALF-1:0], split_sum[1][HALF-1:0],
                                    split_sum[2][HALF-1:0], split_sum[3][HALF-1:0]);
  assign child_sum[39:HALF] = pick(level_hot[CHILD_HIGH], block4_cost[39:HALF], split_sum[1][39:HALF],
                                   split_sum[2][39:HALF], split_sum[3][39:HALF]);

  always_ff @(posedge clk) begin
    if (state == SUM_LOW) begin
      none_low <= {1'b0, merged_cost[HALF-1:0]} + {1'b0, none_product[HALF-1:0]};
      split_low <= {1'b0, child_sum[HALF-1:0]} + {1'b0, split_product[HALF-1:0]};
    end
    if (state == SUM) begin
      none_total <= {21'(merged_cost[39:HALF]) + 21'(none_product[27:HALF]) + 21'(none_low[HALF]), none_low[HALF-1:0]};
      split_total <= {21'(child_sum[39:HALF]) + 21'(split_product[27:HALF]) + 21'(split_low[HALF]),
                        split_low[HALF-1:0]};
    end
  end

  // Saturate after the register, because the carry out of the high half would otherwise drive all
  // 40 bits at the end of the add.
  assign none_cost = join_saturate(none_total[40:HALF], none_total[HALF-1:0]);
  assign split_cost = join_saturate(split_total[40:HALF], split_total[HALF-1:0]);

  // compare NONE and SPLIT, NONE wins ties
  always_ff @(posedge clk) begin
    if (state == CHOOSE_LOW) begin
      split_below_low <= split_cost[HALF-1:0] < none_cost[HALF-1:0];
      split_below_high <= split_cost[39:HALF] < none_cost[39:HALF];
      split_equal_high <= split_cost[39:HALF] == none_cost[39:HALF];
    end
  end

  // A region that crosses the picture edge is split with no partition
  // cost, and a region wholly beyond costs nothing.
  assign span = 4'd1 << level;
  assign origin_x = {1'b0, column & ~3'(span - 4'd1)};
  assign origin_y = {1'b0, row & ~3'(span - 4'd1)};
  assign beyond = origin_x >= mi_w || origin_y >= mi_h;
  assign whole = origin_x + span <= mi_w && origin_y + span <= mi_h;
  assign first_child = ((column >> level) & 3'd1) == 3'd0 && ((row >> level) & 3'd1) == 3'd0;

  always_comb begin
    if (beyond) begin
      chosen_cost = '0;
      chosen_split = 1'b1;
    end else if (!whole) begin
      chosen_cost = child_sum;
      chosen_split = 1'b1;
    end else if (split_below_high || (split_equal_high && split_below_low)) begin
      chosen_cost = split_cost;
      chosen_split = 1'b1;
    end else begin
      chosen_cost = none_cost;
      chosen_split = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      result_cost <= chosen_cost;
    end
  end

  // add the chosen cost to the parent SPLIT sum
  assign parent_sum[HALF-1:0] = pick(level_hot[PARENT_LOW], split_sum[1][HALF-1:0], split_sum[2][HALF-1:0],
                                     split_sum[3][HALF-1:0], '0);
  assign parent_sum[39:HALF] = pick(level_hot[PARENT_HIGH], split_sum[1][39:HALF], split_sum[2][39:HALF],
                                    split_sum[3][39:HALF], '0);

  always_ff @(posedge clk) begin
    if (state == CARRY_LOW) begin
      carry_low <= {1'b0, parent_sum[HALF-1:0]} + {1'b0, result_cost[HALF-1:0]};
    end
    if (state == CARRY && level != 2'd3) begin
      if (first_child) begin
        split_sum[level + 2'd1] <= result_cost;
      end else begin
        split_sum[level + 2'd1] <= join_saturate(21'(parent_sum[39:HALF]) + 21'(result_cost[39:HALF]) +
                                                 21'(carry_low[HALF]), carry_low[HALF-1:0]);
      end
    end
  end

  // Results leave in Z order and come back in the same order in the next
  // pass, so each size is a shift register read only at its head.
  always_comb begin
    push = '0;
    if (state == PUSH || state == CHOOSE) begin
      push[level] = 1'b1;
    end
  end

  assign push_cost = (state == CHOOSE) ? chosen_cost : merged_cost;
  assign push_split = (state == CHOOSE) ? chosen_split : 1'b1;

  clock_gate u_gate8 (
    .clk         (clk),
    .enable      (push[0] || rotate),
    .test_enable (scan_en),
    .gated_clk   (node8_clk)
  );

  always_ff @(posedge node8_clk) begin
    for (int k = 0; k < 63; k++) begin
      node8_costs[k] <= node8_costs[k+1];
      node8_mode[k] <= node8_mode[k+1];
      node8_tx[k] <= node8_tx[k+1];
      node8_split[k] <= node8_split[k+1];
      node8_modes[k] <= node8_modes[k+1];
    end
    if (rotate) begin
      node8_costs[63] <= node8_costs[0];
      node8_mode[63] <= node8_mode[0];
      node8_tx[63] <= node8_tx[0];
      node8_split[63] <= node8_split[0];
      node8_modes[63] <= node8_modes[0];
    end else begin
      node8_costs[63] <= push_cost;
      node8_mode[63] <= merged_mode;
      node8_tx[63] <= merged_tx[0];
      node8_split[63] <= push_split;
      node8_modes[63] <= block4_modes;
    end
  end

  assign node8_cost = node8_costs[0];

  clock_gate u_gate16 (
    .clk         (clk),
    .enable      (push[1]),
    .test_enable (scan_en),
    .gated_clk   (node16_clk)
  );

  always_ff @(posedge node16_clk) begin
    for (int k = 0; k < 15; k++) begin
      node16_cost[k] <= node16_cost[k+1];
      node16_mode[k] <= node16_mode[k+1];
      node16_tx[k] <= node16_tx[k+1];
      node16_split[k] <= node16_split[k+1];
    end
    node16_cost[15] <= push_cost;
    node16_mode[15] <= merged_mode;
    node16_tx[15] <= merged_tx;
    node16_split[15] <= push_split;
  end

  clock_gate u_gate32 (
    .clk         (clk),
    .enable      (push[2]),
    .test_enable (scan_en),
    .gated_clk   (node32_clk)
  );

  always_ff @(posedge node32_clk) begin
    for (int k = 0; k < 3; k++) begin
      node32_cost[k] <= node32_cost[k+1];
      node32_mode[k] <= node32_mode[k+1];
      node32_tx[k] <= node32_tx[k+1];
      node32_split[k] <= node32_split[k+1];
    end
    node32_cost[3] <= push_cost;
    node32_mode[3] <= merged_mode;
    node32_tx[3] <= merged_tx;
    node32_split[3] <= push_split;
  end

  clock_gate u_gate64 (
    .clk         (clk),
    .enable      (push[3]),
    .test_enable (scan_en),
    .gated_clk   (node64_clk)
  );

  always_ff @(posedge node64_clk) begin
    node64_cost <= push_cost;
    node64_mode <= merged_mode;
    node64_tx <= merged_tx;
    node64_split <= push_split;
  end

  assign busy = state != IDLE;

endmodule
