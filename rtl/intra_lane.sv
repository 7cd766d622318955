// VP9 intra mode and transform-size decision lane
module intra_lane
  import intra_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic                   src_slot,
  input  logic                   src_valid,
  input  logic [127:0]           src_data,

  output logic                   dec_valid,
  output logic [63:0]            dec_data,

  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic ahb_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  // Register the core reset twice on its way to the units, so that no reset net crosses the die.
  // Every unit enters and leaves reset in the same cycle, two cycles after the synchronizer.
  logic [4:0] seq_rst_n;
  logic [2:0] seq_pipe_rst_n;
  logic       slot_flush;
  logic       pred_rst_n;
  logic       pred_pipe_rst_n;
  logic       fwd_pipe_rst_n;
  logic       quant_rst_n;
  logic       quant_pipe_rst_n;
  logic       inv_pipe_rst_n;
  logic       cost_rst_n;
  logic       bus_rst_n;

  core_reset_tree #(
    .SEQ_COPIES      ($bits(seq_rst_n)),
    .SEQ_PIPE_COPIES ($bits(seq_pipe_rst_n))
  ) u_core_copies (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slot_flush       (slot_flush),
    .seq_rst_n        (seq_rst_n),
    .pred_rst_n       (pred_rst_n),
    .quant_rst_n      (quant_rst_n),
    .cost_rst_n       (cost_rst_n),
    .bus_rst_n        (bus_rst_n),
    .seq_pipe_rst_n   (seq_pipe_rst_n),
    .pred_pipe_rst_n  (pred_pipe_rst_n),
    .fwd_pipe_rst_n   (fwd_pipe_rst_n),
    .quant_pipe_rst_n (quant_pipe_rst_n),
    .inv_pipe_rst_n   (inv_pipe_rst_n)
  );

  reset_sync u_ahb_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .scan_mode   (scan_mode),
    .rst_n       (ahb_rst_n)
  );

  // stitched after placement
  assign scan_out = '0;

  // register bus, clk domain
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] seq_reg_rdata;
  logic [31:0] cost_reg_rdata;
  logic        cost_reg_refused;

  // superblock context
  logic        ctx_load;
  logic        cost_load;
  logic [5:0]  ctx_sb_col;
  logic [9:0]  ctx_sb_row;
  logic        ctx_avail_above;
  logic        ctx_avail_left;
  logic [3:0]  ctx_mi_w;
  logic [3:0]  ctx_mi_h;
  logic [7:0]  ctx_qindex;
  logic [4:0]  ctx_dc_delta;
  logic [15:0] ctx_lambda;
  logic        ctx_bank;

  // beat streams
  logic        issue_next_valid;
  beat_tag_t   issue_next_tag;
  logic        issue_valid;
  beat_tag_t   issue_tag;
  logic [31:0] src_issue;
  logic [31:0] src_recon;
  logic        pred_valid;
  beat_tag_t   pred_tag;
  logic [31:0] pred;
  logic        coef_valid;
  beat_tag_t   coef_tag;
  logic [63:0] coef;
  logic        q_valid;
  beat_tag_t   q_tag;
  logic [63:0] q_level;
  logic [63:0] q_dequant;
  logic        ret_pre_valid;
  beat_tag_t   ret_pre_tag;
  logic        res_valid;
  beat_tag_t   res_tag;
  logic [63:0] res;
  logic        recon_valid;
  beat_tag_t   recon_tag;
  logic [31:0] recon;

  // edges and passes
  logic         edge_above_we;
  logic [1:0]   edge_above_idx;
  logic [127:0] edge_above_data;
  logic         pass_start;
  logic         final_done;
  logic [1:0]   bottom_row_idx;
  logic [127:0] bottom_row_word;

  // decision control
  logic        decide_start;
  logic        decide_done;
  logic        dec_start;
  logic        dec_error;
  logic [7:0]  dec_flags;
  logic [5:0]  cfg_idx;
  logic [2:0]  cfg_bsize;
  logic [1:0]  cfg_tx;
  logic [15:0] cfg_modes;
  logic [1:0]  bank_valid;
  logic [1:0]  bank_busy;

  sb_seq u_seq (
    .clk             (clk),
    .rst_n           (seq_rst_n),
    .pipe_rst_n      (seq_pipe_rst_n),
    .slot_flush      (slot_flush),
    .scan_en         (scan_en),
    .src_slot        (src_slot),
    .src_valid       (src_valid),
    .src_data        (src_data),
    .issue_next_valid (issue_next_valid),
    .issue_next_tag  (issue_next_tag),
    .issue_valid     (issue_valid),
    .issue_tag       (issue_tag),
    .src_issue       (src_issue),
    .src_recon       (src_recon),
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
    .edge_above_we   (edge_above_we),
    .edge_above_idx  (edge_above_idx),
    .edge_above_data (edge_above_data),
    .pass_start      (pass_start),
    .final_done      (final_done),
    .bottom_row_idx  (bottom_row_idx),
    .bottom_row_word (bottom_row_word),
    .decide_start    (decide_start),
    .decide_done     (decide_done),
    .dec_start       (dec_start),
    .dec_error       (dec_error),
    .dec_flags       (dec_flags),
    .cfg_idx         (cfg_idx),
    .cfg_bsize       (cfg_bsize),
    .cfg_tx          (cfg_tx),
    .cfg_modes       (cfg_modes),
    .bank_valid      (bank_valid),
    .bank_busy       (bank_busy),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (seq_reg_rdata)
  );

  intra_pred u_pred (
    .clk             (clk),
    .rst_n           (pred_rst_n),
    .pipe_rst_n      (pred_pipe_rst_n),
    .scan_en         (scan_en),
    .issue_next_valid (issue_next_valid),
    .issue_next_tag  (issue_next_tag),
    .pred_valid      (pred_valid),
    .pred_tag        (pred_tag),
    .pred            (pred),
    .ret_pre_valid   (ret_pre_valid),
    .ret_pre_tag     (ret_pre_tag),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res             (res),
    .recon_valid     (recon_valid),
    .recon_tag       (recon_tag),
    .recon           (recon),
    .ctx_load        (ctx_load),
    .ctx_avail_above (ctx_avail_above),
    .ctx_avail_left  (ctx_avail_left),
    .edge_above_we   (edge_above_we),
    .edge_above_idx  (edge_above_idx),
    .edge_above_data (edge_above_data),
    .pass_start      (pass_start),
    .final_done      (final_done),
    .bottom_row_idx  (bottom_row_idx),
    .bottom_row_word (bottom_row_word)
  );

  fwd_txfm u_fwd (
    .clk        (clk),
    .rst_n      (fwd_pipe_rst_n),
    .scan_en    (scan_en),
    .pred_valid (pred_valid),
    .pred_tag   (pred_tag),
    .pred       (pred),
    .src        (src_issue),
    .coef_valid (coef_valid),
    .coef_tag   (coef_tag),
    .coef       (coef)
  );

  quant u_quant (
    .clk          (clk),
    .rst_n        (quant_rst_n),
    .pipe_rst_n   (quant_pipe_rst_n),
    .ctx_load     (ctx_load),
    .ctx_qindex   (ctx_qindex),
    .ctx_dc_delta (ctx_dc_delta),
    .coef_valid   (coef_valid),
    .coef_tag     (coef_tag),
    .coef         (coef),
    .q_valid      (q_valid),
    .q_tag        (q_tag),
    .q_level      (q_level),
    .q_dequant    (q_dequant)
  );

  inv_txfm u_inv (
    .clk           (clk),
    .rst_n         (inv_pipe_rst_n),
    .scan_en       (scan_en),
    .q_valid       (q_valid),
    .q_tag         (q_tag),
    .q_dequant     (q_dequant),
    .ret_pre_valid (ret_pre_valid),
    .ret_pre_tag   (ret_pre_tag),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res           (res)
  );

  rate_cost u_cost (
    .clk          (clk),
    .rst_n        (cost_rst_n),
    .scan_en      (scan_en),
    .q_valid      (q_valid),
    .q_tag        (q_tag),
    .q_level      (q_level),
    .recon_valid  (recon_valid),
    .recon_tag    (recon_tag),
    .recon        (recon),
    .src_recon    (src_recon),
    .ctx_load     (cost_load),
    .ctx_sb_col   (ctx_sb_col),
    .ctx_sb_row   (ctx_sb_row),
    .ctx_mi_w     (ctx_mi_w),
    .ctx_mi_h     (ctx_mi_h),
    .ctx_lambda   (ctx_lambda),
    .ctx_bank     (ctx_bank),
    .decide_start (decide_start),
    .decide_done  (decide_done),
    .dec_start    (dec_start),
    .dec_error    (dec_error),
    .dec_flags    (dec_flags),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .cfg_idx      (cfg_idx),
    .cfg_bsize    (cfg_bsize),
    .cfg_tx       (cfg_tx),
    .cfg_modes    (cfg_modes),
    .bank_valid   (bank_valid),
    .bank_busy    (bank_busy),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (cost_reg_rdata),
    .reg_refused  (cost_reg_refused)
  );

  ahb_slave u_ahb (
    .hclk       (hclk),
    .hrst_n     (ahb_rst_n),
    .clk        (clk),
    .rst_n      (bus_rst_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hready     (hready),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (seq_reg_rdata | cost_reg_rdata),
    .reg_error  (cost_reg_refused)
  );

endmodule
