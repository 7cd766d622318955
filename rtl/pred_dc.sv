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

  // Keep the sum of each aligned pair of groups beside the groups, so that a block of two
  // or more groups adds half as many terms in its issue cycle. The reload takes the sum of
  // the two edge sums, and a write adds the new group to the other one. The reload select
  // is left out of the data, because it comes from the pass start late in the cycle. A
  // reload never meets a write (a_reload_apart).
  logic [10:0] above_pair [8];
  logic [10:0] left_pair [8];

  for (genvar p = 0; p < 8; p++) begin : g_pair
    logic [10:0] above_value;
    logic [10:0] left_value;
    logic [9:0]  above_other;
    logic [9:0]  left_other;
    logic        above_write;
    logic        left_write;
    logic        above_clk;
    logic        left_clk;

    assign above_write = above_pending[2*p] || above_pending[2*p+1];
    assign left_write = left_pending[2*p] || left_pending[2*p+1];
    assign above_other = above_pending[2*p] ? above_sum[2*p+1] : above_sum[2*p];
    assign left_other = left_pending[2*p] ? left_sum[2*p+1] : left_sum[2*p];

    clock_gate u_above_gate (
      .clk         (clk),
      .enable      (reload || above_write),
      .test_enable (scan_en),
      .gated_clk   (above_clk)
    );

    clock_gate u_left_gate (
      .clk         (clk),
      .enable      (reload || left_write),
      .test_enable (scan_en),
      .gated_clk   (left_clk)
    );

    always_ff @(posedge above_clk) begin
      above_value <= 11'(above_write ? above_word_sum : edge_above_sum[2*p]) +
                      11'(above_write ? above_other : edge_above_sum[2*p+1]);
    end

    always_ff @(posedge left_clk) begin
      left_value <= 11'(left_write ? left_word_sum : edge_left_sum[2*p]) +
                     11'(left_write ? left_other : edge_left_sum[2*p+1]);
    end

    assign above_pair[p] = above_value;
    assign left_pair[p] = left_value;
  end

  a_reload_apart: assert property (@(posedge clk) disable iff (!rst_n)
    reload |-> (above_pending == '0 && left_pending == '0));

  // Decode the terms of the next issue a cycle ahead. Term k adds pair k or k + 4, or one
  // group of those pairs. A pair with a pending or late group is replaced by its other
  // group, and the pending word is added from the registered word. A 4x4 block takes its
  // single group. A DC block has its above and left neighbours in different blocks, so at
  // most one pending and one late word fall in its window.
  logic [15:0] above_mask;
  logic [15:0] left_mask;
  logic [7:0]  above_pair_take;
  logic [7:0]  left_pair_take;
  logic [15:0] above_group_take;
  logic [15:0] left_group_take;
  logic [1:0]  pending_take [4];
  logic [4:0]  shift;
  logic [13:0] round;

  logic        next_above;
  logic        next_left;
  logic        next_single;
  logic [15:0] above_mask_next;
  logic [15:0] left_mask_next;
  logic [15:0] above_out;
  logic [15:0] left_out;

  // Leave out the pending groups and the groups returned in the issue cycle (late).
  assign above_out = above_now | above_next;
  assign left_out = left_now | left_next;

  always_comb begin
    next_above = (next_tag.blk_y != 4'd0) || next_avail_above;
    next_left = (next_tag.blk_x != 4'd0) || next_avail_left;
    next_single = next_tag.tsize == 2'd0;
    for (int q = 0; q < 16; q++) begin
      above_mask_next[q] = next_above && (4'(q) ^ next_tag.blk_x) >> next_tag.tsize == 4'd0;
      left_mask_next[q] = next_left && (4'(q) ^ next_tag.blk_y) >> next_tag.tsize == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    above_mask <= above_mask_next;
    left_mask <= left_mask_next;
    for (int p = 0; p < 8; p++) begin
      above_pair_take[p] <= !next_single && above_mask_next[2*p] && !above_out[2*p] && !above_out[2*p+1];
      left_pair_take[p] <= !next_single && left_mask_next[2*p] && !left_out[2*p] && !left_out[2*p+1];
    end
    for (int q = 0; q < 16; q++) begin
      above_group_take[q] <= above_mask_next[q] && !above_out[q] && (next_single || above_out[q^1]);
      left_group_take[q] <= left_mask_next[q] && !left_out[q] && (next_single || left_out[q^1]);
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

  // Flag the pending and late words once per pixel, because each flag gates a whole word.
  // A late group, returned in the issue cycle, is added a cycle later.
  logic [1:0] late [4];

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

  // terms of the issue cycle
  logic [10:0] above_term [4];
  logic [10:0] left_term [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      above_term[k] = '0;
      left_term[k] = '0;
      for (int j = 0; j < 2; j++) begin
        int p;

        p = k + 4 * j;
        above_term[k] = above_term[k] | ({11{above_pair_take[p]}} & above_pair[p]);
        left_term[k] = left_term[k] | ({11{left_pair_take[p]}} & left_pair[p]);
        for (int h = 0; h < 2; h++) begin
          above_term[k] = above_term[k] | ({11{above_group_take[2*p+h]}} & 11'(above_sum[2*p+h]));
          left_term[k] = left_term[k] | ({11{left_group_take[2*p+h]}} & 11'(left_sum[2*p+h]));
        end
      end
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
    for (int k = 0; k < 4; k++) begin
      above_total = above_total + 14'(above_term[k]);
      left_total = left_total + 14'(left_term[k]);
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
