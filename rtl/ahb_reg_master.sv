// Register bus master, clk domain
module ahb_reg_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic        held_write,
  input  logic [9:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack,
  output logic        error,
  output logic [31:0] rdata,

  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic       req_seen;
  logic [1:0] capture_pipe;

  // one bus request per rising request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      reg_req <= 1'b0;
      capture_pipe <= '0;
      ack <= 1'b0;
    end else begin
      req_seen <= req;
      reg_req <= req & ~req_seen;
      capture_pipe <= {capture_pipe[0], reg_req};
      ack <= (ack | capture_pipe[1]) & req;
    end
  end

  // Capture the held access with the request edge, so that no decode logic sits on a
  // wire from the fabric domain.
  always_ff @(posedge clk) begin
    if (req & ~req_seen) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // read data and refusal, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (capture_pipe[1]) begin
      rdata <= reg_rdata;
      error <= reg_error;
    end
  end

endmodule
