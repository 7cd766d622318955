// Inverse transform unit
module inv_txfm
  import intra_pkg::*;
  import inv_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        q_valid,
  input  beat_tag_t   q_tag,
  input  logic [63:0] q_dequant,

  output logic        ret_pre_valid,
  output beat_tag_t   ret_pre_tag,
  output logic        res_valid,
  output beat_tag_t   res_tag,
  output logic [63:0] res
);

  // transform kinds of a mode, vertical and horizontal
  function automatic logic vertical_adst(input logic [3:0] mode);
    return mode == MODE_V || mode == MODE_D117 || mode == MODE_D63
        || mode == MODE_D135 || mode == MODE_TM;
  endfunction

  function automatic logic horizontal_adst(input logic [3:0] mode);
    return mode == MODE_H || mode == MODE_D153 || mode == MODE_D207
        || mode == MODE_D135 || mode == MODE_TM;
  endfunction

  function automatic logic [2:0] engine_cfg(input logic [1:0] tsize, input logic adst);
    case (tsize)
      2'd1: return adst ? CFG_ADST8 : CFG_DCT8;
      2'd2: return adst ? CFG_ADST16 : CFG_DCT16;
      default: return CFG_DCT32;
    endcase
  endfunction

  // first dequantized beat to the first residual, which the package must give
  function automatic int engine_latency(input logic [1:0] tsize);
    case (tsize)
      2'd1: return 17 + out_latency(0, 0) + out_latency(1, 0);
      2'd2: return 69 + out_latency(0, 1) + out_latency(1, 1);
      default: return 261 + out_latency(0, 2) + out_latency(1, 2);
    endcase
  endfunction

  assert property (@(posedge clk) lat_inv(2'd1) == engine_latency(2'd1)
                   && lat_inv(2'd2) == engine_latency(2'd2) && lat_inv(2'd3) == engine_latency(2'd3));

  // vector start, one bit per engine configuration
  function automatic logic [CONFIGS-1:0] starts(input logic start, input logic [2:0] cfg);
    logic [CONFIGS-1:0] onehot;
    for (int c = 0; c < CONFIGS; c++) begin
      onehot[c] = start && cfg == 3'(c);
    end
    return onehot;
  endfunction

  // beats per row or column
  function automatic logic [3:0] row_beats(input logic [1:0] tsize);
    return 4'd1 << tsize;
  endfunction

  function automatic logic [8:0] block_last(input logic [1:0] tsize);
    return 9'(beats(tsize) - 1);
  endfunction

  // cycle count for the block schedule
  logic [9:0] cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 10'd1;
    end
  end

  // blocks in flight
  typedef struct packed {
    beat_tag_t  tag;
    logic [9:0] due;
  } block_t;

  localparam int IN_FLIGHT = 8;

  block_t     blocks [IN_FLIGHT];
  logic [2:0] push_index;
  logic [2:0] row_index;
  logic [2:0] out_index;
  logic [3:0] in_flight;
  logic       push;
  logic       pop;
  logic       blocks_clk;

  assign push = q_valid && q_tag.beat == 8'd0;

  clock_gate u_blocks_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (blocks_clk)
  );

  always_ff @(posedge blocks_clk) begin
    blocks[push_index] <= '{tag: q_tag, due: cycle + 10'(lat_inv(q_tag.tsize) - 2)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_index <= '0;
      in_flight <= '0;
    end else begin
      push_index <= push_index + 3'(push);
      in_flight <= in_flight + 4'(push) - 4'(pop);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !push || in_flight < 4'(IN_FLIGHT));

  // The engine schedules mix vectors of one size, and of a larger and a
  // smaller size only at the handoff of the column engine. A block of a
  // larger size must therefore wait until the row engine has drained.
  logic [5:0] row_quiet;
  logic [1:0] row_last_tsize;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_quiet <= '1;
      row_last_tsize <= 2'd0;
    end else if (q_valid && q_tag.tsize != 2'd0) begin
      row_quiet <= '0;
      row_last_tsize <= q_tag.tsize;
    end else if (row_quiet != '1) begin
      row_quiet <= row_quiet + 6'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(push && q_tag.tsize > row_last_tsize && row_quiet != '1) || row_quiet >= 6'(DEPTH));

  // 4x4 path
  logic        small_valid;
  logic [63:0] small_res;

  inv_tx4 u_tx4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (q_valid && q_tag.tsize == 2'd0),
    .in_row      (q_tag.beat[1:0]),
    .row_adst    (horizontal_adst(q_tag.mode)),
    .column_adst (vertical_adst(q_tag.mode)),
    .in_data     (q_dequant),
    .out_valid   (small_valid),
    .out_data    (small_res)
  );

  // row engine
  logic        rows_valid;
  logic [63:0] rows_data;

  inv_engine #(
    .SIDE (0)
  ) u_rows (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_starts (starts(q_valid && q_tag.tsize != 2'd0 && (q_tag.beat[2:0] & 3'(row_beats(q_tag.tsize) - 4'd1)) == 3'd0,
                       engine_cfg(q_tag.tsize, horizontal_adst(q_tag.mode)))),
    .in_data   (q_dequant),
    .out_valid (rows_valid),
    .out_tsize (),
    .out_data  (rows_data)
  );

  // row output side, 4x4 blocks skipped
  logic [8:0] row_beat;
  logic [1:0] row_tsize;
  logic       row_adst;
  logic       row_parity;
  logic       row_parity_next;
  logic [1:0] out_tsize;
  logic       out_adst;
  logic       out_parity;
  logic [4:0] out_row;
  logic [2:0] out_group;
  logic       row_last;

  // size and column kind of the block at row_index, registered
  logic [2:0] row_index_next;
  logic [1:0] head_tsize;
  logic       head_adst;

  always_comb begin
    row_index_next = row_index;
    if (!rst_n) begin
      row_index_next = '0;
    end else if (rows_valid) begin
      if (row_last) begin
        row_index_next = row_index + 3'd1;
      end
    end else if (row_index != push_index && head_tsize == 2'd0) begin
      row_index_next = row_index + 3'd1;
    end
  end

  // Read the entries at row_index and after it on the data side, so that the
  // advance decode only picks one of them.
  logic [1:0] here_tsize;
  logic       here_adst;
  logic [1:0] after_tsize;
  logic       after_adst;

  assign here_tsize = blocks[row_index].tag.tsize;
  assign here_adst = vertical_adst(blocks[row_index].tag.mode);
  assign after_tsize = blocks[3'(row_index + 3'd1)].tag.tsize;
  assign after_adst = vertical_adst(blocks[3'(row_index + 3'd1)].tag.mode);

  // Take the tag being written when the entry is written in this cycle.
  always_ff @(posedge clk) begin
    if (push && push_index == row_index_next) begin
      head_tsize <= q_tag.tsize;
      head_adst <= vertical_adst(q_tag.mode);
    end else if (!rst_n) begin
      head_tsize <= blocks[0].tag.tsize;
      head_adst <= vertical_adst(blocks[0].tag.mode);
    end else if (row_index_next != row_index) begin
      head_tsize <= after_tsize;
      head_adst <= after_adst;
    end else begin
      head_tsize <= here_tsize;
      head_adst <= here_adst;
    end
  end

  always_ff @(posedge clk) begin
    row_index <= row_index_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_beat <= '0;
      row_parity_next <= 1'b0;
    end else if (rows_valid) begin
      if (row_last) begin
        row_beat <= '0;
      end else begin
        row_beat <= row_beat + 9'd1;
      end
      if (row_beat == 9'd0) begin
        row_parity_next <= !row_parity_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rows_valid && row_beat == 9'd0) begin
      row_tsize <= head_tsize;
      row_adst <= head_adst;
      row_parity <= row_parity_next;
    end
  end

  assign out_tsize = row_beat == 9'd0 ? head_tsize : row_tsize;
  assign out_adst = row_beat == 9'd0 ? head_adst : row_adst;
  assign out_parity = row_beat == 9'd0 ? row_parity_next : row_parity;
  assign row_last = row_beat == block_last(out_tsize);

  always_comb begin
    case (out_tsize)
      2'd1: begin
        out_row = 5'(row_beat[8:1]);
        out_group = 3'(row_beat[0]);
      end
      2'd2: begin
        out_row = 5'(row_beat[8:2]);
        out_group = 3'(row_beat[1:0]);
      end
      default: begin
        out_row = 5'(row_beat[8:3]);
        out_group = row_beat[2:0];
      end
    endcase
  end

  // 8x8 transpose registers, one bank per block parity, gated per row half
  logic [7:0][7:0][15:0] square [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_square
    for (genvar row = 0; row < 8; row++) begin : g_row
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic             write;
        logic             square_clk;
        logic [3:0][15:0] held;

        assign write = rows_valid && out_tsize == 2'd1 && out_parity == 1'(bank)
                    && out_row[2:0] == 3'(row) && out_group[0] == 1'(half);

        clock_gate u_square_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (scan_en),
          .gated_clk   (square_clk)
        );

        always_ff @(posedge square_clk) begin
          held <= rows_data;
        end

        for (genvar e = 0; e < 4; e++) begin : g_element
          assign square[bank][row][4 * half + e] = held[e];
        end
      end
    end
  end

  // staging of three rows for a transpose tile, gated per row group
  logic [2:0][31:0][15:0] staging;
  logic                   tile_write;
  logic [255:0]           tile;
  logic [5:0]             tile_address;

  assign tile_write = rows_valid && out_tsize[1] && out_row[1:0] == 2'd3;

  for (genvar row = 0; row < 3; row++) begin : g_staging
    for (genvar group = 0; group < 8; group++) begin : g_group
      logic             write;
      logic             staging_clk;
      logic [3:0][15:0] held;

      assign write = rows_valid && out_tsize[1] && out_row[1:0] == 2'(row) && out_group == 3'(group);

      clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
      );

      always_ff @(posedge staging_clk) begin
        held <= rows_data;
      end

      for (genvar e = 0; e < 4; e++) begin : g_element
        assign staging[row][4 * group + e] = held[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int r = 0; r < 3; r++) begin
        tile[(4*r + e)*16 +: 16] = staging[r][{out_group, 2'(e)}];
      end
      tile[(12 + e)*16 +: 16] = rows_data[16*e +: 16];
    end
  end

  assign tile_address = out_tsize == 2'd2 ? {2'b00, out_row[3:2], out_group[1:0]}
                                          : {out_row[4:2], out_group};

  // column feed, from the registers or read from the SRAM of the block
  logic       feed_start;
  logic       feed_active;
  logic [8:0] feed_beat;
  logic [1:0] feed_tsize;
  logic       feed_adst;
  logic       feed_parity;
  logic [4:0] feed_column;
  logic [2:0] feed_group;

  assign feed_start = rows_valid && (out_tsize == 2'd1 ? row_beat == 9'd13 : row_last);

  // next state of the feed, which also decodes the column starts
  logic       feed_active_next;
  logic [8:0] feed_beat_next;
  logic [1:0] feed_tsize_next;
  logic       feed_adst_next;

  always_comb begin
    feed_active_next = feed_active;
    if (!rst_n) begin
      feed_active_next = 1'b0;
    end else if (feed_start) begin
      feed_active_next = 1'b1;
    end else if (feed_active && feed_beat == block_last(feed_tsize)) begin
      feed_active_next = 1'b0;
    end
  end

  assign feed_beat_next = feed_start ? '0 : feed_beat + 9'd1;
  assign feed_tsize_next = feed_start ? out_tsize : feed_tsize;
  assign feed_adst_next = feed_start ? out_adst : feed_adst;

  always_ff @(posedge clk) begin
    feed_active <= feed_active_next;
  end

  always_ff @(posedge clk) begin
    feed_beat <= feed_beat_next;
    feed_tsize <= feed_tsize_next;
    feed_adst <= feed_adst_next;
    if (feed_start) begin
      feed_parity <= out_parity;
    end
  end

  always_comb begin
    case (feed_tsize)
      2'd1: begin
        feed_column = 5'(feed_beat[8:1]);
        feed_group = 3'(feed_beat[0]);
      end
      2'd2: begin
        feed_column = 5'(feed_beat[8:2]);
        feed_group = 3'(feed_beat[1:0]);
      end
      default: begin
        feed_column = 5'(feed_beat[8:3]);
        feed_group = feed_beat[2:0];
      end
    endcase
  end

  // transpose SRAMs, each holding one block
  logic       read_request;
  logic [5:0] read_address;
  logic [255:0] tile_data [2];

  assign read_request = feed_active && feed_tsize[1];
  assign read_address = feed_tsize == 2'd2 ? {2'b00, feed_group[1:0], feed_column[3:2]}
                                           : {feed_group, feed_column[4:2]};

  sram_64x256 u_ti0 (
    .clk   (clk),
    .req   ((tile_write && !out_parity) || (read_request && !feed_parity)),
    .write (tile_write && !out_parity),
    .addr  (tile_write && !out_parity ? tile_address : read_address),
    .wdata (tile),
    .rdata (tile_data[0])
  );

  sram_64x256 u_ti1 (
    .clk   (clk),
    .req   ((tile_write && out_parity) || (read_request && feed_parity)),
    .write (tile_write && out_parity),
    .addr  (tile_write && out_parity ? tile_address : read_address),
    .wdata (tile),
    .rdata (tile_data[1])
  );

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(tile_write && read_request) || out_parity != feed_parity);

  // read data two cycles after the request
  logic [1:0]      read_valid;
  logic [1:0][1:0] read_lane;
  logic [1:0][2:0] read_group;
  logic [1:0][2:0] read_cfg;
  logic [1:0]      read_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= {read_lane[0], feed_column[1:0]};
    read_group <= {read_group[0], feed_group};
    read_cfg <= {read_cfg[0], engine_cfg(feed_tsize, feed_adst)};
    read_parity <= {read_parity[0], feed_parity};
  end

  // Decode the column starts a cycle ahead, from the next state of the read
  // pipeline and of the feed, so that the engine's input writes see a flop.
  logic [CONFIGS-1:0] column_starts;
  logic               read_next;
  logic               column_start_next;
  logic [2:0]         column_cfg_next;

  assign read_next = rst_n && read_valid[0];
  assign column_start_next = read_next ? read_group[0] == 3'd0
                                       : feed_active_next && feed_tsize_next == 2'd1 && !feed_beat_next[0];
  assign column_cfg_next = read_next ? read_cfg[0] : engine_cfg(2'd1, feed_adst_next);

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONFIGS; c++) begin
      column_starts[c] <= column_start_next && column_cfg_next == 3'(c);
    end
  end

  // Register the read position in the square a cycle ahead, one copy per
  // lane, as an 8x8 feed takes it (parity, column, group). It is used only
  // while an 8x8 block is fed.
  logic [4:0] square_pick [4];

  for (genvar r = 0; r < 4; r++) begin : g_square_pick
    (* keep *)
    always_ff @(posedge clk) begin
      square_pick[r] <= {feed_start ? out_parity : feed_parity, feed_beat_next[3:0]};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(feed_active && feed_tsize == 2'd1)
                   || square_pick[0] == {feed_parity, feed_column[2:0], feed_group[0]});

  // column engine input
  logic        column_valid;
  logic [2:0]  column_cfg;
  logic [2:0]  column_beat;
  logic [63:0] column_data;

  always_comb begin
    if (read_valid[1]) begin
      column_valid = 1'b1;
      column_cfg = read_cfg[1];
      column_beat = read_group[1];
      for (int r = 0; r < 4; r++) begin
        column_data[16*r +: 16] = tile_data[read_parity[1]][(4*r + 32'(read_lane[1]))*16 +: 16];
      end
    end else begin
      column_valid = feed_active && feed_tsize == 2'd1;
      column_cfg = engine_cfg(2'd1, feed_adst);
      column_beat = feed_group;
      for (int r = 0; r < 4; r++) begin
        column_data[16*r +: 16] = square[square_pick[r][4]][{square_pick[r][0], 2'(r)}][square_pick[r][3:1]];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   column_starts == starts(column_valid && column_beat == 3'd0, column_cfg));

  logic        columns_valid;
  logic [1:0]  columns_tsize;
  logic [63:0] columns_data;

  inv_engine #(
    .SIDE (1)
  ) u_columns (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_starts (column_starts),
    .in_data   (column_data),
    .out_valid (columns_valid),
    .out_tsize (columns_tsize),
    .out_data  (columns_data)
  );

  // final rounding of the column outputs, to 12 bits
  logic [3:0][11:0] columns_rounded;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic signed [16:0] value;
      value = 17'($signed(columns_data[16 * e +: 16]));
      if (columns_tsize == 2'd1) begin
        columns_rounded[e] = 12'((value + 17'sd16) >>> 5);
      end else begin
        columns_rounded[e] = 12'((value + 17'sd32) >>> 6);
      end
    end
  end

  // residual register shared by both paths
  logic res_data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_data_valid <= 1'b0;
    end else begin
      res_data_valid <= small_valid || columns_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (small_valid) begin
      res <= small_res;
    end else begin
      for (int e = 0; e < 4; e++) begin
        res[16 * e +: 16] <= 16'($signed(columns_rounded[e]));
      end
    end
  end

  // return stream, one cycle ahead and then in step with the residual
  logic [2:0] after_index;
  logic [2:0] next_index;
  logic [8:0] out_beat;
  logic [8:0] out_last;
  logic       out_busy;
  logic       due_here;
  logic       due_after;
  logic       out_due;

  // The start of the block at the head and of the one after it are compared
  // side by side, and the end of the head block is registered, so that the
  // pop only picks one of them.
  assign after_index = out_index + 3'd1;
  assign due_here = out_index != push_index && cycle == blocks[out_index].due;
  assign due_after = after_index != push_index && cycle == blocks[after_index].due;
  assign pop = out_busy && out_beat == out_last;
  assign next_index = out_index + 3'(pop);
  assign out_due = pop ? due_after : due_here;

  // The entry of next_index can be written in this cycle, which is at least
  // six cycles before its first beat, so the copies are current by then. The
  // tag is registered too because the predictor decodes it in the same cycle,
  // and an 8:1 pick ahead of that crossed the die.
  beat_tag_t out_tag;

  always_ff @(posedge clk) begin
    out_last <= block_last(blocks[next_index].tag.tsize);
    out_tag <= blocks[next_index].tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_index <= '0;
    end else begin
      out_index <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
    end else if (!out_busy || pop) begin
      out_busy <= out_due;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_busy || pop) begin
      out_beat <= '0;
    end else begin
      out_beat <= out_beat + 9'd1;
    end
  end

  always_comb begin
    ret_pre_valid = out_busy;
    ret_pre_tag = out_tag;
    ret_pre_tag.beat = 8'(out_beat);
  end

  a_out_tag: assert property (@(posedge clk) disable iff (!rst_n)
    !out_busy || out_tag == blocks[out_index].tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= ret_pre_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_tag <= ret_pre_tag;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !res_data_valid || res_valid);
  assert property (@(posedge clk) disable iff (!rst_n) res_valid == res_data_valid);

endmodule
