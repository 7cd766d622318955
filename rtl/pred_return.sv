// Prediction of the returning beats
module pred_return
  import intra_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ret_pre_valid,
  input  beat_tag_t    ret_pre_tag,
  input  logic         queue_valid,
  input  logic [1:0]   queue_tsize,
  input  logic [3:0]   queue_mode,
  input  logic [3:0]   queue_x,
  input  logic [3:0]   queue_y,
  input  logic [7:0]   queue_dc,
  output logic         load_request,
  input  logic         load_grant,
  input  logic [519:0] port_window,
  output logic [31:0]  prediction
);

  // The window of the next returning block is loaded through the port in the cycle of the
  // last announcement of the active block (or as soon as the port is free when no block is
  // active). The plan of the next announced beat is kept ready, so that a beat is predicted in
  // the cycle of its announcement.
  //
  // Within a pass that load falls two cycles before the block's first residual beat. Its
  // distance from the block's first issue beat is never a multiple of B (checked below from
  // the package latencies), so the load never meets a first issue beat on the port. The holds
  // between passes keep the old returns clear of the new issues in the same way.
  logic         active_valid;
  logic [1:0]   active_tsize;
  logic [3:0]   active_mode;
  logic [3:0]   active_x;
  logic [3:0]   active_y;
  logic [7:0]   active_dc;
  logic [519:0] active_window;
  logic [7:0]   next_beat;
  logic [7:0]   step_beat;
  logic         active_clk;
  logic         at_last;
  logic         last;

  assign last = ret_pre_valid && at_last;
  assign load_request = queue_valid && (!active_valid || last);

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_grant),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_window <= port_window;
    active_tsize <= queue_tsize;
    active_mode <= queue_mode;
    active_x <= queue_x;
    active_y <= queue_y;
    active_dc <= queue_dc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else begin
      active_valid <= load_grant || (active_valid && !last);
    end
  end

  // Plan the first beat of the queue head and the next beat of the active block side by
  // side, so that the grant only picks one of them.
  logic [5:0] load_run1_start;
  logic [5:0] load_run2_start;
  logic [3:0] load_row_flag;
  logic       load_odd;
  logic [5:0] step_run1_start;
  logic [5:0] step_run2_start;
  logic [3:0] step_row_flag;
  logic       step_odd;
  logic [5:0] next_run1_start;
  logic [5:0] next_run2_start;
  logic [3:0] next_row_flag;
  logic       next_odd;
  logic       plan_clk;

  pred_plan u_load_plan (
    .mode       (queue_mode),
    .tsize      (queue_tsize),
    .beat       (8'd0),
    .run1_start (load_run1_start),
    .run2_start (load_run2_start),
    .row_flag   (load_row_flag),
    .odd        (load_odd)
  );

  pred_plan u_step_plan (
    .mode       (active_mode),
    .tsize      (active_tsize),
    .beat       (step_beat),
    .run1_start (step_run1_start),
    .run2_start (step_run2_start),
    .row_flag   (step_row_flag),
    .odd        (step_odd)
  );

  always_comb begin
    if (load_grant) begin
      next_run1_start = load_run1_start;
      next_run2_start = load_run2_start;
      next_row_flag = load_row_flag;
      next_odd = load_odd;
    end else begin
      next_run1_start = step_run1_start;
      next_run2_start = step_run2_start;
      next_row_flag = step_row_flag;
      next_odd = step_odd;
    end
  end

  always_ff @(posedge clk) begin
    // Count the beat after the next one as well, to keep the increment off the plan.
    if (load_grant) begin
      next_beat <= 8'd0;
      step_beat <= 8'd1;
    end else if (ret_pre_valid) begin
      next_beat <= step_beat;
      step_beat <= step_beat + 8'd1;
    end

    // Flag the last beat a cycle ahead. A block has at least four beats.
    if (load_grant) begin
      at_last <= 1'b0;
    end else if (ret_pre_valid) begin
      at_last <= step_beat == 8'((1 << (2 * active_tsize + 2)) - 1);
    end
  end

  // runs and filters of the announced beat
  logic [71:0] run1;
  logic [47:0] run2;
  logic [31:0] filtered;

  clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (load_grant || ret_pre_valid),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  pred_extract u_extract (
    .clk             (plan_clk),
    .next_run1_start (next_run1_start),
    .next_run2_start (next_run2_start),
    .window          (active_window),
    .run1            (run1),
    .run2            (run2)
  );

  pred_filter u_filter (
    .clk           (clk),
    .enable        (load_grant || ret_pre_valid),
    .next_mode     (load_grant ? queue_mode : active_mode),
    .next_row_flag (next_row_flag),
    .next_odd      (next_odd),
    .run1          (run1),
    .run2          (run2),
    .corner        (active_window[8*32 +: 8]),
    .other         (active_dc),
    .pixels        (filtered)
  );

  // DC takes the filter's remaining pick
  assign prediction = filtered;

  // announced beat is the next beat of the active block
  a_return_active: assert property (@(posedge clk) disable iff (!rst_n)
    ret_pre_valid |-> (active_valid &&
                       active_tsize == ret_pre_tag.tsize &&
                       active_mode == ret_pre_tag.mode &&
                       active_x == ret_pre_tag.blk_x &&
                       active_y == ret_pre_tag.blk_y &&
                       next_beat == ret_pre_tag.beat));

  // the window load of a pass never falls on a first issue beat
  for (genvar t = 0; t < 4; t++) begin : g_phase
    localparam int OFFSET = LAT_PRED + lat_fwd(2'(t)) + LAT_QNT + lat_inv(2'(t));

    a_load_phase: assert property (@(posedge clk) (OFFSET - 2) % beats(2'(t)) != 0);
  end

  // last beat flag
  a_at_last: assert property (@(posedge clk) disable iff (!rst_n)
    active_valid |-> at_last == (next_beat == 8'((1 << (2 * active_tsize + 2)) - 1)));

  // a block due to return is loaded in time
  a_load_granted: assert property (@(posedge clk) disable iff (!rst_n)
    (load_request && active_valid) |-> load_grant);

endmodule
