// Superblock sequencer unit testbench
`timescale 1ns / 1ps

module sb_seq_tb;
  import intra_pkg::*;

  localparam int SLOTS = 17;
  localparam int EVAL_BEATS = 10240;

  // Stage outputs seen from issue: prediction, coefficients, quantized, return, reconstruction.
  function automatic int stage_delay(input int stage, input int tsize);
    int delays [5];
    delays[0] = LAT_PRED;
    delays[1] = delays[0] + lat_fwd(2'(tsize));
    delays[2] = delays[1] + LAT_QNT;
    delays[3] = delays[2] + lat_inv(2'(tsize));
    delays[4] = delays[3] + 1;
    return delays[stage];
  endfunction

  // first issue of each evaluation pass, counted from the first issue of the slot
  function automatic int pass_offset(input int pass);
    int offset;
    offset = 0;
    for (int p = 1; p <= pass; p++) begin
      int old_size;
      int hold_cycles;
      old_size = 4 - p;
      hold_cycles = 0;
      for (int stage = 0; stage < 5; stage++) begin
        hold_cycles = max(hold_cycles, stage_delay(stage, old_size) + beats(2'(old_size)) - stage_delay(stage, old_size - 1));
      end
      offset += EVAL_BEATS - beats(2'(old_size)) + hold_cycles;
    end
    return offset;
  endfunction

  function automatic int max(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst_n;
  logic         scan_en = 1'b0;
  logic         src_slot;
  logic         src_valid;
  logic [127:0] src_data;
  logic         issue_next_valid;
  beat_tag_t    issue_next_tag;
  logic         issue_valid;
  beat_tag_t    issue_tag;
  logic [31:0]  src_issue;
  logic [31:0]  src_recon;
  logic         ctx_load;
  logic         cost_load;
  logic [5:0]   ctx_sb_col;
  logic [9:0]   ctx_sb_row;
  logic         ctx_avail_above;
  logic         ctx_avail_left;
  logic [3:0]   ctx_mi_w;
  logic [3:0]   ctx_mi_h;
  logic [7:0]   ctx_qindex;
  logic [4:0]   ctx_dc_delta;
  logic [15:0]  ctx_lambda;
  logic         ctx_bank;
  logic         edge_above_we;
  logic [1:0]   edge_above_idx;
  logic [127:0] edge_above_data;
  logic         pass_start;
  logic         final_done;
  logic [1:0]   bottom_row_idx;
  logic [127:0] bottom_row_word;
  logic         decide_start;
  logic         decide_done;
  logic         dec_start;
  logic         dec_error;
  logic [7:0]   dec_flags;
  logic [5:0]   cfg_idx;
  logic [2:0]   cfg_bsize;
  logic [1:0]   cfg_tx;
  logic [15:0]  cfg_modes;
  logic [1:0]   bank_valid;
  logic [1:0]   bank_busy;
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  logic         slot_flush;
  logic         pipe_rst_n;

  sb_seq dut (.*, .rst_n ({5{rst_n}}), .pipe_rst_n ({3{pipe_rst_n}}));

  // Pipeline reset as the lane makes it, low in the 16 cycles after slot_flush and in the
  // core reset. +pipe_reset_cycles shortens or removes it, to see the checks fail.
  int pipe_reset_cycles = 16;
  int flush_left = 0;

  initial void'($value$plusargs("pipe_reset_cycles=%d", pipe_reset_cycles));

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_left <= 0;
    end else if (slot_flush) begin
      flush_left <= pipe_reset_cycles;
    end else if (flush_left > 0) begin
      flush_left <= flush_left - 1;
    end
  end

  assign pipe_rst_n = rst_n && flush_left == 0;

  // ---------------------------------------------------------------
  // superblocks sent, one per slot
  typedef struct {
    bit present;
    int beats;
    int col;
    int row;
    int width;
    int height;
    int qindex;
    int dc_delta;
    int lambda;
    int bank;
    bit lossless;
    int config_id;
  } sb_t;

  sb_t        sent [SLOTS];
  logic [7:0] image [SLOTS][64][64];
  int         slot_length [SLOTS];
  bit         bank_ok [SLOTS];
  int         reset_at [SLOTS];
  int         errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ---------------------------------------------------------------
  // final pass configurations: chosen blocks in Z order
  typedef struct {
    int j;
    int bsize;
    int tx;
    int modes [4];
  } block_t;

  block_t      blocks [4][$];
  bit          coded [4][64];
  logic [2:0]  table_bsize [4][64];
  logic [1:0]  table_tx [4][64];
  logic [15:0] table_modes [4][64];

  function automatic void add_block(int id, int j, int bsize, int tx, int m0, int m1, int m2, int m3);
    block_t b;
    b.j = j;
    b.bsize = bsize;
    b.tx = tx;
    b.modes[0] = m0;
    b.modes[1] = m1;
    b.modes[2] = m2;
    b.modes[3] = m3;
    blocks[id].push_back(b);
  endfunction

  function automatic int span(int bsize);
    return (bsize <= 1) ? 1 : (1 << (2 * (bsize - 1)));
  endfunction

  function automatic int zx(int z);
    return (z & 1) | ((z >> 1) & 2) | ((z >> 2) & 4) | ((z >> 3) & 8);
  endfunction

  function automatic int zy(int z);
    return zx(z >> 1);
  endfunction

  initial begin
    // 0: mixed sizes over the whole superblock
    add_block(0, 0, 3, 3, 5, 5, 5, 5);
    add_block(0, 16, 2, 2, 1, 1, 1, 1);
    add_block(0, 20, 2, 1, 2, 2, 2, 2);
    add_block(0, 24, 1, 1, 3, 3, 3, 3);
    add_block(0, 25, 1, 0, 4, 4, 4, 4);
    add_block(0, 26, 0, 0, 1, 2, 3, 9);
    add_block(0, 27, 1, 1, 0, 0, 0, 0);
    add_block(0, 28, 2, 0, 7, 7, 7, 7);
    add_block(0, 32, 3, 0, 8, 8, 8, 8);
    add_block(0, 48, 3, 1, 6, 6, 6, 6);
    // 1: one 64x64 block with 32x32 transforms
    add_block(1, 0, 4, 3, 9, 9, 9, 9);
    // 2: coded area of 3 x 5 8x8s, the rest skipped
    for (int j = 0; j < 64; j++) begin
      if (zx(j) < 3 && zy(j) < 5) begin
        if (j % 3 == 0) begin
          add_block(2, j, 0, 0, j % 10, (j + 3) % 10, (j + 5) % 10, (j + 7) % 10);
        end else begin
          add_block(2, j, 1, j % 2, j % 10, j % 10, j % 10, j % 10);
        end
      end
    end
    // 3: every 8x8 split to 4x4, the longest final pass
    for (int j = 0; j < 64; j++) begin
      add_block(3, j, 0, 0, j % 10, (j + 1) % 10, (j + 2) % 10, (j + 3) % 10);
    end
    for (int id = 0; id < 4; id++) begin
      foreach (blocks[id][k]) begin
        for (int q = 0; q < span(blocks[id][k].bsize); q++) begin
          coded[id][blocks[id][k].j + q] = 1'b1;
          table_bsize[id][blocks[id][k].j + q] = 3'(blocks[id][k].bsize);
          table_tx[id][blocks[id][k].j + q] = 2'(blocks[id][k].tx);
          for (int m = 0; m < 4; m++) begin
            table_modes[id][blocks[id][k].j + q][4 * m +: 4] = 4'(blocks[id][k].modes[m]);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // rate_cost stand-in
  int decision_config = 0;
  int decide_due = -1;
  int decide_done_cycle = -1;

  // The lookup registers the index and the answer, as rate_cost does.
  logic [5:0] cfg_index;

  always @(posedge clk) begin
    cfg_index <= cfg_idx;
    cfg_bsize <= table_bsize[decision_config][cfg_index];
    cfg_tx <= table_tx[decision_config][cfg_index];
    cfg_modes <= table_modes[decision_config][cfg_index];
  end

  // intra_pred stand-in: a word pattern that names the slot and index
  int slot_number = -1;
  assign bottom_row_word = {4{8'(slot_number), 6'd0, bottom_row_idx, 16'hA55A}};

  // ---------------------------------------------------------------
  // cycle count and slot bookkeeping
  int cycle = 0;
  int slot_base = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // early issue port, the issue port of the next cycle
  logic      early_valid;
  beat_tag_t early_tag;

  always @(posedge clk) begin
    if (pipe_rst_n && $past(pipe_rst_n) && (issue_valid !== early_valid || issue_valid && issue_tag !== early_tag)) begin
      fail($sformatf("issue %b %06h, early port gave %b %06h", issue_valid, issue_tag, early_valid, early_tag));
    end
    early_valid <= issue_next_valid;
    early_tag <= issue_next_tag;
  end

  // ---------------------------------------------------------------
  // stimulus
  task automatic drive_idle();
    src_slot <= 1'b0;
    src_valid <= 1'b0;
    src_data <= 'x;
  endtask

  function automatic logic [127:0] header_word(input sb_t sb);
    logic [127:0] word;
    word = '0;
    word[5:0] = 6'(sb.col);
    word[15:6] = 10'(sb.row);
    word[21:16] = 6'(sb.width - 1);
    word[27:22] = 6'(sb.height - 1);
    word[35:28] = 8'(sb.qindex);
    word[40:36] = 5'(sb.dc_delta);
    word[56:41] = 16'(sb.lambda);
    word[57] = 1'(sb.bank);
    word[58] = sb.lossless;
    word[127:59] = {$urandom, $urandom, $urandom} ;
    return word;
  endfunction

  function automatic logic [127:0] block_word(input int slot, input int index);
    logic [127:0] word;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        word[8 * (4 * r + c) +: 8] = image[slot][(index / 16) * 4 + r][(index % 16) * 4 + c];
      end
    end
    return word;
  endfunction

  // one slot: src_slot, then the superblock's beats, then idle to the slot length
  task automatic run_slot(input int slot);
    int beat;
    @(negedge clk);
    src_slot <= 1'b1;
    beat = 0;
    // slot 1 sends its header in the src_slot cycle itself
    if (sent[slot].beats > 0 && slot == 1) begin
      src_valid <= 1'b1;
      src_data <= header_word(sent[slot]);
      beat = 1;
    end else begin
      src_valid <= 1'b0;
    end
    for (int t = 1; t < slot_length[slot]; t++) begin
      @(negedge clk);
      src_slot <= 1'b0;
      // leave a few gaps in the stream
      if (beat < sent[slot].beats && (t % 97) != 50) begin
        src_valid <= 1'b1;
        src_data <= (beat == 0) ? header_word(sent[slot]) : block_word(slot, (beat - 1) % 256);
        beat++;
      end else begin
        src_valid <= 1'b0;
        src_data <= 'x;
      end
      if (reset_at[slot] == t) begin
        rst_n <= 1'b0;
      end else if (reset_at[slot] + 10 == t) begin
        rst_n <= 1'b1;
      end else if (reset_at[slot] + 20 <= t && t < reset_at[slot] + 23) begin
        // beats between the reset and the next slot are dropped
        src_valid <= 1'b1;
        src_data <= '1;
      end
    end
  endtask

  task automatic reg_access(input logic write, input int addr, input logic [31:0] data, output logic [31:0] value);
    @(negedge clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= 10'(addr);
    reg_wdata <= data;
    @(negedge clk);
    reg_req <= 1'b0;
    @(negedge clk);
    value = reg_rdata;
  endtask

  function automatic sb_t make_sb(int col, int row, int width, int height, int config_id);
    sb_t sb;
    sb.present = 1'b1;
    sb.beats = 257;
    sb.col = col;
    sb.row = row;
    sb.width = width;
    sb.height = height;
    sb.qindex = 60 + col;
    sb.dc_delta = 30;
    sb.lambda = 1234 + row;
    sb.bank = 0;
    sb.lossless = 1'b0;
    sb.config_id = config_id;
    return sb;
  endfunction

  initial begin
    // superblocks and errors by slot
    sent[0] = make_sb(3, 1, 64, 64, 0);
    sent[1] = make_sb(3, 2, 20, 36, 2);
    sent[2] = make_sb(4, 2, 64, 64, 1);
    sent[2].lossless = 1'b1;
    sent[3] = make_sb(5, 2, 64, 64, 1);
    sent[3].beats = 200;
    sent[4] = make_sb(6, 2, 64, 64, 1);
    sent[4].beats = 260;
    sent[5] = make_sb(7, 2, 64, 64, 1);
    sent[5].bank = 1;
    sent[6].present = 1'b0;
    sent[6].beats = 0;
    sent[7] = make_sb(0, 0, 64, 64, 1);
    sent[8] = make_sb(3, 3, 64, 64, 3);
    sent[9] = make_sb(3, 4, 64, 64, 1);
    sent[10] = make_sb(9, 4, 64, 64, 3);
    sent[10].bank = 1;
    sent[11] = make_sb(3, 5, 64, 64, 0);
    sent[12].present = 1'b0;
    sent[12].beats = 0;
    sent[13] = make_sb(1, 1, 64, 64, 1);
    sent[14] = make_sb(3, 6, 24, 40, 2);
    sent[15].present = 1'b0;
    sent[15].beats = 0;
    sent[16].present = 1'b0;
    sent[16].beats = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_length[s] = SLOT_CYCLES;
      bank_ok[s] = 1'b1;
      reset_at[s] = -100;
      for (int y = 0; y < 64; y++) begin
        for (int x = 0; x < 64; x++) begin
          image[s][y][x] = 8'($urandom);
        end
      end
    end
    // slot 6 processes the superblock of slot 5 with bank 1 invalid
    bank_ok[6] = 1'b0;
    // slot 9 ends early, in the middle of a 32x32 block
    slot_length[9] = 5000;
    // slot 12 ends in the cycle before its dec_start, during the final pass, the last cycle that takes the burst away
    slot_length[12] = DEC_OFFSET - 2;
    // a core reset in slot 13; slot 14 is the first after it and ends early
    reset_at[13] = 20000;
    slot_length[14] = 1000;
  end

  initial begin
    logic [31:0] value;
    rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    bank_valid = 2'b11;
    drive_idle();
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;

    // beats before the first slot are dropped
    repeat (3) begin
      @(negedge clk);
      src_valid <= 1'b1;
      src_data <= '1;
    end
    @(negedge clk);
    drive_idle();
    repeat (10) @(negedge clk);

    for (int s = 0; s < SLOTS; s++) begin
      $display("slot %0d at cycle %0d", s, cycle + 1);
      bank_valid <= bank_ok[s] ? 2'b11 : 2'b01;
      run_slot(s);
    end
    @(negedge clk);
    drive_idle();

    // status registers
    reg_access(1'b0, 2, '0, value);
    if (value != 32'(dec_count)) fail($sformatf("SB_COUNT %0d, expected %0d", value, dec_count));
    reg_access(1'b0, 3, '0, value);
    if (value != 32'(dec_error_count)) fail($sformatf("ERR_COUNT %0d, expected %0d", value, dec_error_count));
    reg_access(1'b0, 4, '0, value);
    if (value != 32'h3) fail($sformatf("EVENTS %0h, expected 3", value));
    reg_access(1'b1, 4, 32'h1, value);
    reg_access(1'b0, 4, '0, value);
    if (value != 32'h2) fail($sformatf("EVENTS after clear %0h, expected 2", value));
    reg_access(1'b0, 5, '0, value);
    if (value != 32'h0) fail($sformatf("unused word read %0h", value));
    $display("registers: SB_COUNT %0d, ERR_COUNT %0d", dec_count, dec_error_count);
    $display("bank busy for %0d and %0d cycles", busy_cycles[0], busy_cycles[1]);
    if (busy_cycles[0] == 0 || busy_cycles[1] == 0) fail("a bank was never held");

    if (eval_slots != 7 || final_slots != 6) begin
      fail($sformatf("%0d evaluated and %0d finished superblocks, expected 7 and 6", eval_slots, final_slots));
    end
    if (errors == 0) begin
      $display("PASS sb_seq");
    end else begin
      $display("FAIL sb_seq: %0d errors", errors);
    end
    $finish;
  end

  // ---------------------------------------------------------------
  // monitor
  typedef struct {
    int due;
    bit check;
    logic [31:0] pixels;
  } expect_t;

  expect_t issue_expect [$];
  expect_t recon_expect [$];

  int  slot = -1;
  bit  fresh = 1'b1;
  int  proc_slot = -1;
  bit  processed;
  int  pass_index;
  int  pass_beat;
  int  pass_first;
  int  first_issue;
  int  last_block_issue;
  int  tail;
  beat_tag_t tail_tag;
  bit  slot_pins;
  bit  pipe_was_low;
  int  final_block;
  int  final_beat;
  int  final_prev_issue;
  int  final_prev_tsize;
  int  final_extra;
  int  final_first;
  int  final_done_cycle;
  int  above_writes;
  int  pass_start_cycle;
  int  dec_count = 0;
  int  dec_error_count = 0;
  int  eval_slots = 0;
  int  final_slots = 0;
  logic [127:0] above_model [64][4];
  bit  above_known [64][4];
  beat_tag_t final_tags [$];

  // edge tags: the row that wrote each ABOVE segment (-1 for none) and the left edge's owner
  int  segment_row [64];
  bit  left_valid;
  int  left_row;
  int  left_col;
  bit  left_corner;
  bit  expect_above;
  bit  expect_left;
  bit  expect_substituted;

  // bank holds as cycle ranges, the last one open until its end is known
  localparam int OPEN = 32'h7fff_ffff;

  typedef struct {
    int bank;
    int first;
    int last;
  } hold_t;

  hold_t holds [$];
  int    receive_hold = -1;
  int    process_hold = -1;
  bit    slot_open_model = 1'b0;
  bit    header_seen_model = 1'b0;
  int    busy_cycles [2] = '{0, 0};

  function automatic int recon_offset(input logic [1:0] tsize);
    return LAT_PRED + lat_fwd(tsize) + LAT_QNT + lat_inv(tsize) + 1;
  endfunction

  function automatic logic [31:0] beat_pixels(input int img, input beat_tag_t tag);
    int t4;
    int column;
    int group;
    logic [31:0] pixels;
    t4 = 1 << tag.tsize;
    column = int'(tag.beat) / t4;
    group = int'(tag.beat) % t4;
    for (int r = 0; r < 4; r++) begin
      pixels[8 * r +: 8] = image[img][tag.blk_y * 4 + 4 * group + r][tag.blk_x * 4 + column];
    end
    return pixels;
  endfunction

  function automatic beat_tag_t eval_tag(input int pass, input int index);
    beat_tag_t tag;
    int b;
    int block;
    int position;
    int z;
    tag.tsize = 2'(3 - pass);
    b = beats(tag.tsize);
    block = index / b;
    position = block / 10;
    z = position << (2 * tag.tsize);
    tag.final_pass = 1'b0;
    tag.mode = 4'(block % 10);
    tag.blk_x = 4'(zx(z));
    tag.blk_y = 4'(zy(z));
    tag.beat = 8'(index % b);
    tag.above_right = (tag.tsize == 2'd0) && (zx(z) % 2 == 0);
    return tag;
  endfunction

  // expected final pass transform blocks for a configuration
  function automatic void build_final(input int id);
    final_tags.delete();
    foreach (blocks[id][k]) begin
      int width;
      int count;
      beat_tag_t tag;
      width = (blocks[id][k].bsize == 0) ? 2 : (1 << blocks[id][k].bsize);
      count = width >> blocks[id][k].tx;
      for (int row = 0; row < count; row++) begin
        for (int col = 0; col < count; col++) begin
          tag.final_pass = 1'b1;
          tag.tsize = 2'(blocks[id][k].tx);
          tag.mode = 4'((blocks[id][k].bsize == 0) ? blocks[id][k].modes[2 * row + col] : blocks[id][k].modes[0]);
          tag.blk_x = 4'(2 * zx(blocks[id][k].j) + (col << blocks[id][k].tx));
          tag.blk_y = 4'(2 * zy(blocks[id][k].j) + (row << blocks[id][k].tx));
          tag.above_right = (blocks[id][k].tx == 0) && (col + 1 < width);
          tag.beat = 8'd0;
          final_tags.push_back(tag);
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    slot_pins <= src_slot && rst_n;
    pipe_was_low <= !pipe_rst_n;
    if (!rst_n) begin
      fresh = 1'b1;
      tail = 0;
      processed = 1'b0;
      decide_due = -1;
      dec_count = 0;
      dec_error_count = 0;
      issue_expect.delete();
      recon_expect.delete();
      foreach (segment_row[c]) segment_row[c] = -1;
      left_valid = 1'b0;
      foreach (holds[k]) begin
        if (holds[k].last > cycle) holds[k].last = cycle;
      end
      receive_hold = -1;
      process_hold = -1;
      slot_open_model = 1'b0;
      header_seen_model = 1'b0;
    end else begin
      // slot start
      if (src_slot) begin
        slot++;
        slot_base = cycle;
        proc_slot = fresh ? -1 : slot - 1;
        fresh = 1'b0;
        processed = (proc_slot >= 0) && sent[proc_slot].present && sent[proc_slot].beats == 257 && !sent[proc_slot].lossless && (sent[proc_slot].bank == 0 || bank_ok[slot]);
        pass_index = 0;
        pass_beat = 0;
        first_issue = -1;
        final_block = -1;
        final_extra = 0;
        final_done_cycle = -1;
        above_writes = 0;
        slot_number = slot;
        decide_due = -1;
        // An abandoned block goes on issuing up to the context load, the first cycle of the
        // pipeline reset, and the beats after it are cut.
        if (issue_valid) begin
          tail = beats(issue_tag.tsize) - int'(issue_tag.beat);
          tail_tag = issue_tag;
          tail_tag.beat = issue_tag.beat - 8'd1;
          $display("slot %0d starts with %0d beats of an abandoned block left", slot, tail - 1);
        end
        // streams of an abandoned superblock read the other buffer after the swap
        foreach (issue_expect[k]) issue_expect[k].check = 1'b0;
        foreach (recon_expect[k]) recon_expect[k].check = 1'b0;
        if (processed) begin
          decision_config = sent[proc_slot].config_id;
          build_final(decision_config);
        end
        // edges that the superblock may use
        expect_above = 1'b0;
        expect_left = 1'b0;
        expect_substituted = 1'b0;
        if (proc_slot >= 0 && sent[proc_slot].present) begin
          sb_t sb;
          sb = sent[proc_slot];
          expect_above = sb.row != 0 && segment_row[sb.col] == sb.row - 1;
          expect_left = sb.col != 0 && left_valid && left_row == sb.row && left_col == sb.col - 1 && (left_corner || !expect_above);
          expect_substituted = (sb.row != 0 && !expect_above) || (sb.col != 0 && !expect_left);
        end
      end

      // The sequencer takes the source port one cycle after the pins. A header holds its bank from
      // two cycles after its beat to two cycles after the next src_slot. Processing holds it from slot
      // cycle 3 to one cycle after decide_done, or only in slot cycle 3 when setup finds the bank invalid.
      if (src_slot) begin
        if (receive_hold >= 0) holds[receive_hold].last = cycle + 2;
        if (process_hold >= 0 && holds[process_hold].last == OPEN) holds[process_hold].last = cycle + 2;
        receive_hold = -1;
        process_hold = -1;
        if (proc_slot >= 0 && sent[proc_slot].present && sent[proc_slot].beats == 257 && !sent[proc_slot].lossless) begin
          hold_t hold;
          hold.bank = sent[proc_slot].bank;
          hold.first = cycle + 3;
          hold.last = (sent[proc_slot].bank == 0 || bank_ok[slot]) ? OPEN : cycle + 3;
          process_hold = holds.size();
          holds.push_back(hold);
        end
        slot_open_model = 1'b1;
        header_seen_model = 1'b0;
      end
      if (src_valid && slot_open_model && !header_seen_model) begin
        hold_t hold;
        hold.bank = int'(src_data[57]);
        hold.first = cycle + 2;
        hold.last = OPEN;
        header_seen_model = 1'b1;
        receive_hold = holds.size();
        holds.push_back(hold);
      end
      if (decide_done && process_hold >= 0 && holds[process_hold].last == OPEN) begin
        holds[process_hold].last = cycle + 1;
      end
      begin
        logic [1:0] busy_expect;
        busy_expect = '0;
        foreach (holds[k]) begin
          if (holds[k].first <= cycle && cycle <= holds[k].last) busy_expect[holds[k].bank] = 1'b1;
        end
        if (bank_busy !== busy_expect) begin
          fail($sformatf("slot %0d cycle %0d: bank_busy %b, expected %b", slot, cycle - slot_base, bank_busy, busy_expect));
        end
        for (int b = 0; b < 2; b++) busy_cycles[b] += int'(bank_busy[b]);
      end

      // slot_flush one cycle after the pins
      if (slot_flush !== slot_pins) fail($sformatf("slot_flush %b, src_slot a cycle earlier %b", slot_flush, slot_pins));

      // context load copy of the rate and cost unit
      if (cost_load !== ctx_load) fail($sformatf("cycle %0d: cost_load %b, ctx_load %b", cycle, cost_load, ctx_load));

      // context at slot cycle 2
      if (ctx_load) begin
        if (cycle != slot_base + 2) fail("ctx_load not at slot cycle 2");
        if (proc_slot < 0) fail("ctx_load in the first slot");
        else if (sent[proc_slot].present) begin
          if (ctx_sb_col != 6'(sent[proc_slot].col) || ctx_sb_row != 10'(sent[proc_slot].row)) fail("ctx position");
          if (ctx_mi_w != 4'((sent[proc_slot].width + 7) / 8) || ctx_mi_h != 4'((sent[proc_slot].height + 7) / 8)) fail("ctx size");
          if (ctx_qindex != 8'(sent[proc_slot].qindex) || ctx_dc_delta != 5'(sent[proc_slot].dc_delta)) fail("ctx quantizer");
          if (ctx_lambda != 16'(sent[proc_slot].lambda) || ctx_bank != 1'(sent[proc_slot].bank)) fail("ctx lambda or bank");
          if (ctx_avail_above != expect_above || ctx_avail_left != expect_left) fail("ctx availability");
        end
      end

      // above line read
      if (edge_above_we) begin
        int col;
        col = sent[proc_slot].col;
        if (!processed) fail("above read for a superblock that is not processed");
        if (cycle != slot_base + 5 + int'(edge_above_idx)) fail($sformatf("above word %0d at slot cycle %0d", edge_above_idx, cycle - slot_base));
        if (above_known[col][edge_above_idx] && edge_above_data !== above_model[col][edge_above_idx]) begin
          fail($sformatf("above word %0d of column %0d is %h, expected %h", edge_above_idx, col, edge_above_data, above_model[col][edge_above_idx]));
        end
      end

      // pass starts
      if (pass_start) begin
        pass_start_cycle = cycle;
      end

      // issue stream
      if (issue_valid) begin
        expect_t item;
        int img;
        beat_tag_t expected;
        img = -1;
        if (pipe_was_low) begin
          fail("issue after a pipeline reset cycle");
        end
        if (tail > 0) begin
          expected = tail_tag;
          expected.beat = tail_tag.beat + 8'd1;
          tail_tag = expected;
          tail--;
        end else if (!processed) begin
          fail("issue for a superblock that is not processed");
          expected = issue_tag;
        end else if (!issue_tag.final_pass) begin
          img = proc_slot;
          if (pass_beat == 0) begin
            if (pass_index == 0) begin
              first_issue = cycle;
              if (cycle != slot_base + EVAL_START) fail($sformatf("first issue at slot cycle %0d", cycle - slot_base));
            end else if (cycle != first_issue + pass_offset(pass_index)) begin
              fail($sformatf("pass %0d starts at slot cycle %0d", pass_index, cycle - slot_base));
            end
            if (pass_start_cycle != cycle - 1) fail("pass_start not one cycle before the pass");
          end else if (cycle != first_issue + pass_offset(pass_index) + pass_beat) begin
            fail("gap inside an evaluation pass");
          end
          expected = eval_tag(pass_index, pass_beat);
          if (expected.beat == 8'd0) begin
            last_block_issue = cycle;
          end
          pass_beat++;
          if (pass_beat == EVAL_BEATS) begin
            pass_beat = 0;
            pass_index++;
            if (pass_index == 4) begin
              eval_slots++;
              if (slot == 1) begin
                $display("pass starts at slot cycle 64 + %0d, %0d, %0d, %0d", pass_offset(0), pass_offset(1), pass_offset(2), pass_offset(3));
              end
              $display("slot %0d: evaluation passes from slot cycle %0d to %0d", slot, first_issue - slot_base, cycle - slot_base);
            end
          end
        end else begin
          img = proc_slot;
          if (final_block < 0 || int'(issue_tag.beat) == 0) begin
            final_block++;
            final_beat = 0;
            if (final_block == 0) begin
              if (decide_done_cycle < 0 || cycle <= decide_done_cycle) fail("final pass before decide_done");
              if (pass_start_cycle != cycle - 1) fail("pass_start not one cycle before the final pass");
              final_first = cycle;
            end else begin
              int gap;
              gap = dep_latency(2'(final_prev_tsize));
              if (cycle - final_prev_issue < gap) fail($sformatf("final block %0d issued %0d cycles after the previous, needs %0d", final_block, cycle - final_prev_issue, gap));
              final_extra += cycle - final_prev_issue - gap;
            end
            final_prev_issue = cycle;
            final_prev_tsize = issue_tag.tsize;
          end
          if (final_block >= final_tags.size()) begin
            fail("too many final blocks");
            expected = issue_tag;
          end else begin
            expected = final_tags[final_block];
            expected.beat = 8'(final_beat);
          end
          if (cycle != final_prev_issue + final_beat) fail("gap inside a final block");
          final_beat++;
        end
        if (issue_tag !== expected) begin
          fail($sformatf("issue tag %h, expected %h", issue_tag, expected));
        end
        item.check = img >= 0;
        item.pixels = (img >= 0) ? beat_pixels(img, issue_tag) : '0;
        item.due = cycle + LAT_PRED;
        issue_expect.push_back(item);
        item.due = cycle + recon_offset(issue_tag.tsize);
        recon_expect.push_back(item);
      end

      // source streams
      if (issue_expect.size() > 0 && issue_expect[0].due <= cycle) begin
        if (issue_expect[0].due != cycle) fail("src_issue beat lost");
        if (issue_expect[0].check && src_issue !== issue_expect[0].pixels) begin
          fail($sformatf("src_issue %h, expected %h", src_issue, issue_expect[0].pixels));
        end
        void'(issue_expect.pop_front());
      end
      if (recon_expect.size() > 0 && recon_expect[0].due <= cycle) begin
        if (recon_expect[0].due != cycle) fail("src_recon beat lost");
        if (recon_expect[0].check && src_recon !== recon_expect[0].pixels) begin
          fail($sformatf("src_recon %h, expected %h", src_recon, recon_expect[0].pixels));
        end
        void'(recon_expect.pop_front());
      end

      // pipeline reset, which drops the beats in flight
      if (!pipe_rst_n && !pipe_was_low) begin
        if (cycle != slot_base + 2) fail($sformatf("pipeline reset from slot cycle %0d", cycle - slot_base));
        if (tail > 0) begin
          $display("slot %0d: pipeline reset cuts the abandoned block after beat %0d, %0d beats before its end",
                   slot, tail_tag.beat, tail);
          tail = 0;
        end
        issue_expect.delete();
        recon_expect.delete();
      end

      // decision
      if (decide_start) begin
        if (!processed || pass_index != 4) fail("decide_start without a finished evaluation");
        if (cycle != last_block_issue + LAT_PRED + dep_latency(2'd0)) fail("decide_start timing");
        if (cycle != first_issue + pass_offset(3) + EVAL_BEATS - 4 + LAT_PRED + dep_latency(2'd0)) fail($sformatf("decide_start at slot cycle %0d", cycle - slot_base));
        decide_due = cycle + 60;
      end
      decide_done <= (cycle + 1 == decide_due);
      if (decide_done) begin
        decide_done_cycle = cycle;
      end

      // final pass end and the above write
      if (final_done) begin
        if (final_block + 1 != final_tags.size()) fail($sformatf("final pass ended after %0d of %0d blocks", final_block + 1, final_tags.size()));
        if (cycle != final_prev_issue + dep_latency(2'(final_prev_tsize)) + 1) fail("final_done timing");
        final_done_cycle = cycle;
        final_slots++;
        left_valid = 1'b1;
        left_row = sent[proc_slot].row;
        left_col = sent[proc_slot].col;
        left_corner = expect_above;
        segment_row[sent[proc_slot].col] = -1;
        $display("slot %0d: final pass of %0d blocks from slot cycle %0d to %0d, %0d cycles beyond the dependency gaps",
                 slot, final_tags.size(), final_first - slot_base, cycle - slot_base, final_extra);
      end
      if (dut.u_above.req && dut.u_above.write) begin
        int col;
        col = sent[proc_slot].col;
        if (cycle != final_done_cycle + 1 + above_writes) fail("above write timing");
        if (dut.u_above.addr != 8'(4 * col + above_writes)) fail("above write address");
        above_model[col][above_writes] = bottom_row_word;
        above_known[col][above_writes] = 1'b1;
        if (bottom_row_idx != 2'(above_writes)) fail("bottom_row_idx");
        above_writes++;
        if (above_writes == 4) begin
          segment_row[col] = sent[proc_slot].row;
        end
      end

      // decision burst start
      if (dec_start) begin
        logic [7:0] flags;
        sb_t sb;
        sb = sent[(proc_slot < 0) ? 0 : proc_slot];
        flags = '0;
        flags[7] = !sb.present;
        flags[6] = sb.present && sb.beats < 257;
        flags[5] = sb.beats > 257;
        flags[4] = sb.present && sb.bank == 1 && !bank_ok[slot];
        flags[3] = sb.lossless;
        flags[1] = processed && expect_substituted;
        dec_count++;
        if (dec_error) dec_error_count++;
        // the first decision word leaves rate_cost one cycle after dec_start
        if (cycle != slot_base + DEC_OFFSET - 1) fail("dec_start timing");
        if (proc_slot < 0) fail("dec_start in the first slot after reset");
        if (dec_flags !== flags || dec_error !== (flags[7:2] != 0)) fail($sformatf("slot %0d flags %b, expected %b", slot, dec_flags, flags));
        $display("slot %0d: dec_start at slot cycle %0d, flags %b", slot, cycle - slot_base, dec_flags);
      end
    end
  end

  // watchdog
  initial begin
    #(1.0 * (SLOTS + 2) * SLOT_CYCLES);
    $fatal(1, "FAIL sb_seq: watchdog");
  end

endmodule
