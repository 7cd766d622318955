// Decision words and configuration lookup
module cost_burst (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctx_load,
  input  logic [5:0]  sb_col,
  input  logic [9:0]  sb_row,
  input  logic [3:0]  mi_w,
  input  logic [3:0]  mi_h,

  input  logic        dec_start,
  input  logic        dec_error,
  input  logic [7:0]  dec_flags,
  output logic        dec_valid,
  output logic [63:0] dec_data,

  input  logic [5:0]  cfg_idx,
  output logic [2:0]  cfg_bsize,
  output logic [1:0]  cfg_tx,
  output logic [15:0] cfg_modes,

  output logic        rotate,
  input  logic [39:0] node8_cost,
  input  logic [3:0]  node8_mode [64],
  input  logic        node8_tx [64],
  input  logic        node8_split [64],
  input  logic [15:0] node8_modes [64],
  input  logic [39:0] node16_cost [16],
  input  logic [3:0]  node16_mode [16],
  input  logic [1:0]  node16_tx [16],
  input  logic        node16_split [16],
  input  logic [39:0] node32_cost [4],
  input  logic [3:0]  node32_mode [4],
  input  logic [1:0]  node32_tx [4],
  input  logic        node32_split [4],
  input  logic [39:0] node64_cost,
  input  logic [3:0]  node64_mode,
  input  logic [1:0]  node64_tx,
  input  logic        node64_split
);

  logic       active;
  logic [5:0] word;
  logic [5:0] turns;
  logic       error;
  logic [3:0] burst_w;
  logic [3:0] burst_h;

  // find the largest unsplit region
  function automatic logic [2:0] block_size(input logic split64, input logic split32, input logic split16,
                                            input logic split8);
    if (!split64) begin
      return 3'd4;
    end else if (!split32) begin
      return 3'd3;
    end else if (!split16) begin
      return 3'd2;
    end else if (!split8) begin
      return 3'd1;
    end
    return 3'd0;
  endfunction

  // turn count of the next cycle
  // A burst runs on over the context load of the next superblock, so the count is cleared
  // only between bursts.
  logic [5:0] turns_next;

  always_comb begin
    turns_next = turns;
    if (ctx_load && !active) begin
      turns_next = '0;
    end else if (!dec_start && active) begin
      turns_next = turns + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turns <= '0;
    end else begin
      turns <= turns_next;
    end
  end

  // register the index on arrival
  // The 8x8 results turn by one for every word sent, so the 8x8 slot is
  // the index less the turns of the cycle that reads it. Every bit of an
  // 8x8 entry is read through its own slot copy, to keep the select
  // fan-out near 32.
  logic [5:0]  cfg_index;
  logic [5:0]  slot_next;
  logic [21:0] node8_entry [64];
  logic [21:0] slot_entry;

  assign slot_next = cfg_idx - turns_next;

  always_ff @(posedge clk) begin
    cfg_index <= cfg_idx;
  end

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      node8_entry[k] = {node8_modes[k], node8_mode[k], node8_tx[k], node8_split[k]};
    end
  end

  for (genvar copy = 0; copy < 22; copy++) begin : g_slot
    logic [5:0] slot;

    (* keep *)
    always_ff @(posedge clk) begin
      slot <= slot_next;
    end

    assign slot_entry[copy] = node8_entry[slot][copy];
  end

  // read the 8x8 entry
  logic        slot_split;
  logic        slot_tx;
  logic [3:0]  slot_mode;
  logic [15:0] slot_modes;

  assign {slot_modes, slot_mode, slot_tx, slot_split} = slot_entry;

  // look up a configuration
  logic [2:0]  cfg_size;
  logic [1:0]  size_tx;
  logic [15:0] size_modes;

  assign cfg_size = block_size(node64_split, node32_split[cfg_index[5:4]], node16_split[cfg_index[5:2]], slot_split);

  always_comb begin
    case (cfg_size)
      3'd4: begin
        size_tx = node64_tx;
        size_modes = {4{node64_mode}};
      end
      3'd3: begin
        size_tx = node32_tx[cfg_index[5:4]];
        size_modes = {4{node32_mode[cfg_index[5:4]]}};
      end
      3'd2: begin
        size_tx = node16_tx[cfg_index[5:2]];
        size_modes = {4{node16_mode[cfg_index[5:2]]}};
      end
      3'd1: begin
        size_tx = {1'b0, slot_tx};
        size_modes = {4{slot_mode}};
      end
      default: begin
        size_tx = 2'd0;
        size_modes = slot_modes;
      end
    endcase
  end

  // register the answer
  always_ff @(posedge clk) begin
    cfg_bsize <= cfg_size;
    cfg_tx <= size_tx;
    cfg_modes <= size_modes;
  end

  // send the header, then one word per 8x8 from the head
  assign rotate = active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= '0;
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= dec_start || active;
      if (dec_start) begin
        active <= 1'b1;
        word <= '0;
      end else if (active) begin
        word <= word + 6'd1;
        active <= word != 6'd63;
      end
    end
  end

  logic [2:0]  word_size;
  logic [1:0]  word_tx;
  logic [15:0] word_modes;
  logic [39:0] word_cost;

  assign word_size = block_size(node64_split, node32_split[word[5:4]], node16_split[word[5:2]], node8_split[0]);

  always_comb begin
    case (word_size)
      3'd4: begin
        word_tx = node64_tx;
        word_modes = {4{node64_mode}};
        word_cost = node64_cost;
      end
      3'd3: begin
        word_tx = node32_tx[word[5:4]];
        word_modes = {4{node32_mode[word[5:4]]}};
        word_cost = node32_cost[word[5:4]];
      end
      3'd2: begin
        word_tx = node16_tx[word[5:2]];
        word_modes = {4{node16_mode[word[5:2]]}};
        word_cost = node16_cost[word[5:2]];
      end
      3'd1: begin
        word_tx = {1'b0, node8_tx[0]};
        word_modes = {4{node8_mode[0]}};
        word_cost = node8_cost;
      end
      default: begin
        word_tx = 2'd0;
        word_modes = node8_modes[0];
        word_cost = node8_cost;
      end
    endcase
  end

  // Keep the coded area of the burst's own superblock, because the next one's context may load
  // while the burst runs.
  always_ff @(posedge clk) begin
    if (dec_start) begin
      burst_w <= mi_w;
      burst_h <= mi_h;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_start) begin
      error <= dec_error;
      dec_data <= {dec_error, dec_flags[7:1], sb_row, sb_col, dec_error ? 40'd0 : node64_cost};
    end else if (error || !intra_pkg::coded_8x8(word, burst_w, burst_h)) begin
      dec_data <= {error, 63'd0};
    end else begin
      dec_data <= {1'b0, 1'b1, word_size, word_tx, word_modes, 1'b0, word_cost};
    end
  end

endmodule
