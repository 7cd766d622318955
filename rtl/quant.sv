// Quantizer and dequantizer
module quant
  import intra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pipe_rst_n,
  input  logic        ctx_load,
  input  logic [7:0]  ctx_qindex,
  input  logic [4:0]  ctx_dc_delta,
  input  logic        coef_valid,
  input  beat_tag_t   coef_tag,
  input  logic [63:0] coef,
  output logic        q_valid,
  output beat_tag_t   q_tag,
  output logic [63:0] q_level,
  output logic [63:0] q_dequant
);

  logic [10:0] dc_step;
  logic [9:0]  dc_round;
  logic [17:0] dc_recip_next;
  logic [3:0]  dc_scale;
  logic [12:0] dc_max16;
  logic [13:0] dc_max32;
  logic [10:0] ac_step;
  logic [9:0]  ac_round;
  logic [17:0] ac_recip_next;
  logic [3:0]  ac_scale;
  logic [12:0] ac_max16;
  logic [13:0] ac_max32;
  logic        setup_busy;

  logic [3:0]         lane_dc;
  logic [LAT_QNT-1:0] valid_pipe;
  beat_tag_t          tag_pipe [LAT_QNT];

  quant_setup u_setup (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctx_load     (ctx_load),
    .ctx_qindex   (ctx_qindex),
    .ctx_dc_delta (ctx_dc_delta),
    .dc_step      (dc_step),
    .dc_round     (dc_round),
    .dc_recip_next (dc_recip_next),
    .dc_scale     (dc_scale),
    .dc_max16     (dc_max16),
    .dc_max32     (dc_max32),
    .ac_step      (ac_step),
    .ac_round     (ac_round),
    .ac_recip_next (ac_recip_next),
    .ac_scale     (ac_scale),
    .ac_max16     (ac_max16),
    .ac_max32     (ac_max32),
    .busy         (setup_busy)
  );

  // mark the DC coefficient, element 0 of beat 0
  assign lane_dc = {3'b000, coef_tag.beat == 8'd0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [15:0] level;
    logic [15:0] dequant;

    quant_lane u_lane (
      .clk      (clk),
      .coef     (coef[16*lane +: 16]),
      .is_dc    (lane_dc[lane]),
      .is_t32   (coef_tag.tsize == 2'd3),
      .dc_step  (dc_step),
      .dc_round (dc_round),
      .dc_recip_next (dc_recip_next),
      .dc_scale (dc_scale),
      .dc_max16 (dc_max16),
      .dc_max32 (dc_max32),
      .ac_step  (ac_step),
      .ac_round (ac_round),
      .ac_recip_next (ac_recip_next),
      .ac_scale (ac_scale),
      .ac_max16 (ac_max16),
      .ac_max32 (ac_max32),
      .level    (level),
      .dequant  (dequant)
    );

    assign q_level[16*lane +: 16] = level;
    assign q_dequant[16*lane +: 16] = dequant;
  end

  // delay tag and valid with the lanes
  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAT_QNT-2:0], coef_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= coef_tag;
    for (int k = 1; k < LAT_QNT; k++) begin
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  // The lanes read the steps, offsets, reciprocals and limits without a handshake,
  // so no beat may arrive while setup rewrites them.
  always_ff @(posedge clk) begin
    if (rst_n && setup_busy) begin
      assert (!coef_valid);
    end
  end

  assign q_valid = valid_pipe[LAT_QNT-1];
  assign q_tag = tag_pipe[LAT_QNT-1];

endmodule
