// Intra predictor
module intra_pred
  import intra_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pipe_rst_n,
  input  logic         scan_en,

  input  logic         issue_next_valid,
  input  beat_tag_t    issue_next_tag,
  output logic         pred_valid,
  output beat_tag_t    pred_tag,
  output logic [31:0]  pred,

  input  logic         ret_pre_valid,
  input  beat_tag_t    ret_pre_tag,
  input  logic         res_valid,
  input  beat_tag_t    res_tag,
  input  logic [63:0]  res,
  output logic         recon_valid,
  output beat_tag_t    recon_tag,
  output logic [31:0]  recon,

  input  logic         ctx_load,
  input  logic         ctx_avail_above,
  input  logic         ctx_avail_left,
  input  logic         edge_above_we,
  input  logic [1:0]   edge_above_idx,
  input  logic [127:0] edge_above_data,
  input  logic         pass_start,
  input  logic         final_done,
  input  logic [1:0]   bottom_row_idx,
  output logic [127:0] bottom_row_word
);

  // lines kept by each mode's chain
  localparam logic [MODES-1:0] ABOVE_MODES = ~(MODES'(1) << MODE_DC | MODES'(1) << MODE_H | MODES'(1) << MODE_D207);
  localparam logic [MODES-1:0] LEFT_MODES = ~(MODES'(1) << MODE_DC | MODES'(1) << MODE_V | MODES'(1) << MODE_D45 |
                                              MODES'(1) << MODE_D63);
  localparam logic [MODES-1:0] CORNER_MODES = MODES'(1) << MODE_D135 | MODES'(1) << MODE_D117 |
                                              MODES'(1) << MODE_D153 | MODES'(1) << MODE_TM;

  // chain lines by mode
  logic [511:0] above_line [MODES];
  logic [511:0] left_line [MODES];
  logic [247:0] corner_line [MODES];

  // edges
  logic [511:0] above_edge;
  logic [511:0] left_edge;
  logic [7:0]   corner_edge;
  logic         avail_above;
  logic         avail_left;
  logic [15:0]  final_above;
  logic [15:0]  final_left;

  pred_edges u_edges (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ctx_load        (ctx_load),
    .ctx_avail_above (ctx_avail_above),
    .ctx_avail_left  (ctx_avail_left),
    .edge_above_we   (edge_above_we),
    .edge_above_idx  (edge_above_idx),
    .edge_above_data (edge_above_data),
    .final_done      (final_done),
    .final_above     (final_above),
    .final_left      (final_left),
    .chain_above     (above_line[MODE_V]),
    .chain_left      (left_line[MODE_H]),
    .bottom_row_idx  (bottom_row_idx),
    .bottom_row_word (bottom_row_word),
    .above_edge      (above_edge),
    .left_edge       (left_edge),
    .corner_edge     (corner_edge),
    .avail_above     (avail_above),
    .avail_left      (avail_left)
  );

  // Issue pipeline. The issue port is delivered a cycle early, so that the window read of a
  // first beat is decoded before its issue cycle.
  logic      issue_valid;
  beat_tag_t issue_tag;
  logic      issue1_valid;
  beat_tag_t issue1_tag;
  logic      issue2_valid;
  beat_tag_t issue2_tag;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      issue_valid <= 1'b0;
      issue1_valid <= 1'b0;
      issue2_valid <= 1'b0;
    end else begin
      issue_valid <= issue_next_valid;
      issue1_valid <= issue_valid;
      issue2_valid <= issue1_valid;
    end
    issue_tag <= issue_next_tag;
    issue1_tag <= issue_tag;
    issue2_tag <= issue1_tag;
  end

  // return pipeline
  logic      ret1_valid;
  beat_tag_t ret1_tag;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      ret1_valid <= 1'b0;
    end else begin
      ret1_valid <= ret_pre_valid;
    end
    ret1_tag <= ret_pre_tag;
  end

  // chains written by the returning block
  logic [MODES-1:0] write_mask;
  logic             ret1_last;

  always_comb begin
    ret1_last = ret1_tag.beat == 8'((1 << (2 * ret1_tag.tsize + 2)) - 1);
    for (int m = 0; m < MODES; m++) begin
      write_mask[m] = ret1_tag.final_pass || ret1_tag.mode == 4'(m);
    end
  end

  // context loads of the last eight cycles, for the checks below
  logic [7:0] ctx_delay;
  logic       issue_start;

  assign issue_start = issue_valid && issue_tag.beat == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_delay <= '0;
    end else begin
      ctx_delay <= {ctx_delay[6:0], ctx_load};
    end
  end

  // DC or final-pass block in flight, cleared a cycle after its last return, when pred_dc
  // writes the last group sum
  logic inflight;
  logic dc_returned;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      inflight <= 1'b0;
      dc_returned <= 1'b0;
    end else begin
      if (issue_valid && issue_tag.beat == 8'd0 && (issue_tag.final_pass || issue_tag.mode == MODE_DC)) begin
        inflight <= 1'b1;
      end else if (dc_returned) begin
        inflight <= 1'b0;
      end
      dc_returned <= ret1_valid && ret1_last && write_mask[0];
    end
  end

  // reconstruction
  logic [31:0] ret_prediction;
  logic [31:0] recon_now;
  logic [31:0] recon_copy [4];
  logic [7:0]  recon_edge [1];
  logic [31:0] recon_q;

  pred_recon #(
    .COPIES      (4),
    .EDGE_COPIES (1)
  ) u_recon (
    .clk        (clk),
    .prediction (ret_prediction),
    .residual   (res),
    .recon      (recon_copy),
    .recon_edge (recon_edge)
  );

  // Copy 0 serves the DC sums, the output and the above side of the port, copy 1 the first
  // five chains, copy 2 the other four and copy 3 the left side of the port. The port repeats
  // the last pixel of a side across the rest of the window, so each side gets its own copy,
  // and the above side takes that pixel from an edge copy of its own.
  assign recon_now = recon_copy[0];

  logic      recon_valid_q;
  beat_tag_t recon_tag_q;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      recon_valid_q <= 1'b0;
    end else begin
      recon_valid_q <= ret1_valid;
    end
    recon_tag_q <= ret1_tag;
  end

  // Keep the port register apart from the DC copy of the returned word, so that the DC
  // sums do not start at a register that also drives the port.
  (* keep *)
  always_ff @(posedge clk) begin
    recon_q <= recon_now;
  end

  assign recon_valid = recon_valid_q;
  assign recon_tag = recon_tag_q;
  assign recon = recon_q;

  // Decode the chain writes of a returning beat from its announcement.
  logic        next_above_write;
  logic [3:0]  next_above_group;
  logic        next_left_write;
  logic [3:0]  next_left_group;
  logic        above_write;
  logic [3:0]  above_group;
  logic        left_write;
  logic [3:0]  left_group;
  logic        corner_write;
  logic [4:0]  corner_diagonal;
  logic        stage_write;
  logic [1:0]  stage_index;
  logic [15:0] above_hit;
  logic [15:0] left_hit;
  logic [15:0] dc_above_next;
  logic [15:0] dc_left_next;
  logic [15:0] dc_above_now;
  logic [15:0] dc_left_now;
  logic [30:0] corner_hit;
  logic [4:0]  ret_column;
  logic [2:0]  ret_group;
  logic        ret_bottom;
  logic        ret_right;

  always_comb begin
    logic [2:0] count;

    count = 3'(4'd1 << ret_pre_tag.tsize);
    ret_column = 5'(ret_pre_tag.beat >> ret_pre_tag.tsize);
    ret_group = 3'(ret_pre_tag.beat) & (count - 3'd1);
    ret_bottom = ret_group == count - 3'd1;
    ret_right = {1'b0, ret_column} == (6'd4 << ret_pre_tag.tsize) - 6'd1;
    next_above_write = pipe_rst_n && ret_pre_valid && ret_bottom && ret_column[1:0] == 2'd3;
    next_left_write = pipe_rst_n && ret_pre_valid && ret_right;
    next_above_group = ret_pre_tag.blk_x + 4'(ret_column >> 2);
    next_left_group = ret_pre_tag.blk_y + 4'(ret_group);
    for (int q = 0; q < 16; q++) begin
      dc_above_next[q] = next_above_write && next_above_group == 4'(q) &&
                         (ret_pre_tag.final_pass || ret_pre_tag.mode == MODE_DC);
      dc_left_next[q] = next_left_write && next_left_group == 4'(q) &&
                        (ret_pre_tag.final_pass || ret_pre_tag.mode == MODE_DC);
    end
  end

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      corner_write <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      corner_write <= ret_pre_valid && ret_column[1:0] == 2'd3 && (ret_bottom || ret_right);
      stage_write <= ret_pre_valid && ret_bottom && ret_column[1:0] != 2'd3;
    end
    above_write <= next_above_write;
    left_write <= next_left_write;
    above_group <= next_above_group;
    left_group <= next_left_group;
    corner_diagonal <= 5'd15 + {1'b0, ret_pre_tag.blk_x} + 5'(ret_column >> 2) - {1'b0, ret_pre_tag.blk_y} - 5'(ret_group);
    stage_index <= ret_column[1:0];
    for (int q = 0; q < 16; q++) begin
      above_hit[q] <= next_above_write && next_above_group == 4'(q);
      left_hit[q] <= next_left_write && next_left_group == 4'(q);
    end
    dc_above_now <= dc_above_next;
    dc_left_now <= dc_left_next;
    for (int d = 0; d < 31; d++) begin
      corner_hit[d] <= ret_pre_valid && ret_column[1:0] == 2'd3 && (ret_bottom || ret_right) &&
                       5'd15 + {1'b0, ret_pre_tag.blk_x} + 5'(ret_column >> 2) - {1'b0, ret_pre_tag.blk_y} - 5'(ret_group) == 5'(d);
    end
  end

  // Write each group of the bottom row once its fourth pixel returns, the right column one
  // group per beat and each boundary corner with its beat. Nothing reads a chain while its
  // own block returns, and a block issued with the last beat reads that beat's pixels
  // through the port.
  logic [23:0] stage_bottom;
  logic [31:0] above_word;

  // Decode the slot into constant selects, because Verilator misreads the variable-base
  // store that Yosys writes back for the mutation and gate checks.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (stage_write && stage_index == 2'(slot)) begin
        stage_bottom[8*slot +: 8] <= recon_now[31:24];
      end
    end
  end

  assign above_word = {recon_now[31:24], stage_bottom};

  // Chains are not reloaded between passes. A block on the top row or left column of the
  // superblock reads the edge registers through the port instead, and every other position
  // that it reads was written earlier in the same pass by its own chain (Z order and raster
  // order cover the superblock from the top left). DC keeps only the group sums of its chain
  // (pred_dc), and the edges after the final pass come from the V and H chains, which the
  // final pass writes like all others.
  assign above_line[MODE_DC] = '0;
  assign left_line[MODE_DC] = '0;
  assign corner_line[MODE_DC] = '0;

  for (genvar m = 1; m < MODES; m++) begin : g_chain
    logic [31:0] chain_recon;

    assign chain_recon = recon_copy[1 + (m - 1) / 5];

    pred_chain #(
      .ABOVE  (ABOVE_MODES[m]),
      .LEFT   (LEFT_MODES[m]),
      .CORNER (CORNER_MODES[m])
    ) u_chain (
      .clk          (clk),
      .scan_en      (scan_en),
      .above_we     ({16{write_mask[m]}} & above_hit),
      .left_we      ({16{write_mask[m]}} & left_hit),
      .corner_we    ({31{write_mask[m]}} & corner_hit),
      .above_word   ({chain_recon[31:24], stage_bottom}),
      .left_word    (chain_recon),
      .corner_pixel (chain_recon[31:24]),
      .above_line   (above_line[m]),
      .left_line    (left_line[m]),
      .corner_line  (corner_line[m])
    );
  end

  // The DC group sums do follow the passes. Reload them from the edge sums once the last DC
  // block of the previous pass has returned.
  logic sums_pending;
  logic sums_reload;

  assign sums_reload = (pass_start || sums_pending) && !inflight;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      sums_pending <= 1'b0;
    end else begin
      sums_pending <= (pass_start || sums_pending) && !sums_reload;
    end
  end

  // groups written in the final pass, the others keep their edges
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      final_above <= '0;
      final_left <= '0;
    end else if (ret1_tag.final_pass) begin
      final_above <= final_above | above_hit;
      final_left <= final_left | left_hit;
    end
  end

  // blocks between issue and return
  logic        queue_valid;
  logic [22:0] queue_data;
  logic [22:0] next_queue_data;
  logic [7:0]  dc_value;
  logic        load_request;
  logic        load_grant;

  pred_queue u_queue (
    .clk        (clk),
    .rst_n      (pipe_rst_n),
    .scan_en    (scan_en),
    .push       (issue1_valid && issue1_tag.beat == 8'd0),
    .push_data  ({dc_value, issue1_tag.above_right, issue1_tag.tsize, issue1_tag.mode,
                  issue1_tag.blk_x, issue1_tag.blk_y}),
    .pop        (load_grant),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .next_head_data (next_queue_data)
  );

  // The port reads a window for the first beat of an issue, else for the next return. Its
  // block is chosen a cycle ahead from the early issue port and the queue's next head.
  logic         next_port_issue;
  logic         port_issue;
  logic [3:0]   next_port_mode;
  logic [1:0]   next_port_tsize;
  logic [3:0]   next_port_x;
  logic [3:0]   next_port_y;
  logic         next_port_above_right;
  logic         next_avail_above;
  logic         next_avail_left;
  logic [519:0] port_window;

  assign next_port_issue = issue_next_valid && issue_next_tag.beat == 8'd0;
  assign load_grant = load_request && !port_issue;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      port_issue <= 1'b0;
    end else begin
      port_issue <= next_port_issue;
    end
  end

  always_comb begin
    if (next_port_issue) begin
      next_port_mode = issue_next_tag.mode;
      next_port_tsize = issue_next_tag.tsize;
      next_port_x = issue_next_tag.blk_x;
      next_port_y = issue_next_tag.blk_y;
      next_port_above_right = issue_next_tag.above_right;
    end else begin
      next_port_mode = next_queue_data[11:8];
      next_port_tsize = next_queue_data[13:12];
      next_port_x = next_queue_data[7:4];
      next_port_y = next_queue_data[3:0];
      next_port_above_right = next_queue_data[14];
    end
  end

  // availability of the next cycle, as pred_edges loads it
  assign next_avail_above = rst_n && (ctx_load ? ctx_avail_above : avail_above);
  assign next_avail_left = rst_n && (ctx_load ? ctx_avail_left : avail_left);

  pred_port #(
    .ABOVE_MODES  (ABOVE_MODES),
    .LEFT_MODES   (LEFT_MODES),
    .CORNER_MODES (CORNER_MODES)
  ) u_port (
    .clk                    (clk),
    .next_mode              (next_port_mode),
    .next_tsize             (next_port_tsize),
    .next_x                 (next_port_x),
    .next_y                 (next_port_y),
    .next_above_right       (next_port_above_right),
    .next_avail_above       (next_avail_above),
    .next_avail_left        (next_avail_left),
    .next_write_final       (ret_pre_tag.final_pass),
    .next_write_mode        (ret_pre_tag.mode),
    .next_write_above       (next_above_write),
    .next_write_above_group (next_above_group),
    .next_write_left        (next_left_write),
    .next_write_left_group  (next_left_group),
    .above_line             (above_line),
    .left_line              (left_line),
    .corner_line            (corner_line),
    .above_edge             (above_edge),
    .left_edge              (left_edge),
    .corner_edge            (corner_edge),
    .through_above_data     ({recon_edge[0], stage_bottom}),
    .through_left_data      (recon_copy[3]),
    .window                 (port_window)
  );

  // DC value
  pred_dc u_dc (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue_dc        (issue_valid && issue_tag.beat == 8'd0 && issue_tag.mode == MODE_DC),
    .scan_en         (scan_en),
    .next_tag        (issue_next_tag),
    .next_avail_above (next_avail_above),
    .next_avail_left (next_avail_left),
    .reload          (sums_reload),
    .above_now       (dc_above_now),
    .left_now        (dc_left_now),
    .above_next      (dc_above_next),
    .left_next       (dc_left_next),
    .above_word      (above_word),
    .left_word       (recon_now),
    .edge_above_we   (edge_above_we),
    .edge_above_idx  (edge_above_idx),
    .edge_above_data (edge_above_data),
    .final_done      (final_done),
    .value           (dc_value)
  );

  // predictions
  logic [31:0] pred_q;

  pred_issue u_issue (
    .clk         (clk),
    .scan_en     (scan_en),
    .issue_valid (issue_valid),
    .issue_tag   (issue_tag),
    .port_window (port_window),
    .dc_value    (dc_value),
    .pixels      (pred_q)
  );

  assign pred_valid = issue2_valid;
  assign pred_tag = issue2_tag;
  assign pred = pred_q;

  pred_return u_return (
    .clk           (clk),
    .rst_n         (pipe_rst_n),
    .scan_en       (scan_en),
    .ret_pre_valid (ret_pre_valid),
    .ret_pre_tag   (ret_pre_tag),
    .queue_valid   (queue_valid),
    .queue_tsize   (queue_data[13:12]),
    .queue_mode    (queue_data[11:8]),
    .queue_x       (queue_data[7:4]),
    .queue_y       (queue_data[3:0]),
    .queue_dc      (queue_data[22:15]),
    .load_request  (load_request),
    .load_grant    (load_grant),
    .port_window   (port_window),
    .prediction    (ret_prediction)
  );

  // residual beat follows its announcement
  a_residual_announced: assert property (@(posedge clk) disable iff (!rst_n)
    res_valid == ret1_valid && (!res_valid || res_tag == ret1_tag));

  // A DC group is never written in two cycles in a row, so pred_dc counts a group returned
  // in the issue cycle and a pending one at most once.
  a_dc_writes_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (dc_above_now & $past(dc_above_now)) == '0 && (dc_left_now & $past(dc_left_now)) == '0);

  // DC writes decoded from the announcement
  a_dc_now: assert property (@(posedge clk) disable iff (!rst_n)
    dc_above_now == (above_hit & {16{write_mask[0]}}) &&
    dc_left_now == (left_hit & {16{write_mask[0]}}));

  // No block issues in the eight cycles after a context load, because the load cycle clears the
  // blocks of the previous superblock and the next one issues from slot cycle 64.
  a_issue_after_load: assert property (@(posedge clk) disable iff (!rst_n)
    ctx_delay != '0 |-> !issue_start);

  // A window load is never followed by another in the next cycle, so the port may take its
  // block from the queue head before the pop.
  a_load_apart: assert property (@(posedge clk) disable iff (!rst_n) load_grant |=> !load_grant);

  // DC sums reloaded before the first DC block of a pass
  a_sums_before_issue: assert property (@(posedge clk) disable iff (!rst_n)
    (issue_valid && issue_tag.beat == 8'd0 && (issue_tag.mode == MODE_DC || issue_tag.final_pass)) |->
      !sums_pending);

  // pred_issue takes the DC value with the first beat only, so the value must hold over the
  // later beats of a DC block. Its groups are written by its issue cycle at the latest and
  // reloaded only before a pass. Leave out the beat after a context load, which can change the
  // availability under the last block of an abandoned superblock (its results are dropped).
  a_dc_steady: assert property (@(posedge clk) disable iff (!rst_n)
    (issue_valid && issue_tag.beat != 8'd0 && issue_tag.mode == MODE_DC && !ctx_delay[0]) |=>
      $stable(dc_value));

  // A block issued in the cycle of a write to its own chain reads only the written groups
  // that the port passes through.
  logic [3:0] issue_width;

  assign issue_width = (issue_tag.tsize == 2'd0 && issue_tag.above_right) ? 4'd2 : 4'd1 << issue_tag.tsize;

  a_through_above: assert property (@(posedge clk) disable iff (!rst_n)
    (issue_valid && issue_tag.beat == 8'd0 && write_mask[issue_tag.mode] && above_write &&
     above_group - issue_tag.blk_x < issue_width) |->
      (above_group == issue_tag.blk_x + issue_width - 4'd1 && issue_tag.tsize != 2'd0 ||
       above_group == issue_tag.blk_x + 4'd1 && issue_tag.tsize == 2'd0));

  a_through_left: assert property (@(posedge clk) disable iff (!rst_n)
    (issue_valid && issue_tag.beat == 8'd0 && write_mask[issue_tag.mode] && left_write &&
     left_group - issue_tag.blk_y < 4'd1 << issue_tag.tsize) |->
      (left_group == issue_tag.blk_y + (4'd1 << issue_tag.tsize) - 4'd1));

  a_through_corner: assert property (@(posedge clk) disable iff (!rst_n)
    (issue_valid && issue_tag.beat == 8'd0 && write_mask[issue_tag.mode] && corner_write) |->
      corner_diagonal != 5'd15 + {1'b0, issue_tag.blk_x} - {1'b0, issue_tag.blk_y});

  // 4x4 chain write at most 27 cycles after the first prediction beat
  localparam int WRITE_4X4 = dep_latency(2'd0) - 2;

  a_budget_4x4: assert property (@(posedge clk) WRITE_4X4 <= 27);

  for (genvar m = 0; m < MODES; m++) begin : g_latency
    a_write_4x4: assert property (@(posedge clk) disable iff (!rst_n)
      (ret1_valid && ret1_last && ret1_tag.mode == 4'(m) && ret1_tag.tsize == 2'd0) |->
        $past(pred_valid && pred_tag.mode == 4'(m) && pred_tag.tsize == 2'd0 && pred_tag.beat == 8'd0, WRITE_4X4));
  end

endmodule
