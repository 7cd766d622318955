// Core reset copies
module core_reset_tree #(
  parameter int SEQ_COPIES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  output logic [SEQ_COPIES-1:0] seq_rst_n,
  output logic                  pred_rst_n,
  output logic                  fwd_rst_n,
  output logic                  quant_rst_n,
  output logic                  inv_rst_n,
  output logic                  cost_rst_n,
  output logic                  bus_rst_n
);

  localparam int COPIES = SEQ_COPIES + 6;

  logic common_rst_n;
  logic copy [COPIES];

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
  assign fwd_rst_n = copy[SEQ_COPIES + 1];
  assign quant_rst_n = copy[SEQ_COPIES + 2];
  assign inv_rst_n = copy[SEQ_COPIES + 3];
  assign cost_rst_n = copy[SEQ_COPIES + 4];
  assign bus_rst_n = copy[SEQ_COPIES + 5];

endmodule
