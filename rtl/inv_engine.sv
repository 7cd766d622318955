// Folded 1-D inverse transform engine
module inv_engine
  import inv_tables_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        flush,
  input  logic        in_start,
  input  logic [2:0]  in_cfg,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic [1:0]  out_tsize,
  output logic [63:0] out_data
);

  localparam int COUNT = register_count(SIDE);
  localparam int SQUARE_PORT = 2 * ROTATORS;
  localparam int ADDER_SLOT = 2 * UNIT_PORTS;
  localparam int LANE_SLOT = ADDER_SLOT + 2 * ADDERS;
  localparam logic [29:0] HALF = 30'd8192;

  function automatic logic hit(input events_t active, input events_t events);
    return |(active & events);
  endfunction

  // one digit of a constant product, modulo 2^30
  function automatic logic [29:0] digit(input logic [17:0] x, input int shift);
    return 30'($signed(x)) << shift;
  endfunction

  // vectors in flight, by cycles since their first beat
  logic [DEPTH-1:1]      line_valid;
  logic [DEPTH-1:1][2:0] line_cfg;
  events_t               active;
  events_t               kept;

  // A flush drops every vector in flight and keeps one that starts in its cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (flush) begin
      line_valid <= (DEPTH - 1)'(in_start);
    end else begin
      line_valid <= {line_valid[DEPTH-2:1], in_start};
    end
  end

  always_ff @(posedge clk) begin
    line_cfg <= {line_cfg[DEPTH-2:1], in_cfg};
  end

  always_comb begin
    for (int c = 0; c < CONFIGS; c++) begin
      active[c] = in_start && in_cfg == 3'(c);
      for (int t = 1; t < DEPTH; t++) begin
        active[t * CONFIGS + c] = line_valid[t] && line_cfg[t] == 3'(c);
      end
    end
  end

  // In the cycle of a flush only the register writes and outputs of the vectors
  // in flight are dropped, which keeps the flush off the product paths. Their
  // operands and products of that cycle are never read.
  always_comb begin
    kept = active;
    if (flush) begin
      kept[EVENTS-1:CONFIGS] = '0;
    end
  end

  // value registers
  logic [15:0] value [COUNT];
  logic [15:0] unit_value [UNIT_WRITERS];

  for (genvar r = 0; r < COUNT; r++) begin : g_value
    logic [WRITER_SLOTS-1:0] select;
    logic [15:0]             candidate [WRITER_SLOTS];
    logic [15:0]             next;
    logic [15:0]             held;
    logic                    value_clk;

    for (genvar w = 0; w < WRITER_SLOTS; w++) begin : g_writer
      localparam int WRITER_INDEX = writer_index(SIDE, r, w);
      if (WRITER_INDEX < 0) begin : g_none
        assign select[w] = 1'b0;
        assign candidate[w] = '0;
      end else if (WRITER_INDEX < UNIT_WRITERS) begin : g_unit
        assign select[w] = hit(kept, write_events(SIDE, r, w));
        assign candidate[w] = unit_value[WRITER_INDEX];
      end else begin : g_move
        assign select[w] = hit(kept, write_events(SIDE, r, w));
        assign candidate[w] = value[WRITER_INDEX - UNIT_WRITERS];
      end
    end

    // a register with one writer needs no multiplexer behind its clock gate
    if (writer_index(SIDE, r, 1) < 0) begin : g_single
      assign next = candidate[0];
    end else begin : g_multiple
      always_comb begin
        next = '0;
        for (int w = 0; w < WRITER_SLOTS; w++) begin
          next = next | ({16{select[w]}} & candidate[w]);
        end
      end
    end

    clock_gate u_value_gate (
      .clk         (clk),
      .enable      (|select),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      held <= next;
    end

    assign value[r] = held;
  end

  // read slots
  logic [15:0] slot [SLOTS];
  logic        negate [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [15:0] term [SOURCE_SLOTS];

    for (genvar k = 0; k < SOURCE_SLOTS; k++) begin : g_source
      localparam int SOURCE_INDEX = source_index(SIDE, s, k);
      if (SOURCE_INDEX < 0) begin : g_none
        assign term[k] = '0;
      end else begin : g_used
        assign term[k] = {16{hit(active, source_events(SIDE, s, k))}} & value[SOURCE_INDEX];
      end
    end

    always_comb begin
      slot[s] = '0;
      for (int k = 0; k < SOURCE_SLOTS; k++) begin
        slot[s] = slot[s] | term[k];
      end
    end

    assign negate[s] = hit(active, negate_events(SIDE, s));
  end

  // operand stage, one pre-addition per port
  // A negative constant complements the operand here, and the product stage
  // adds the constant once more to finish the negation.
  logic [17:0] operand [UNIT_PORTS];
  logic        complement [UNIT_PORTS];

  for (genvar p = 0; p < UNIT_PORTS; p++) begin : g_port
    logic [16:0] sum;
    logic [17:0] extended;
    logic        negative;

    assign sum = 17'($signed(slot[2 * p])) + (17'($signed(slot[2 * p + 1])) ^ {17{negate[2 * p + 1]}})
               + 17'(negate[2 * p + 1]);
    assign extended = hit(active, wrap_events(SIDE, p)) ? 18'($signed(sum[15:0])) : 18'($signed(sum));
    assign negative = hit(active, operand_negate_events(SIDE, p));

    always_ff @(posedge clk) begin
      operand[p] <= extended ^ {18{negative}};
      complement[p] <= negative;
    end
  end

  // constant products as signed-digit sums, modulo 2^30
  logic [29:0] product [MULTIPLIERS];

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    localparam int OPTIONS = constant_count(SIDE, m);
    logic [CONSTANT_SLOTS-1:0] select;
    logic [29:0]               term [DIGITS];
    logic [DIGITS-1:0]         invert;
    logic [29:0]               magnitude;

    // one constant needs no selection
    for (genvar k = 0; k < CONSTANT_SLOTS; k++) begin : g_constant
      if (k >= OPTIONS) begin : g_none
        assign select[k] = 1'b0;
      end else if (OPTIONS == 1) begin : g_only
        assign select[k] = 1'b1;
      end else begin : g_used
        assign select[k] = hit(active, constant_events(SIDE, m, k));
      end
    end

    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
      logic [29:0] option [CONSTANT_SLOTS];
      logic        option_invert [CONSTANT_SLOTS];
      logic [29:0] shifted;

      for (genvar k = 0; k < CONSTANT_SLOTS; k++) begin : g_option
        if (k >= OPTIONS || digit_shift(SIDE, m, k, d) < 0) begin : g_none
          assign option[k] = '0;
          assign option_invert[k] = 1'b0;
        end else begin : g_used
          assign option[k] = {30{select[k]}} & digit(operand[m], digit_shift(SIDE, m, k, d));
          assign option_invert[k] = select[k] && digit_negate(SIDE, m, k, d);
        end
      end

      always_comb begin
        shifted = '0;
        invert[d] = 1'b0;
        for (int k = 0; k < CONSTANT_SLOTS; k++) begin
          shifted = shifted | option[k];
          invert[d] = invert[d] | option_invert[k];
        end
      end

      assign term[d] = shifted ^ {30{invert[d]}};
    end

    always_comb begin
      magnitude = '0;
      for (int k = 0; k < CONSTANT_SLOTS; k++) begin
        if (k < OPTIONS) begin
          magnitude = magnitude | ({30{select[k]}} & 30'(constant_value(SIDE, m, k)));
        end
      end
    end

    always_comb begin
      product[m] = {30{complement[m]}} & magnitude;
      for (int d = 0; d < DIGITS; d++) begin
        product[m] = product[m] + term[d] + 30'(invert[d]);
      end
    end
  end

  // half rotators: one rotation output, a sum of two products, per cycle
  logic [29:0] rotation [ROTATORS];
  logic [29:0] partial [COMBINING];

  for (genvar h = 0; h < ROTATORS; h++) begin : g_rotator
    assign rotation[h] = product[2 * h] + product[2 * h + 1];

    if (h < COMBINING) begin : g_held
      always_ff @(posedge clk) begin
        partial[h] <= rotation[h];
      end
    end else begin : g_rounded
      logic [29:0] rounded;

      assign rounded = rotation[h] + HALF;
      assign unit_value[INPUTS + COMBINED + h - COMBINING] = rounded[29:14];
    end
  end

  // combining stage of h0 with h2 and h1 with h3, rounded before or after the sum
  for (genvar j = 0; j < COMBINED; j++) begin : g_combined
    logic        a_on;
    logic        a_negate;
    logic        b_on;
    logic        b_negate;
    logic        post;
    logic [29:0] a;
    logic [29:0] b;
    logic [29:0] early;
    logic [15:0] a_rounded;
    logic [15:0] b_rounded;
    logic [15:0] late;

    assign a_on = hit(active, combine_events(SIDE, 0, j));
    assign a_negate = hit(active, combine_events(SIDE, 1, j));
    assign b_on = hit(active, combine_events(SIDE, 2, j));
    assign b_negate = hit(active, combine_events(SIDE, 3, j));
    assign post = hit(active, combine_events(SIDE, 4, j));
    assign a = {30{a_on}} & partial[j / 2];
    assign b = {30{b_on}} & partial[2 + j / 2];

    assign early = (a ^ {30{a_negate}}) + (b ^ {30{b_negate}}) + 30'(a_negate) + 30'(b_negate) + HALF;
    assign a_rounded = a[29:14] + 16'(a[13]);
    assign b_rounded = b[29:14] + 16'(b[13]);
    assign late = (a_rounded ^ {16{a_negate}}) + (b_rounded ^ {16{b_negate}})
                + 16'(a_negate) + 16'(b_negate);

    assign unit_value[INPUTS + j] = post ? late : early[29:14];
  end

  // cospi 16 products
  for (genvar q = 0; q < SQUARES; q++) begin : g_square
    logic [29:0] rounded;

    assign rounded = product[SQUARE_PORT + q] + HALF;
    assign unit_value[INPUTS + COMBINED + ROTATORS - COMBINING + q] = rounded[29:14];
  end

  // adders
  for (genvar k = 0; k < ADDERS; k++) begin : g_adder
    assign unit_value[INPUTS + COMBINED + ROTATORS - COMBINING + SQUARES + k] =
        slot[ADDER_SLOT + 2 * k] + (slot[ADDER_SLOT + 2 * k + 1] ^ {16{negate[ADDER_SLOT + 2 * k + 1]}})
      + 16'(negate[ADDER_SLOT + 2 * k + 1]);
  end

  // input lanes
  for (genvar l = 0; l < INPUTS; l++) begin : g_input
    assign unit_value[l] = in_data[16 * l +: 16];
  end

  // output lanes, three terms each
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic [15:0] sum;
      sum = '0;
      for (int t = 0; t < 3; t++) begin
        sum = sum + (slot[LANE_SLOT + 3 * l + t] ^ {16{negate[LANE_SLOT + 3 * l + t]}})
            + 16'(negate[LANE_SLOT + 3 * l + t]);
      end
      out_data[16 * l +: 16] <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= hit(kept, out_events(SIDE));
    end
  end

  // transform size of the vector leaving, 1 to 3 for 8 to 32 points
  events_t sixteen_point;
  events_t eight_point;

  always_comb begin
    for (int t = 0; t < DEPTH; t++) begin
      for (int c = 0; c < CONFIGS; c++) begin
        sixteen_point[t * CONFIGS + c] = 3'(c) == CFG_ADST16 || 3'(c) == CFG_DCT16;
        eight_point[t * CONFIGS + c] = 3'(c) == CFG_ADST8 || 3'(c) == CFG_DCT8;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit(kept, out_events(SIDE) & eight_point)) begin
      out_tsize <= 2'd1;
    end else if (hit(kept, out_events(SIDE) & sixteen_point)) begin
      out_tsize <= 2'd2;
    end else begin
      out_tsize <= 2'd3;
    end
  end

endmodule
