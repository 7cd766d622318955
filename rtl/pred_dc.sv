// DC value from group sums
module pred_dc
  import intra_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         issue_dc,
  input  beat_tag_t    next_tag,
  input  logic         next_avail_above,
  input  logic         next_avail_left,
  input  logic         reload,
  input  logic [15:0]  above_now,
  input  logic [15:0]  left_now,
  input  logic [15:0]  above_next,
  input  logic [15:0]  left_next,
  input  logic [31:0]  above_word,
  input  logic [31:0]  left_word,
  input  logic         edge_above_we,
  input  logic [1:0]   edge_above_idx,
  input  logic [127:0] edge_above_data,
  input  logic         final_done,
  output logic [7:0]   value
);

  // The DC chain holds only the sum of each group of four pixels. A group sum is written
  // with the group (by DC blocks, and by every final-pass block) and reloaded from the edge
  // sums for each pass. The returned word is registered first and its group written a cycle
  // later, so that no add follows the reconstruction. A DC block sums its groups in its issue
  // cycle, taking a group whose write is pending from the registered word, and adds a group
  // returned in that same cycle one cycle later, inside the two-cycle issue latency.

  function automatic logic [9:0] group_sum(input logic [31:0] pixels);
    logic [8:0] low;
    logic [8:0] high;

    low = {1'b0, pixels[7:0]} + {1'b0, pixels[15:8]};
    high = {1'b0, pixels[23:16]} + {1'b0, pixels[31:24]};
    return {1'b0, low} + {1'b0, high};
  endfunction

  // Register the returned words a cycle behind the return. They carry keep, so that the left
  // word is not merged with the reconstruction output register and its load.
  logic [31:0] above_word_q;
  logic [31:0] left_word_q;
  logic [15:0] above_pending;
  logic [15:0] left_pending;
  logic [9:0]  above_word_sum;
  logic [9:0]  left_word_sum;

  logic [31:0] above_pixels;
  logic [31:0] left_pixels;

  (* keep *)
  always_ff @(posedge clk) begin
    above_word_q <= above_word;
    left_word_q <= left_word;
  end

  // second copy for the DC sums
  (* keep *)
  always_ff @(posedge clk) begin
    above_pixels <= above_word;
    left_pixels <= left_word;
  end

  always_ff @(posedge clk) begin
    above_pending <= above_now;
    left_pending <= left_now;
  end

  assign above_word_sum = group_sum(above_word_q);
  assign left_word_sum = group_sum(left_word_q);

  // Edge sums, the above edge as it loads and the left edge after the final pass. The groups
  // that the final pass did not write still hold their edge sums then.
  logic [9:0] edge_above_sum [16];
  logic [9:0] edge_left_sum [16];
  logic [9:0] above_sum [16];
  logic [9:0] left_sum [16];
  logic [9:0] left_final [16];
  logic       left_edge_clk;

  for (genvar w = 0; w < 4; w++) begin : g_edge_word
    logic [9:0] sums [4];
    logic       gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (edge_above_we && edge_above_idx == 2'(w)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < 4; i++) begin
        sums[i] <= group_sum(edge_above_data[32*i +: 32]);
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_sum
      assign edge_above_sum[4*w+i] = sums[i];
    end
  end

  // Take a pending write with the left edge, because the last return of the final pass may
  // be written in the cycle of final_done.
  clock_gate u_left_edge_gate (
    .clk         (clk),
    .enable      (final_done),
    .test_enable (scan_en),
    .gated_clk   (left_edge_clk)
  );

  always_ff @(posedge left_edge_clk) begin
    edge_left_sum <= left_final;
  end

  // group sums of the chain
  for (genvar q = 0; q < 16; q++) begin : g_group
    logic [9:0] above_group;
    logic [9:0] left_group;
    logic       above_clk;
    logic       left_clk;

    clock_gate u_above_gate (
      .clk         (clk),
      .enable      (reload || above_pending[q]),
      .test_enable (scan_en),
      .gated_clk   (above_clk)
    );

    clock_gate u_left_gate (
      .clk         (clk),
      .enable      (reload || left_pending[q]),
      .test_enable (scan_en),
      .gated_clk   (left_clk)
    );

    always_ff @(posedge above_clk) begin
      above_group <= above_pending[q] ? above_word_sum : edge_above_sum[q];
    end

    always_ff @(posedge left_clk) begin
      left_group <= left_pending[q] ? left_word_sum : edge_left_sum[q];
    end

    assign above_sum[q] = above_group;
    assign left_sum[q] = left_group;
    assign left_final[q] = left_pending[q] ? left_word_sum : left_group;
  end

  // Decode the groups of the next issue a cycle ahead, one pick per term of each side, leaving
  // out a group whose write is pending in the issue cycle, and a flag for the pending word. A
  // group returned in the issue cycle is left out there and flagged as late. A DC block has its above and left
  // neighbours in different blocks, so at most one pending and one late word fall in its
  // window.
  logic [15:0] above_mask;
  logic [15:0] left_mask;
  logic [15:0] above_pick [8];
  logic [15:0] left_pick [8];
  logic [1:0]  pending_take [4];
  logic [1:0]  late [4];
  logic [4:0]  shift;
  logic [13:0] round;

  logic        next_above;
  logic        next_left;
  logic [15:0] above_mask_next;
  logic [15:0] left_mask_next;

  always_comb begin
    next_above = (next_tag.blk_y != 4'd0) || next_avail_above;
    next_left = (next_tag.blk_x != 4'd0) || next_avail_left;
    for (int q = 0; q < 16; q++) begin
      above_mask_next[q] = next_above && (4'(q) ^ next_tag.blk_x) >> next_tag.tsize == 4'd0;
      left_mask_next[q] = next_left && (4'(q) ^ next_tag.blk_y) >> next_tag.tsize == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    above_mask <= above_mask_next;
    left_mask <= left_mask_next;
    for (int k = 0; k < 8; k++) begin
      for (int q = 0; q < 16; q++) begin
        above_pick[k][q] <= next_above && k < (1 << next_tag.tsize) && !above_now[q] &&
                            4'(q) == ((next_tag.blk_x & ~((4'd1 << next_tag.tsize) - 4'd1)) | 4'(k));
        left_pick[k][q] <= next_left && k < (1 << next_tag.tsize) && !left_now[q] &&
                           4'(q) == ((next_tag.blk_y & ~((4'd1 << next_tag.tsize) - 4'd1)) | 4'(k));
      end
    end
    for (int k = 0; k < 5; k++) begin
      shift[k] <= (next_above || next_left) &&
                  k == 32'(next_tag.tsize) + 32'(next_above && next_left);
    end
    if (next_above && next_left) begin
      round <= 14'd4 << next_tag.tsize;
    end else begin
      round <= 14'd2 << next_tag.tsize;
    end
  end

  // Keep a copy of the write flags for every two terms, because a single register would
  // gate all 80 bits of its group.
  logic [15:0] above_late_copy [4];
  logic [15:0] left_late_copy [4];

  register_copies #(.WIDTH(16), .COPIES(4)) u_above_late (
    .clk (clk),
    .d   (above_next),
    .q   (above_late_copy)
  );

  register_copies #(.WIDTH(16), .COPIES(4)) u_left_late (
    .clk (clk),
    .d   (left_next),
    .q   (left_late_copy)
  );

  // Flag the pending and late words once per pixel, because each flag gates a whole word.
  for (genvar i = 0; i < 4; i++) begin : g_take
    logic [1:0] pending_flag;
    logic [1:0] late_flag;

    (* keep *)
    always_ff @(posedge clk) begin
      pending_flag <= {|(above_mask_next & above_now), |(left_mask_next & left_now)};
      late_flag <= {|(above_mask & above_now), |(left_mask & left_now)};
    end

    assign pending_take[i] = pending_flag;
    assign late[i] = late_flag;
  end

  // pixels of the late word
  logic [7:0] late_pixel [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      late_pixel[i] = ({8{late[i][1]}} & above_pixels[8*i +: 8]) | ({8{late[i][0]}} & left_pixels[8*i +: 8]);
    end
  end

  // sums of the issue cycle, one per side
  logic [13:0] above_partial;
  logic [13:0] left_partial;
  logic [4:0]  shift_q;
  logic        no_sides;

  always_ff @(posedge clk) begin
    logic [13:0] above_total;
    logic [13:0] left_total;

    above_total = round;
    left_total = '0;
    for (int k = 0; k < 8; k++) begin
      logic [9:0] above_term;
      logic [9:0] left_term;

      above_term = '0;
      left_term = '0;
      for (int q = 0; q < 16; q++) begin
        above_term = above_term | ({10{above_pick[k][q] && !above_late_copy[k/2][q]}} & above_sum[q]);
        left_term = left_term | ({10{left_pick[k][q] && !left_late_copy[k/2][q]}} & left_sum[q]);
      end
      above_total = above_total + 14'(above_term);
      left_total = left_total + 14'(left_term);
    end
    for (int i = 0; i < 4; i++) begin
      above_total = above_total + (pending_take[i][1] ? 14'(above_pixels[8*i +: 8]) : 14'd0);
      left_total = left_total + (pending_take[i][0] ? 14'(left_pixels[8*i +: 8]) : 14'd0);
    end
    above_partial <= above_total;
    left_partial <= left_total;
    shift_q <= shift;
    no_sides <= shift == '0;
  end

  // average
  logic [13:0] total;

  always_comb begin
    total = above_partial + left_partial + 14'(late_pixel[0]) + 14'(late_pixel[1]) + 14'(late_pixel[2]) + 14'(late_pixel[3]);
    value = no_sides ? 8'd128 : 8'd0;
    for (int k = 0; k < 5; k++) begin
      value = value | ({8{shift_q[k]}} & total[k+2 +: 8]);
    end
  end

  // The late pixels of both sides are merged, which holds because a DC block never has a
  // late word on both sides.
  a_one_late: assert property (@(posedge clk) disable iff (!rst_n)
    issue_dc |-> !(|(above_mask & above_now) && |(left_mask & left_now)));

endmodule
