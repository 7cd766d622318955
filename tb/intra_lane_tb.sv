// intra_lane top-level testbench
module intra_lane_tb;

  // case file layout
  localparam int CASE_WORDS = 16384;
  localparam logic [31:0] CASE_MAGIC = 32'h1A9E_7B01;
  localparam int BURST_WORDS = 65;

  // AHB command kinds
  localparam logic [3:0] KIND_TRANSFER = 4'd0;
  localparam logic [3:0] KIND_AFTER_CORE_RESET = 4'd1;
  localparam logic [3:0] KIND_FABRIC_RESET = 4'd2;
  localparam logic [3:0] KIND_AFTER_FABRIC_RESET = 4'd3;
  localparam logic [3:0] KIND_NO_TRANSFER = 4'd4;

  // AHB outcomes
  localparam logic [3:0] EXPECT_OKAY = 4'd0;
  localparam logic [3:0] EXPECT_ERROR = 4'd1;
  localparam logic [3:0] EXPECT_ERROR_OR_DATA = 4'd2;
  localparam logic [3:0] EXPECT_EITHER_DATA = 4'd4;

  // bench limits
  localparam int AHB_TIMEOUT = 512;
  localparam int REPORT_LIMIT = 20;
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int JUDGE_FROM = 4;
  localparam int WATCHDOG_MARGIN = 20000;

  // clocks, with an odd hclk phase that keeps its edges away from those of clk
  localparam real HCLK_HALF_NS = 1.0;
  localparam real HCLK_PHASE_NS = 0.37;
  real period_ns = 1.0;
  real hclk_slip_ns = 0.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  // resets
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  // source stream
  logic src_slot = 1'b0;
  logic src_valid = 1'b0;
  logic [127:0] src_data = '0;

  // decisions
  logic dec_valid;
  logic [63:0] dec_data;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [intra_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [intra_pkg::SCAN_CHAINS-1:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  intra_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .src_slot  (src_slot),
    .src_valid (src_valid),
    .src_data  (src_data),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hready    (hready),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // case contents
  logic [127:0] case_mem [CASE_WORDS];
  string test_name = "";
  bit case_loaded = 1'b0;
  int unsigned end_cycle = 0;
  int unsigned quiet_cycle = 0;
  int stream_count = 0;
  int reset_count = 0;
  int ahb_count = 0;
  int burst_count = 0;
  bit print_figure = 1'b0;
  int stream_base = 0;
  int reset_base = 0;
  int ahb_base = 0;
  int burst_base = 0;
  int decision_base = 0;
  int source_base = 0;

  // run state
  int unsigned cycle = 0;
  int errors = 0;
  bit ahb_done = 1'b0;
  int ahb_next = 0;
  bit ahb_waiting = 1'b0;
  int core_resets_released = 0;
  int unsigned quiet_until = JUDGE_FROM;

  // report a mismatch, and stop once the log has enough of them
  task automatic report(input string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    if (errors >= REPORT_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d mismatches", test_name, errors);
      $finish;
    end
  endtask

  // stop at once on a broken case or bench state
  task automatic abort_run(input string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endtask

  // choose between two texts (a ternary on literals would pad them)
  function automatic string pick(input bit condition, input string yes, input string no);
    if (condition) begin
      return yes;
    end
    return no;
  endfunction

  // read the case file
  task automatic load_case();
    string path;
    int descriptor;
    logic [127:0] directory;
    logic [127:0] offsets;
    if (!$value$plusargs("test=%s", test_name)) begin
      abort_run("no +test=NAME given");
      return;
    end
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0) begin
      abort_run("+period_ns must be positive");
      return;
    end
    path = {"tests/cases/", test_name, ".hex"};
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      abort_run({"case file ", path, " not found"});
      return;
    end
    $fclose(descriptor);
    $readmemh(path, case_mem);
    directory = case_mem[0];
    offsets = case_mem[1];
    if (directory[127:96] != CASE_MAGIC) begin
      abort_run({"case file ", path, " has no case directory"});
      return;
    end
    end_cycle = int'(directory[95:72]);
    quiet_cycle = int'(case_mem[2][127:104]);
    stream_count = int'(directory[71:60]);
    reset_count = int'(directory[59:48]);
    ahb_count = int'(directory[47:36]);
    burst_count = int'(directory[35:24]);
    print_figure = directory[0];
    stream_base = int'(offsets[127:112]);
    reset_base = int'(offsets[111:96]);
    ahb_base = int'(offsets[95:80]);
    burst_base = int'(offsets[79:64]);
    decision_base = int'(offsets[63:48]);
    source_base = int'(offsets[47:32]);
    $display("case %s: %0d slot records, %0d core resets, %0d AHB commands, %0d bursts, %0d cycles at %0.3f ns",
             test_name, stream_count, reset_count, ahb_count, burst_count, end_cycle, period_ns);
    case_loaded = 1'b1;
  endtask

  // start clocks and watchdog
  initial begin : setup
    load_case();

    // Pull both resets down before the first clock edge, so that the reset synchronizers see a falling
    // edge whatever state the flops start in.
    #(0.1);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(HCLK_PHASE_NS);
        forever begin
          #(HCLK_HALF_NS) hclk = ~hclk;

          // stretch one low phase on request, which moves hclk against clk
          if (!hclk && hclk_slip_ns != 0.0) begin
            #(hclk_slip_ns);
            hclk_slip_ns = 0.0;
          end
        end
      end
      begin
        #(period_ns * real'(end_cycle + WATCHDOG_MARGIN));
        abort_run($sformatf("watchdog expired at cycle %0d (AHB command %0d of %0d)", cycle, ahb_next, ahb_count));
      end
    join_none
  end

  // stream driver state
  int stream_next = 0;
  int beats_left = 0;
  int beat_index = 0;
  int beat_gap = 0;
  int unsigned next_beat_cycle = 0;
  int slots_started = 0;

  // checker state
  int burst_next = 0;
  bit burst_active = 1'b0;
  int burst_word = 0;
  int burst_first = 0;
  int burst_errors = 0;
  int decision_errors = 0;
  int unsigned burst_cycle = 0;
  logic dec_valid_last = 1'b0;
  int bursts_seen = 0;
  int unsigned last_burst_start = 0;
  int unsigned spacing_min = 0;
  int unsigned spacing_max = 0;

  // core reset state
  int reset_next = 0;

  // drive the source stream for cycle now
  task automatic drive_stream(input int unsigned now);
    logic [127:0] record;
    src_slot <= 1'b0;
    src_valid <= 1'b0;
    src_data <= {$urandom, $urandom, $urandom, $urandom};
    if (stream_next < stream_count) begin
      record = case_mem[stream_base + stream_next];
      if (int'(record[127:104]) == now) begin
        if (beats_left != 0) begin
          abort_run($sformatf("slot record %0d starts before the beats of the last one are sent", stream_next));
        end
        if (record[103]) begin
          src_slot <= 1'b1;
          slots_started++;
        end
        beats_left = int'(record[102:94]);
        next_beat_cycle = now + int'(record[93:78]);
        beat_gap = int'(record[77:70]);
        beat_index = source_base + int'(record[55:40]);
        $display("cycle %0d: %s with %0d beats", now,
                 pick(record[103], $sformatf("slot %0d starts", slots_started), "beats without src_slot"),
                 beats_left);
        stream_next++;
      end
    end
    if (beats_left != 0 && next_beat_cycle == now) begin
      src_valid <= 1'b1;
      src_data <= case_mem[beat_index];
      beat_index++;
      beats_left--;
      next_beat_cycle = now + 1 + beat_gap;
    end
  endtask

  // apply the core reset schedule
  task automatic drive_core_reset(input int unsigned now);
    logic [127:0] record;
    if (now == INITIAL_RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    if (reset_next < reset_count) begin
      record = case_mem[reset_base + reset_next];
      if (int'(record[127:104]) == now) begin
        rst_n <= 1'b0;
        quiet_until = now + 3;
        if (ahb_waiting) begin
          $display("cycle %0d: core reset asserted while an AHB transfer waits", now);
        end else begin
          $display("cycle %0d: core reset asserted", now);
        end
        if (record[79] && !ahb_waiting) begin
          report("core reset came when no AHB transfer was waiting for the core");
        end
      end
      if (int'(record[103:80]) == now) begin
        rst_n <= 1'b1;
        core_resets_released++;
        reset_next++;
        $display("cycle %0d: core reset released", now);
      end
    end
  endtask

  // describe a decision word
  function automatic string word_fields(input logic [63:0] word, input bit header);
    if (header) begin
      return $sformatf("err %b flags %b row %0d col %0d cost %0d",
                       word[63], word[62:57], word[55:46], word[45:40], word[39:0]);
    end
    return $sformatf("err %b coded %b bsize %0d tx %0d modes %0d,%0d,%0d,%0d cost %0d",
                     word[63], word[62], word[61:59], word[58:57],
                     word[44:41], word[48:45], word[52:49], word[56:53], word[39:0]);
  endfunction

  // compare the decision output of cycle observed
  task automatic check_decisions(input int unsigned observed);
    logic [127:0] record;
    logic [63:0] expected;
    if (observed >= quiet_until && dec_valid && !dec_valid_last) begin
      if (bursts_seen > 0) begin
        if (bursts_seen == 1 || observed - last_burst_start < spacing_min) begin
          spacing_min = observed - last_burst_start;
        end
        if (observed - last_burst_start > spacing_max) begin
          spacing_max = observed - last_burst_start;
        end
      end
      last_burst_start = observed;
      bursts_seen++;
    end
    dec_valid_last = dec_valid;

    if (!burst_active && burst_next < burst_count) begin
      record = case_mem[burst_base + burst_next];
      if (int'(record[127:104]) == observed) begin
        burst_active = 1'b1;
        burst_word = 0;
        burst_first = decision_base + int'(record[15:0]);
        burst_errors = decision_errors;
        burst_cycle = observed;
      end
    end

    if (burst_active) begin
      expected = case_mem[burst_first + burst_word][63:0];
      if (!dec_valid || dec_data !== expected) begin
        decision_errors++;
      end
      if (!dec_valid) begin
        report($sformatf("burst %0d word %0d missing, expected %h (%s)",
                         burst_next, burst_word, expected, word_fields(expected, burst_word == 0)));
      end else if (dec_data !== expected) begin
        report($sformatf("burst %0d word %0d is %h (%s), expected %h (%s)",
                         burst_next, burst_word, dec_data, word_fields(dec_data, burst_word == 0),
                         expected, word_fields(expected, burst_word == 0)));
      end
      burst_word++;
      if (burst_word == BURST_WORDS) begin
        expected = case_mem[burst_first][63:0];
        $display("cycle %0d: burst %0d %s, header %s", burst_cycle, burst_next,
                 pick(decision_errors == burst_errors, "matches", "differs"), word_fields(expected, 1'b1));
        burst_active = 1'b0;
        burst_next++;
      end
    end else if (observed >= quiet_until && dec_valid) begin
      report($sformatf("dec_valid outside any expected burst, word %h", dec_data));
    end
  endtask

  // close the run
  task automatic finish_run();
    if (stream_next != stream_count || beats_left != 0) begin
      report($sformatf("only %0d of %0d slot records were sent", stream_next, stream_count));
    end
    if (burst_next != burst_count) begin
      report($sformatf("only %0d of %0d expected bursts came", burst_next, burst_count));
    end
    if (!ahb_done) begin
      report($sformatf("AHB command %0d of %0d still running", ahb_next, ahb_count));
    end
    $display("run %s: %0d cycles, %0d slots, %0d bursts checked, %0d AHB commands, %0d mismatches",
             test_name, cycle, slots_started, burst_next, ahb_next, errors);
    if (print_figure) begin
      if (bursts_seen < 2) begin
        report("fewer than two bursts, so no burst spacing");
      end else begin
        $display("burst spacing %0d to %0d cycles over %0d bursts", spacing_min, spacing_max, bursts_seen);
        $display("FIGURE superblock_cycles %0d", spacing_max);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    end
    $finish;
  endtask

  // core clock side: decisions of the last cycle, then the inputs of this one
  always @(posedge clk) begin
    if (cycle > 0) begin
      check_decisions(cycle - 1);
    end
    drive_core_reset(cycle);
    drive_stream(cycle);
    if (cycle >= quiet_cycle && stream_next == stream_count && beats_left == 0
        && burst_next == burst_count && !burst_active && ahb_done) begin
      finish_run();
    end
    if (cycle >= end_cycle) begin
      finish_run();
    end
    cycle = cycle + 1;
  end

  // AHB-Lite master and fabric reset
  int ahb_transfers = 0;
  int ahb_error_responses = 0;
  int ahb_aborted = 0;
  int fabric_resets = 0;

  // The master drives and samples at the falling edge of hclk. A coroutine resumed at the rising edge
  // can reach the slave in that same edge in Verilator, so the rising edge is left to the slave.

  // return the bus to idle
  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // wait for the core clock to reach a cycle
  task automatic wait_cycle(input int unsigned start);
    while (cycle < start) begin
      @(negedge hclk);
    end
  endtask

  // address phase from now until the slave takes it, sampling hready inside each hclk cycle
  task automatic address_phase(input logic write, input logic [2:0] size, input logic [11:0] address,
                               input logic [31:0] data);
    int waits;
    waits = 0;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    haddr = address;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    while (hready !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > AHB_TIMEOUT) begin
        abort_run($sformatf("AHB address phase at %h never taken", address));
      end
    end
    @(negedge hclk);
    bus_idle();
    hwdata = write ? data : 32'h0;
    ahb_waiting = 1'b1;
  endtask

  // data phase until the slave ends it
  task automatic data_phase(input logic [11:0] address, output logic response, output logic [31:0] data);
    int waits;
    logic error_first;
    error_first = 1'b0;
    waits = 0;
    // Every transfer has at least one wait state (interface, Registers), so a data phase that ends
    // in its first cycle belongs to a transfer that the slave did not take.
    if (hreadyout === 1'b1) begin
      report($sformatf("AHB transfer at %h ended without a wait state: the slave did not take it", address));
    end
    while (hreadyout !== 1'b1) begin
      error_first = hresp;
      @(negedge hclk);
      waits++;
      if (waits > AHB_TIMEOUT) begin
        abort_run($sformatf("AHB data phase at %h never ended", address));
      end
    end
    response = hresp;
    data = hrdata;
    ahb_waiting = 1'b0;
    if (response === 1'b1 && error_first !== 1'b1) begin
      report($sformatf("ERROR response at %h is not two cycles long", address));
    end
  endtask

  // judge one finished transfer
  task automatic judge_transfer(input int index, input logic [3:0] outcome, input logic write,
                                input logic [11:0] address, input logic response, input logic [31:0] data,
                                input logic [31:0] expected, input logic [31:0] alternative, input bit verbose);
    string access;
    access = $sformatf("AHB %0d %s %h", index, pick(write, "write", "read"), address);
    ahb_transfers++;
    if (response) begin
      ahb_error_responses++;
    end
    case (outcome)
      EXPECT_OKAY: begin
        if (response) begin
          report({access, " got ERROR, expected OKAY"});
        end else if (!write && data !== expected) begin
          report($sformatf("%s read %h, expected %h", access, data, expected));
        end
      end
      EXPECT_ERROR: begin
        if (!response) begin
          report({access, " got OKAY, expected ERROR"});
        end
      end
      EXPECT_ERROR_OR_DATA: begin
        if (!response && !write && data !== expected) begin
          report($sformatf("%s got OKAY with %h, expected ERROR or %h", access, data, expected));
        end
      end
      EXPECT_EITHER_DATA: begin
        if (response) begin
          report({access, " got ERROR, expected OKAY"});
        end else if (data !== expected && data !== alternative) begin
          report($sformatf("%s read %h, expected %h or %h", access, data, expected, alternative));
        end
      end
      default: begin
        report({access, " has no outcome to check"});
      end
    endcase
    if (verbose) begin
      $display("cycle %0d: %s %s%s", cycle, access, pick(response, "ERROR", "OKAY"),
               pick(write || response, "", $sformatf(" data %h", data)));
    end
  endtask

  // run one AHB command
  task automatic run_command(input int index);
    logic [127:0] record;
    logic [127:0] limits;
    logic [3:0] kind;
    logic [3:0] outcome;
    logic [2:0] size;
    logic write;
    logic [11:0] address;
    logic [15:0] parameter_field;
    logic [31:0] write_data;
    logic [31:0] expected;
    logic response;
    logic [31:0] data;
    bit verbose;
    int unsigned start;
    int unsigned deadline;
    record = case_mem[ahb_base + 2 * index];
    limits = case_mem[ahb_base + 2 * index + 1];
    start = int'(record[127:104]);
    kind = record[103:100];
    outcome = record[99:96];
    size = record[95:93];
    write = record[92];
    address = record[91:80];
    parameter_field = record[79:64];
    write_data = record[63:32];
    expected = record[31:0];
    deadline = int'(limits[127:104]);
    verbose = limits[0] || kind != KIND_TRANSFER || outcome != EXPECT_OKAY;
    case (kind)
      KIND_TRANSFER: begin
        wait_cycle(start);
        @(negedge hclk);
        address_phase(write, size, address, write_data);
        data_phase(address, response, data);
        judge_transfer(index, outcome, write, address, response, data, expected, write_data, verbose);
      end
      KIND_AFTER_CORE_RESET: begin
        // Drive the address right after the release, so that the slave samples it at the first
        // rising edge of hclk after the release.
        if (core_resets_released > int'(parameter_field)) begin
          abort_run($sformatf("AHB command %0d reached after its core reset had ended", index));
        end
        wait (core_resets_released > int'(parameter_field));
        // The release comes with a clk edge, which may fall on an hclk edge. Step off that edge, and
        // while hclk is high wait for its fall, so that the address is up at the next rising edge.
        #0.1;
        if (hclk) begin
          @(negedge hclk);
        end
        $display("cycle %0d: AHB access in the first hclk cycle after the core reset", cycle);
        address_phase(write, size, address, write_data);
        data_phase(address, response, data);
        judge_transfer(index, outcome, write, address, response, data, expected, write_data, 1'b1);
      end
      KIND_FABRIC_RESET: begin
        // cut a transfer that waits for the core, after moving hclk against clk
        hclk_slip_ns = 0.25 * real'(parameter_field[13:12]);
        wait_cycle(start);
        @(negedge hclk);
        address_phase(write, size, address, write_data);
        repeat (int'(parameter_field[11:8])) begin
          if (hreadyout !== 1'b0) begin
            report($sformatf("AHB %0d at %h ended before the fabric reset", index, address));
          end
          @(negedge hclk);
        end
        hresetn = 1'b0;
        ahb_waiting = 1'b0;
        fabric_resets++;
        ahb_aborted++;
        $display("cycle %0d: fabric reset asserted during AHB %0d %s %h", cycle, index,
                 pick(write, "write", "read"), address);
        repeat (int'(parameter_field[7:0])) begin
          @(negedge hclk);
        end
        hresetn = 1'b1;
        $display("cycle %0d: fabric reset released", cycle);
      end
      KIND_AFTER_FABRIC_RESET: begin
        // same falling edge as the release, so the slave sees it at the first rising edge after it
        repeat (int'(parameter_field[7:0])) begin
          @(negedge hclk);
        end
        $display("cycle %0d: AHB %s %h in hclk cycle %0d after the fabric reset", cycle, pick(write, "write", "read"),
                 address, int'(parameter_field[7:0]) + 1);
        address_phase(write, size, address, write_data);
        data_phase(address, response, data);
        judge_transfer(index, outcome, write, address, response, data, expected, write_data, 1'b1);
      end
      KIND_NO_TRANSFER: begin
        // IDLE or BUSY with the slave selected, which must end at once with OKAY
        wait_cycle(start);
        @(negedge hclk);
        hsel = 1'b1;
        htrans = parameter_field[1:0];
        hwrite = write;
        hsize = size;
        haddr = address;
        @(negedge hclk);
        bus_idle();
        hwdata = write_data;
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          report($sformatf("AHB %0d htrans %b at %h got no zero-wait OKAY", index, parameter_field[1:0], address));
        end
        $display("cycle %0d: AHB %0d htrans %b at %h, zero-wait OKAY checked", cycle, index,
                 parameter_field[1:0], address);
      end
      default: begin
        abort_run($sformatf("AHB command %0d has unknown kind %0d", index, kind));
      end
    endcase
    if (deadline != 0 && cycle > deadline) begin
      report($sformatf("AHB command %0d ended at cycle %0d, after its deadline %0d", index, cycle, deadline));
    end
  endtask

  initial begin : ahb_master
    wait (case_loaded);
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    for (ahb_next = 0; ahb_next < ahb_count; ahb_next++) begin
      run_command(ahb_next);
    end
    $display("cycle %0d: AHB done, %0d transfers, %0d ERROR responses, %0d cut by %0d fabric resets",
             cycle, ahb_transfers, ahb_error_responses, ahb_aborted, fabric_resets);
    ahb_done = 1'b1;
  end

endmodule
