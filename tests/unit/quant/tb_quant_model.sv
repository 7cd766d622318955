// Quantizer against vectors from the reference model
module tb_quant_model;
  import intra_pkg::*;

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

  // expected outputs, in issue order
  logic [63:0] expect_level [$];
  logic [63:0] expect_dequant [$];
  logic [23:0] expect_tag [$];
  int          errors = 0;
  int          checked = 0;
  int          issued = 0;
  int          valid_delay [$];
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (q_valid) begin
      if (expect_level.size() == 0) begin
        errors++;
        $display("FAIL unexpected beat at cycle %0d", cycle);
      end else begin
        logic [63:0] level;
        logic [63:0] dequant;
        beat_tag_t   tag;
        logic [23:0] tag_bits;
        int          issued_at;
        level = expect_level.pop_front();
        dequant = expect_dequant.pop_front();
        tag_bits = expect_tag.pop_front();
        tag = beat_tag_t'(tag_bits);
        issued_at = valid_delay.pop_front();
        checked++;
        if (cycle - issued_at != LAT_QNT) begin
          errors++;
          if (errors < 10) $display("FAIL latency %0d", cycle - issued_at);
        end
        if (q_level !== level || q_dequant !== dequant || q_tag !== tag) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL qindex %0d tsize %0d beat %0d: level %h/%h dequant %h/%h", ctx_qindex,
                     tag.tsize, tag.beat, q_level, level, q_dequant, dequant);
          end
        end
      end
    end
  end

  initial begin
    string path;
    int    file;
    string kind;
    int    a;
    int    b;
    int    beat;
    int    tsize;
    logic [63:0] value [3];
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      void'($fscanf(file, "%s", kind));
      if (kind == "C") begin
        void'($fscanf(file, "%d %d", a, b));
        repeat (8) @(negedge clk);
        ctx_qindex = 8'(a);
        ctx_dc_delta = 5'(b);
        ctx_load = 1'b1;
        @(negedge clk);
        ctx_load = 1'b0;
        repeat (80) @(negedge clk);
        if (a % 32 == 0) $display("qindex %0d, %0d beats checked", a, checked);
      end else if (kind == "B") begin
        void'($fscanf(file, "%d %d", tsize, b));
        for (beat = 0; beat < beats(2'(tsize)); beat++) begin
          void'($fscanf(file, "%h %h %h", value[0], value[1], value[2]));
          coef_valid = 1'b1;
          coef_tag = '0;
          coef_tag.tsize = 2'(tsize);
          coef_tag.mode = 4'(b);
          coef_tag.beat = 8'(beat);
          coef = value[0];
          expect_level.push_back(value[1]);
          expect_dequant.push_back(value[2]);
          expect_tag.push_back(coef_tag);
          valid_delay.push_back(cycle);
          issued++;
          @(negedge clk);
        end
        coef_valid = 1'b0;
      end else begin
        break;
      end
    end
    repeat (20) @(negedge clk);
    if (checked != issued || issued == 0) begin
      errors++;
      $display("FAIL %0d beats issued, %0d checked", issued, checked);
    end
    if (errors == 0) begin
      $display("PASS quant model: %0d beats", checked);
    end else begin
      $display("FAIL quant model: %0d errors in %0d beats", errors, checked);
    end
    $finish;
  end

endmodule
