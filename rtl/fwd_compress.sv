// Carry-save compression of rows
module fwd_compress #(
  parameter int ROWS     = 3,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH    = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  if (ROWS <= OUT_ROWS) begin : g_done
    always_comb begin
      rows_out = '0;
      for (int row = 0; row < ROWS; row++) begin
        rows_out[row] = rows_in[row];
      end
    end
  end
  else begin : g_level
    localparam int TRIPLES = ROWS / 3;
    localparam int NEXT = 2 * TRIPLES + ROWS % 3;

    logic [NEXT-1:0][WIDTH-1:0] level;

    // One full adder per bit of every row triple
    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] carry;

      assign a = rows_in[3 * triple];
      assign b = rows_in[3 * triple + 1];
      assign c = rows_in[3 * triple + 2];
      assign carry = (a & b) | (a & c) | (b & c);
      assign level[2 * triple] = a ^ b ^ c;
      assign level[2 * triple + 1] = {carry[WIDTH-2:0], 1'b0};
    end

    for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_rest
      assign level[2 * TRIPLES + rest] = rows_in[3 * TRIPLES + rest];
    end

    fwd_compress #(
      .ROWS     (NEXT),
      .OUT_ROWS (OUT_ROWS),
      .WIDTH    (WIDTH)
    ) u_next (
      .rows_in  (level),
      .rows_out (rows_out)
    );
  end

endmodule
