// Prediction registers, residual add and clip
module pred_recon #(
  parameter int COPIES = 1,
  parameter int EDGE_COPIES = 1
) (
  input  logic        clk,
  input  logic [31:0] prediction,
  input  logic [63:0] residual,
  output logic [31:0] recon [COPIES],
  output logic [7:0]  recon_edge [EDGE_COPIES]
);

  // Saturate a residual beyond nine bits by its sign alone, and clip the rest from an
  // eight-bit sum and its carry, so that only a short add sits in the return loop. A
  // prediction is never above 255, so the result is that of the full-width sum.
  function automatic logic [7:0] add_clip(input logic [7:0] prediction_pixel, input logic [15:0] residual_pixel);
    logic       wide;
    logic [8:0] sum;

    wide = residual_pixel[15:8] != {8{residual_pixel[8]}};
    sum = {1'b0, prediction_pixel} + {1'b0, residual_pixel[7:0]};
    if (wide) begin
      return residual_pixel[15] ? 8'd0 : 8'd255;
    end else if (residual_pixel[8]) begin
      return sum[8] ? sum[7:0] : 8'd0;
    end
    return sum[8] ? 8'd255 : sum[7:0];
  endfunction

  // Build the prediction register and the add once per group of loads, so that each copy
  // drives only its own chains. The registers carry keep, which also keeps the adders apart.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [31:0] prediction_q;

    (* keep *)
    always_ff @(posedge clk) begin
      prediction_q <= prediction;
    end

    always_comb begin
      for (int r = 0; r < 4; r++) begin
        recon[c][8*r +: 8] = add_clip(prediction_q[8*r +: 8], residual[16*r +: 16]);
      end
    end
  end

  // Copy the last pixel alone for the loads that repeat it across a window.
  for (genvar c = 0; c < EDGE_COPIES; c++) begin : g_edge_copy
    logic [7:0] prediction_q;

    (* keep *)
    always_ff @(posedge clk) begin
      prediction_q <= prediction[31:24];
    end

    assign recon_edge[c] = add_clip(prediction_q, residual[63:48]);
  end

endmodule
