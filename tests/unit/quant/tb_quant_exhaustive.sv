// Exhaustive quantizer check against the division formula
module tb_quant_exhaustive;
  import intra_pkg::*;
  import vp9_tables_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctx_load = 1'b0;
  logic [7:0]  ctx_qindex = '0;
  logic [4:0]  ctx_dc_delta = '0;
  logic        coef_valid = 1'b0;
  beat_tag_t   coef_tag = '0;
  logic [63:0] coef = '0;
  logic        q_valid;
  beat_tag_t   q_tag;
  logic [63:0] q_level;
  logic [63:0] q_dequant;

  quant dut (.*, .pipe_rst_n (rst_n));

  always #1 clk = ~clk;

  int errors = 0;
  int checked = 0;

  // reference from the quantizer formula, with true division
  function automatic void reference(input int c, input int step, input bit t32, output int level, output int dequant);
    int a;
    int limit;
    a = (c < 0) ? -c : c;
    level = ((t32 ? 2 * a : a) + (3 * step) / 8) / step;
    limit = t32 ? 65535 : 32767;
    if (level * step > limit) begin
      level = level - 1;
    end
    dequant = t32 ? (level * step) / 2 : level * step;
    if (c < 0) begin
      level = -level;
      dequant = -dequant;
    end
  endfunction

  // input history for the output check
  logic      hist_valid [8];
  beat_tag_t hist_tag [8];
  logic [63:0] hist_coef [8];
  int        hist_dc_step [8];
  int        hist_ac_step [8];
  int        cycle = 0;

  int dc_step_now;
  int ac_step_now;

  always @(posedge clk) begin
    int slot;
    int old;
    slot = cycle % 8;
    hist_valid[slot] <= coef_valid;
    hist_tag[slot] <= coef_tag;
    hist_coef[slot] <= coef;
    hist_dc_step[slot] <= dc_step_now;
    hist_ac_step[slot] <= ac_step_now;
    cycle <= cycle + 1;
    if (cycle >= 8) begin
      old = (cycle - LAT_QNT) % 8;
      if (q_valid !== hist_valid[old]) begin
        errors++;
        if (errors < 10) $display("FAIL valid at cycle %0d", cycle);
      end else if (q_valid) begin
        if (q_tag !== hist_tag[old]) begin
          errors++;
          if (errors < 10) $display("FAIL tag at cycle %0d", cycle);
        end
        for (int e = 0; e < 4; e++) begin
          int level;
          int dequant;
          int c;
          bit dc;
          c = $signed(hist_coef[old][16*e +: 16]);
          dc = (e == 0) && (hist_tag[old].beat == 0);
          reference(c, dc ? hist_dc_step[old] : hist_ac_step[old], hist_tag[old].tsize == 3, level, dequant);
          checked++;
          if ($signed(q_level[16*e +: 16]) != level || $signed(q_dequant[16*e +: 16]) != dequant) begin
            errors++;
            if (errors < 10) begin
              $display("FAIL c=%0d dc=%0d t=%0d step=%0d: level %0d/%0d dequant %0d/%0d", c, dc,
                       hist_tag[old].tsize, dc ? hist_dc_step[old] : hist_ac_step[old],
                       $signed(q_level[16*e +: 16]), level, $signed(q_dequant[16*e +: 16]), dequant);
            end
          end
        end
      end
    end
  end

  // every 17-bit numerator against the computed reciprocal
  task automatic check_reciprocal(input int step, input logic [17:0] recip, input logic [3:0] scale,
                                  input logic [12:0] max16, input logic [13:0] max32);
    longint product;
    for (int n = 0; n < (1 << 17); n++) begin
      product = longint'(n) * longint'(recip);
      if ((product >> (19 + scale)) != longint'(n / step)) begin
        errors++;
        if (errors < 10) $display("FAIL reciprocal step=%0d n=%0d", step, n);
        break;
      end
    end
    if (max16 != 32767 / step || max32 != 65535 / step) begin
      errors++;
      if (errors < 10) $display("FAIL level limits step=%0d", step);
    end
  endtask

  initial begin
    int qindex_first;
    int qindex_last;
    int beats;
    qindex_first = 0;
    qindex_last = 255;
    if ($value$plusargs("qfirst=%d", qindex_first)) begin end
    if ($value$plusargs("qlast=%d", qindex_last)) begin end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int q = qindex_first; q <= qindex_last; q++) begin
      @(negedge clk);
      ctx_qindex = 8'(q);
      ctx_dc_delta = '0;
      ctx_load = 1'b1;
      @(negedge clk);
      ctx_load = 1'b0;
      repeat (80) @(negedge clk);
      dc_step_now = int'(dc_q(8'(q)));
      ac_step_now = int'(ac_q(8'(q)));
      if (dut.u_setup.dc_step != dc_step_now || dut.u_setup.ac_step != ac_step_now) begin
        errors++;
        $display("FAIL step lookup at qindex %0d", q);
      end
      check_reciprocal(dc_step_now, dut.u_setup.dc_recip, dut.u_setup.dc_scale, dut.u_setup.dc_max16, dut.u_setup.dc_max32);
      check_reciprocal(ac_step_now, dut.u_setup.ac_recip, dut.u_setup.ac_scale, dut.u_setup.ac_max16, dut.u_setup.ac_max32);
      // lane 0 is DC on every beat here, lanes 1 to 3 sweep the AC values
      for (int t = 0; t < 2; t++) begin
        beats = 0;
        for (int c = -32768; c < 32768; c++) begin
          coef_valid = 1'b1;
          coef_tag = '0;
          coef_tag.tsize = (t == 0) ? 2'd0 : 2'd3;
          coef_tag.mode = 4'(beats);
          coef_tag.beat = 8'd0;
          coef[15:0] = 16'(c);
          coef[31:16] = 16'(c);
          coef[47:32] = 16'(-c - 1);
          coef[63:48] = 16'(c ^ 16'h5a5a);
          beats++;
          @(negedge clk);
        end
        coef_valid = 1'b0;
        repeat (3) @(negedge clk);
      end
      if (q % 32 == 31) $display("qindex %0d done, %0d values checked, %0d errors", q, checked, errors);
    end
    repeat (10) @(negedge clk);
    if (checked == 0) errors++;
    if (errors == 0) begin
      $display("PASS quant exhaustive: %0d values", checked);
    end else begin
      $display("FAIL quant exhaustive: %0d errors in %0d values", errors, checked);
    end
    $finish;
  end

endmodule
