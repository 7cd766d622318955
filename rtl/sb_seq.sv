// Superblock sequencer
module sb_seq
  import intra_pkg::*;
(
  input  logic         clk,
  input  logic [4:0]   rst_n,
  input  logic [2:0]   pipe_rst_n,
  input  logic         scan_en,
  output logic         slot_flush,

  input  logic         src_slot,
  input  logic         src_valid,
  input  logic [127:0] src_data,

  output logic         issue_next_valid,
  output beat_tag_t    issue_next_tag,
  output logic         issue_valid,
  output beat_tag_t    issue_tag,
  output logic [31:0]  src_issue,
  output logic [31:0]  src_recon,

  output logic         ctx_load,
  output logic         cost_load,
  output logic [5:0]   ctx_sb_col,
  output logic [9:0]   ctx_sb_row,
  output logic         ctx_avail_above,
  output logic         ctx_avail_left,
  output logic [3:0]   ctx_mi_w,
  output logic [3:0]   ctx_mi_h,
  output logic [7:0]   ctx_qindex,
  output logic [4:0]   ctx_dc_delta,
  output logic [15:0]  ctx_lambda,
  output logic         ctx_bank,

  output logic         edge_above_we,
  output logic [1:0]   edge_above_idx,
  output logic [127:0] edge_above_data,
  output logic         pass_start,
  output logic         final_done,
  output logic [1:0]   bottom_row_idx,
  input  logic [127:0] bottom_row_word,

  output logic         decide_start,
  input  logic         decide_done,
  output logic         dec_start,
  output logic         dec_error,
  output logic [7:0]   dec_flags,
  output logic [5:0]   cfg_idx,
  input  logic [2:0]   cfg_bsize,
  input  logic [1:0]   cfg_tx,
  input  logic [15:0]  cfg_modes,
  input  logic [1:0]   bank_valid,
  output logic [1:0]   bank_busy,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  // The issue engine runs this many cycles ahead of the issue port so that
  // the source words of a block are fetched before its first prediction beat.
  localparam int LEAD = 6;

  // reset groups, one kept copy of about 64 reset loads each
  // The issue, stream and replay groups are pipeline resets, which also clear the blocks in
  // flight when a slot starts.
  logic       control_rst_n;
  logic [1:0] segment_rst_n;
  logic       regs_rst_n;
  logic       intake_rst_n;
  logic       issue_rst_n;
  logic       stream_rst_n;
  logic       replay_rst_n;

  assign {intake_rst_n, regs_rst_n, segment_rst_n, control_rst_n} = rst_n;
  assign {replay_rst_n, stream_rst_n, issue_rst_n} = pipe_rst_n;

  logic         slot_in;
  logic         valid_in;
  logic [127:0] data_in;
  logic [1:0]   header_hold;

  logic        slot_open;
  logic        receive_buffer;
  logic        receive_write;
  logic [7:0]  receive_addr;
  logic        beat_outside;
  logic        sb_none;
  logic        sb_missing;
  logic        sb_extra;
  logic        sb_lossless;
  logic [51:0] header;
  logic        early_slot;

  logic        above_req;
  logic        above_write;
  logic [7:0]  above_addr;

  logic        engine_start;
  logic        final_enable;
  logic        final_end;
  logic        lead_valid;
  beat_tag_t   lead_tag;

  logic         issue_fetch_req;
  logic [7:0]   issue_fetch_addr;
  logic         recon_fetch_req;
  logic [7:0]   recon_fetch_addr;
  logic         issue_grant;
  logic         recon_grant;
  logic         fetch_req;
  logic [7:0]   fetch_addr;
  logic [1:0]   read_buffer_pipe;
  logic [127:0] src0_rdata;
  logic [127:0] src1_rdata;
  logic [127:0] fetch_data;

  logic         issue_use_valid;
  logic [1:0]   issue_use_tsize;
  logic [7:0]   issue_use_beat;
  logic         recon_use_valid;
  logic [1:0]   recon_use_tsize;
  logic [7:0]   recon_use_beat;

  // Register the source port at the pins. The slot schedule counts from the registered
  // slot strobe, so its offsets are one cycle shorter (seq_control).
  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      slot_in <= 1'b0;
      valid_in <= 1'b0;
    end else begin
      slot_in <= src_slot;
      valid_in <= src_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= src_data;
  end

  assign slot_flush = slot_in;

  // source intake
  seq_receive u_receive (
    .clk            (clk),
    .rst_n          (intake_rst_n),
    .src_slot       (slot_in),
    .src_valid      (valid_in),
    .src_header     (data_in[58:0]),
    .slot_open      (slot_open),
    .receive_buffer (receive_buffer),
    .write_req      (receive_write),
    .write_addr     (receive_addr),
    .beat_outside   (beat_outside),
    .sb_none        (sb_none),
    .sb_missing     (sb_missing),
    .sb_extra       (sb_extra),
    .sb_lossless    (sb_lossless),
    .header         (header)
  );

  // slot schedule
  seq_control #(
    .LEAD (LEAD)
  ) u_control (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .segment_rst_n   (segment_rst_n),
    .scan_en         (scan_en),
    .src_slot        (slot_in),
    .header_hold     (header_hold),
    .slot_open       (slot_open),
    .sb_none         (sb_none),
    .sb_missing      (sb_missing),
    .sb_extra        (sb_extra),
    .sb_lossless     (sb_lossless),
    .header          (header),
    .early_slot      (early_slot),
    .ctx_load        (ctx_load),
    .cost_load       (cost_load),
    .ctx_sb_col      (ctx_sb_col),
    .ctx_sb_row      (ctx_sb_row),
    .ctx_avail_above (ctx_avail_above),
    .ctx_avail_left  (ctx_avail_left),
    .ctx_mi_w        (ctx_mi_w),
    .ctx_mi_h        (ctx_mi_h),
    .ctx_qindex      (ctx_qindex),
    .ctx_dc_delta    (ctx_dc_delta),
    .ctx_lambda      (ctx_lambda),
    .ctx_bank        (ctx_bank),
    .above_req       (above_req),
    .above_write     (above_write),
    .above_addr      (above_addr),
    .edge_above_we   (edge_above_we),
    .edge_above_idx  (edge_above_idx),
    .bottom_row_idx  (bottom_row_idx),
    .engine_start    (engine_start),
    .final_enable    (final_enable),
    .final_done      (final_end),
    .edge_commit     (final_done),
    .decide_done     (decide_done),
    .dec_start       (dec_start),
    .dec_error       (dec_error),
    .dec_flags       (dec_flags),
    .bank_valid      (bank_valid),
    .bank_busy       (bank_busy)
  );

  // pass sequence
  seq_issue #(
    .LEAD (LEAD)
  ) u_issue (
    .clk          (clk),
    .rst_n        (issue_rst_n),
    .start        (engine_start),
    .abort        (slot_in),
    .decide_done  (decide_done),
    .final_enable (final_enable),
    .cfg_idx      (cfg_idx),
    .mi_w         (ctx_mi_w),
    .mi_h         (ctx_mi_h),
    .cfg_bsize    (cfg_bsize),
    .cfg_tx       (cfg_tx),
    .cfg_modes    (cfg_modes),
    .lead_valid   (lead_valid),
    .lead_tag     (lead_tag),
    .issue_next_valid (issue_next_valid),
    .issue_next_tag   (issue_next_tag),
    .issue_valid  (issue_valid),
    .issue_tag    (issue_tag),
    .pass_start   (pass_start),
    .decide_start (decide_start),
    .final_done   (final_end)
  );

  // source buffers, one written and one read in each slot
  sram_256x128 u_src0 (
    .clk   (clk),
    .req   (receive_buffer ? fetch_req : receive_write),
    .write (~receive_buffer),
    .addr  (receive_buffer ? fetch_addr : receive_addr),
    .wdata (data_in),
    .rdata (src0_rdata)
  );

  sram_256x128 u_src1 (
    .clk   (clk),
    .req   (receive_buffer ? receive_write : fetch_req),
    .write (receive_buffer),
    .addr  (receive_buffer ? receive_addr : fetch_addr),
    .wdata (data_in),
    .rdata (src1_rdata)
  );

  // above line of each superblock column
  sram_256x128 u_above (
    .clk   (clk),
    .req   (above_req),
    .write (above_write),
    .addr  (above_addr),
    .wdata (bottom_row_word),
    .rdata (edge_above_data)
  );

  // share the read port, prediction stream first
  assign issue_grant = issue_fetch_req;
  assign recon_grant = recon_fetch_req & ~issue_fetch_req;
  assign fetch_req = issue_fetch_req | recon_fetch_req;
  assign fetch_addr = issue_fetch_req ? issue_fetch_addr : recon_fetch_addr;

  always_ff @(posedge clk) begin
    read_buffer_pipe <= {read_buffer_pipe[0], ~receive_buffer};
  end

  assign fetch_data = read_buffer_pipe[1] ? src1_rdata : src0_rdata;

  // prediction-aligned stream, fetched from the lead stream
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      issue_use_valid <= 1'b0;
    end else begin
      issue_use_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_use_tsize <= issue_tag.tsize;
    issue_use_beat <= issue_tag.beat;
  end

  seq_src_stream #(
    .RING  (10),
    .QUEUE (4)
  ) u_issue_stream (
    .clk         (clk),
    .rst_n       (stream_rst_n),
    .push        (lead_valid && lead_tag.beat == 8'd0),
    .push_x      (lead_tag.blk_x),
    .push_y      (lead_tag.blk_y),
    .push_tsize  (lead_tag.tsize),
    .fetch_req   (issue_fetch_req),
    .fetch_addr  (issue_fetch_addr),
    .fetch_grant (issue_grant),
    .fetch_data  (fetch_data),
    .use_valid   (issue_use_valid),
    .use_tsize   (issue_use_tsize),
    .use_beat    (issue_use_beat),
    .pixels      (src_issue)
  );

  // reconstruction-aligned stream, a replay of the issue port
  seq_recon_replay u_replay (
    .clk         (clk),
    .rst_n       (replay_rst_n),
    .issue_valid (issue_valid),
    .issue_tag   (issue_tag),
    .use_valid   (recon_use_valid),
    .use_tsize   (recon_use_tsize),
    .use_beat    (recon_use_beat)
  );

  seq_src_stream #(
    .RING  (16),
    .QUEUE (8)
  ) u_recon_stream (
    .clk         (clk),
    .rst_n       (replay_rst_n),
    .push        (issue_valid && issue_tag.beat == 8'd0),
    .push_x      (issue_tag.blk_x),
    .push_y      (issue_tag.blk_y),
    .push_tsize  (issue_tag.tsize),
    .fetch_req   (recon_fetch_req),
    .fetch_addr  (recon_fetch_addr),
    .fetch_grant (recon_grant),
    .fetch_data  (fetch_data),
    .use_valid   (recon_use_valid),
    .use_tsize   (recon_use_tsize),
    .use_beat    (recon_use_beat),
    .pixels      (src_recon)
  );

  // status registers
  seq_regs u_regs (
    .clk          (clk),
    .rst_n        (regs_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .dec_start    (dec_start),
    .dec_error    (dec_error),
    .early_slot   (early_slot),
    .beat_outside (beat_outside)
  );

  // pass order at the stage outputs
  seq_stage_check u_stage_check (
    .clk         (clk),
    .rst_n       (issue_rst_n),
    .issue_valid (issue_valid),
    .issue_tag   (issue_tag)
  );

  // A header beat, one cycle after the pins, holds its cost bank from the next cycle.
  logic header_beat;

  assign header_beat = valid_in & (slot_in | (slot_open & sb_none));

  for (genvar b = 0; b < 2; b++) begin : g_header_hold
    assign header_hold[b] = header_beat & (data_in[57] == 1'(b));
  end

  // A header holds its cost bank from the second cycle after it at the pins, and only a header makes a bank busy.
  for (genvar b = 0; b < 2; b++) begin : g_hold_check
    assert property (@(posedge clk) disable iff (!control_rst_n)
      ($past(header_hold[b] && control_rst_n, 1) && $past(control_rst_n)) |-> bank_busy[b]);
    assert property (@(posedge clk) disable iff (!control_rst_n)
      $rose(bank_busy[b]) |-> $past(header_hold[b] && control_rst_n, 1));
  end

endmodule
