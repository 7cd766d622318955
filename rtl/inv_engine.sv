// Folded 1-D inverse transform engine
module inv_engine
  import inv_tables_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [CONFIGS-1:0] in_starts,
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

  localparam events_t EARLY = events_t'((1 << (2 * CONFIGS)) - 1);

  function automatic logic hit(input events_t active, input events_t events);
    return |(active & events);
  endfunction

  // one digit of a constant product, modulo 2^30
  function automatic logic [29:0] digit(input logic [17:0] x, input int shift);
    return 30'($signed(x)) << shift;
  endfunction

  // correction of a multiplier's words: the weight of its minus digits, and
  // the constant once more for a complemented operand
  function automatic logic [29:0] correction_value(input int m, input int k, input bit complemented);
    logic [29:0] value;
    value = complemented ? 30'(constant_value(SIDE, m, k)) : '0;
    for (int d = 0; d < DIGITS; d++) begin
      if (digit_shift(SIDE, m, k, d) >= 0 && digit_negate(SIDE, m, k, d)) begin
        value = value + (30'd1 << digit_shift(SIDE, m, k, d));
      end
    end
    return value;
  endfunction

  // carry-save reduction to a sum and a carry word
  localparam int WORDS = 2 * DIGITS + 2;

  typedef logic [WORDS-1:0][29:0] words_t;
  typedef logic [1:0][29:0]       pair_t;

  // The first used words are summed, and the call must give a constant count.
  function automatic pair_t compress(input words_t words, input int used);
    words_t level;
    words_t reduced;
    int     count;
    int     next;
    level = words;
    count = used;
    while (count > 2) begin
      reduced = '0;
      next = 0;
      for (int i = 0; i < WORDS; i += 3) begin
        if (i + 2 < count) begin
          reduced[next] = level[i] ^ level[i + 1] ^ level[i + 2];
          reduced[next + 1] = ((level[i] & level[i + 1]) | (level[i] & level[i + 2])
                             | (level[i + 1] & level[i + 2])) << 1;
          next = next + 2;
        end else if (i < count) begin
          for (int e = i; e < count; e++) begin
            reduced[next] = level[e];
            next = next + 1;
          end
        end
      end
      level = reduced;
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  // output events of the 8-point or the 16-point vectors
  function automatic events_t size_events(input logic sixteen);
    events_t mask;
    for (int t = 0; t < DEPTH; t++) begin
      for (int c = 0; c < CONFIGS; c++) begin
        if (sixteen) begin
          mask[t * CONFIGS + c] = 3'(c) == CFG_ADST16 || 3'(c) == CFG_DCT16;
        end else begin
          mask[t * CONFIGS + c] = 3'(c) == CFG_ADST8 || 3'(c) == CFG_DCT8;
        end
      end
    end
    return mask & out_events(SIDE);
  endfunction

  // Vectors in flight, one bit per cycle since the first beat and configuration.
  // Every select other than a register write is registered a cycle ahead from
  // the events of the next cycle (ahead).
  logic [EVENTS-1:CONFIGS] line_active;
  events_t                 active;
  events_t                 ahead;

  always_comb begin
    for (int c = 0; c < CONFIGS; c++) begin
      active[c] = in_starts[c];
    end
    for (int e = CONFIGS; e < EVENTS; e++) begin
      active[e] = line_active[e];
    end
  end

  assign ahead = {active[EVENTS-CONFIGS-1:0], CONFIGS'(0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_active <= '0;
    end else begin
      line_active <= ahead[EVENTS-1:CONFIGS];
    end
  end

  // value registers
  logic [15:0] value [COUNT];
  logic [15:0] unit_value [UNIT_WRITERS];

  for (genvar r = 0; r < COUNT; r++) begin : g_value
    logic [WRITER_SLOTS-1:0] early;
    logic [WRITER_SLOTS-1:0] select;
    logic [15:0]             candidate [WRITER_SLOTS];
    logic [15:0]             next;
    logic [15:0]             held;
    logic                    value_clk;

    for (genvar w = 0; w < WRITER_SLOTS; w++) begin : g_writer
      localparam int WRITER_INDEX = writer_index(SIDE, r, w);
      if (WRITER_INDEX < 0) begin : g_none
        assign early[w] = 1'b0;
        assign select[w] = 1'b0;
        assign candidate[w] = '0;
      end else begin : g_used
        assign early[w] = hit(active, write_events(SIDE, r, w) & EARLY);

        // The write select of a computed value is registered from the events
        // of the next cycle.
        if ((write_events(SIDE, r, w) & ~EARLY) == '0) begin : g_no_select
          assign select[w] = 1'b0;
        end else begin : g_select
          logic planned;

          (* keep *)
          always_ff @(posedge clk) begin
            planned <= hit(ahead, write_events(SIDE, r, w) & ~EARLY);
          end

          assign select[w] = planned;
        end

        if (WRITER_INDEX < UNIT_WRITERS) begin : g_unit
          assign candidate[w] = unit_value[WRITER_INDEX];
        end else begin : g_move
          assign candidate[w] = value[WRITER_INDEX - UNIT_WRITERS];
        end
      end
    end

    // a register with one writer needs no multiplexer behind its clock gate
    if (writer_index(SIDE, r, 1) < 0) begin : g_single
      assign next = candidate[0];
    end else begin : g_multiple
      always_comb begin
        next = '0;
        for (int w = 0; w < WRITER_SLOTS; w++) begin
          if (|early) begin
            next = next | ({16{early[w]}} & candidate[w]);
          end else begin
            next = next | ({16{select[w]}} & candidate[w]);
          end
        end
      end
    end

    clock_gate u_value_gate (
      .clk         (clk),
      .enable      (|early || |select),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      held <= next;
    end

    assign value[r] = held;
  end

  // adders: rotators, squares, combiners, rounding carries, operand ports,
  // adder units and output lanes
  localparam int SQUARE_ADD = ROTATORS - COMBINING;
  localparam int EARLY_ADD = SQUARE_ADD + SQUARES;
  localparam int LATE_ADD = EARLY_ADD + COMBINED;
  localparam int ROUND_ADD = LATE_ADD + COMBINED;
  localparam int PORT_ADD = ROUND_ADD + COMBINING;
  localparam int UNIT_ADD = PORT_ADD + UNIT_PORTS;
  localparam int LANE_ADD = UNIT_ADD + ADDERS;
  localparam int ADDS = LANE_ADD + 4;

  function automatic int add_width(input int index);
    if (index >= UNIT_ADD || (index >= LATE_ADD && index < ROUND_ADD)) begin
      return 16;
    end else if (index >= PORT_ADD) begin
      return 17;
    end else if (index >= ROUND_ADD) begin
      return 15;
    end
    return 30;
  endfunction

  logic [29:0] add_a [ADDS] /* verilator split_var */;
  logic [29:0] add_b [ADDS] /* verilator split_var */;
  logic        add_carry [ADDS] /* verilator split_var */;
  logic [29:0] add_sum [ADDS] /* verilator split_var */;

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
        logic on;

        // kept apart from the equal selects of other slots
        (* keep *)
        always_ff @(posedge clk) begin
          on <= hit(ahead, source_events(SIDE, s, k));
        end

        assign term[k] = {16{on}} & value[SOURCE_INDEX];
      end
    end

    always_comb begin
      slot[s] = '0;
      for (int k = 0; k < SOURCE_SLOTS; k++) begin
        slot[s] = slot[s] | term[k];
      end
    end

    always_ff @(posedge clk) begin
      negate[s] <= hit(ahead, negate_events(SIDE, s));
    end
  end

  // operand stage, one pre-addition per port
  // A negative constant complements the operand here, and the product stage
  // adds the constant once more to finish the negation. The multipliers with
  // one constant reduce their digits to a carry-save pair here already, which
  // leaves the product stage of the rounded units one short tree and one add.
  localparam int FIXED = 2 * COMBINING;

  logic [17:0] operand [FIXED];
  logic [17:0] operand_copy [FIXED][CONSTANT_SLOTS];
  logic        port_negative [FIXED];
  pair_t       fixed_pair [UNIT_PORTS];

  for (genvar p = 0; p < UNIT_PORTS; p++) begin : g_port
    logic [16:0] sum;
    logic [17:0] extended;
    logic        wrap;
    logic        negative;

    assign add_a[PORT_ADD + p] = 30'(17'($signed(slot[2 * p])));
    assign add_b[PORT_ADD + p] = 30'(17'($signed(slot[2 * p + 1])) ^ {17{negate[2 * p + 1]}});
    assign add_carry[PORT_ADD + p] = negate[2 * p + 1];
    assign sum = add_sum[PORT_ADD + p][16:0];
    assign extended = wrap ? 18'($signed(sum[15:0])) : 18'($signed(sum));

    always_ff @(posedge clk) begin
      wrap <= hit(ahead, wrap_events(SIDE, p));
      negative <= hit(ahead, operand_negate_events(SIDE, p));
    end

    if (p >= FIXED) begin : g_fixed
      // Add the rounding half once per rotator, on its first multiplier.
      localparam logic [29:0] BIAS = p >= SQUARE_PORT || p % 2 == 0 ? HALF : '0;
      localparam logic [29:0] PLAIN = correction_value(p, 0, 1'b0) + BIAS;
      localparam logic [29:0] COMPLEMENTED = correction_value(p, 0, 1'b1) + BIAS;

      logic [17:0] value;
      words_t      words;

      if (constant_count(SIDE, p) != 1) begin : g_constant_check
        $fatal(1, "inv_engine: a rounded multiplier with more than one constant");
      end

      assign value = extended ^ {18{negative}};

      // digits and correction of the one constant
      always_comb begin
        words = '0;
        for (int d = 0; d < DIGITS; d++) begin
          if (digit_shift(SIDE, p, 0, d) >= 0) begin
            words[d] = digit(value ^ {18{digit_negate(SIDE, p, 0, d)}}, digit_shift(SIDE, p, 0, d));
          end
        end
        words[DIGITS] = negative ? COMPLEMENTED : PLAIN;
      end

      always_ff @(posedge clk) begin
        fixed_pair[p] <= compress(words, DIGITS + 1);
      end
    end else begin : g_choice
      always_ff @(posedge clk) begin
        operand[p] <= extended ^ {18{negative}};
      end

      assign port_negative[p] = negative;
      assign fixed_pair[p] = '0;

      // Every constant reads its own copy, kept apart in synthesis, because
      // one register would drive all their digits.
      for (genvar k = 0; k < CONSTANT_SLOTS; k++) begin : g_copy
        if (k == 0 || k >= constant_count(SIDE, p)) begin : g_shared
          assign operand_copy[p][k] = operand[p];
        end else begin : g_kept
          logic        copy_negative;
          logic [17:0] held;

          (* keep *)
          always_ff @(posedge clk) begin
            copy_negative <= hit(ahead, operand_negate_events(SIDE, p));
          end

          (* keep *)
          always_ff @(posedge clk) begin
            held <= extended ^ {18{copy_negative}};
          end

          assign operand_copy[p][k] = held;
        end
      end
    end
  end

  // carry-propagate adders
  // Each adder keeps its carries of 4-bit groups as nets of their own. Without
  // them the mapper folds the prefix tree into a ripple chain, which meets its
  // own delay target but not the placed one.

  for (genvar i = 0; i < ADDS; i++) begin : g_add
    localparam int WIDTH = add_width(i);
    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] half;
    (* keep *)
    logic [WIDTH-1:0] group;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] carry;

    assign half = add_a[i][WIDTH-1:0] ^ add_b[i][WIDTH-1:0];

    // prefix levels 1 and 2, the carry in folded into bit 0
    always_comb begin
      logic [WIDTH-1:0] generated;
      logic [WIDTH-1:0] propagated;
      logic [WIDTH-1:0] generated_next;
      logic [WIDTH-1:0] propagated_next;
      generated = add_a[i][WIDTH-1:0] & add_b[i][WIDTH-1:0];
      generated[0] = generated[0] | (half[0] & add_carry[i]);
      propagated = half;
      for (int l = 0; l < 2; l++) begin
        generated_next = generated;
        propagated_next = propagated;
        for (int k = 1 << l; k < WIDTH; k++) begin
          generated_next[k] = generated[k] | (propagated[k] & generated[k - (1 << l)]);
          propagated_next[k] = propagated[k] & propagated[k - (1 << l)];
        end
        generated = generated_next;
        propagated = propagated_next;
      end
      group = generated;
      group_propagate = propagated;
    end

    // remaining prefix levels
    always_comb begin
      logic [WIDTH-1:0] generated;
      logic [WIDTH-1:0] propagated;
      logic [WIDTH-1:0] generated_next;
      logic [WIDTH-1:0] propagated_next;
      generated = group;
      propagated = group_propagate;
      for (int l = 2; l < LEVELS; l++) begin
        generated_next = generated;
        propagated_next = propagated;
        for (int k = 1 << l; k < WIDTH; k++) begin
          generated_next[k] = generated[k] | (propagated[k] & generated[k - (1 << l)]);
          propagated_next[k] = propagated[k] & propagated[k - (1 << l)];
        end
        generated = generated_next;
        propagated = propagated_next;
      end
      carry = generated;
    end

    assign add_sum[i] = 30'(half ^ {carry[WIDTH-2:0], add_carry[i]});
  end

  // constant products with a choice of constants, as signed-digit words
  // Each multiplier hands its digits and one correction word to the combining
  // rotator behind it, which sums them in one carry-save tree. A minus digit
  // takes the inverted operand, and the correction adds its weight back
  // together with the constant of a complemented operand.
  logic [DIGITS:0][29:0] product_words [FIXED];

  for (genvar m = 0; m < FIXED; m++) begin : g_multiplier
    localparam int OPTIONS = constant_count(SIDE, m);
    logic [29:0] option_correction [CONSTANT_SLOTS];
    logic [29:0] correction;

    // One constant needs no selection. Every digit has its own copy of the
    // selects, kept apart in synthesis, because one register would drive
    // over 200 gates.
    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
      logic [29:0] option [CONSTANT_SLOTS];

      for (genvar k = 0; k < CONSTANT_SLOTS; k++) begin : g_option
        if (k >= OPTIONS || digit_shift(SIDE, m, k, d) < 0) begin : g_none
          assign option[k] = '0;
        end else if (OPTIONS == 1) begin : g_only
          assign option[k] = digit(operand_copy[m][k] ^ {18{digit_negate(SIDE, m, k, d)}}, digit_shift(SIDE, m, k, d));
        end else begin : g_used
          logic chosen;

          (* keep *)
          always_ff @(posedge clk) begin
            chosen <= hit(ahead, constant_events(SIDE, m, k));
          end

          assign option[k] = {30{chosen}}
                           & digit(operand_copy[m][k] ^ {18{digit_negate(SIDE, m, k, d)}}, digit_shift(SIDE, m, k, d));
        end
      end

      always_comb begin
        product_words[m][d] = '0;
        for (int k = 0; k < CONSTANT_SLOTS; k++) begin
          product_words[m][d] = product_words[m][d] | option[k];
        end
      end
    end

    for (genvar k = 0; k < CONSTANT_SLOTS; k++) begin : g_correction
      localparam logic [29:0] PLAIN = k < OPTIONS ? correction_value(m, k, 1'b0) : '0;
      localparam logic [29:0] COMPLEMENTED = k < OPTIONS ? correction_value(m, k, 1'b1) : '0;

      // The correction is selected by its own flops, one pair per half word,
      // because the complement flop would otherwise drive every bit of every
      // option.
      logic [1:0] plain;
      logic [1:0] complemented;

      for (genvar half = 0; half < 2; half++) begin : g_half
        if (k >= OPTIONS) begin : g_none
          assign plain[half] = 1'b0;
          assign complemented[half] = 1'b0;
        end else begin : g_used
          logic chosen;

          assign chosen = OPTIONS == 1 || hit(ahead, constant_events(SIDE, m, k));

          (* keep *)
          always_ff @(posedge clk) begin
            plain[half] <= chosen && !port_negative[m];
          end

          (* keep *)
          always_ff @(posedge clk) begin
            complemented[half] <= chosen && port_negative[m];
          end
        end
      end

      assign option_correction[k] = ({{15{plain[1]}}, {15{plain[0]}}} & PLAIN)
                                  | ({{15{complemented[1]}}, {15{complemented[0]}}} & COMPLEMENTED);
    end

    always_comb begin
      correction = '0;
      for (int k = 0; k < CONSTANT_SLOTS; k++) begin
        correction = correction | option_correction[k];
      end
      product_words[m][DIGITS] = correction;
    end
  end

  // half rotators: one rotation output, a sum of two products, per cycle
  // The combining rotators hold their sum in carry-save form.
  logic [29:0] partial_sum [COMBINING];
  logic [29:0] partial_carry [COMBINING];
  logic [1:0]  partial_round [COMBINING];

  for (genvar h = 0; h < ROTATORS; h++) begin : g_rotator
    words_t words;
    pair_t  rotation;

    if (h < COMBINING) begin : g_digits
      always_comb begin
        words = '0;
        for (int d = 0; d <= DIGITS; d++) begin
          words[d] = product_words[2 * h][d];
          words[DIGITS + 1 + d] = product_words[2 * h + 1][d];
        end
      end

      assign rotation = compress(words, WORDS);
    end else begin : g_pairs
      always_comb begin
        words = '0;
        words[0] = fixed_pair[2 * h][0];
        words[1] = fixed_pair[2 * h][1];
        words[2] = fixed_pair[2 * h + 1][0];
        words[3] = fixed_pair[2 * h + 1][1];
      end

      assign rotation = compress(words, 4);
    end

    if (h < COMBINING) begin : g_held
      logic [14:0] low;

      // rounding carry of the held sum, from 0 to 2
      assign add_a[ROUND_ADD + h] = 30'(rotation[0][13:0]);
      assign add_b[ROUND_ADD + h] = 30'(rotation[1][13:0]);
      assign add_carry[ROUND_ADD + h] = 1'b0;
      assign low = add_sum[ROUND_ADD + h][14:0];

      always_ff @(posedge clk) begin
        partial_sum[h] <= rotation[0];
        partial_carry[h] <= rotation[1];
        partial_round[h] <= {low[14] & low[13], low[14] ^ low[13]};
      end
    end else begin : g_rounded
      assign add_a[h - COMBINING] = rotation[0];
      assign add_b[h - COMBINING] = rotation[1];
      assign add_carry[h - COMBINING] = 1'b0;
      assign unit_value[INPUTS + COMBINED + h - COMBINING] = add_sum[h - COMBINING][29:14];
    end
  end

  // combining stage of h0 with h2 and h1 with h3, rounded before or after the sum
  for (genvar j = 0; j < COMBINED; j++) begin : g_combined
    localparam int CONTROL_COPIES = 5;

    logic [CONTROL_COPIES-1:0] a_on;
    logic [CONTROL_COPIES-1:0] a_negate;
    logic [CONTROL_COPIES-1:0] b_on;
    logic [CONTROL_COPIES-1:0] b_negate;
    logic                      post;
    words_t                    early_words;
    words_t                    late_words;
    pair_t                     early_pair;
    pair_t                     late_pair;
    logic [29:0]               early;
    logic [29:0]               late;

    // Every combiner keeps its own controls, which are equal for all four,
    // in one copy per half of each held word and one for the rounding terms.
    for (genvar c = 0; c < CONTROL_COPIES; c++) begin : g_control
      (* keep *)
      always_ff @(posedge clk) begin
        a_on[c] <= hit(ahead, combine_events(SIDE, 0, j));
      end

      (* keep *)
      always_ff @(posedge clk) begin
        a_negate[c] <= hit(ahead, combine_events(SIDE, 1, j));
      end

      (* keep *)
      always_ff @(posedge clk) begin
        b_on[c] <= hit(ahead, combine_events(SIDE, 2, j));
      end

      (* keep *)
      always_ff @(posedge clk) begin
        b_negate[c] <= hit(ahead, combine_events(SIDE, 3, j));
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      post <= hit(ahead, combine_events(SIDE, 4, j));
    end

    // Negate a carry-save value as ~sum + ~carry + 2.
    always_comb begin
      early_words = '0;
      early_words[0] = ({{15{a_on[1]}}, {15{a_on[0]}}} & partial_sum[j / 2])
                     ^ {{15{a_negate[1]}}, {15{a_negate[0]}}};
      early_words[1] = ({{15{a_on[3]}}, {15{a_on[2]}}} & partial_carry[j / 2])
                     ^ {{15{a_negate[3]}}, {15{a_negate[2]}}};
      early_words[2] = ({{15{b_on[1]}}, {15{b_on[0]}}} & partial_sum[2 + j / 2])
                     ^ {{15{b_negate[1]}}, {15{b_negate[0]}}};
      early_words[3] = ({{15{b_on[3]}}, {15{b_on[2]}}} & partial_carry[2 + j / 2])
                     ^ {{15{b_negate[3]}}, {15{b_negate[2]}}};
      early_words[4] = HALF + 30'({a_negate[4], 1'b0}) + 30'({b_negate[4], 1'b0});
    end

    assign early_pair = compress(early_words, 5);
    assign add_a[EARLY_ADD + j] = early_pair[0];
    assign add_b[EARLY_ADD + j] = early_pair[1];
    assign add_carry[EARLY_ADD + j] = 1'b0;
    assign early = add_sum[EARLY_ADD + j];

    // Round each side first: round(s + c) is s[29:14] + c[29:14] + r, and
    // its negation ~s[29:14] + ~c[29:14] + ~r + 3, all modulo 2^16.
    always_comb begin
      late_words = '0;
      for (int word = 0; word < 4; word++) begin
        late_words[word] = 30'(early_words[word][29:14]);
      end
      late_words[4] = 30'(3 * int'(a_negate[4]) + 3 * int'(b_negate[4]));
      late_words[5] = 30'(16'({2{a_on[4]}} & partial_round[j / 2]) ^ {16{a_negate[4]}});
      late_words[6] = 30'(16'({2{b_on[4]}} & partial_round[2 + j / 2]) ^ {16{b_negate[4]}});
    end

    assign late_pair = compress(late_words, 7);
    assign add_a[LATE_ADD + j] = late_pair[0];
    assign add_b[LATE_ADD + j] = late_pair[1];
    assign add_carry[LATE_ADD + j] = 1'b0;
    assign late = add_sum[LATE_ADD + j];

    assign unit_value[INPUTS + j] = post ? late[15:0] : early[29:14];
  end

  // cospi 16 products
  for (genvar q = 0; q < SQUARES; q++) begin : g_square
    assign add_a[SQUARE_ADD + q] = fixed_pair[SQUARE_PORT + q][0];
    assign add_b[SQUARE_ADD + q] = fixed_pair[SQUARE_PORT + q][1];
    assign add_carry[SQUARE_ADD + q] = 1'b0;
    assign unit_value[INPUTS + COMBINED + ROTATORS - COMBINING + q] = add_sum[SQUARE_ADD + q][29:14];
  end

  // adders
  for (genvar k = 0; k < ADDERS; k++) begin : g_adder
    assign add_a[UNIT_ADD + k] = 30'(slot[ADDER_SLOT + 2 * k]);
    assign add_b[UNIT_ADD + k] = 30'(slot[ADDER_SLOT + 2 * k + 1] ^ {16{negate[ADDER_SLOT + 2 * k + 1]}});
    assign add_carry[UNIT_ADD + k] = negate[ADDER_SLOT + 2 * k + 1];
    assign unit_value[INPUTS + COMBINED + ROTATORS - COMBINING + SQUARES + k] = add_sum[UNIT_ADD + k][15:0];
  end

  // input lanes
  for (genvar l = 0; l < INPUTS; l++) begin : g_input
    assign unit_value[l] = in_data[16 * l +: 16];
  end

  // output lanes, three terms each
  for (genvar l = 0; l < 4; l++) begin : g_lane
    words_t words;
    pair_t  pair;

    always_comb begin
      words = '0;
      for (int t = 0; t < 3; t++) begin
        words[t] = 30'(slot[LANE_SLOT + 3 * l + t] ^ {16{negate[LANE_SLOT + 3 * l + t]}});
      end
      words[3] = 30'(negate[LANE_SLOT + 3 * l]) + 30'(negate[LANE_SLOT + 3 * l + 1])
               + 30'(negate[LANE_SLOT + 3 * l + 2]);
    end

    assign pair = compress(words, 4);
    assign add_a[LANE_ADD + l] = pair[0];
    assign add_b[LANE_ADD + l] = pair[1];
    assign add_carry[LANE_ADD + l] = 1'b0;

    always_ff @(posedge clk) begin
      out_data[16 * l +: 16] <= add_sum[LANE_ADD + l][15:0];
    end
  end

  // outputs of the vectors in flight
  logic leaving;
  logic leaving_eight;
  logic leaving_sixteen;

  always_ff @(posedge clk) begin
    leaving <= hit(ahead, out_events(SIDE));
    leaving_eight <= hit(ahead, size_events(1'b0));
    leaving_sixteen <= hit(ahead, size_events(1'b1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= leaving;
    end
  end

  // transform size of the vector leaving, 1 to 3 for 8 to 32 points
  always_ff @(posedge clk) begin
    if (leaving_eight) begin
      out_tsize <= 2'd1;
    end else if (leaving_sixteen) begin
      out_tsize <= 2'd2;
    end else begin
      out_tsize <= 2'd3;
    end
  end

endmodule
