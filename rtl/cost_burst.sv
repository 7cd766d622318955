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

  // look up a configuration
  // The 8x8 results turn by one for every word sent, so the lookup
  // subtracts the words sent so far.
  logic [5:0] cfg_slot;
  logic [2:0] cfg_size;

  assign cfg_slot = cfg_idx - turns;
  assign cfg_size = block_size(node64_split, node32_split[cfg_idx[5:4]], node16_split[cfg_idx[5:2]],
                               node8_split[cfg_slot]);
  assign cfg_bsize = cfg_size;

  always_comb begin
    case (cfg_size)
      3'd4: begin
        cfg_tx = node64_tx;
        cfg_modes = {4{node64_mode}};
      end
      3'd3: begin
        cfg_tx = node32_tx[cfg_idx[5:4]];
        cfg_modes = {4{node32_mode[cfg_idx[5:4]]}};
      end
      3'd2: begin
        cfg_tx = node16_tx[cfg_idx[5:2]];
        cfg_modes = {4{node16_mode[cfg_idx[5:2]]}};
      end
      3'd1: begin
        cfg_tx = {1'b0, node8_tx[cfg_slot]};
        cfg_modes = {4{node8_mode[cfg_slot]}};
      end
      default: begin
        cfg_tx = 2'd0;
        cfg_modes = node8_modes[cfg_slot];
      end
    endcase
  end

  // send the header, then one word per 8x8 from the head
  assign rotate = active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= '0;
      turns <= '0;
      dec_valid <= 1'b0;
    end else if (ctx_load) begin
      active <= 1'b0;
      word <= '0;
      turns <= '0;
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= dec_start || active;
      if (dec_start) begin
        active <= 1'b1;
        word <= '0;
      end else if (active) begin
        word <= word + 6'd1;
        turns <= turns + 6'd1;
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

  always_ff @(posedge clk) begin
    if (dec_start) begin
      error <= dec_error;
      dec_data <= {dec_error, dec_flags[7:1], sb_row, sb_col, dec_error ? 40'd0 : node64_cost};
    end else if (error || !intra_pkg::coded_8x8(word, mi_w, mi_h)) begin
      dec_data <= {error, 63'd0};
    end else begin
      dec_data <= {1'b0, 1'b1, word_size, word_tx, word_modes, 1'b0, word_cost};
    end
  end

endmodule
