// Rate of each transform block from its levels
module cost_rate
  import intra_pkg::*;
  import vp9_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctx_load,

  input  logic        q_valid,
  input  beat_tag_t   q_tag,
  input  logic [63:0] q_level,

  output logic        slice_request,
  output logic [1:0]  slice_tsize,
  input  logic        slice_load,
  input  logic [11:0] slice_costs [6][12],

  output logic        rate_valid,
  output logic [22:0] rate,
  output logic        busy
);

  localparam int BANDS = 6;
  localparam int TOKEN_EOB = 11;

  // find the first scan index past a band
  // The method needs bands that never fall as the scan index rises,
  // which holds for both VP9 band tables.
  function automatic int band_limit(input int tsize, input int band);
    int limit;
    limit = 0;
    for (int s = 0; s < (16 << (2 * tsize)); s++) begin
      if (int'(band_of(2'(tsize), 10'(s))) <= band) begin
        limit = s + 1;
      end
    end
    return limit;
  endfunction

  // Write a band size in signed digits, plus digits low and minus digits high.
  // The last band has sizes such as 1,009 = 1,024 - 16 + 1, which take three
  // terms this way and seven as plain binary.
  function automatic logic [21:0] signed_digits(input int value);
    logic [10:0] plus;
    logic [10:0] minus;
    int rest;
    plus = '0;
    minus = '0;
    rest = value;
    for (int k = 0; k < 11; k++) begin
      if (rest % 4 == 1) begin
        plus[k] = 1'b1;
        rest = rest - 1;
      end else if (rest % 4 == 3) begin
        minus[k] = 1'b1;
        rest = rest + 1;
      end
      rest = rest / 2;
    end
    return {minus, plus};
  endfunction

  // multiply a cost by a band size in signed digits, in 11-bit halves
  // The low half keeps its carries and borrows as a signed 15-bit sum, which the
  // high half takes in the next cycle.
  function automatic logic [25:0] times_size(input logic [11:0] cost, input logic [21:0] digits);
    logic [14:0] low;
    logic [10:0] high;
    logic [21:0] term;
    low = '0;
    high = '0;
    for (int k = 0; k < 11; k++) begin
      term = 22'(cost) << k;
      if (digits[k]) begin
        low = low + 15'(term[10:0]);
        high = high + term[21:11];
      end
      if (digits[11+k]) begin
        low = low - 15'(term[10:0]);
        high = high - term[21:11];
      end
    end
    return {high, low};
  endfunction

  // classify a magnitude as a one-hot token
  function automatic logic [10:0] token_hot_of(input logic [15:0] magnitude);
    logic [10:0] hot;
    for (int t = 0; t < 5; t++) begin
      hot[t] = magnitude == 16'(t);
    end
    hot[5] = magnitude >= 16'd5 && magnitude <= 16'd6;
    hot[6] = magnitude >= 16'd7 && magnitude <= 16'd10;
    hot[7] = magnitude >= 16'd11 && magnitude <= 16'd18;
    hot[8] = magnitude >= 16'd19 && magnitude <= 16'd34;
    hot[9] = magnitude >= 16'd35 && magnitude <= 16'd66;
    hot[10] = magnitude > 16'd66;
    return hot;
  endfunction

  function automatic logic [1:0] tx_type_of(input logic [3:0] mode, input logic [1:0] tsize);
    logic [1:0] tx_type;
    case (mode)
      MODE_V, MODE_D117, MODE_D63: tx_type = 2'd1;
      MODE_H, MODE_D153, MODE_D207: tx_type = 2'd2;
      MODE_D135, MODE_TM: tx_type = 2'd3;
      default: tx_type = 2'd0;
    endcase
    return (tsize == 2'd3) ? 2'd0 : tx_type;
  endfunction

  // Only the first scan positions lie outside the last band, so the band of a coefficient is
  // found by matching its position against those few, without the whole scan table.
  localparam int LOW_SCANS = 21;

  localparam int LOW_BITS = 4 * 4 * LOW_SCANS * 10;

  // position of each of the first scan indices, by size and transform type
  function automatic logic [LOW_BITS-1:0] low_positions();
    logic [LOW_BITS-1:0] table_value;
    table_value = '1;
    for (int t = 0; t < 4; t++) begin
      for (int x = 0; x < 4; x++) begin
        for (int position = 0; position < (16 << (2 * t)); position++) begin
          int scan;
          scan = int'(scan_index(2'(t), 2'(x), 10'(position)));
          if (scan < LOW_SCANS) begin
            table_value[10 * (LOW_SCANS * (4 * t + x) + scan) +: 10] = 10'(position);
          end
        end
      end
    end
    return table_value;
  endfunction

  localparam logic [LOW_BITS-1:0] LOW_POSITION = low_positions();

  logic        beat_valid;
  logic        slice_ok;
  logic [1:0]  slice_size;
  logic        mismatch;
  logic        slice_clk;
  logic [11:0] slice [BANDS][12];

  logic [10:0] limit_table [4][BANDS];
  logic [21:0] zero_part [BANDS];
  logic [21:0] zero_suffix [BANDS];

  logic        v1;
  logic        first1;
  logic        last1;
  logic [1:0]  tsize1;
  logic [15:0] magnitude1 [4];
  logic [3:0]  nonzero1;

  logic        v2;
  logic        first2;
  logic        last2;
  logic [3:0]  bits_next [4];
  logic [2:0]  band_next [4];
  logic [3:0]  bits2 [4];
  logic [11:0] cost_pick [4];
  logic [9:0]  scan2 [4];
  logic [3:0]  nonzero2;
  logic [1:0]  tsize2;

  logic        v3;
  logic        first3;
  logic        last3;
  logic [12:0] value3 [4];
  logic [9:0]  coded_scan [4];
  logic [9:0]  pair_max3 [2];
  logic        any3;
  logic [1:0]  tsize3;

  logic        v4;
  logic        first4;
  logic        last4;
  logic [14:0] sum4;
  logic [9:0]  max4;
  logic        any4;
  logic [1:0]  tsize4;

  logic        v5;
  logic        last5;
  logic [22:0] total5;
  logic [9:0]  max5;
  logic        any5;
  logic [1:0]  tsize5;

  logic        e1_valid;
  logic [10:0] eob1;
  logic [22:0] total_e1;
  logic [1:0]  tsize_e1;

  logic        e2_valid;
  logic [10:0] eob2;
  logic [2:0]  band_e2;
  logic        full2;
  logic [22:0] total_e2;
  logic [1:0]  tsize_e2;

  logic        e3_valid;
  logic [9:0]  count3;
  logic [11:0] zero3;
  logic [21:0] suffix3;
  logic [11:0] eob_cost3;
  logic [22:0] total_e3;

  logic [1:0]  e45_valid;
  logic [21:0] suffix45 [2];
  logic [11:0] eob_cost45 [2];
  logic [22:0] total45 [2];
  logic [21:0] tail_cost;

  // drop final pass beats
  assign beat_valid = q_valid && !q_tag.final_pass;

  // copy the token costs of a new transform size
  // The tables copy the slice in the cycle after the request, which is still ahead of the first
  // lookup of the beat that asked for it.
  assign mismatch = !slice_ok || slice_size != q_tag.tsize;
  assign slice_request = beat_valid && mismatch;
  assign slice_tsize = q_tag.tsize;

  always_ff @(posedge clk) begin
    if (!rst_n || ctx_load) begin
      slice_ok <= 1'b0;
    end else if (slice_request) begin
      slice_ok <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_request) begin
      slice_size <= slice_tsize;
    end
  end

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_load),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    for (int b = 0; b < BANDS; b++) begin
      for (int t = 0; t < 12; t++) begin
        slice[b][t] <= slice_costs[b][t];
      end
    end
  end

  // sum the ZERO costs of the bands past each band
  for (genvar t = 0; t < 4; t++) begin : g_size
    for (genvar b = 0; b < BANDS; b++) begin : g_band
      localparam int LIMIT = band_limit(t, b);
      assign limit_table[t][b] = 11'(LIMIT);
    end
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_zero
    localparam int SIZE0 = band_limit(0, b) - ((b == 0) ? 0 : band_limit(0, b - 1));
    localparam int SIZE1 = band_limit(1, b) - ((b == 0) ? 0 : band_limit(1, b - 1));
    localparam int SIZE2 = band_limit(2, b) - ((b == 0) ? 0 : band_limit(2, b - 1));
    localparam int SIZE3 = band_limit(3, b) - ((b == 0) ? 0 : band_limit(3, b - 1));

    // Each band keeps its own one-hot copy of the slice size, loaded with the slice.
    logic [3:0] size_hot;

    (* keep *)
    always_ff @(posedge slice_clk) begin
      size_hot <= 4'd1 << slice_size;
    end

    // Copy the ZERO cost next to its products a cycle after the slice, and add
    // the products in two steps. The suffix sums are then ready five cycles
    // after slice_load (assertion below).
    logic [11:0] zero_cost;
    logic [25:0] zero_halves;

    always_ff @(posedge clk) begin
      zero_cost <= slice[b][0];
    end

    always_ff @(posedge clk) begin
      zero_halves <= ({26{size_hot[0]}} & times_size(zero_cost, signed_digits(SIZE0))) |
                     ({26{size_hot[1]}} & times_size(zero_cost, signed_digits(SIZE1))) |
                     ({26{size_hot[2]}} & times_size(zero_cost, signed_digits(SIZE2))) |
                     ({26{size_hot[3]}} & times_size(zero_cost, signed_digits(SIZE3)));
    end

    always_ff @(posedge clk) begin
      zero_part[b] <= {zero_halves[25:15] + {{7{zero_halves[14]}}, zero_halves[14:11]}, zero_halves[10:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      logic [21:0] sum;
      sum = '0;
      for (int later = b + 1; later < BANDS; later++) begin
        sum = sum + zero_part[later];
      end
      zero_suffix[b] <= sum;
    end
  end

  // check that the suffix sums have settled when a block reads them
  logic [2:0] since_load;

  always_ff @(posedge clk) begin
    if (slice_load) begin
      since_load <= 3'd1;
    end else if (since_load != 3'd7) begin
      since_load <= since_load + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && e2_valid) begin
      assert (since_load >= 3'd5);
    end
  end

  // advance the valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || ctx_load) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      v4 <= 1'b0;
      v5 <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e45_valid <= '0;
      rate_valid <= 1'b0;
    end else begin
      v1 <= beat_valid;
      v2 <= v1;
      v3 <= v2;
      v4 <= v3;
      v5 <= v4;
      e1_valid <= v5 && last5;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e45_valid <= {e45_valid[0], e3_valid};
      rate_valid <= e45_valid[1];
    end
  end

  // take magnitudes and positions
  always_ff @(posedge clk) begin
    first1 <= q_tag.beat == 8'd0;
    last1 <= q_tag.beat == 8'(beats(q_tag.tsize) - 1);
    tsize1 <= q_tag.tsize;
    for (int e = 0; e < 4; e++) begin
      magnitude1[e] <= q_level[16*e+15] ? -q_level[16*e +: 16] : q_level[16*e +: 16];
      nonzero1[e] <= q_level[16*e +: 16] != 16'd0;
    end
  end

  // Each element decodes its band from its own copy of the position and transform type, so that
  // the select of the low scan positions does not cross the die from one set of registers to the
  // four elements' lookups.
  // The copies hold the mode, not the transform type: registers of the decoded type take a
  // synchronous reset from the size decode in synthesis, lose their keep and are merged into one.
  for (genvar e = 0; e < 4; e++) begin : g_band
    logic [7:0] beat;
    logic [1:0] tsize;
    logic [3:0] mode;
    logic [1:0] tx_type;

    (* keep *)
    always_ff @(posedge clk) begin
      beat <= q_tag.beat;
      tsize <= q_tag.tsize;
      mode <= q_tag.mode;
    end

    assign tx_type = tx_type_of(mode, tsize);

    always_comb begin
      band_next[e] = 3'd5;
      for (int k = 0; k < LOW_SCANS; k++) begin
        if ({beat, 2'(e)} == LOW_POSITION[10 * (LOW_SCANS * {tsize, tx_type} + k) +: 10]) begin
          band_next[e] = band_of(tsize, 10'(k));
        end
      end
    end
  end

  // classify tokens
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (magnitude1[e] <= 16'd4) begin
        bits_next[e] = {3'd0, nonzero1[e]};
      end else if (magnitude1[e] <= 16'd6) begin
        bits_next[e] = 4'd2;
      end else if (magnitude1[e] <= 16'd10) begin
        bits_next[e] = 4'd3;
      end else if (magnitude1[e] <= 16'd18) begin
        bits_next[e] = 4'd4;
      end else if (magnitude1[e] <= 16'd34) begin
        bits_next[e] = 4'd5;
      end else if (magnitude1[e] <= 16'd66) begin
        bits_next[e] = 4'd6;
      end else begin
        bits_next[e] = 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    first2 <= first1;
    last2 <= last1;
    tsize2 <= tsize1;
    nonzero2 <= nonzero1;
    for (int e = 0; e < 4; e++) begin
      bits2[e] <= bits_next[e];
    end
  end

  // Each element looks up its scan index from its own copy of the position,
  // which keeps the decode of the four tables off one set of registers.
  for (genvar e = 0; e < 4; e++) begin : g_scan
    logic [7:0] beat;
    logic [1:0] tsize;
    logic [3:0] mode;

    (* keep *)
    always_ff @(posedge clk) begin
      beat <= q_tag.beat;
      tsize <= q_tag.tsize;
      mode <= q_tag.mode;
    end

    always_ff @(posedge clk) begin
      scan2[e] <= scan_index(tsize, tx_type_of(mode, tsize), {beat, 2'(e)});
    end
  end

  // The band and token are kept as one-hot selects for the cost lookup, the token with one copy
  // for every two bands, so that each select line drives at most 24 inputs.
  for (genvar e = 0; e < 4; e++) begin : g_lookup
    logic [BANDS-1:0] band_hot;
    logic [10:0]      token_hot [BANDS / 2];

    always_ff @(posedge clk) begin
      band_hot <= BANDS'(1) << band_next[e];
    end

    for (genvar copy = 0; copy < BANDS / 2; copy++) begin : g_token
      logic [10:0] hot;

      (* keep *)
      always_ff @(posedge clk) begin
        hot <= token_hot_of(magnitude1[e]);
      end

      assign token_hot[copy] = hot;
    end

    always_comb begin
      cost_pick[e] = '0;
      for (int b = 0; b < BANDS; b++) begin
        logic [11:0] row;
        row = '0;
        for (int t = 0; t < 11; t++) begin
          row = row | ({12{token_hot[b / 2][t]}} & slice[b][t]);
        end
        cost_pick[e] = cost_pick[e] | ({12{band_hot[b]}} & row);
      end
    end
  end

  // drop the positions of zero levels
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      coded_scan[e] = nonzero2[e] ? scan2[e] : 10'd0;
    end
  end

  // look up token costs, add 8 per sign and extra bit
  always_ff @(posedge clk) begin
    first3 <= first2;
    last3 <= last2;
    tsize3 <= tsize2;
    for (int e = 0; e < 4; e++) begin
      value3[e] <= 13'(cost_pick[e]) + {6'd0, bits2[e], 3'd0};
    end
    pair_max3[0] <= (coded_scan[1] > coded_scan[0]) ? coded_scan[1] : coded_scan[0];
    pair_max3[1] <= (coded_scan[3] > coded_scan[2]) ? coded_scan[3] : coded_scan[2];
    any3 <= |nonzero2;
  end

  // sum the beat
  always_ff @(posedge clk) begin
    first4 <= first3;
    last4 <= last3;
    tsize4 <= tsize3;
    sum4 <= 15'(value3[0]) + 15'(value3[1]) + 15'(value3[2]) + 15'(value3[3]);
    max4 <= (pair_max3[1] > pair_max3[0]) ? pair_max3[1] : pair_max3[0];
    any4 <= any3;
  end

  // sum the block over every position
  always_ff @(posedge clk) begin
    if (v4) begin
      last5 <= last4;
      tsize5 <= tsize4;
      if (first4) begin
        total5 <= 23'(sum4);
        max5 <= max4;
        any5 <= any4;
      end else begin
        total5 <= total5 + 23'(sum4);
        max5 <= (max4 > max5) ? max4 : max5;
        any5 <= any5 | any4;
      end
    end
  end

  // remove the ZERO costs past eob, add the EOB cost
  // The block sum counts ZERO at every position, and the positions past
  // eob depend on eob alone, so they come off at the end.
  always_ff @(posedge clk) begin
    eob1 <= any5 ? 11'(max5) + 11'd1 : 11'd0;
    total_e1 <= total5;
    tsize_e1 <= tsize5;
  end

  always_ff @(posedge clk) begin
    eob2 <= eob1;
    band_e2 <= band_of(tsize_e1, eob1[9:0]);
    full2 <= eob1 == 11'(4 * beats(tsize_e1));
    total_e2 <= total_e1;
    tsize_e2 <= tsize_e1;
  end

  always_ff @(posedge clk) begin
    count3 <= full2 ? 10'd0 : 10'(limit_table[tsize_e2][band_e2] - eob2);
    zero3 <= slice[band_e2][0];
    suffix3 <= full2 ? 22'd0 : zero_suffix[band_e2];
    eob_cost3 <= full2 ? 12'd0 : slice[band_e2][TOKEN_EOB];
    total_e3 <= total_e2;
  end

  cost_mult #(
    .A_WIDTH (12),
    .B_WIDTH (10),
    .CHUNK   (5)
  ) u_tail_mult (
    .clk     (clk),
    .a       (zero3),
    .b       (count3),
    .product (tail_cost)
  );

  always_ff @(posedge clk) begin
    suffix45[0] <= suffix3;
    suffix45[1] <= suffix45[0];
    eob_cost45[0] <= eob_cost3;
    eob_cost45[1] <= eob_cost45[0];
    total45[0] <= total_e3;
    total45[1] <= total45[0];
  end

  always_ff @(posedge clk) begin
    rate <= total45[1] - 23'(suffix45[1]) - 23'(tail_cost) + 23'(eob_cost45[1]);
  end

  assign busy = v1 || v2 || v3 || v4 || v5 || e1_valid || e2_valid || e3_valid || (|e45_valid) || rate_valid;

endmodule
