// Quantizer and dequantizer for one coefficient
module quant_lane (
  input  logic               clk,
  input  logic signed [15:0] coef,
  input  logic               is_dc,
  input  logic               is_t32,
  input  logic [10:0]        dc_step,
  input  logic [9:0]         dc_round,
  input  logic [17:0]        dc_recip_next,
  input  logic [3:0]         dc_scale,
  input  logic [12:0]        dc_max16,
  input  logic [13:0]        dc_max32,
  input  logic [10:0]        ac_step,
  input  logic [9:0]         ac_round,
  input  logic [17:0]        ac_recip_next,
  input  logic [3:0]         ac_scale,
  input  logic [12:0]        ac_max16,
  input  logic [13:0]        ac_max32,
  output logic signed [15:0] level,
  output logic signed [15:0] dequant
);

  logic        sign;
  logic [16:0] single;
  logic [16:0] double;
  logic [6:0]  high_bits;
  logic [10:0] low_sum [4];
  logic [10:0] low;

  logic [17:0] s1_recip;
  logic        s1_carry;
  logic        s1_sign;
  logic        s1_dc;
  logic        s1_t32;

  logic [22:0] s2_part [3];
  logic [17:0] s2_carry_term;
  logic        s2_sign;
  logic        s2_dc;
  logic        s2_t32;

  logic [34:0] product;
  logic [15:0] s3_product;
  logic        s3_sign;
  logic        s3_dc;
  logic        s3_t32;

  logic [3:0]  s3_scale;
  logic [13:0] s3_limit;

  logic [14:0] quotient;
  logic [13:0] s4_level;
  logic [10:0] s4_step;
  logic        s4_sign;
  logic        s4_t32;

  logic [19:0] low_product;
  logic [18:0] high_product;
  logic [16:0] s5_low;
  logic [16:0] s5_high;
  logic [15:0] s5_level;
  logic        s5_sign;

  logic [16:0] signed_sum;

  // add |c| (2|c| at 32x32) and the rounding offset
  // Only the ten bits under the offset are added after the port, and their
  // carry joins the product sum two stages later. The ones' complement of a
  // negative c is |c| - 1, so the +1 is the only other carry into those bits.
  // The tag picks one of the four sums, which keeps its decode off the carries.
  assign sign = coef[15];
  assign single = {coef[15], coef} ^ {17{sign}};
  assign double = {single[15:0], sign};
  assign high_bits = is_t32 ? double[16:10] : single[16:10];
  assign low_sum[0] = 11'(ac_round) + 11'(single[9:0]) + 11'(sign);
  assign low_sum[1] = 11'(dc_round) + 11'(single[9:0]) + 11'(sign);
  assign low_sum[2] = 11'(ac_round) + 11'(double[9:0]) + 11'(sign);
  assign low_sum[3] = 11'(dc_round) + 11'(double[9:0]) + 11'(sign);
  assign low = low_sum[{is_t32, is_dc}];

  always_ff @(posedge clk) begin
    s1_carry <= low[10];
    s1_sign <= sign;
    s1_dc <= is_dc;
    s1_t32 <= is_t32;
  end

  // Copy the reciprocal into every lane with its numerator. The keep stops
  // synthesis from merging the equal copies of lanes 1 to 3 back into one
  // register that drives the partial products of all lanes.
  (* keep *)
  always_ff @(posedge clk) begin
    s1_recip <= is_dc ? dc_recip_next : ac_recip_next;
  end

  // multiply by the reciprocal in three parts
  // Each part keeps its own copy of the numerator, because a single register
  // per bit would drive all three multipliers through a buffer chain.
  for (genvar k = 0; k < 3; k++) begin : g_part
    logic [16:0] numerator;
    logic [5:0]  digits;

    (* keep *)
    always_ff @(posedge clk) begin
      numerator <= {high_bits, low[9:0]};
    end

    assign digits = s1_recip[6*k +: 6];

    always_ff @(posedge clk) begin
      s2_part[k] <= numerator * digits;
    end
  end

  always_ff @(posedge clk) begin
    s2_carry_term <= s1_carry ? s1_recip : '0;
    s2_sign <= s1_sign;
    s2_dc <= s1_dc;
    s2_t32 <= s1_t32;
  end

  // sum the partial products and the carry of the low sum
  assign product = {12'd0, s2_part[0]} + {6'd0, s2_part[1], 6'd0} + {s2_part[2], 12'd0} + {7'd0, s2_carry_term, 10'd0};

  // Select the scale and the limit a stage early, one kept copy per lane, so
  // the shift and the clamp start from registers.
  (* keep *)
  always_ff @(posedge clk) begin
    s3_scale <= s2_dc ? dc_scale : ac_scale;
    if (s2_t32) begin
      s3_limit <= s2_dc ? dc_max32 : ac_max32;
    end else begin
      s3_limit <= s2_dc ? {1'b0, dc_max16} : {1'b0, ac_max16};
    end
  end

  always_ff @(posedge clk) begin
    s3_product <= product[34:19];
    s3_sign <= s2_sign;
    s3_dc <= s2_dc;
    s3_t32 <= s2_t32;
  end

  // shift and clamp the level
  assign quotient = 15'(s3_product >> s3_scale);

  // Select the step a stage early, so the dequantizer product starts from a
  // register. The keep holds one copy in every lane, as for the reciprocal.
  (* keep *)
  always_ff @(posedge clk) begin
    s4_step <= s3_dc ? dc_step : ac_step;
  end

  always_ff @(posedge clk) begin
    s4_level <= (quotient > {1'b0, s3_limit}) ? s3_limit : quotient[13:0];
    s4_sign <= s3_sign;
    s4_t32 <= s3_t32;
  end

  // sign the level, start the dequantizer product and halve it at 32x32
  assign low_product = s4_level * s4_step[5:0];
  assign high_product = s4_level * s4_step[10:6];

  always_ff @(posedge clk) begin
    s5_low <= s4_t32 ? 17'(low_product >> 1) : 17'(low_product);
    s5_high <= s4_t32 ? 17'({high_product, 5'd0}) : 17'({high_product, 6'd0});
    s5_level <= s4_sign ? -{2'b00, s4_level} : {2'b00, s4_level};
    s5_sign <= s4_sign;
  end

  // sum and sign in one adder
  assign signed_sum = (s5_low ^ {17{s5_sign}}) + (s5_high ^ {17{s5_sign}}) + {15'd0, s5_sign, 1'b0};

  always_ff @(posedge clk) begin
    level <= s5_level;
    dequant <= signed_sum[15:0];
  end

endmodule
