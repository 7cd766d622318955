// AHB-Lite slave and register bus crossing
module ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        req_fabric;
  logic        req_core;
  logic        ack_core;
  logic        ack_fabric;
  logic        core_ready;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;

  // The synchronizers into hclk are not cleared by the hclk reset, so that the
  // first transfer after it sees the true core reset and acknowledge state.
  sync_2ff u_core_ready_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_ready)
  );

  sync_2ff u_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (ack_core),
    .sync_out (ack_fabric)
  );

  sync_2ff u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_fabric),
    .sync_out (req_core)
  );

  // fabric side
  ahb_bus_fsm u_bus (
    .hclk       (hclk),
    .hrst_n     (hrst_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hready     (hready),
    .hwdata     (hwdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .core_ready (core_ready),
    .ack        (ack_fabric),
    .core_error (core_error),
    .core_rdata (core_rdata),
    .req        (req_fabric),
    .write      (held_write),
    .addr       (held_addr),
    .wdata      (held_wdata)
  );

  // core side
  ahb_reg_master u_master (
    .clk       (clk),
    .rst_n     (rst_n),
    .req        (req_core),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack        (ack_core),
    .error      (core_error),
    .rdata      (core_rdata),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

endmodule
