// Residual and forward transform
module fwd_txfm
  import intra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pred_valid,
  input  beat_tag_t   pred_tag,
  input  logic [31:0] pred,
  input  logic [31:0] src,

  output logic        coef_valid,
  output beat_tag_t   coef_tag,
  output logic [63:0] coef
);

  typedef struct packed {
    logic [7:0] beat;
    logic [1:0] block;
    logic [1:0] tsize;
  } step_t;

  function automatic logic [7:0] last_beat(input logic [1:0] tsize);
    return 8'((1 << (2 * tsize + 2)) - 1);
  endfunction

  function automatic logic [4:0] column_of(input logic [7:0] beat, input logic [1:0] tsize);
    return 5'(beat >> tsize);
  endfunction

  function automatic logic [2:0] group_of(input logic [7:0] beat, input logic [1:0] tsize);
    return 3'(beat & ((8'd1 << tsize) - 8'd1));
  endfunction

  function automatic logic column_adst(input logic [3:0] mode, input logic [1:0] tsize);
    if (tsize == 2'd3) begin
      return 1'b0;
    end
    case (mode)
      MODE_V, MODE_D117, MODE_D63, MODE_D135, MODE_TM: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic row_adst(input logic [3:0] mode, input logic [1:0] tsize);
    if (tsize == 2'd3) begin
      return 1'b0;
    end
    case (mode)
      MODE_H, MODE_D153, MODE_D207, MODE_D135, MODE_TM: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // First row-pass cycle after the first prediction beat, less one
  function automatic logic [8:0] row_delay(input logic [1:0] tsize);
    case (tsize)
      2'd0: return 9'd5;
      2'd1: return 9'd16;
      2'd2: return 9'd67;
      default: return 9'd263;
    endcase
  endfunction

  // Block numbering
  logic        block_start;
  logic [1:0]  block_count;
  logic [1:0]  block_current;
  logic [1:0]  in_block;
  logic [15:0] block_fields [4];
  logic [3:0]  block_column_adst;
  logic [3:0]  block_row_adst;

  assign block_start = pred_valid && (pred_tag.beat == 8'd0);
  assign in_block = block_start ? block_count : block_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= 2'd0;
    end
    else if (block_start) begin
      block_count <= block_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      block_current <= block_count;
      block_fields[block_count] <= pred_tag[23:8];
      block_column_adst[block_count] <= column_adst(pred_tag.mode, pred_tag.tsize);
      block_row_adst[block_count] <= row_adst(pred_tag.mode, pred_tag.tsize);
    end
  end

  // Residual into the column buffer
  logic [35:0] residual;
  logic        in_odd_column;
  logic [2:0]  in_group;
  logic [2:0]  in_slot;
  logic [35:0] column_word [8];

  assign in_odd_column = pred_tag.beat[{1'b0, pred_tag.tsize}];
  assign in_group = group_of(pred_tag.beat, pred_tag.tsize);

  // A 32-point column fills the buffer, smaller columns alternate halves
  assign in_slot = (pred_tag.tsize == 2'd3) ? in_group : {in_odd_column, in_group[1:0]};

  for (genvar slot = 0; slot < 8; slot++) begin : g_column_slot
    logic        slot_clk;
    logic [35:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pred_valid && (in_slot == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= residual;
    end

    assign column_word[slot] = word;
  end

  // Column schedule
  logic [7:0] line_valid;
  step_t      line_step [8];
  step_t      in_step;

  assign in_step = '{beat: pred_tag.beat, block: in_block, tsize: pred_tag.tsize};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 8'd0;
    end
    else begin
      line_valid <= {line_valid[6:0], pred_valid};
    end
  end

  always_ff @(posedge clk) begin
    line_step[0] <= in_step;
    for (int stage = 1; stage < 8; stage++) begin
      line_step[stage] <= line_step[stage - 1];
    end
  end

  // A column is taken once it is complete: T/4 - 1 cycles after a beat, or
  // 8 cycles at T = 32, where the folding adds a stage.
  logic       column_from_input;
  logic       column_from_1;
  logic       column_from_3;
  logic       column_from_8;
  logic       column_p_valid;
  step_t      column_p_step;
  logic [2:0] column_p_group;

  assign column_from_input = pred_valid && (pred_tag.tsize == 2'd0);
  assign column_from_1 = line_valid[0] && (line_step[0].tsize == 2'd1);
  assign column_from_3 = line_valid[2] && (line_step[2].tsize == 2'd2);
  assign column_from_8 = line_valid[7] && (line_step[7].tsize == 2'd3);
  assign column_p_valid = column_from_input || column_from_1 || column_from_3 || column_from_8;

  always_comb begin
    column_p_step = in_step;
    if (column_from_1) begin
      column_p_step = line_step[0];
    end
    if (column_from_3) begin
      column_p_step = line_step[2];
    end
    if (column_from_8) begin
      column_p_step = line_step[7];
    end
  end

  assign column_p_group = group_of(column_p_step.beat, column_p_step.tsize);

  // Columns of 16 and 32 points are known from the line registers a cycle
  // ahead, which lets the product stage register their configuration
  // locally. The 4- and 8-point configurations go to the product stage
  // directly, so that no select decoded from the pins fans out across it.
  logic       next_from_1;
  logic       next_from_3;
  logic       next_from_8;
  logic       column_q_valid;
  step_t      column_q_step;
  logic       column_q_kind;
  logic [5:0] column_direct;

  assign next_from_1 = pred_valid && (pred_tag.tsize == 2'd1);
  assign next_from_3 = line_valid[1] && (line_step[1].tsize == 2'd2);
  assign next_from_8 = line_valid[6] && (line_step[6].tsize == 2'd3);
  assign column_q_valid = next_from_3 || next_from_8;
  assign column_q_step = next_from_8 ? line_step[6] : line_step[1];
  assign column_q_kind = block_column_adst[column_q_step.block];

  always_comb begin
    column_direct = 6'd0;
    if (column_from_input) begin
      column_direct[column_adst(pred_tag.mode, pred_tag.tsize)] = 1'b1;
    end
    if (column_from_1) begin
      column_direct[3'({block_column_adst[line_step[0].block], line_step[0].beat[0]}) + 3'd2] = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({column_from_input, column_from_1, column_from_3, column_from_8}));

  // Column operands, loaded once per column. The last beat of a column of 4
  // to 16 points is taken from the residual in the cycle that it arrives, and
  // a 32-point column is folded into sums and differences. The triples are
  // registered with the operands to keep their adders off the product stage.
  logic [8:0]        column_sample [32];
  logic              column_load;
  logic              column_clk;
  logic [10:0]       residual_triple [4];
  logic [15:0][9:0]  column_even_value;
  logic [15:0][9:0]  column_odd_value;
  logic [15:0][11:0] column_even_triple_value;
  logic [15:0][11:0] column_odd_triple_value;
  logic [15:0][9:0]  column_even;
  logic [15:0][9:0]  column_odd;
  logic [15:0][11:0] column_even_triple;
  logic [15:0][11:0] column_odd_triple;

  for (genvar index = 0; index < 32; index++) begin : g_column_sample
    assign column_sample[index] = column_word[index / 4][9 * (index % 4) +: 9];
  end

  // Residual and its triple per pixel
  // Both are Kogge-Stone adds with their 4-bit group carries kept as nets of
  // their own. Without the keep ABC folds the prefix tree into a ripple chain,
  // and the pixels reach this unit late from across the die.
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_residual
    logic [7:0]  source;
    logic [7:0]  prediction;
    logic [7:0]  equal;
    logic [7:0]  above;
    logic [7:0]  either;
    logic [10:0] row_equal;
    logic [10:0] row_either;
    logic [10:0] row_above;
    logic [10:0] triple_sum;
    logic [10:0] triple_carry;

    assign source = src[8 * pixel +: 8];
    assign prediction = pred[8 * pixel +: 8];

    // Split source plus inverted prediction into digits 0 to 2
    assign equal = source ~^ prediction;
    assign above = source & ~prediction;
    assign either = source | ~prediction;

    // Reduce 3s - 3p to three rows
    // The triple is 3 * (s + ~p) + 0x503 modulo 2^11, and a digit of 2 at one
    // bit weighs as much as a 1 at the next. The constant fills empty bits.
    assign row_equal = {1'b1, 1'b0, 1'b1, equal};
    assign row_either = {2'b00, either, 1'b0};
    assign row_above = {1'b0, above, 2'b11};

    assign triple_sum = row_equal ^ row_either ^ row_above;
    assign triple_carry = (row_equal & row_either) | (row_equal & row_above) | (row_either & row_above);

    for (genvar add = 0; add < 2; add++) begin : g_add
      localparam int WIDTH = (add == 0) ? 9 : 11;
      localparam int LEVELS = $clog2(WIDTH);

      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic             carry_in;
      logic [WIDTH-1:0] half;
      (* keep *)
      logic [WIDTH-1:0] group;
      logic [WIDTH-1:0] group_propagate;
      logic [WIDTH-1:0] carry;
      logic [WIDTH-1:0] sum;

      if (add == 0) begin : g_difference
        assign a = {1'b0, source};
        assign b = {1'b1, ~prediction};
        assign carry_in = 1'b1;
      end
      else begin : g_triple
        assign a = triple_sum;
        assign b = {triple_carry[9:0], 1'b0};
        assign carry_in = 1'b0;
      end

      assign half = a ^ b;

      // Run prefix levels 1 and 2
      always_comb begin
        logic [WIDTH-1:0] generated;
        logic [WIDTH-1:0] propagated;
        logic [WIDTH-1:0] generated_next;
        logic [WIDTH-1:0] propagated_next;
        generated = a & b;
        generated[0] = generated[0] | (half[0] & carry_in);
        propagated = half;
        for (int l = 0; l < 2; l++) begin
          generated_next = generated;
          propagated_next = propagated;
          for (int k = 1 << l; k < WIDTH; k++) begin
            generated_next[k] = generated[k] | (propagated[k] & generated[k - (1 << l)]);
            propagated_next[k] = propagated[k] & propagated[k - (1 << l)];
          end
          generated = generated_next;
          propagated = propagated_next;
        end
        group = generated;
        group_propagate = propagated;
      end

      // Run the remaining levels
      always_comb begin
        logic [WIDTH-1:0] generated;
        logic [WIDTH-1:0] propagated;
        logic [WIDTH-1:0] generated_next;
        logic [WIDTH-1:0] propagated_next;
        generated = group;
        propagated = group_propagate;
        for (int l = 2; l < LEVELS; l++) begin
          generated_next = generated;
          propagated_next = propagated;
          for (int k = 1 << l; k < WIDTH; k++) begin
            generated_next[k] = generated[k] | (propagated[k] & generated[k - (1 << l)]);
            propagated_next[k] = propagated[k] & propagated[k - (1 << l)];
          end
          generated = generated_next;
          propagated = propagated_next;
        end
        carry = generated;
      end

      assign sum = half ^ {carry[WIDTH-2:0], carry_in};

      if (add == 0) begin : g_residual_out
        assign residual[9 * pixel +: 9] = sum;
      end
      else begin : g_triple_out
        assign residual_triple[pixel] = sum;
      end
    end
  end

  assign column_load = column_p_valid && (column_p_group == 3'd0);

  // Register the load selects of 8- to 32-point columns a cycle ahead. The
  // arriving beat is the one after the step's beat, which the assertion on
  // consecutive beats below checks, so its sample group follows from the size.
  // Each select has copies near its loads, the fold select two per operand.
  logic [0:0] column_fold_copy [32];
  logic [0:0] column_upper_copy [16];
  logic [0:0] column_arrive_8_copy [4];
  logic [0:0] column_arrive_16_copy [4];

  register_copies #(.WIDTH(1), .COPIES(32)) u_column_fold (
    .clk (clk),
    .d   (next_from_8),
    .q   (column_fold_copy)
  );

  register_copies #(.WIDTH(1), .COPIES(16)) u_column_upper (
    .clk (clk),
    .d   (next_from_1 ? pred_tag.beat[1] : column_q_step.beat[{1'b0, column_q_step.tsize}]),
    .q   (column_upper_copy)
  );

  register_copies #(.WIDTH(1), .COPIES(4)) u_column_arrive_8 (
    .clk (clk),
    .d   (next_from_1),
    .q   (column_arrive_8_copy)
  );

  register_copies #(.WIDTH(1), .COPIES(4)) u_column_arrive_16 (
    .clk (clk),
    .d   (next_from_3),
    .q   (column_arrive_16_copy)
  );

  for (genvar index = 0; index < 16; index++) begin : g_column_operand
    logic              arriving;
    logic [9:0]        held;
    logic [11:0]       held_triple;
    logic signed [9:0] first;
    logic signed [9:0] last;

    case (index / 4)
      0: assign arriving = column_from_input;
      1: assign arriving = column_arrive_8_copy[index % 4][0];
      3: assign arriving = column_arrive_16_copy[index % 4][0];
      default: assign arriving = 1'b0;
    endcase

    assign held = 10'(signed'(column_upper_copy[index][0] ? column_sample[16 + index] : column_sample[index]));
    assign held_triple = 12'(signed'(held)) + (12'(signed'(held)) << 1);

    assign first = 10'(signed'(column_sample[index]));
    assign last = 10'(signed'(column_sample[31 - index]));

    // Select the arriving beat last, so the late residual passes one mux. A
    // folded column never takes an arriving beat, which is asserted below.
    assign column_even_value[index] = arriving ? 10'(signed'(residual[9 * (index % 4) +: 9])) : (column_fold_copy[2 * index][0] ? first + last : held);
    assign column_odd_value[index] = arriving ? 10'(signed'(residual[9 * (index % 4) +: 9])) : (column_fold_copy[2 * index][0] ? first - last : held);
    assign column_even_triple_value[index] = arriving ? 12'(signed'(residual_triple[index % 4])) : (column_fold_copy[2 * index + 1][0] ? 12'(first) + (12'(first) << 1) + 12'(last) + (12'(last) << 1) : held_triple);
    assign column_odd_triple_value[index] = arriving ? 12'(signed'(residual_triple[index % 4])) : (column_fold_copy[2 * index + 1][0] ? 12'(first) + (12'(first) << 1) - 12'(last) - (12'(last) << 1) : held_triple);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    column_load |-> !(column_fold_copy[0][0] && (column_from_input || column_arrive_8_copy[0][0] || column_arrive_16_copy[0][0])));

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_load),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_even <= column_even_value;
    column_odd <= column_odd_value;
    column_even_triple <= column_even_triple_value;
    column_odd_triple <= column_odd_triple_value;
  end

  // Column pass
  logic        y_valid;
  step_t       y_step;
  logic [63:0] y_data;
  logic [3:0][15:0] y_first;
  logic [4:0]  y_column;
  logic [2:0]  y_group;

  fwd_mac #(
    .ROW_PASS   (1'b0),
    .IN_WIDTH   (10),
    .SUM_WIDTH  (28),
    .CTRL_WIDTH (12)
  ) u_column (
    .clk            (clk),
    .rst_n          (rst_n),
    .q_valid        (column_q_valid),
    .q_tsize        (column_q_step.tsize),
    .q_kind         (column_q_kind),
    .q_group        (group_of(column_q_step.beat, column_q_step.tsize)),
    .p_valid        (column_p_valid),
    .p_tsize        (column_p_step.tsize),
    .p_direct       (column_direct),
    .p_ctrl         (column_p_step),
    .m_even         (column_even),
    .m_odd          (column_odd),
    .m_even_triple  (column_even_triple),
    .m_odd_triple   (column_odd_triple),
    .m_late         (16'd0),
    .m_late_operand ('0),
    .out_valid      (y_valid),
    .out_ctrl       (y_step),
    .out_data       (y_data),
    .out_first      (y_first)
  );

  assign y_column = column_of(y_step.beat, y_step.tsize);
  assign y_group = group_of(y_step.beat, y_step.tsize);

  // Register transpose at T = 4 and 8
  logic [127:0]    transposed;
  logic [7:0][7:0] read_straight;
  logic [7:0][7:0] read_flipped;
  logic [1:0]      run_block;

  fwd_transpose u_transpose (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (y_valid && !y_step.tsize[1]),
    .write_column  (y_column[2:0]),
    .write_group   (y_group[0]),
    .write_flip    (y_step.block[0]),
    .write_data    (y_data),
    .read_straight (read_straight),
    .read_flipped  (read_flipped),
    .read_data     (transposed)
  );

  // Tile staging at T = 16 and 32. The fourth column of a tile is the column
  // pass output itself, so three columns are staged.
  logic [63:0]  staging [3][8];
  logic [255:0] tile_word;
  logic         y_wide;
  logic         y_head_tile;
  logic         tile_write;
  logic         tile_direct;
  logic [5:0]   tile_write_addr;

  assign y_wide = y_valid && y_step.tsize[1];

  for (genvar column = 0; column < 3; column++) begin : g_staging_column
    for (genvar group = 0; group < 8; group++) begin : g_staging_group
      logic        unit_clk;
      logic [63:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (y_wide && (y_column[1:0] == 2'(column)) && (y_group == 3'(group))),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
      );

      always_ff @(posedge unit_clk) begin
        value <= y_data;
      end

      assign staging[column][group] = value;
    end
  end

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 3; column++) begin
        tile_word[16 * (4 * row + column) +: 16] = staging[column][y_group][16 * row +: 16];
      end
      tile_word[16 * (4 * row + 3) +: 16] = y_data[16 * row +: 16];
    end
  end

  // The first tile of the last strip is needed at once by the first rows,
  // so it goes straight into the row buffer and is never written to TF.
  assign y_head_tile = (y_column == 5'(last_beat(y_step.tsize) >> y_step.tsize)) && (y_group == 3'd0);
  assign tile_write = y_wide && (y_column[1:0] == 2'd3) && !y_head_tile;
  assign tile_direct = y_wide && y_head_tile;
  assign tile_write_addr = {y_group, y_column[4:2]};

  // Row pass timers, one per block in flight
  logic [1:0] timer_active;
  logic [8:0] timer_count [2];
  logic [1:0] timer_block [2];
  logic [1:0] timer_tsize [2];
  logic [1:0] timer_fire;
  logic [1:0] head_read;
  logic [2:0] head_tile [2];

  for (genvar timer = 0; timer < 2; timer++) begin : g_timer
    logic load;
    logic [3:0] quarter;

    assign load = block_start && (block_count[0] == 1'(timer));

    // Register the firing a cycle ahead, off the row schedule's paths
    logic due;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        due <= 1'b0;
      end
      else begin
        due <= !load && timer_active[timer] && (timer_count[timer] == 9'd2);
      end
    end

    assign timer_fire[timer] = due;

    assert property (@(posedge clk) disable iff (!rst_n)
      timer_fire[timer] == (timer_active[timer] && (timer_count[timer] == 9'd1)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer_active[timer] <= 1'b0;
      end
      else if (load) begin
        timer_active[timer] <= 1'b1;
      end
      else if (timer_fire[timer]) begin
        timer_active[timer] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        timer_count[timer] <= row_delay(pred_tag.tsize);
        timer_block[timer] <= block_count;
        timer_tsize[timer] <= pred_tag.tsize;
      end
      else begin
        timer_count[timer] <= timer_count[timer] - 9'd1;
      end
    end

    // Read the first row group of a wide block before its rows start
    assign quarter = 4'd1 << timer_tsize[timer];
    assign head_read[timer] = timer_active[timer] && timer_tsize[timer][1] && (timer_count[timer] >= 9'd4) && (timer_count[timer] <= 9'(quarter) + 9'd2);
    assign head_tile[timer] = 3'(9'(quarter) + 9'd2 - timer_count[timer]);
  end

  // Row schedule
  logic       run_valid;
  logic [7:0] run_beat;
  logic [1:0] run_tsize;
  logic       run_valid_next;
  logic [7:0] run_beat_next;
  logic [1:0] run_tsize_next;
  logic [1:0] run_block_next;
  logic       run_last;

  always_comb begin
    run_valid_next = run_valid;
    run_beat_next = run_beat + 8'd1;
    run_tsize_next = run_tsize;
    run_block_next = run_block;
    if (timer_fire != 2'd0) begin
      run_valid_next = 1'b1;
      run_beat_next = 8'd0;
      run_tsize_next = timer_tsize[timer_fire[1]];
      run_block_next = timer_block[timer_fire[1]];
    end
    else if (run_last) begin
      run_valid_next = 1'b0;
    end
  end

  // Register the last-beat compare beside the beat
  always_ff @(posedge clk) begin
    run_last <= (run_beat_next == last_beat(run_tsize_next));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    run_last == (run_beat == last_beat(run_tsize)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end
    else begin
      run_valid <= run_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    run_beat <= run_beat_next;
    run_block <= run_block_next;
  end

  // Keep the size register apart from its equal copies below. Merged with
  // them, it drove every operand mux through one long buffer chain.
  (* keep *)
  always_ff @(posedge clk) begin
    run_tsize <= run_tsize_next;
  end

  // Row operand controls. They are decoded from the next row step and
  // registered beside it, in one copy per row sample, per operand and per
  // transpose read lane, so that no select drives more than a few dozen
  // loads. The keep stops synthesis from merging the equal copies.
  logic [2:0] next_row;
  logic [2:0] next_group;
  logic       operand_load;
  logic [3:0] operand_row [32];
  logic [0:0] operand_fold [48];
  logic [7:0] operand_wide;
  logic       near_last_4;
  logic       near_last_8;

  assign next_row = 3'(run_beat_next >> run_tsize_next);
  assign next_group = group_of(run_beat_next, run_tsize_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_load <= 1'b0;
    end
    else begin
      operand_load <= run_valid_next && (!run_tsize_next[1] || (next_group == 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    near_last_4 <= (run_tsize_next == 2'd0) && (run_beat_next == 8'd0);
    near_last_8 <= (run_tsize_next == 2'd1) && (run_beat_next == 8'd1);
  end

  // One copy per row sample: a copy shared by the two samples of a folded
  // pair drove 32 loads through three buffers in series, the whole lane's
  // worst path at placement (integ-6)
  register_copies #(.WIDTH(4), .COPIES(32)) u_operand_row (
    .clk (clk),
    .d   (4'd1 << next_row[1:0]),
    .q   (operand_row)
  );

  // Copy the fold select three times per operand, for its values, its pair
  // and its odd addend, to hold each copy near 32 loads
  register_copies #(.WIDTH(1), .COPIES(48)) u_operand_fold (
    .clk (clk),
    .d   (run_tsize_next == 2'd3),
    .q   (operand_fold)
  );

  for (genvar copy = 0; copy < 8; copy++) begin : g_operand_mode
    logic wide;

    (* keep *)
    always_ff @(posedge clk) begin
      wide <= run_tsize_next[1];
    end

    assign operand_wide[copy] = wide;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_read_control
    logic [7:0] straight;
    logic [7:0] flipped;

    (* keep *)
    always_ff @(posedge clk) begin
      straight <= run_block_next[0] ? 8'd0 : 8'd1 << next_row;
      flipped <= run_block_next[0] ? 8'd1 << next_row : 8'd0;
    end

    assign read_straight[lane] = straight;
    assign read_flipped[lane] = flipped;
  end

  // Read the next row group during the last row of the current one
  logic [8:0] ahead_beat;
  logic [5:0] ahead_row;
  logic [2:0] ahead_group;
  logic       body_read;

  assign ahead_beat = {1'b0, run_beat} + 9'd2;
  assign ahead_row = 6'(ahead_beat >> run_tsize);
  assign ahead_group = 3'(ahead_beat & ((9'd1 << run_tsize) - 9'd1));
  assign body_read = run_valid && run_tsize[1] && (ahead_row[1:0] == 2'd3) && (ahead_row != 6'(last_beat(run_tsize) >> run_tsize));

  // Tile reads
  logic       read_valid;
  logic       read_sram;
  logic [5:0] read_addr;
  logic [2:0] read_slot;
  logic [1:0] read_valid_pipe;
  logic [1:0] read_sram_pipe;
  logic [2:0] read_slot_pipe [2];

  always_comb begin
    read_valid = 1'b1;
    read_sram = run_block[0];
    read_addr = {ahead_row[4:2] + 3'd1, ahead_group};
    read_slot = ahead_group;
    if (head_read[0]) begin
      read_sram = timer_block[0][0];
      read_addr = {3'd0, head_tile[0]};
      read_slot = head_tile[0];
    end
    else if (head_read[1]) begin
      read_sram = timer_block[1][0];
      read_addr = {3'd0, head_tile[1]};
      read_slot = head_tile[1];
    end
    else if (!body_read) begin
      read_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_pipe <= 2'd0;
    end
    else begin
      read_valid_pipe <= {read_valid_pipe[0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_sram_pipe <= {read_sram_pipe[0], read_sram};
    read_slot_pipe[0] <= read_slot;
    read_slot_pipe[1] <= read_slot_pipe[0];
  end

  // Transpose memories, used by alternate blocks
  logic [1:0]   tf_write;
  logic [1:0]   tf_read;
  logic [255:0] tf_rdata [2];

  for (genvar memory = 0; memory < 2; memory++) begin : g_tf_port
    assign tf_write[memory] = tile_write && (y_step.block[0] == 1'(memory));
    assign tf_read[memory] = read_valid && (read_sram == 1'(memory));
  end

  sram_64x256 u_tf0 (
    .clk   (clk),
    .req   (tf_write[0] || tf_read[0]),
    .write (tf_write[0]),
    .addr  (tf_write[0] ? tile_write_addr : read_addr),
    .wdata (tile_word),
    .rdata (tf_rdata[0])
  );

  sram_64x256 u_tf1 (
    .clk   (clk),
    .req   (tf_write[1] || tf_read[1]),
    .write (tf_write[1]),
    .addr  (tf_write[1] ? tile_write_addr : read_addr),
    .wdata (tile_word),
    .rdata (tf_rdata[1])
  );

  // Row group buffer, one tile per slot
  logic [255:0] group_word [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_group_slot
    logic from_read;
    logic from_tile;
    logic slot_clk;
    logic [255:0] word;

    assign from_read = read_valid_pipe[1] && (read_slot_pipe[1] == 3'(slot));
    assign from_tile = tile_direct && (y_column[4:2] == 3'(slot));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (from_read || from_tile),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= from_tile ? tile_word : tf_rdata[read_sram_pipe[1]];
    end

    assign group_word[slot] = word;

    assert property (@(posedge clk) disable iff (!rst_n) !(from_read && from_tile));
  end

  // Row operands: rows of the register transpose at T = 4 and 8, rows of
  // the group buffer at T = 16 and 32, folded at T = 32
  logic [15:0]        row_sample [32];
  logic [15:0]        near_sample [8];
  logic               operand_clk;
  logic [15:0][15:0]  operand_even;
  logic [15:0][15:0]  operand_odd;
  logic [15:0][17:0]  operand_even_triple;
  logic [15:0][17:0]  operand_odd_triple;

  for (genvar index = 0; index < 32; index++) begin : g_row_sample
    always_comb begin
      row_sample[index] = '0;
      for (int row = 0; row < 4; row++) begin
        if (operand_row[index][row]) begin
          row_sample[index] = row_sample[index] | group_word[index / 4][16 * (4 * row + index % 4) +: 16];
        end
      end
    end
  end

  // The last column of a small block is still in the column output when
  // its first row is read
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      near_sample[index] = transposed[16 * index +: 16];
    end
    if (near_last_4) begin
      near_sample[3] = y_data[15:0];
    end
    if (near_last_8) begin
      near_sample[7] = y_data[15:0];
    end
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // Load both sets below 32 points as well, so that the odd lanes need no
  // operand mux behind the registers. The triples are formed here, a stage
  // ahead of the products, which keeps their adders off the product stage.
  for (genvar index = 0; index < 16; index++) begin : g_operand
    logic [15:0] plain;
    logic [15:0] even_value;
    logic [15:0] odd_value;
    logic [17:0] first;
    logic [17:0] last;
    logic [17:0] even_triple_value;
    logic [17:0] odd_triple_value;
    logic [15:0] even;
    logic [15:0] odd;
    logic [17:0] even_triple;
    logic [17:0] odd_triple;

    assign plain = (operand_wide[index % 8] || (index >= 8)) ? row_sample[index] : near_sample[index % 8];
    assign even_value = operand_fold[3 * index] ? row_sample[index] + row_sample[31 - index] : plain;
    assign odd_value = operand_fold[3 * index] ? row_sample[index] - row_sample[31 - index] : plain;

    // Pick the pair that each triple is formed from
    // A plain operand p is taken as the pair (p, 0). A folded pair (f, l)
    // forms 3f + 3l, or 3f + 3 * ~l + 3 for the odd triple.
    assign first = operand_fold[3 * index + 1] ? 18'(signed'(row_sample[index])) : 18'(signed'(plain));
    assign last = operand_fold[3 * index + 1] ? 18'(signed'(row_sample[31 - index])) : '0;

    for (genvar parity = 0; parity < 2; parity++) begin : g_triple
      localparam int WIDTH = 18;
      localparam int LEVELS = $clog2(WIDTH);

      logic [WIDTH-1:0] addend;
      logic [WIDTH-1:0] both;
      logic [WIDTH-1:0] one;
      logic [WIDTH-1:0] row_one;
      logic [WIDTH-1:0] row_either;
      logic [WIDTH-1:0] row_both;
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] half;
      (* keep *)
      logic [WIDTH-1:0] group;
      logic [WIDTH-1:0] group_propagate;
      logic [WIDTH-1:0] carry;

      if (parity == 0) begin : g_even
        assign addend = last;
        assign row_both = {both[WIDTH-3:0], 2'b00};
      end
      else begin : g_odd
        assign addend = operand_fold[3 * index + 2] ? ~last : '0;
        assign row_both = {both[WIDTH-3:0], {2{operand_fold[3 * index + 2]}}};
      end

      // Reduce three times the pair to three rows
      assign one = first ^ addend;
      assign both = first & addend;
      assign row_one = one;
      assign row_either = {one[WIDTH-2:0] | both[WIDTH-2:0], 1'b0};

      assign a = row_one ^ row_either ^ row_both;
      assign b = {(row_one[WIDTH-2:0] & row_either[WIDTH-2:0]) | (row_one[WIDTH-2:0] & row_both[WIDTH-2:0]) | (row_either[WIDTH-2:0] & row_both[WIDTH-2:0]), 1'b0};
      assign half = a ^ b;

      // Run prefix levels 1 and 2
      always_comb begin
        logic [WIDTH-1:0] generated;
        logic [WIDTH-1:0] propagated;
        logic [WIDTH-1:0] generated_next;
        logic [WIDTH-1:0] propagated_next;
        generated = a & b;
        propagated = half;
        for (int l = 0; l < 2; l++) begin
          generated_next = generated;
          propagated_next = propagated;
          for (int k = 1 << l; k < WIDTH; k++) begin
            generated_next[k] = generated[k] | (propagated[k] & generated[k - (1 << l)]);
            propagated_next[k] = propagated[k] & propagated[k - (1 << l)];
          end
          generated = generated_next;
          propagated = propagated_next;
        end
        group = generated;
        group_propagate = propagated;
      end

      // Run the remaining levels
      always_comb begin
        logic [WIDTH-1:0] generated;
        logic [WIDTH-1:0] propagated;
        logic [WIDTH-1:0] generated_next;
        logic [WIDTH-1:0] propagated_next;
        generated = group;
        propagated = group_propagate;
        for (int l = 2; l < LEVELS; l++) begin
          generated_next = generated;
          propagated_next = propagated;
          for (int k = 1 << l; k < WIDTH; k++) begin
            generated_next[k] = generated[k] | (propagated[k] & generated[k - (1 << l)]);
            propagated_next[k] = propagated[k] & propagated[k - (1 << l)];
          end
          generated = generated_next;
          propagated = propagated_next;
        end
        carry = generated;
      end

      if (parity == 0) begin : g_even_out
        assign even_triple_value = half ^ {carry[WIDTH-2:0], 1'b0};
      end
      else begin : g_odd_out
        assign odd_triple_value = half ^ {carry[WIDTH-2:0], 1'b0};
      end
    end

    always_ff @(posedge operand_clk) begin
      even <= even_value;
      odd <= odd_value;
      even_triple <= even_triple_value;
      odd_triple <= odd_triple_value;
    end

    assign operand_even[index] = even;
    assign operand_odd[index] = odd;
    assign operand_even_triple[index] = even_triple;
    assign operand_odd_triple[index] = odd_triple;
  end

  // At T = 8 the first row needs the last column in the cycle in which the
  // column pass delivers it, after the operands were loaded. The row pass
  // takes it as its late operand.
  logic [15:0] row_m_bypass;

  for (genvar copy = 0; copy < 16; copy++) begin : g_bypass
    logic bypass;

    (* keep *)
    always_ff @(posedge clk) begin
      bypass <= (run_tsize == 2'd1) && (run_beat == 8'd0);
    end

    assign row_m_bypass[copy] = bypass;
  end

  // Row pass
  logic [23:0] coef_ctrl;

  fwd_mac #(
    .ROW_PASS   (1'b1),
    .IN_WIDTH   (16),
    .SUM_WIDTH  (33),
    .CTRL_WIDTH (24)
  ) u_row (
    .clk            (clk),
    .rst_n          (rst_n),
    .q_valid        (run_valid_next),
    .q_tsize        (run_tsize_next),
    .q_kind         (block_row_adst[run_block_next]),
    .q_group        (next_group),
    .p_valid        (run_valid),
    .p_tsize        (run_tsize),
    .p_direct       (6'd0),
    .p_ctrl         ({block_fields[run_block], run_beat}),
    .m_even         (operand_even),
    .m_odd          (operand_odd),
    .m_even_triple  (operand_even_triple),
    .m_odd_triple   (operand_odd_triple),
    .m_late         (row_m_bypass),
    .m_late_operand (y_first),
    .out_valid      (coef_valid),
    .out_ctrl       (coef_ctrl),
    .out_data       (coef),
    .out_first      ()
  );

  assign coef_tag = beat_tag_t'(coef_ctrl);

  // Beats of a block are consecutive
  assert property (@(posedge clk) disable iff (!rst_n)
    (line_valid[0] && (line_step[0].beat != last_beat(line_step[0].tsize))) |->
      (pred_valid && (pred_tag.beat == line_step[0].beat + 8'd1)));

  // One block per timer and per row schedule
  assert property (@(posedge clk) disable iff (!rst_n)
    !(block_start && timer_active[block_count[0]]));

  assert property (@(posedge clk) disable iff (!rst_n)
    !((timer_fire != 2'd0) && run_valid && (run_beat != last_beat(run_tsize))));

  // One access per transpose memory and cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    !(tf_write[0] && tf_read[0]) && !(tf_write[1] && tf_read[1]));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(head_read[0] && head_read[1]) && !(body_read && (head_read != 2'd0)));

endmodule
