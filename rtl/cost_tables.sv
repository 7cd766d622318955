// Cost banks and registers
module cost_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_refused,
  output logic [1:0]  bank_valid,
  input  logic [1:0]  bank_busy,

  input  logic        bank,
  input  logic        slice_request,
  input  logic [1:0]  slice_tsize,
  output logic        slice_grant,
  output logic [11:0] slice_costs [6][12],
  output logic [11:0] mode_costs [10],
  output logic [11:0] part_costs [8]
);

  localparam int WORDS = 153;
  localparam int TOKEN_WORDS = 144;
  localparam int GROUP_WORDS = 36;
  localparam logic [31:0] ID_VALUE = 32'h1A9E_0100;

  logic [23:0] table_word [2][WORDS];

  logic        table_hit;
  logic        table_bank;
  logic [7:0]  table_index;
  logic        table_write;
  logic        table_refused;
  logic        group_bank;
  logic [1:0]  group_tsize;
  logic [23:0] group_word [GROUP_WORDS];
  logic [23:0] read_word;

  // decode the table regions
  assign table_bank = reg_addr[9];
  assign table_index = reg_addr[7:0];
  assign table_hit = (reg_addr[9:8] == 2'b01 || reg_addr[9:8] == 2'b10) && table_index < 8'(WORDS);
  assign table_refused = reg_write && table_hit && bank_busy[table_bank];
  assign table_write = reg_req && reg_write && table_hit && !bank_busy[table_bank];

  // gate the clock of every table word
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        word_clk;
      logic [23:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (table_write && table_bank == 1'(b) && table_index == 8'(w)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= {reg_wdata[27:16], reg_wdata[11:0]};
      end

      assign table_word[b][w] = value;
    end
  end

  // copy one transform size of the current bank
  assign slice_grant = slice_request;
  assign group_bank = bank;
  assign group_tsize = slice_tsize;

  for (genvar k = 0; k < GROUP_WORDS; k++) begin : g_group
    always_comb begin
      group_word[k] = table_word[group_bank][GROUP_WORDS * group_tsize + k];
    end
  end

  for (genvar band = 0; band < 6; band++) begin : g_band
    for (genvar pair = 0; pair < 6; pair++) begin : g_pair
      assign slice_costs[band][2*pair] = group_word[6*band + pair][11:0];
      assign slice_costs[band][2*pair+1] = group_word[6*band + pair][23:12];
    end
  end

  // select mode and partition costs
  for (genvar pair = 0; pair < 5; pair++) begin : g_mode
    assign mode_costs[2*pair] = table_word[bank][TOKEN_WORDS + pair][11:0];
    assign mode_costs[2*pair+1] = table_word[bank][TOKEN_WORDS + pair][23:12];
  end

  for (genvar size = 0; size < 4; size++) begin : g_part
    assign part_costs[2*size] = table_word[bank][TOKEN_WORDS + 5 + size][11:0];
    assign part_costs[2*size+1] = table_word[bank][TOKEN_WORDS + 5 + size][23:12];
  end

  // Read a register in two stages, because the table words lie next to
  // the units that use them. The bus master takes the data two cycles after
  // the request.
  localparam int PARTS = (WORDS + 15) / 16;

  logic [23:0] read_part [PARTS];
  logic [3:0]  read_select;
  logic        read_hit;
  logic [31:0] read_control;
  logic        read_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_second <= 1'b0;
    end else begin
      read_second <= reg_req && !reg_write;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_read_part
    always_ff @(posedge clk) begin
      if (reg_req && !reg_write) begin
        read_part[part] <= '0;
        for (int w = 0; w < 16; w++) begin
          if (16 * part + w < WORDS && table_index[3:0] == 4'(w)) begin
            read_part[part] <= table_word[table_bank][16 * part + w];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req && !reg_write) begin
      read_select <= table_index[7:4];
      read_hit <= table_hit;
      if (reg_addr == 10'd0) begin
        read_control <= ID_VALUE;
      end else if (reg_addr == 10'd1) begin
        read_control <= {28'd0, bank_busy, bank_valid};
      end else begin
        read_control <= '0;
      end
    end
  end

  always_comb begin
    read_word = read_part[0];
    for (int part = 1; part < PARTS; part++) begin
      if (read_select == 4'(part)) begin
        read_word = read_part[part];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_second) begin
      reg_rdata <= read_hit ? {4'd0, read_word[23:12], 4'd0, read_word[11:0]} : read_control;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_refused <= 1'b0;
    end else if (reg_req) begin
      reg_refused <= table_refused;
    end
  end

  // clear a valid bit on any table write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      if (table_write) begin
        bank_valid[table_bank] <= 1'b0;
      end else if (reg_req && reg_write && reg_addr == 10'd1) begin
        bank_valid <= bank_valid | reg_wdata[1:0];
      end
    end
  end

endmodule
