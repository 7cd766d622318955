// intra_pred unit testbench
module tb_intra_pred;
  import intra_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         pipe_rst_n;
  logic         issue_next_valid;
  beat_tag_t    issue_next_tag;
  logic         pred_valid;
  beat_tag_t    pred_tag;
  logic [31:0]  pred;
  logic         ret_pre_valid;
  beat_tag_t    ret_pre_tag;
  logic         res_valid;
  beat_tag_t    res_tag;
  logic [63:0]  res;
  logic         recon_valid;
  beat_tag_t    recon_tag;
  logic [31:0]  recon;
  logic         ctx_load;
  logic         ctx_avail_above;
  logic         ctx_avail_left;
  logic         edge_above_we;
  logic [1:0]   edge_above_idx;
  logic [127:0] edge_above_data;
  logic         pass_start;
  logic         final_done;
  logic [1:0]   bottom_row_idx;
  logic [127:0] bottom_row_word;

  intra_pred u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pipe_rst_n      (pipe_rst_n),
    .scan_en         (1'b0),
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

  initial clk = 1'b0;
  always #5 clk = ~clk;

  string  case_name;
  integer fin;
  integer fexp;
  integer cycle;
  integer errors;
  integer preds;
  integer recons;
  integer rows;
  integer resets;

  // one line of each file per cycle, and the issue of the next line
  string        line_now;
  string        line_next;
  logic [31:0]  next_iv;
  logic [23:0]  next_itag;
  logic [23:0]  in_itag;
  logic [23:0]  in_rtag;
  logic [23:0]  in_stag;
  logic [31:0]  in_iv;
  logic [31:0]  in_rv;
  logic [31:0]  in_sv;
  logic [31:0]  in_ctx;
  logic [31:0]  in_aa;
  logic [31:0]  in_al;
  logic [31:0]  in_ew;
  logic [31:0]  in_eidx;
  logic [31:0]  in_ps;
  logic [31:0]  in_fd;
  logic [31:0]  in_bidx;
  logic [31:0]  in_pr;
  logic [63:0]  in_res;
  logic [127:0] in_edata;
  logic [31:0]  ex_pv;
  logic [23:0]  ex_ptag;
  logic [31:0]  ex_pred;
  logic [31:0]  ex_cv;
  logic [23:0]  ex_ctag;
  logic [31:0]  ex_crec;
  logic [31:0]  ex_bchk;
  logic [127:0] ex_bword;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("tb: %s cycle %0d: %s", case_name, cycle, what);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("tb: no +case given");
      $fatal(1);
    end
    fin = $fopen({case_name, ".in"}, "r");
    fexp = $fopen({case_name, ".exp"}, "r");
    if (fin == 0 || fexp == 0) begin
      $display("tb: %s: vector files missing", case_name);
      $fatal(1);
    end
    if ($test$plusargs("dump")) begin
      $dumpfile({case_name, ".vcd"});
      $dumpvars(0, tb_intra_pred);
    end
    errors = 0;
    preds = 0;
    recons = 0;
    rows = 0;
    resets = 0;
    rst_n = 1'b0;
    pipe_rst_n = 1'b0;
    issue_next_valid = 1'b0;
    issue_next_tag = '0;
    ret_pre_valid = 1'b0;
    ret_pre_tag = '0;
    res_valid = 1'b0;
    res_tag = '0;
    res = '0;
    ctx_load = 1'b0;
    ctx_avail_above = 1'b0;
    ctx_avail_left = 1'b0;
    edge_above_we = 1'b0;
    edge_above_idx = '0;
    edge_above_data = '0;
    pass_start = 1'b0;
    final_done = 1'b0;
    bottom_row_idx = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    pipe_rst_n = 1'b1;
    cycle = 0;
    line_next = "";
    void'($fgets(line_next, fin));
    while (line_next != "") begin
      integer got;

      line_now = line_next;
      line_next = "";
      void'($fgets(line_next, fin));
      got = $sscanf(line_now, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    in_iv, in_itag, in_rv, in_rtag, in_sv, in_stag, in_res, in_ctx,
                    in_aa, in_al, in_ew, in_eidx, in_edata, in_ps, in_fd, in_bidx, in_pr);
      if (got != 17) begin
        break;
      end
      next_iv = '0;
      next_itag = '0;
      if (line_next != "" && $sscanf(line_next, "%h %h", next_iv, next_itag) != 2) begin
        fail("input line not readable");
        break;
      end
      got = $fscanf(fexp, "%h %h %h %h %h %h %h %h\n",
                    ex_pv, ex_ptag, ex_pred, ex_cv, ex_ctag, ex_crec, ex_bchk, ex_bword);
      if (got != 8) begin
        fail("expected file ends early");
        break;
      end

      // Drive this cycle with the issue port one line ahead. The first line must not issue,
      // because the predictor's issue register is still in reset a cycle earlier.
      if (cycle == 0 && in_iv[0]) begin
        fail("issue in the first cycle");
      end
      issue_next_valid = next_iv[0];
      issue_next_tag = next_itag;
      ret_pre_valid = in_rv[0];
      ret_pre_tag = in_rtag;
      res_valid = in_sv[0];
      res_tag = in_stag;
      res = in_res;
      ctx_load = in_ctx[0];
      ctx_avail_above = in_aa[0];
      ctx_avail_left = in_al[0];
      edge_above_we = in_ew[0];
      edge_above_idx = in_eidx[1:0];
      edge_above_data = in_edata;
      pass_start = in_ps[0];
      final_done = in_fd[0];
      bottom_row_idx = in_bidx[1:0];
      if (in_pr[0] && pipe_rst_n) begin
        resets = resets + 1;
        $display("tb: %s cycle %0d, pipeline reset", case_name, cycle);
      end
      pipe_rst_n = !in_pr[0];
      #1;

      // compare this cycle
      if (pred_valid !== ex_pv[0]) begin
        fail($sformatf("pred_valid %b, expected %b", pred_valid, ex_pv[0]));
      end else if (ex_pv[0]) begin
        preds = preds + 1;
        if (pred_tag !== ex_ptag || pred !== ex_pred) begin
          fail($sformatf("pred %08h tag %06h, expected %08h tag %06h", pred, pred_tag, ex_pred, ex_ptag));
        end
      end
      if (recon_valid !== ex_cv[0]) begin
        fail($sformatf("recon_valid %b, expected %b", recon_valid, ex_cv[0]));
      end else if (ex_cv[0]) begin
        recons = recons + 1;
        if (recon_tag !== ex_ctag || recon !== ex_crec) begin
          fail($sformatf("recon %08h tag %06h, expected %08h tag %06h", recon, recon_tag, ex_crec, ex_ctag));
        end
      end
      if (ex_bchk[0]) begin
        rows = rows + 1;
        if (bottom_row_word !== ex_bword) begin
          fail($sformatf("bottom_row_word %032h, expected %032h", bottom_row_word, ex_bword));
        end
      end

      @(negedge clk);
      cycle = cycle + 1;
      if (cycle % 50000 == 0) begin
        $display("tb: %s cycle %0d, %0d prediction and %0d reconstruction beats checked", case_name, cycle, preds, recons);
      end
    end
    $display("tb: %s %0d cycles, %0d prediction beats, %0d reconstruction beats, %0d bottom words, %0d pipeline resets, %0d errors",
             case_name, cycle, preds, recons, rows, resets, errors);
    if (errors != 0 || preds == 0 || recons == 0) begin
      $display("tb: %s FAIL", case_name);
      $fatal(1);
    end
    $display("tb: %s PASS", case_name);
    $finish;
  end

endmodule
