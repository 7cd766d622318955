// Squared error of each transform block
module cost_sse
  import intra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctx_load,
  input  logic        recon_valid,
  input  beat_tag_t   recon_tag,
  input  logic [31:0] recon,
  input  logic [31:0] src_recon,
  output logic        sse_valid,
  output beat_tag_t   sse_tag,
  output logic [26:0] sse,
  output logic        next_valid,
  output logic [3:0]  next_mode,
  output logic        busy
);

  logic        beat_valid;
  logic        v1;
  logic        v2;
  logic        v3;
  logic        first1;
  logic        first2;
  logic        first3;
  logic        last1;
  logic        last2;
  logic        last3;
  beat_tag_t   tag1;
  beat_tag_t   tag2;
  beat_tag_t   tag3;
  logic [7:0]  difference1 [4];
  logic [15:0] square2 [4];
  logic [17:0] sum3;

  // drop final pass beats
  assign beat_valid = recon_valid && !recon_tag.final_pass;

  always_ff @(posedge clk) begin
    if (!rst_n || ctx_load) begin
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      sse_valid <= 1'b0;
    end else begin
      v1 <= beat_valid;
      v2 <= v1;
      v3 <= v2;
      sse_valid <= v3 && last3;
    end
  end

  // take absolute differences
  always_ff @(posedge clk) begin
    first1 <= recon_tag.beat == 8'd0;
    last1 <= recon_tag.beat == 8'(beats(recon_tag.tsize) - 1);
    tag1 <= recon_tag;
    for (int p = 0; p < 4; p++) begin
      difference1[p] <= (recon[8*p +: 8] > src_recon[8*p +: 8]) ?
                        recon[8*p +: 8] - src_recon[8*p +: 8] :
                        src_recon[8*p +: 8] - recon[8*p +: 8];
    end
  end

  // square
  always_ff @(posedge clk) begin
    first2 <= first1;
    last2 <= last1;
    tag2 <= tag1;
    for (int p = 0; p < 4; p++) begin
      square2[p] <= difference1[p] * difference1[p];
    end
  end

  // sum the beat
  always_ff @(posedge clk) begin
    first3 <= first2;
    last3 <= last2;
    tag3 <= tag2;
    sum3 <= 18'(square2[0]) + 18'(square2[1]) + 18'(square2[2]) + 18'(square2[3]);
  end

  // sum the block
  always_ff @(posedge clk) begin
    if (v3) begin
      sse <= first3 ? 27'(sum3) : sse + 27'(sum3);
      sse_tag <= tag3;
    end
  end

  // The block ends a cycle before sse_valid, which lets the cost look up its mode early.
  assign next_valid = v3 && last3;
  assign next_mode = tag3.mode;

  assign busy = v1 || v2 || v3 || sse_valid;

endmodule
