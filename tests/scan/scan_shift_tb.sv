// Scan shift through every chain of the lane's netlist
`timescale 1ns/1ps
module scan_shift_tb;

  parameter int CHAINS = 128;
  parameter int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_COMPARED = 32;

  // shift clocks, unrelated to each other
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  always #5 clk = ~clk;
  always #4 hclk = ~hclk;

  // The resets stay released and every functional input is held at zero.
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         src_slot = 1'b0;
  logic         src_valid = 1'b0;
  logic [127:0] src_data = '0;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic         hmastlock = 1'b0;
  logic         hready = 1'b1;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  intra_lane dut (.*);

  // chain table and histories
  logic [19:0]           chain_word [CHAINS];
  int                    chain_length [CHAINS];
  logic [CHAINS-1:0]     fabric_chain;
  bit [MAX_CYCLES-1:0]   driven [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [CHAINS-1:0]     core_in = '0;
  logic [CHAINS-1:0]     fabric_in = '0;
  int                    cycles;
  int                    failed = 0;
  int                    longest = 0;
  bit                    core_done = 1'b0;
  bit                    fabric_done = 1'b0;

  assign scan_in = (core_in & ~fabric_chain) | (fabric_in & fabric_chain);

  // step a chain's own xorshift sequence
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // Sample every chain of one clock at the falling edge, then drive its next bit.
  task automatic shift(input bit fabric);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (fabric) begin
        @(negedge hclk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (fabric_chain[chain] == fabric) begin
          seen[chain][cycle] = scan_out[chain];
          if (fabric) begin
            fabric_in[chain] = driven[chain][cycle];
          end else begin
            core_in[chain] = driven[chain][cycle];
          end
        end
      end
    end
  endtask

  // a chain of this many flops gives exactly the driven sequence from this cycle on
  function automatic bit shifts_through(input int chain, input int flops);
    for (int cycle = flops; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (driven[chain][cycle - flops] ^ flops[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Report one chain. A wrong length is found by trying every delay that leaves enough cycles to compare.
  task automatic judge(input int chain);
    int flops;
    int unknown;
    int first_bad;
    int measured;
    logic sample;
    string clock_name;
    string verdict;
    flops = chain_length[chain];
    clock_name = fabric_chain[chain] ? "hclk" : "clk";
    if (shifts_through(chain, flops)) begin
      return;
    end
    failed++;
    measured = -1;
    for (int delay = 0; delay <= cycles - MIN_COMPARED && measured < 0; delay++) begin
      if (shifts_through(chain, delay)) begin
        measured = delay;
      end
    end
    if (measured >= 0) begin
      verdict = measured < flops ? "short" : "long";
      $display("scan_shift: FAIL chain %0d (%s) too %s: shifts through %0d flops, listed %0d", chain, clock_name,
               verdict, measured, flops);
      return;
    end

    // Copy each sample first: Icarus 13 reports every bit unknown when $isunknown reads the array directly.
    unknown = 0;
    first_bad = -1;
    for (int cycle = flops; cycle < cycles; cycle++) begin
      sample = seen[chain][cycle];
      if ($isunknown(sample)) begin
        unknown++;
      end
      if (first_bad < 0 && sample !== (driven[chain][cycle - flops] ^ flops[0])) begin
        first_bad = cycle;
      end
    end
    $display("scan_shift: FAIL chain %0d (%s) broken: %0d flops listed, first mismatch at cycle %0d, %0d of %0d samples unknown",
             chain, clock_name, flops, first_bad, unknown, cycles - flops);
  endtask

  initial begin
    logic [31:0] state;
    string chain_table;

    // read the chain table
    if (!$value$plusargs("chains=%s", chain_table)) begin
      $display("scan_shift: FAIL no chain table given (+chains=FILE)");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_word[chain] = 'x;
    end
    $readmemh(chain_table, chain_word);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][15:0] == 0) begin
        $display("scan_shift: FAIL chain %0d unknown: no entry in %s", chain, chain_table);
        $fatal(1);
      end
      chain_length[chain] = chain_word[chain][15:0];
      fabric_chain[chain] = chain_word[chain][16];
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL chain of %0d flops is longer than the testbench's %0d cycles allow", longest, MAX_CYCLES);
      $fatal(1);
    end

    // fill every chain's sequence from its own seed
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0001_0193 + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_state(state);
        driven[chain][cycle] = state[0];
      end
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles on clk and on hclk", CHAINS, longest, cycles);
  end

  // both clocks shift at once
  initial begin
    #1;
    shift(1'b0);
    core_done = 1'b1;
    $display("scan_shift: clk chains shifted at %0t", $time);
  end

  initial begin
    #1;
    shift(1'b1);
    fabric_done = 1'b1;
    $display("scan_shift: hclk chains shifted at %0t", $time);
  end

  initial begin
    wait (core_done && fabric_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
