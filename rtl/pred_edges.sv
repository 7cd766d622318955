// Superblock edge registers
module pred_edges (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ctx_load,
  input  logic         ctx_avail_above,
  input  logic         ctx_avail_left,
  input  logic         edge_above_we,
  input  logic [1:0]   edge_above_idx,
  input  logic [127:0] edge_above_data,
  input  logic         final_done,
  input  logic [15:0]  final_above,
  input  logic [15:0]  final_left,
  input  logic [511:0] chain_above,
  input  logic [511:0] chain_left,
  input  logic [1:0]   bottom_row_idx,
  output logic [127:0] bottom_row_word,
  output logic [511:0] above_edge,
  output logic [511:0] left_edge,
  output logic [7:0]   corner_edge,
  output logic         avail_above,
  output logic         avail_left
);

  logic [7:0] saved_pixel;

  // above edge, one gate per ABOVE word
  for (genvar w = 0; w < 4; w++) begin : g_above_word
    logic [127:0] pixels;
    logic         gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (edge_above_we && edge_above_idx == 2'(w)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      pixels <= edge_above_data;
    end

    assign above_edge[128*w +: 128] = pixels;
  end

  // Take the left edge from the final pass. Groups that it did not write (outside the coded
  // area) keep the previous edge, as they would in a reloaded chain.
  for (genvar q = 0; q < 16; q++) begin : g_left_group
    logic [31:0] pixels;
    logic        gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (final_done && final_left[q]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      pixels <= chain_left[32*q +: 32];
    end

    assign left_edge[32*q +: 32] = pixels;
  end

  // bottom row for ABOVE, the above edge where the final pass did not write
  always_comb begin
    bottom_row_word = '0;
    for (int w = 0; w < 4; w++) begin
      for (int g = 0; g < 4; g++) begin
        if (bottom_row_idx == 2'(w) && final_above[4*w+g]) begin
          bottom_row_word[32*g +: 32] = bottom_row_word[32*g +: 32] | chain_above[128*w+32*g +: 32];
        end
        if (bottom_row_idx == 2'(w) && !final_above[4*w+g]) begin
          bottom_row_word[32*g +: 32] = bottom_row_word[32*g +: 32] | above_edge[128*w+32*g +: 32];
        end
      end
    end
  end

  // Keep pixel 63 of the loaded above line with the left edge, because the final pass
  // overwrites that ABOVE word before the next superblock needs it as its corner.
  always_ff @(posedge clk) begin
    if (final_done) begin
      saved_pixel <= above_edge[511:504];
    end
    if (ctx_load) begin
      corner_edge <= saved_pixel;
    end
  end

  // superblock availability
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_above <= 1'b0;
      avail_left <= 1'b0;
    end else if (ctx_load) begin
      avail_above <= ctx_avail_above;
      avail_left <= ctx_avail_left;
    end
  end

endmodule
