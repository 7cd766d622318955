// AHB-Lite slave unit testbench
`timescale 1ns / 1ps

module ahb_slave_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  // hclk at 2 ns with an odd phase against clk
  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  logic        hresetn;
  logic        core_reset_n;
  logic        hrst_n;
  logic        rst_n;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // reset synchronizers as in the top level
  reset_sync u_ahb_reset (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .scan_mode   (1'b0),
    .rst_n       (hrst_n)
  );

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (core_reset_n),
    .scan_mode   (1'b0),
    .rst_n       (rst_n)
  );

  ahb_slave dut (.*);

  // the only slave on the bus
  assign hready = hreadyout;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %0t: %s", $time, text);
  endtask

  // ---------------------------------------------------------------
  // register file on clk, answering from the cycle after the request
  logic [31:0] regs [1024];
  int          requests = 0;
  logic        last_write;
  logic [9:0]  last_addr;
  logic [31:0] last_wdata;
  logic [1:0]  bank_busy = 2'b00;
  logic        refused;

  // refuse table writes to a busy bank, as the cost tables do
  assign refused = reg_write && (reg_addr[9:8] == 2'b01 || reg_addr[9:8] == 2'b10) && bank_busy[reg_addr[9]];

  always @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (reg_req) begin
      requests <= requests + 1;
      last_write <= reg_write;
      last_addr <= reg_addr;
      last_wdata <= reg_wdata;
      reg_error <= refused;
      if (reg_write) begin
        if (!refused) regs[reg_addr] <= reg_wdata;
        reg_rdata <= 32'hdead_beef;
      end else begin
        reg_rdata <= regs[reg_addr];
      end
    end
  end

  // ---------------------------------------------------------------
  // bus functional master
  task automatic address_phase(input logic write, input logic [11:0] addr, input logic [2:0] size);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr <= addr;
    hsize <= size;
    hburst <= 3'b000;
    hprot <= 4'b0011;
    hmastlock <= 1'b0;
  endtask

  task automatic bus_idle();
    hsel <= 1'b0;
    htrans <= 2'b00;
    haddr <= 'x;
    hwrite <= 1'b0;
    hsize <= 3'd2;
  endtask

  // one transfer; returns the response, the read data and the wait states
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] data,
                          output logic resp, output logic [31:0] rdata, output int waits, input int core_cut = -1);
    address_phase(write, addr, size);
    // address phase ends at the first rising edge with hready high
    do begin
      @(posedge hclk);
    end while (!hready);
    #0.1;
    bus_idle();
    hwdata <= write ? data : 'x;
    waits = 0;
    resp = 1'b0;
    forever begin
      if (waits == core_cut) begin
        #0.3;
        core_reset_n = 1'b0;
      end
      @(posedge hclk);
      if (hresp && !hreadyout) begin
        resp = 1'b1;
      end
      if (hreadyout) begin
        if (resp && !hresp) fail("ERROR response without its second cycle");
        if (!resp && hresp) fail("ERROR response without its first cycle");
        rdata = hrdata;
        break;
      end
      waits++;
      if (waits > 100) begin
        fail("transfer never completes");
        break;
      end
    end
    #0.1;
  endtask

  task automatic expect_okay(input logic write, input logic [11:0] addr, input logic [31:0] data, input string name);
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    int          start_count;
    start_count = requests;
    transfer(write, addr, 3'd2, data, resp, rdata, waits);
    repeat (4) @(posedge clk);
    if (resp) fail({name, ": ERROR response"});
    if (requests != start_count + 1) fail($sformatf("%s: %0d register requests", name, requests - start_count));
    else if (last_write != write || last_addr != addr[11:2]) fail({name, ": wrong register request"});
    else if (write && last_wdata != data) fail({name, ": wrong write data"});
    if (!write && rdata != data) fail($sformatf("%s: read %h, expected %h", name, rdata, data));
    $display("%s: OKAY after %0d wait states", name, waits);
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size, input string name);
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    int          start_count;
    start_count = requests;
    transfer(write, addr, size, 32'h1234_5678, resp, rdata, waits);
    repeat (4) @(posedge clk);
    if (!resp) fail({name, ": no ERROR response"});
    if (requests != start_count) fail({name, ": register request for an erroneous transfer"});
    $display("%s: ERROR after %0d wait states", name, waits);
  endtask

  // a write that reaches the core and is refused there
  task automatic expect_refused(input logic [11:0] addr, input string name);
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    int          start_count;
    start_count = requests;
    transfer(1'b1, addr, 3'd2, 32'h1234_5678, resp, rdata, waits);
    repeat (4) @(posedge clk);
    if (!resp) fail({name, ": no ERROR response"});
    if (requests != start_count + 1) fail($sformatf("%s: %0d register requests", name, requests - start_count));
    else if (!last_write || last_addr != addr[11:2]) fail({name, ": wrong register request"});
    $display("%s: ERROR after %0d wait states", name, waits);
  endtask

  // ---------------------------------------------------------------
  initial begin
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    int          start_count;

    core_reset_n = 1'b0;
    hresetn = 1'b0;
    bus_idle();
    hwdata = '0;
    foreach (regs[i]) regs[i] = 32'(i) * 32'h0101_0101;
    repeat (6) @(posedge hclk);
    #0.1;
    core_reset_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    #0.1;

    // reads and writes in each region
    $display("reads and writes");
    expect_okay(1'b0, 12'h008, 32'h0202_0202, "read word 2");
    expect_okay(1'b1, 12'h010, 32'hcafe_0001, "write word 4");
    expect_okay(1'b0, 12'h010, 32'hcafe_0001, "read word 4");
    expect_okay(1'b1, 12'h400, 32'h0abc_0def, "write bank 0 word 0");
    expect_okay(1'b1, 12'h660, 32'h0123_0456, "write bank 0 word 152");
    expect_okay(1'b1, 12'ha60, 32'h0fff_0eee, "write bank 1 word 152");
    expect_okay(1'b0, 12'h400, 32'h0abc_0def, "read bank 0 word 0");
    expect_okay(1'b0, 12'h660, 32'h0123_0456, "read bank 0 word 152");
    expect_okay(1'b0, 12'ha60, 32'h0fff_0eee, "read bank 1 word 152");
    expect_okay(1'b0, 12'h3fc, 32'hffff_ffff, "read word 255");

    // errors
    $display("errors");
    expect_error(1'b0, 12'h008, 3'd0, "byte read");
    expect_error(1'b1, 12'h008, 3'd1, "halfword write");
    expect_error(1'b0, 12'h008, 3'd3, "doubleword read");
    expect_error(1'b0, 12'h009, 3'd2, "unaligned read");
    expect_error(1'b1, 12'h00a, 3'd2, "unaligned write");
    expect_error(1'b0, 12'hc00, 3'd2, "region 3 read");
    expect_error(1'b1, 12'hffc, 3'd2, "region 3 write");
    expect_error(1'b0, 12'h664, 3'd2, "bank 0 word 153");
    expect_error(1'b1, 12'ha64, 3'd2, "bank 1 word 153");
    expect_error(1'b0, 12'h7fc, 3'd2, "bank 0 word 255");

    // writes to a busy bank are refused by the core, reads are served
    $display("busy banks");
    bank_busy = 2'b10;
    expect_refused(12'h800, "write busy bank 1 word 0");
    expect_refused(12'ha60, "write busy bank 1 word 152");
    expect_okay(1'b0, 12'ha60, 32'h0fff_0eee, "read busy bank 1 word 152");
    expect_okay(1'b1, 12'h404, 32'h0aaa_0bbb, "write free bank 0 word 1");
    expect_okay(1'b1, 12'h004, 32'h0000_0001, "write word 1 while bank 1 is busy");
    bank_busy = 2'b01;
    expect_refused(12'h404, "write busy bank 0 word 1");
    expect_okay(1'b0, 12'h404, 32'h0aaa_0bbb, "read busy bank 0 word 1");
    expect_okay(1'b1, 12'h800, 32'h0555_0666, "write free bank 1 word 0");
    bank_busy = 2'b00;
    expect_okay(1'b0, 12'h800, 32'h0555_0666, "read bank 1 word 0");
    expect_okay(1'b1, 12'h404, 32'h0ccc_0ddd, "write bank 0 word 1 after the hold");

    // an idle transfer with hsel is ignored
    start_count = requests;
    hsel <= 1'b1;
    htrans <= 2'b00;
    haddr <= 12'h008;
    @(posedge hclk);
    #0.1;
    bus_idle();
    @(posedge hclk);
    if (!hreadyout || hresp) fail("idle transfer not answered OKAY at once");
    repeat (8) @(posedge clk);
    if (requests != start_count) fail("register request for an idle transfer");

    // back-to-back transfers, the next address in the last data cycle
    $display("pipelined transfers");
    address_phase(1'b1, 12'h020, 3'd2);
    @(posedge hclk);
    #0.1;
    address_phase(1'b0, 12'h020, 3'd2);
    hwdata <= 32'h5555_aaaa;
    do begin
      @(posedge hclk);
    end while (!hreadyout);
    #0.1;
    bus_idle();
    do begin
      @(posedge hclk);
    end while (!hreadyout);
    if (hresp || hrdata != 32'h5555_aaaa) fail($sformatf("pipelined read %h", hrdata));
    #0.1;

    // core reset in the middle of a transfer
    $display("core reset");
    start_count = requests;
    transfer(1'b0, 12'h008, 3'd2, '0, resp, rdata, waits, 1);
    if (!resp) fail("transfer cut by a core reset did not end with ERROR");
    else $display("transfer cut by core reset: ERROR after %0d wait states", waits);
    expect_error(1'b0, 12'h008, 3'd2, "read while the core is in reset");
    expect_error(1'b1, 12'h400, 3'd2, "write while the core is in reset");
    // access in the first hclk cycle after the core reset ends
    @(negedge hclk);
    core_reset_n = 1'b1;
    start_count = requests;
    transfer(1'b0, 12'h00c, 3'd2, '0, resp, rdata, waits);
    repeat (4) @(posedge clk);
    if (resp && requests != start_count) fail("ERROR response with a register request");
    if (!resp && (requests != start_count + 1 || rdata != regs[3])) fail("first access after the core reset");
    $display("first access after core reset: %s after %0d wait states", resp ? "ERROR" : "OKAY", waits);
    expect_okay(1'b0, 12'h00c, 32'h0303_0303, "read after the core reset");

    // hclk reset while the request is up, write then read
    $display("fabric reset");
    for (int kind = 0; kind < 2; kind++) begin
      start_count = requests;
      address_phase(kind == 0, 12'h030, 3'd2);
      @(posedge hclk);
      #0.1;
      bus_idle();
      hwdata <= 32'h7777_0000;
      // cut the transfer once its request is up
      repeat (2 + 2 * kind) @(posedge hclk);
      #0.3;
      hresetn = 1'b0;
      @(posedge hclk);
      @(posedge hclk);
      #0.1;
      if (hreadyout !== 1'b1) fail("hreadyout low in reset");
      if (!hreadyout || hresp) fail("bus not idle after the fabric reset");
      hresetn = 1'b1;
      // access in the first hclk cycle after the fabric reset ends
      expect_okay(1'b1, 12'h034, 32'h4444_0000 + kind, "first write after fabric reset");
      expect_okay(1'b0, 12'h034, 32'h4444_0000 + kind, "read after fabric reset");
    end

    // both resets together, then the first access
    $display("both resets");
    @(negedge hclk);
    core_reset_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    core_reset_n = 1'b1;
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    #0.1;
    expect_okay(1'b0, 12'h010, 32'hcafe_0001, "read after both resets");

    if (errors == 0) begin
      $display("PASS ahb_slave");
    end else begin
      $display("FAIL ahb_slave: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $fatal(1, "FAIL ahb_slave: watchdog");
  end

endmodule
