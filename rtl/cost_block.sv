// Cost of each transform block
module cost_block
  import intra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctx_load,
  input  logic [15:0] ctx_lambda,
  input  logic [11:0] mode_costs [10],

  input  logic        rate_valid,
  input  logic [22:0] rate,
  input  logic        sse_valid,
  input  beat_tag_t   sse_tag,
  input  logic [26:0] sse,
  input  logic        next_valid,
  input  logic [3:0]  next_mode,

  output logic        cost_valid,
  output beat_tag_t   cost_tag,
  output logic [39:0] cost,
  output logic [39:0] cost_mode,
  output logic        busy
);

  localparam int DEPTH = 4;
  localparam int HALF = 20;

  logic [22:0] rate_queue [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fill;

  logic [22:0] block_rate;
  logic [23:0] rate_padded;
  logic [26:0] block_sse;
  beat_tag_t   block_tag;
  logic [11:0] next_mode_cost;
  logic [3:0]  next_mode_check;
  logic [11:0] block_mode_cost;
  logic [2:0]  phase;

  logic [21:0] rate_part [4];
  logic [21:0] mode_part [2];
  logic [39:0] rate_term [4];
  logic [39:0] mode_term [2];
  logic [39:0] sse_term;
  logic [22:0] rate_low;
  logic [19:0] rate_high;
  logic [27:0] mode_total;

  // Rates are ready a few cycles before the reconstruction of the same
  // block has been summed, so they wait here in block order.
  always_ff @(posedge clk) begin
    if (!rst_n || ctx_load) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (rate_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (sse_valid) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill + 3'(rate_valid) - 3'(sse_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rate_valid) begin
      rate_queue[write_pointer] <= rate;
    end
  end

  // Look up the mode cost a cycle before the block is taken. The register at
  // the tables and the one at the products are then two, not one in between.
  always_ff @(posedge clk) begin
    if (next_valid) begin
      next_mode_cost <= mode_costs[next_mode];
      next_mode_check <= next_mode;
    end
  end

  // Blocks are at least four cycles apart, so each one is held here while
  // the cost is formed in three steps.
  always_ff @(posedge clk) begin
    if (sse_valid) begin
      block_rate <= rate_queue[read_pointer];
      block_sse <= sse;
      block_tag <= sse_tag;
      block_mode_cost <= next_mode_cost;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || ctx_load) begin
      phase <= '0;
      cost_valid <= 1'b0;
    end else begin
      phase <= {phase[1:0], sse_valid};
      cost_valid <= phase[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !ctx_load && sse_valid) begin
      assert (next_mode_check == sse_tag.mode);
      assert (fill != 3'd0);
      assert (phase == 3'd0);
    end
    if (rst_n && !ctx_load && rate_valid) begin
      assert (fill != 3'(DEPTH) || sse_valid);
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

  // multiply rate and mode cost by lambda, six bits at a time
  // Every partial product has its own copy of lambda, loaded with the context, so that no copy
  // fans out to more than one multiplier. Three times lambda follows a cycle later, long before
  // the first block of the superblock reaches phase 0.
  assign rate_padded = {1'b0, block_rate};

  // parts 0 to 3 take the rate's digits, parts 4 and 5 the mode cost's
  logic [35:0] part_digits;

  assign part_digits = {block_mode_cost[11:0], rate_padded};

  for (genvar k = 0; k < 6; k++) begin : g_part
    logic [15:0] factor;
    logic [17:0] triple;
    logic [21:0] product;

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
      if (rst_n && phase[0]) begin
        assert (triple == 18'(3 * factor));
      end
    end

    always_ff @(posedge clk) begin
      if (phase[0]) begin
        product <= times_digits(factor, triple, part_digits[6*k +: 6]);
      end
    end

    if (k < 4) begin : g_rate
      assign rate_part[k] = product;
    end else begin : g_mode
      assign mode_part[k-4] = product;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_rate_term
    assign rate_term[k] = 40'(rate_part[k]) << (6 * k);
  end

  for (genvar k = 0; k < 2; k++) begin : g_mode_term
    assign mode_term[k] = 40'(mode_part[k]) << (6 * k);
  end

  assign sse_term = {10'd0, block_sse, 3'd0};

  // sum the rate parts and the SSE in halves, and the mode parts
  // C = 8 SSE + lambda R stays below 2^40, and so does C + lambda mode_cost, so the high half
  // may drop its carry out. The carries of the low half are added in the next step.
  always_ff @(posedge clk) begin
    if (phase[1]) begin
      rate_low <= 23'(rate_term[0][HALF-1:0]) + 23'(rate_term[1][HALF-1:0]) + 23'(rate_term[2][HALF-1:0]) +
                  23'(rate_term[3][HALF-1:0]) + 23'(sse_term[HALF-1:0]);
      rate_high <= rate_term[0][39:HALF] + rate_term[1][39:HALF] + rate_term[2][39:HALF] + rate_term[3][39:HALF] +
                   sse_term[39:HALF];
      mode_total <= mode_term[0][27:0] + mode_term[1][27:0];
    end
  end

  // add the carries and the mode term
  always_ff @(posedge clk) begin
    if (phase[2]) begin
      cost <= {rate_high, 20'd0} + 40'(rate_low);
      cost_mode <= {rate_high, 20'd0} + 40'(rate_low) + 40'(mode_total);
      cost_tag <= block_tag;
    end
  end

  assign busy = (|phase) || cost_valid;

endmodule
