// Quantizer step setup
module quant_setup
  import vp9_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctx_load,
  input  logic [7:0]  ctx_qindex,
  input  logic [4:0]  ctx_dc_delta,
  output logic [10:0] dc_step,
  output logic [9:0]  dc_round,
  output logic [17:0] dc_recip_next,
  output logic [3:0]  dc_scale,
  output logic [12:0] dc_max16,
  output logic [13:0] dc_max32,
  output logic [10:0] ac_step,
  output logic [9:0]  ac_round,
  output logic [17:0] ac_recip_next,
  output logic [3:0]  ac_scale,
  output logic [12:0] ac_max16,
  output logic [13:0] ac_max32,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    PREPARE,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic        phase;
  logic [4:0]  count;
  logic [4:0]  last_count;
  logic [7:0]  qindex;
  logic [7:0]  dc_index;
  logic [10:0] divisor;
  logic [10:0] remainder;
  logic [17:0] quotient;
  logic [17:0] dc_recip;
  logic [17:0] ac_recip;
  logic [11:0] trial;
  logic        trial_fits;
  logic [17:0] quotient_next;
  logic [10:0] divisor_minus_one;
  logic [3:0]  bit_length;
  logic [12:0] triple;
  logic [10:0] dc_lookup;
  logic [10:0] ac_lookup;
  logic [10:0] step;
  logic signed [9:0] dc_sum;

  // clip qindex + dc_delta to the table range
  assign dc_sum = $signed({2'b00, ctx_qindex}) + $signed({{5{ctx_dc_delta[4]}}, ctx_dc_delta});

  always_ff @(posedge clk) begin
    if (ctx_load) begin
      qindex <= ctx_qindex;
      if (dc_sum < 0) begin
        dc_index <= 8'd0;
      end else if (dc_sum > 255) begin
        dc_index <= 8'd255;
      end else begin
        dc_index <= dc_sum[7:0];
      end
    end
  end

  // step through the lookup and two divisions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 1'b0;
      count <= '0;
    end else if (ctx_load) begin
      state <= LOOKUP;
      phase <= 1'b0;
      count <= '0;
    end else begin
      case (state)
        LOOKUP: begin
          state <= PREPARE;
        end
        PREPARE: begin
          state <= DIVIDE;
          count <= '0;
        end
        DIVIDE: begin
          count <= count + 5'd1;
          if (count == last_count) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          phase <= 1'b1;
          if (phase) begin
            state <= IDLE;
          end else begin
            state <= PREPARE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The lookup cycle changes no output, so it does not count as busy.
  assign busy = state != IDLE && state != LOOKUP;

  // look up both steps
  always_ff @(posedge clk) begin
    if (state == LOOKUP) begin
      dc_lookup <= dc_q(dc_index);
      ac_lookup <= ac_q(qindex);
    end
  end

  // The lane steps fan out to every dequantizer product, so they are copied
  // from the lookup a cycle later and the divider keeps the lookup to itself.
  always_ff @(posedge clk) begin
    if (state == PREPARE && !phase) begin
      dc_step <= dc_lookup;
      ac_step <= ac_lookup;
    end
  end

  // size the reciprocal from ceil(log2(step))
  assign step = phase ? ac_lookup : dc_lookup;
  assign divisor_minus_one = step - 11'd1;
  assign triple = {2'b00, step} + {1'b0, step, 1'b0};

  always_comb begin
    bit_length = 4'd0;
    for (int b = 0; b < 11; b++) begin
      if (divisor_minus_one[b]) begin
        bit_length = 4'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      divisor <= step;
      last_count <= 5'd16 + {1'b0, bit_length};
      if (phase) begin
        ac_round <= triple[12:3];
        ac_scale <= bit_length - 4'd2;
      end else begin
        dc_round <= triple[12:3];
        dc_scale <= bit_length - 4'd2;
      end
    end
  end

  // divide 2^(17+l) - 1 one bit per cycle
  // The quotients after 15 and 16 bits are floor(32767/step) and
  // floor(65535/step), which give the largest level that keeps the
  // dequantized value in range.
  assign trial = {remainder, 1'b1};
  assign trial_fits = trial >= {1'b0, divisor};
  assign quotient_next = {quotient[16:0], trial_fits};

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      remainder <= '0;
      quotient <= '0;
    end else if (state == DIVIDE) begin
      remainder <= trial_fits ? 11'(trial - {1'b0, divisor}) : trial[10:0];
      quotient <= quotient_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      if (count == 5'd14) begin
        if (phase) begin
          ac_max16 <= quotient_next[12:0];
        end else begin
          dc_max16 <= quotient_next[12:0];
        end
      end
      if (count == 5'd15) begin
        if (phase) begin
          ac_max32 <= quotient_next[13:0];
        end else begin
          dc_max32 <= quotient_next[13:0];
        end
      end
    end
  end

  // The lanes copy the reciprocals one cycle ahead, so they take the values
  // that the registers will hold in the next cycle.
  assign dc_recip_next = ((state == FINISH) && !phase) ? quotient + 18'd1 : dc_recip;
  assign ac_recip_next = ((state == FINISH) && phase) ? quotient + 18'd1 : ac_recip;

  always_ff @(posedge clk) begin
    dc_recip <= dc_recip_next;
    ac_recip <= ac_recip_next;
  end

endmodule
