// Core reset copies
module core_reset_tree #(
  parameter int SEQ_COPIES = 1,
  parameter int SEQ_PIPE_COPIES = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       slot_flush,

  output logic [SEQ_COPIES-1:0]      seq_rst_n,
  output logic                       pred_rst_n,
  output logic                       quant_rst_n,
  output logic                       cost_rst_n,
  output logic                       bus_rst_n,

  output logic [SEQ_PIPE_COPIES-1:0] seq_pipe_rst_n,
  output logic                       pred_pipe_rst_n,
  output logic                       fwd_pipe_rst_n,
  output logic                       quant_pipe_rst_n,
  output logic                       inv_pipe_rst_n
);

  localparam int COPIES = SEQ_COPIES + 4;
  localparam int PIPE_COPIES = SEQ_PIPE_COPIES + 4;

  logic common_rst_n;
  logic copy [COPIES];
  logic pipe_copy [PIPE_COPIES];

  // The synchronizer output falls asynchronously. Take it in one register, so that every unit
  // enters reset in the same cycle.
  always_ff @(posedge clk) begin
    common_rst_n <= rst_n;
  end

  // one copy per unit, and one per reset group of the sequencer
  register_copies #(
    .COPIES (COPIES)
  ) u_copies (
    .clk (clk),
    .d   (common_rst_n),
    .q   (copy)
  );

  for (genvar c = 0; c < SEQ_COPIES; c++) begin : g_seq
    assign seq_rst_n[c] = copy[c];
  end

  assign pred_rst_n = copy[SEQ_COPIES];
  assign quant_rst_n = copy[SEQ_COPIES + 1];
  assign cost_rst_n = copy[SEQ_COPIES + 2];
  assign bus_rst_n = copy[SEQ_COPIES + 3];

  // Pipeline resets also clear every block in flight when a slot starts, from the cycle after its
  // src_slot strobe (the context load cycle), so that no block of an abandoned superblock reaches
  // the next one. They stay low for 16 cycles, because a single reset cycle leaves unreset
  // registers that follow a reset one (planned selects, leaving flags) with the dropped blocks'
  // events. The next superblock issues from slot cycle 64.
  logic [3:0] flush_count;

  always_ff @(posedge clk) begin
    if (!common_rst_n) begin
      flush_count <= '0;
    end else if (slot_flush) begin
      flush_count <= 4'd15;
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  register_copies #(
    .COPIES (PIPE_COPIES)
  ) u_pipe_copies (
    .clk (clk),
    .d   (common_rst_n & ~slot_flush & (flush_count == '0)),
    .q   (pipe_copy)
  );

  for (genvar c = 0; c < SEQ_PIPE_COPIES; c++) begin : g_seq_pipe
    assign seq_pipe_rst_n[c] = pipe_copy[c];
  end

  assign pred_pipe_rst_n = pipe_copy[SEQ_PIPE_COPIES];
  assign fwd_pipe_rst_n = pipe_copy[SEQ_PIPE_COPIES + 1];
  assign quant_pipe_rst_n = pipe_copy[SEQ_PIPE_COPIES + 2];
  assign inv_pipe_rst_n = pipe_copy[SEQ_PIPE_COPIES + 3];

endmodule
