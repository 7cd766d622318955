// Region sums and per-pass minima
module cost_region
  import intra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctx_load,

  input  logic        cost_valid,
  input  beat_tag_t   cost_tag,
  input  logic [39:0] cost,
  input  logic [39:0] cost_mode,

  output logic [39:0] best_cost [5],
  output logic [3:0]  best_mode [5],
  output logic [39:0] block4_cost,
  output logic [15:0] block4_modes,

  output logic        event_valid,
  output logic [3:0]  event_mask,
  output logic [1:0]  event_tsize,
  output logic [3:0]  event_x,
  output logic [3:0]  event_y,
  output logic        busy
);

  localparam int MODE_LAST = MODES - 1;
  localparam int HALF = 20;

  function automatic logic [39:0] join_saturate(input logic [20:0] high, input logic [19:0] low);
    return high[20] ? '1 : {high[19:0], low};
  endfunction

  logic [3:0]  used;
  logic [3:0]  first;
  logic [3:0]  last;
  logic [40:0] head [4];
  logic [3:0]  sum_clk;

  logic [4:0]  phase;
  logic [3:0]  step_used;
  logic [4:0]  step_done;
  logic [3:0]  step_mode;
  logic [1:0]  step_tsize;
  logic [3:0]  step_x;
  logic [3:0]  step_y;
  logic [39:0] value [5];

  logic        block4_go;
  logic        block4_first;
  logic [1:0]  block4_quarter;
  logic [20:0] block4_low;
  logic        event_go;

  logic [MODES-1:0] open_modes [4];
  logic [1:0]       open_tsize [4];

  // locate the block in each region size
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [3:0] span;
      logic [3:0] step;
      span = 4'((2 << s) - 1);
      step = 4'((1 << cost_tag.tsize) - 1);
      used[s] = int'(cost_tag.tsize) <= s + 1;
      first[s] = (cost_tag.blk_x & span) == 4'd0 && (cost_tag.blk_y & span) == 4'd0;
      last[s] = (cost_tag.blk_x & span) == (span - step) && (cost_tag.blk_y & span) == (span - step);
    end
  end

  // Blocks come at least four cycles apart and their cost is held that
  // long, so each block takes one phase per cycle on 20-bit halves.
  always_ff @(posedge clk) begin
    if (!rst_n || ctx_load) begin
      phase <= '0;
      event_valid <= 1'b0;
    end else begin
      phase <= {phase[3:0], cost_valid};
      event_valid <= phase[4] && event_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !ctx_load && cost_valid) begin
      assert (phase[2:0] == 3'd0);
    end
  end

  // capture the block position
  always_ff @(posedge clk) begin
    if (cost_valid) begin
      step_used <= used;
      step_done <= {used & last, cost_tag.tsize == 2'd0};
      step_mode <= cost_tag.mode;
      step_tsize <= cost_tag.tsize;
      step_x <= cost_tag.blk_x;
      step_y <= cost_tag.blk_y;
    end
  end

  // The 4x4 value is the block cost plus lambda times the mode cost.
  assign value[0] = cost_mode;

  for (genvar s = 0; s < 4; s++) begin : g_sum
    logic [40:0] ring [MODES];
    logic [20:0] sum_low;
    logic [20:0] value_low;
    logic [19:0] base;
    logic        base_over;
    logic [20:0] sum_high;
    logic [20:0] value_high;
    logic [40:0] sum_new;
    logic [40:0] region_total;

    // add the low halves of the region sum and value
    always_ff @(posedge clk) begin
      if (cost_valid) begin
        if (first[s]) begin
          sum_low <= {1'b0, cost[HALF-1:0]};
          value_low <= {1'b0, cost_mode[HALF-1:0]};
        end else begin
          sum_low <= {1'b0, head[s][HALF-1:0]} + {1'b0, cost[HALF-1:0]};
          value_low <= {1'b0, head[s][HALF-1:0]} + {1'b0, cost_mode[HALF-1:0]};
        end
      end
    end

    // Take the high half of the head with the low half. The ring shifts only at the end of
    // phase 0, and a new block never arrives in that cycle, so the head is the same in both.
    always_ff @(posedge clk) begin
      if (cost_valid) begin
        base <= first[s] ? 20'd0 : head[s][39:HALF];
        base_over <= !first[s] && head[s][40];
      end
    end

    // add the high halves
    // A sum that overflows keeps a flag in bit 40 instead of its saturated value, so that the carry
    // out of the add need not reach all 40 bits in the same cycle. A flagged sum stays flagged,
    // as a saturated one stays saturated, and it is saturated where it is read.
    assign sum_high = 21'(base) + 21'(cost[39:HALF]) + 21'(sum_low[HALF]);
    assign value_high = 21'(base) + 21'(cost_mode[39:HALF]) + 21'(value_low[HALF]);
    assign sum_new = {base_over || sum_high[20], sum_high[19:0], sum_low[HALF-1:0]};

    always_ff @(posedge clk) begin
      if (phase[0]) begin
        region_total <= {base_over || value_high[20], value_high[19:0], value_low[HALF-1:0]};
      end
    end

    assign value[s+1] = region_total[40] ? '1 : region_total[39:0];

    // Each size keeps one running sum per mode in a ring of ten. Modes come
    // in order at every position, so the head is always the current mode.
    clock_gate u_gate (
      .clk         (clk),
      .enable      (phase[0] && step_used[s]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[s])
    );

    always_ff @(posedge sum_clk[s]) begin
      for (int m = 0; m < MODES - 1; m++) begin
        ring[m] <= ring[m+1];
      end
      ring[MODES-1] <= sum_new;
    end

    assign head[s] = ring[0];
  end

  // check that no region sum is shared by two sizes
  always_ff @(posedge clk) begin
    if (!rst_n || ctx_load) begin
      for (int s = 0; s < 4; s++) begin
        open_modes[s] <= '0;
        open_tsize[s] <= '0;
      end
    end else if (cost_valid) begin
      for (int s = 0; s < 4; s++) begin
        if (used[s]) begin
          assert (open_modes[s] == '0 || open_tsize[s] == cost_tag.tsize);
          open_tsize[s] <= cost_tag.tsize;
          open_modes[s][cost_tag.mode] <= !last[s];
        end
      end
    end
  end

  for (genvar level = 0; level < 5; level++) begin : g_best
    logic below_low;
    logic below_high;
    logic equal_high;

    // compare the value with the pass minimum, in halves
    always_ff @(posedge clk) begin
      if (phase[1]) begin
        below_low <= value[level][HALF-1:0] < best_cost[level][HALF-1:0];
        below_high <= value[level][39:HALF] < best_cost[level][39:HALF];
        equal_high <= value[level][39:HALF] == best_cost[level][39:HALF];
      end
    end

    // keep the lowest value of the pass, lower modes win ties
    always_ff @(posedge clk) begin
      if (phase[2] && step_done[level] &&
          (step_mode == 4'd0 || below_high || (equal_high && below_low))) begin
        best_cost[level] <= value[level];
        best_mode[level] <= step_mode;
      end
    end
  end

  // pass the BLOCK_4X4 and region events on
  always_ff @(posedge clk) begin
    if (phase[2]) begin
      block4_go <= step_done[0] && step_mode == 4'(MODE_LAST);
      block4_first <= step_x[0] == 1'b0 && step_y[0] == 1'b0;
      block4_quarter <= {step_y[0], step_x[0]};
      event_go <= step_mode == 4'(MODE_LAST) && (|step_done[4:1]);
      event_mask <= step_done[4:1];
      event_tsize <= step_tsize;
      event_x <= step_x;
      event_y <= step_y;
    end
  end

  // sum BLOCK_4X4 and collect its modes
  always_ff @(posedge clk) begin
    if (phase[3] && block4_go) begin
      if (block4_first) begin
        block4_low <= {1'b0, best_cost[0][HALF-1:0]};
      end else begin
        block4_low <= {1'b0, block4_cost[HALF-1:0]} + {1'b0, best_cost[0][HALF-1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase[4] && block4_go) begin
      if (block4_first) begin
        block4_cost <= best_cost[0];
      end else begin
        block4_cost <= join_saturate(21'(block4_cost[39:HALF]) + 21'(best_cost[0][39:HALF]) + 21'(block4_low[HALF]),
                                     block4_low[HALF-1:0]);
      end
      // Decode the quarter into constant selects, because Verilator misreads the
      // variable-base store that Yosys writes back.
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (block4_quarter == 2'(quarter)) begin
          block4_modes[4*quarter +: 4] <= best_mode[0];
        end
      end
    end
  end

  assign busy = (|phase) || event_valid;

endmodule
