// AHB-Lite transfer control, hclk domain
module ahb_bus_fsm (
  input  logic        hclk,
  input  logic        hrst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_ready,
  input  logic        ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata,
  output logic        req,
  output logic        write,
  output logic [9:0]  addr,
  output logic [31:0] wdata
);

  localparam logic [7:0] TABLE_LAST = 8'd152;

  typedef enum logic [2:0] {
    READY,
    CAPTURE,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t     state;
  logic       accept;
  logic       bad;
  logic [1:0] taken_in_reset;
  logic       run;
  logic       access_write;
  logic [9:0] access_addr;
  logic [2:0] req_history;
  logic       launch;

  // address phase checks
  assign accept = hsel & hready & htrans[1] & hreadyout;
  assign bad = (hsize != 3'd2) | (haddr[1:0] != 2'd0) | (haddr[11:10] == 2'd3) | ((haddr[11:10] != 2'd0) & (haddr[9:2] > TABLE_LAST)) | ~core_ready;

  always_ff @(posedge hclk) begin
    if (accept) begin
      access_write <= hwrite;
      access_addr <= haddr[11:2];
    end
  end

  // A request cut by a fabric reset may still be captured by the core up to two cycles after it falls,
  // and its acknowledge may still arrive two cycles after that. The next request is therefore raised
  // only after four cycles low with the acknowledge low. The history needs no reset, because the
  // request is held low in reset.
  always_ff @(posedge hclk) begin
    req_history <= {req_history[1:0], req};
  end

  assign launch = run & core_ready & (state == CAPTURE || state == WAIT) & ~req & ~(|req_history) & ~ack;

  // The crossing registers change only with a rising request.
  always_ff @(posedge hclk) begin
    if (launch) begin
      write <= access_write;
      addr <= access_addr;
      if (access_write) begin
        wdata <= hwdata;
      end
    end
  end

  // Let a transfer taken in reset run on for two cycles, because the
  // synchronized reset ends two or three cycles after the pin and a master may
  // start in the first cycle after it. The flops have no feedback, so two
  // cycles of reset with the bus idle clear them from any power-up value.
  always_ff @(posedge hclk) begin
    if (hrst_n) begin
      taken_in_reset <= 2'b00;
    end else begin
      taken_in_reset <= {taken_in_reset[0], accept};
    end
  end

  assign run = hrst_n | (|taken_in_reset);

  // The request is raised together with the data capture, so the core side
  // never sees a request before its write data is stable.
  always_ff @(posedge hclk) begin
    if (!run || state == READY || state == ERROR_LAST) begin
      req <= 1'b0;
      if (accept && bad) begin
        state <= ERROR_FIRST;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (accept) begin
        state <= CAPTURE;
        hreadyout <= 1'b0;
        hresp <= 1'b0;
      end else begin
        state <= READY;
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end else begin
      case (state)
        CAPTURE: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= WAIT;
            req <= launch;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            req <= 1'b0;
          end else if (req && ack && core_error) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            req <= 1'b0;
          end else if (req && ack) begin
            state <= READY;
            hreadyout <= 1'b1;
            req <= 1'b0;
          end else if (launch) begin
            req <= 1'b1;
          end
        end
        default: begin
          state <= ERROR_LAST;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // read data taken with the acknowledge
  always_ff @(posedge hclk) begin
    if (state == WAIT && req && ack && !write) begin
      hrdata <= core_rdata;
    end
  end

  assert property (@(posedge hclk) ($changed(write) || $changed(addr) || $changed(wdata)) |-> $rose(req));
  assert property (@(posedge hclk) $rose(req) |-> $past(~(|req_history) & ~ack));

endmodule
