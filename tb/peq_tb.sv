// Top-level testbench of peq

`timescale 1ns / 1ps

// clock periods come from plusargs, so no delay is known when building
/* verilator lint_off ZERODLY */

module peq_tb;

  // plan steps
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_EITHER = 8'h03;
  localparam logic [7:0] OP_BURST = 8'h04;
  localparam logic [7:0] OP_EXPECT = 8'h05;
  localparam logic [7:0] OP_EXPECT_EITHER = 8'h06;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_HOOK = 8'h08;
  localparam logic [7:0] OP_JOIN = 8'h09;
  localparam logic [7:0] OP_GAP = 8'h0A;
  localparam logic [7:0] OP_PREEQ = 8'h0B;
  localparam logic [7:0] OP_IDLE = 8'h0C;
  localparam logic [7:0] OP_LABEL = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;

  // hooks
  localparam int HOOK_POLL_TRAINING = 1;
  localparam int HOOK_FIGURES = 2;
  localparam int HOOK_FILL_BUFFERS = 3;
  localparam int HOOK_IDLE_BUSY = 4;
  localparam int HOOK_OTHER_SLAVE = 5;
  localparam int HOOK_OWNED_READS = 6;
  localparam int HOOK_OWNED_COMMIT = 7;
  localparam int HOOK_CONFIG_MID_BURST = 8;
  localparam int HOOK_CORE_RESET_MID = 9;
  localparam int HOOK_FABRIC_RESET_MID = 10;
  localparam int HOOK_CORE_RESET_FIRST = 11;
  localparam int HOOK_BIST = 12;
  localparam int HOOK_DISABLED = 13;
  localparam int HOOK_SCAN_RESET = 14;
  localparam int HOOK_SCAN_ENABLE = 15;
  localparam int HOOK_SCAN_SHIFT = 16;
  localparam int HOOK_SCAN_RESETS = 17;
  localparam int HOOK_HELD_FIRST = 18;
  localparam int HOOK_HELD_BIST = 19;
  localparam int HOOK_CORE_RESET_TRAINING = 20;
  localparam int HOOK_HELD_DISABLED = 21;
  localparam int HOOK_BIST_ACROSS_RESET = 22;
  localparam int HOOK_FABRIC_RESET_IN_CORE_RESET = 23;
  localparam int HOOK_CORE_RESET_SWEEP = 24;
  localparam int HOOK_HELD_REENABLED = 25;
  localparam int HOOK_HELD_REENABLED_BIST = 26;

  // registers
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h0010;
  localparam logic [15:0] ADDRESS_VALID = 16'h0020;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h8000;
  localparam logic [23:0] ID_PREFIX = 24'h50_4501;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [63:0] MAGIC = 64'h5045_515F_504C_414E;
  localparam int PLAN_WORDS = 16384;
  localparam int QUEUE = 64;
  localparam int RESULTS = 256;
  localparam int ERROR_LIMIT = 8;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;
  logic        mbist_en = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;
  logic        dm_valid = 1'b0;
  wire         dm_ready;
  logic [31:0] dm_data = '0;
  logic        dm_first = 1'b0;
  logic        dm_last = 1'b0;
  logic [2:0]  dm_chan = '0;
  logic [8:0]  dm_sid = '0;
  wire         rs_valid;
  logic        rs_ready = 1'b0;
  wire  [63:0] rs_data;
  wire         rs_last;
  logic        ahb_sel = 1'b0;
  logic [15:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = TRANS_IDLE;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [2:0]  ahb_burst = '0;
  logic [3:0]  ahb_prot = '0;
  logic        ahb_mastlock = 1'b0;
  wire         ahb_ready;
  logic [31:0] ahb_wdata = '0;
  wire  [31:0] ahb_rdata;
  wire         ahb_readyout;
  wire         ahb_resp;

  // the fabric root takes scan_clk in test mode
  wire bus_clock = test_mode ? scan_clk : hclk;

  // another slave on the bus drives HREADY while it is selected
  logic other_slave = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_ready = other_slave ? other_ready : ahb_readyout;

  peq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .dm_valid     (dm_valid),
    .dm_ready     (dm_ready),
    .dm_data      (dm_data),
    .dm_first     (dm_first),
    .dm_last      (dm_last),
    .dm_chan      (dm_chan),
    .dm_sid       (dm_sid),
    .rs_valid     (rs_valid),
    .rs_ready     (rs_ready),
    .rs_data      (rs_data),
    .rs_last      (rs_last),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_mastlock (ahb_mastlock),
    .ahb_ready    (ahb_ready),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp)
  );

  // run settings
  string test_name = "cases";
  int seed = 1;
  real clk_period = 8.0;
  real hclk_period = 10.002;
  real scan_period = 50.0;
  real bus_period = 10.002;
  bit backpressure = 1'b0;
  longint watchdog_cycles = 400000;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.0;
    backpressure = test_name == "backpressure";
    test_mode = test_name == "scan";
    bus_period = test_mode ? scan_period : hclk_period;
  end

  // expected results, two alternatives where the order is free
  logic [63:0] expected [QUEUE][26];
  int expected_alternatives [QUEUE];
  int expected_step [QUEUE];
  int queue_head = 0;
  int queue_count = 0;
  int head_beats = 0;
  logic [63:0] head_header = '0;
  bit head_seen_valid = 1'b0;
  bit head_reported = 1'b0;
  bit [1:0] head_match = 2'b11;
  int last_alternative = 0;
  int results_done = 0;
  longint first_valid_cycle [RESULTS];
  real first_valid_time [RESULTS];
  int result_step [RESULTS];

  // demodulator stream state
  int gap_cycles = 0;
  bit driver_busy = 1'b0;
  bit in_burst = 1'b0;
  int burst_beats = 0;
  int bursts_started = 0;
  longint last_accept_cycle = 0;
  int burst_steps = 0;
  longint step_end_cycle [1024];

  // clocks
  initial begin
    #0.5;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #2.713;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // scan_clk stays low while scan_en changes
  bit scan_clock_held = 1'b0;

  initial begin
    #1.9;
    if (test_mode) begin
      forever begin
        #(scan_period / 2.0);
        if (scan_clk || !scan_clock_held) scan_clk = ~scan_clk;
      end
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // In shift every register takes its scan input. From the rise of scan_en until both
  // resets have been asserted after its fall, no output is judged and no transfer is made.
  bit shifted_core = 1'b0;
  bit shifted_fabric = 1'b0;

  always @(posedge scan_en) begin
    if (test_mode) begin
      shifted_core = 1'b1;
      shifted_fabric = 1'b1;
    end
  end

  always @(negedge rst_n) begin
    if (!scan_en) shifted_core = 1'b0;
  end

  always @(negedge hresetn) begin
    if (!scan_en) shifted_fabric = 1'b0;
  end

  function automatic bit outputs_judged();
    return !shifted_core && !shifted_fabric;
  endfunction

  // random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic string response_name(input bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  // checks
  int errors = 0;
  int checks = 0;
  bit plan_done = 1'b0;
  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("%0d checks, %0d errors, %0d results at cycle %0d", checks, errors, results_done, cycle);
    if (errors == 0 && checks > 0 && plan_done) begin
      $display("BENCH PASS");
    end else if (plan_done) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH FAIL: %0d errors, plan not finished", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: cycle %0d, %0.1f ns: %s", cycle, $realtime, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // Hold every reset pulse to the interface: rst_n low across two rising edges of clk,
  // or one of scan_clk in test mode. Registers that clear on such an edge alone, and
  // not at once, rely on it.
  int reset_edges = 0;
  bit reset_pulsed = 1'b0;

  always @(negedge rst_n) begin
    reset_edges = 0;
    reset_pulsed = 1'b1;
  end

  always @(posedge clk) if (!rst_n && !test_mode) reset_edges++;
  always @(posedge scan_clk) if (!rst_n && test_mode) reset_edges++;

  always @(posedge rst_n) begin
    if (reset_pulsed) begin
      check(reset_edges >= (test_mode ? 1 : 2),
            $sformatf("rst_n low across %0d rising edges of %s, fewer than the interface requires",
                      reset_edges, test_mode ? string'("scan_clk") : string'("clk")));
    end
  end

  // watchdog
  initial begin
    #1;
    case (test_name)
      "cases": watchdog_cycles = 1000000;
      "workload": watchdog_cycles = 600000;
      "backpressure": watchdog_cycles = 400000;
      "bist": watchdog_cycles = 500000;
      "framing": watchdog_cycles = 500000;
      "scan": watchdog_cycles = 50000;
      default: watchdog_cycles = 300000;
    endcase
    #(clk_period * watchdog_cycles);
    fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
    finish_run();
  end

  // plan
  logic [63:0] plan [PLAN_WORDS];

  task automatic push_expected(input int start, input int alternatives);
    int slot;
    if (queue_count == QUEUE) begin
      fail("expected result queue overflow");
      return;
    end
    slot = (queue_head + queue_count) % QUEUE;
    for (int beat = 0; beat < 13 * alternatives; beat++) expected[slot][beat] = plan[start + beat];
    expected_alternatives[slot] = alternatives;
    expected_step[slot] = burst_steps;
    queue_count++;
  endtask

  // result stream
  bit rs_hold = 1'b0;
  int rs_low_left = 0;
  bit rs_waiting = 1'b0;
  logic [63:0] rs_data_held = '0;
  logic rs_last_held = 1'b0;
  int edges_since_release = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_since_release <= 0;
    end else if (edges_since_release < 100) begin
      edges_since_release <= edges_since_release + 1;
    end
  end

  function automatic logic rs_ready_choice();
    if (rs_hold) return 1'b0;
    if (!backpressure) return 1'b1;
    if (rs_low_left > 0) begin
      rs_low_left--;
      return 1'b0;
    end
    if (random_below(1500) == 0) rs_low_left = 100 + random_below(500);
    return random_below(100) < 55;
  endfunction

  task automatic take_beat();
    string note;
    int slot;
    int matching;
    slot = queue_head;
    if (queue_count == 0) begin
      fail($sformatf("result beat %h with no result expected", rs_data));
      return;
    end
    matching = 0;
    for (int alternative = 0; alternative < 2; alternative++) begin
      if (alternative >= expected_alternatives[slot] || expected[slot][13 * alternative + head_beats] !== rs_data) begin
        head_match[alternative] = 1'b0;
      end
      if (head_match[alternative]) matching++;
    end
    checks++;
    if (matching == 0 && !head_reported) begin
      head_reported = 1'b1;
      fail($sformatf("result %0d beat %0d: expected %h, seen %h", results_done, head_beats, expected[slot][head_beats], rs_data));
    end
    checks++;
    if (rs_last !== (head_beats == 12)) fail($sformatf("result %0d beat %0d: rs_last %b", results_done, head_beats, rs_last));
    if (head_beats == 0) head_header = rs_data;
    head_beats++;
    if (head_beats == 13) begin
      last_alternative = head_match[0] ? 0 : 1;
      result_step[results_done] = expected_step[slot];
      note = "";
      if (expected_alternatives[slot] > 1) note = last_alternative == 0 ? ", first alternative" : ", second alternative";
      $display("  result %0d at cycle %0d, %0d cycles after its last beat: sid %0d chan %0d length %0d status 0x%02h%s", results_done,
               cycle, first_valid_cycle[results_done] - step_end_cycle[expected_step[slot]], head_header[8:0], head_header[11:9],
               head_header[21:12], head_header[39:32], note);
      results_done++;
      queue_head = (queue_head + 1) % QUEUE;
      queue_count--;
      head_beats = 0;
      head_match = 2'b11;
      head_seen_valid = 1'b0;
      head_reported = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    if ($realtime > 2.0 && outputs_judged()) begin
      if (!rst_n || (edges_since_release < 3 && !test_mode)) begin
        if (dm_ready !== 1'b0) fail("dm_ready high during the core reset");
        if (rs_valid !== 1'b0) fail("rs_valid high during the core reset");
      end
      if (!test_mode && scan_out !== '0) fail($sformatf("scan_out %h in functional mode", scan_out));
      if (rst_n && rs_waiting && !(rs_valid === 1'b1 && rs_data === rs_data_held && rs_last === rs_last_held)) begin
        fail($sformatf("result beat changed before it was taken: %h -> valid %b data %h", rs_data_held, rs_valid, rs_data));
      end
    end
    rs_ready = rs_ready_choice();
    if (rst_n && rs_valid === 1'b1 && outputs_judged()) begin
      if (!head_seen_valid && head_beats == 0 && results_done < RESULTS) begin
        first_valid_cycle[results_done] = cycle;
        first_valid_time[results_done] = $realtime;
        head_seen_valid = 1'b1;
      end
      if (rs_ready) take_beat();
    end
    rs_waiting = rst_n && rs_valid === 1'b1 && !rs_ready && outputs_judged();
    rs_data_held = rs_data;
    rs_last_held = rs_last;
  end

  // core reset drops every result in flight
  task automatic core_reset_assert();
    rst_n = 1'b0;
    if (queue_count > 0) $display("  core reset drops %0d expected results, %0d beats of the first taken", queue_count, head_beats);
    queue_count = 0;
    head_beats = 0;
    head_match = 2'b11;
    head_seen_valid = 1'b0;
    head_reported = 1'b0;
    rs_waiting = 1'b0;
    in_burst = 1'b0;
  endtask

  // BIST outputs
  int bist_low_cycles = 100;
  logic mbist_done_held = 1'b0;

  always @(negedge clk) begin
    if (rst_n && $realtime > 2.0 && outputs_judged()) begin
      if (mbist_done === 1'b1 && mbist_fail !== 1'b0) fail("mbist_fail high");
      if (bist_low_cycles > 4 && mbist_done !== 1'b0) fail("mbist_done high without mbist_en");
      if (mbist_en && mbist_done_held && mbist_done !== 1'b1) fail("mbist_done fell while mbist_en was high");
    end
    bist_low_cycles = mbist_en ? 0 : bist_low_cycles + 1;
    mbist_done_held = mbist_done === 1'b1;
  end

  // AHB response rules
  bit ahb_error_first = 1'b0;

  always @(negedge bus_clock) begin
    if (!hresetn || !outputs_judged()) begin
      ahb_error_first = 1'b0;
    end else begin
      if (ahb_error_first && !(ahb_readyout === 1'b1 && ahb_resp === 1'b1)) fail("ERROR response without its second cycle");
      if (!ahb_error_first && ahb_readyout === 1'b1 && ahb_resp === 1'b1) fail("ERROR response without its first cycle");
      ahb_error_first = ahb_readyout === 1'b0 && ahb_resp === 1'b1;
    end
  end

  // unused inputs move, scan_in only outside shift
  always @(negedge clk) begin
    if (!scan_en && random_below(64) == 0) scan_in = random_next()[23:0];
  end

  // AHB master
  bit ahb_locked = 1'b0;
  bit op_write [32];
  logic [15:0] op_address [32];
  logic [2:0] op_size [32];
  logic [1:0] op_trans [32];
  logic [31:0] op_wdata [32];
  logic [31:0] op_rdata [32];
  bit op_resp [32];
  int op_waits [32];
  real op_accept_time [32];
  bit ahb_in_data = 1'b0;
  int ahb_current_waits = 0;
  bit ahb_run_done = 1'b0;
  bit ahb_aborted = 1'b0;

  task automatic ahb_acquire();
    while (ahb_locked) @(negedge bus_clock);
    ahb_locked = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_locked = 1'b0;
  endtask

  bit reading_in_shift = 1'b0;

  task automatic ahb_check_usable(input string what);
    if (!outputs_judged() && !reading_in_shift) fail($sformatf("%s after a shift, before both resets", what));
  endtask

  task automatic ahb_present(input int index);
    ahb_sel = 1'b1;
    ahb_addr = op_address[index];
    ahb_trans = op_trans[index];
    ahb_write = op_write[index];
    ahb_size = op_size[index];
    ahb_burst = op_trans[index] == TRANS_SEQ ? 3'b001 : random_next()[2:0];
    ahb_prot = random_next()[3:0];
    ahb_mastlock = 1'b0;
  endtask

  task automatic ahb_present_idle();
    ahb_sel = random_next()[0];
    ahb_addr = random_next()[15:0];
    ahb_trans = TRANS_IDLE;
    ahb_write = random_next()[0];
    ahb_size = 3'd2;
  endtask

  // pipelined transfers: an address phase overlaps the data phase before it
  task automatic ahb_run(input int count);
    int issued;
    int in_address;
    int in_data;
    bit wdata_due;
    issued = 0;
    in_address = -1;
    in_data = -1;
    wdata_due = 1'b0;
    ahb_run_done = 1'b0;
    ahb_aborted = 1'b0;
    ahb_check_usable("AHB transfer");
    forever begin
      @(negedge bus_clock);
      if (!hresetn) begin
        ahb_present_idle();
        ahb_sel = 1'b0;
        ahb_in_data = 1'b0;
        ahb_aborted = 1'b1;
        break;
      end
      if (wdata_due) begin
        ahb_wdata = op_wdata[in_data];
        wdata_due = 1'b0;
      end
      if (in_address < 0) begin
        if (issued < count) begin
          in_address = issued;
          issued++;
          ahb_present(in_address);
        end else begin
          ahb_present_idle();
        end
      end
      if (ahb_ready === 1'b1) begin
        if (in_data >= 0) begin
          op_rdata[in_data] = ahb_rdata;
          op_resp[in_data] = ahb_resp === 1'b1;
        end
        in_data = in_address;
        in_address = -1;
        ahb_in_data = in_data >= 0;
        ahb_current_waits = 0;
        if (in_data >= 0) begin
          op_accept_time[in_data] = $realtime + bus_period / 2.0;
          op_waits[in_data] = 0;
          wdata_due = op_write[in_data];
          if (!op_write[in_data]) ahb_wdata = random_next();
        end else if (issued >= count) begin
          break;
        end
      end else if (in_data >= 0) begin
        op_waits[in_data]++;
        ahb_current_waits++;
      end
    end
    ahb_run_done = 1'b1;
  endtask

  task automatic ahb_setup(input int index, input bit write, input logic [15:0] address, input logic [2:0] size,
                           input logic [31:0] data);
    op_write[index] = write;
    op_address[index] = address;
    op_size[index] = size;
    op_trans[index] = TRANS_NONSEQ;
    op_wdata[index] = data;
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [2:0] size, input logic [31:0] data,
                            output logic [31:0] rdata, output bit resp, output int waits);
    ahb_acquire();
    ahb_setup(0, write, address, size, data);
    ahb_run(1);
    rdata = op_rdata[0];
    resp = op_resp[0];
    waits = op_waits[0];
    ahb_release();
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data, output bit resp);
    int waits;
    ahb_access(1'b0, address, 3'd2, 32'h0, data, resp, waits);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data, output bit resp);
    logic [31:0] rdata;
    int waits;
    ahb_access(1'b1, address, 3'd2, data, rdata, resp, waits);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input bit error, input string what);
    logic [31:0] data;
    bit resp;
    register_read(address, data, resp);
    check(resp == error, $sformatf("%s: read of 0x%04h got %s", what, address, response_name(resp)));
    if (!error && !resp) check((data & mask) == value, $sformatf("%s: read of 0x%04h gave %h, expected %h", what, address, data & mask, value));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input bit error, input string what);
    bit resp;
    register_write(address, value, resp);
    check(resp == error, $sformatf("%s: write of 0x%04h got %s", what, address, response_name(resp)));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit resp;
    register_read(ADDRESS_STATUS, status, resp);
    check(!resp, "STATUS read got ERROR");
  endtask

  // the ID ends in the lane count, which may be 6, 8 or 12
  function automatic bit id_good(input logic [31:0] value);
    return value[31:8] == ID_PREFIX && (value[7:0] == 8'd6 || value[7:0] == 8'd8 || value[7:0] == 8'd12);
  endfunction

  task automatic check_id(input string what);
    logic [31:0] data;
    bit resp;
    register_read(ADDRESS_ID, data, resp);
    check(!resp && id_good(data), $sformatf("ID %s: %s %h", what, response_name(resp), data));
    if (what == "after reset") $display("ID %h, %0d lanes", data, data[7:0]);
  endtask

  function automatic logic [15:0] tap_address(input int modem, input int tap);
    return ADDRESS_WINDOW + 16'(96 * modem + 4 * tap);
  endfunction

  task automatic dm_idle();
    logic [31:0] noise;
    noise = random_next();
    dm_valid = 1'b0;
    dm_data = random_next();
    dm_first = noise[0];
    dm_last = noise[1];
    dm_chan = noise[4:2];
    dm_sid = noise[13:5];
  endtask

  function automatic int beat_gap();
    if (!backpressure) return gap_cycles;
    if (random_below(40) == 0) return 20 + random_below(40);
    if (random_below(10) < 3) return 1 + random_below(8);
    return 0;
  endfunction

  task automatic beat_accepted(input logic [63:0] word);
    last_accept_cycle = cycle + 1;
    if (word[32]) begin
      in_burst = 1'b1;
      burst_beats = 1;
      bursts_started++;
    end else if (in_burst) begin
      burst_beats++;
    end
    if (word[33]) in_burst = 1'b0;
  endtask

  task automatic drive_burst(input int start, input int count, input bit full_rate);
    int index;
    int idle;
    int stalls;
    logic [63:0] word;
    driver_busy = 1'b1;
    index = 0;
    stalls = 0;
    idle = beat_gap();
    while (index < count) begin
      @(negedge clk);
      if (idle > 0) begin
        dm_idle();
        idle--;
      end else begin
        word = plan[start + index];
        dm_valid = 1'b1;
        dm_data = word[31:0];
        dm_first = word[32];
        dm_last = word[33];
        dm_chan = word[36:34];
        dm_sid = word[45:37];
        if (dm_ready === 1'b1) begin
          beat_accepted(word);
          index++;
          idle = beat_gap();
        end else begin
          stalls++;
        end
      end
    end
    @(negedge clk);
    dm_idle();
    if (full_rate) check(stalls == 0, $sformatf("burst of %0d beats to an idle engine stalled for %0d cycles", count, stalls));
    if (burst_steps < 1024) step_end_cycle[burst_steps] = last_accept_cycle;
    burst_steps++;
    driver_busy = 1'b0;
  endtask

  // hooks
  logic [31:0] hook_argument [32][4];
  int hooks_active = 0;
  real training_rise_before = 0.0;
  real training_rise = 0.0;
  real training_fall_before = 0.0;
  real training_fall = 0.0;
  bit training_measured = 1'b0;

  task automatic hook_poll_training();
    logic [31:0] status;
    bit resp;
    bit seen_high;
    real previous;
    int polls;
    seen_high = 1'b0;
    previous = $realtime;
    polls = 0;
    while (polls < 200000) begin
      ahb_acquire();
      ahb_setup(0, 1'b0, ADDRESS_STATUS, 3'd2, 32'h0);
      ahb_run(1);
      status = op_rdata[0];
      resp = op_resp[0];
      ahb_release();
      polls++;
      check(!resp, "STATUS read got ERROR");
      if (!seen_high && status[3]) begin
        seen_high = 1'b1;
        training_rise_before = previous;
        training_rise = op_accept_time[0];
      end else if (seen_high && !status[3]) begin
        training_fall_before = previous;
        training_fall = op_accept_time[0];
        training_measured = 1'b1;
        break;
      end
      previous = op_accept_time[0];
    end
    if (!training_measured) fail("STATUS training bit never rose and fell");
    $display("  training bit high from %0.1f to %0.1f ns, %0d polls", training_rise, training_fall, polls);
  endtask

  task automatic hook_figures(input longint short_length, input longint long_length);
    longint short_latency;
    longint long_latency;
    longint difference;
    longint symbol_cycles;
    real burst_cycles;
    real resolution;
    longint interval_min;
    longint interval_max;
    short_latency = first_valid_cycle[0] - step_end_cycle[result_step[0]];
    long_latency = first_valid_cycle[1] - step_end_cycle[result_step[1]];
    difference = long_latency - short_latency;
    $display("  last beat to first result beat: %0d cycles at %0d symbols, %0d cycles at %0d symbols",
             short_latency, short_length, long_latency, long_length);
    check(difference > 0 && results_done >= 3, "throughput measurement has no data");
    symbol_cycles = (difference + long_length - short_length - 1) / (long_length - short_length);
    if (difference % (long_length - short_length) != 0) begin
      $display("  symbol cycles %0.3f, rounded up", real'(difference) / real'(long_length - short_length));
    end
    check(training_measured, "training time was not measured");
    burst_cycles = ((training_fall + training_fall_before) - (training_rise + training_rise_before)) / 2.0 / clk_period;
    resolution = (training_rise - training_rise_before) / clk_period;
    if ((training_fall - training_fall_before) / clk_period > resolution) resolution = (training_fall - training_fall_before) / clk_period;
    $display("  STATUS training bit high for %0.1f cycles, polled every %0.1f cycles or less", burst_cycles, resolution);
    interval_min = 0;
    interval_max = 0;
    for (int index = 3; index < results_done; index++) begin
      longint interval;
      interval = first_valid_cycle[index] - first_valid_cycle[index - 1];
      if (index == 3 || interval < interval_min) interval_min = interval;
      if (interval > interval_max) interval_max = interval;
    end
    $display("  back-to-back 128-symbol results every %0d to %0d cycles", interval_min, interval_max);
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE burst_cycles %0d", longint'(burst_cycles + 0.5));

    // every lane trains at full rate between the third result and the second last
    $display("FIGURE full_rate_from_ns %0d", longint'(first_valid_time[2]));
    $display("FIGURE full_rate_to_ns %0d", longint'(first_valid_time[results_done - 2]));
  endtask

  task automatic hook_fill_buffers();
    int low;
    logic [31:0] status;
    rs_hold = 1'b1;
    low = 0;
    while (low < 6000) begin
      @(negedge clk);
      if (driver_busy && dm_ready === 1'b0) low++;
      else low = 0;
    end
    read_status(status);
    check(status[2:1] == 2'b11, $sformatf("dm_ready held low but STATUS is %h, not both buffers full", status));
    check(status[4], $sformatf("results held back but STATUS is %h, sequencer not busy", status));
    $display("  both capture buffers full at cycle %0d, STATUS %h", cycle, status);
    rs_hold = 1'b0;
  endtask

  task automatic hook_idle_busy();
    ahb_acquire();
    ahb_check_usable("IDLE and BUSY transfers");
    for (int step = 0; step < 3; step++) begin
      @(negedge bus_clock);
      ahb_sel = step < 2;
      ahb_addr = ADDRESS_CONFIG;
      ahb_trans = step == 0 ? TRANS_IDLE : (step == 1 ? TRANS_BUSY : TRANS_NONSEQ);
      ahb_write = 1'b1;
      ahb_size = 3'd2;
      ahb_wdata = 32'h0001_0A0A;
      check(ahb_readyout === 1'b1, "HREADYOUT low before an IDLE transfer");
      @(negedge bus_clock);
      ahb_trans = TRANS_IDLE;
      ahb_sel = 1'b0;
      ahb_wdata = 32'h0001_0A0A;
      check(ahb_readyout === 1'b1 && ahb_resp === 1'b0,
            $sformatf("%s transfer: HREADYOUT %b HRESP %b", step == 0 ? "IDLE" : (step == 1 ? "BUSY" : "deselected"), ahb_readyout, ahb_resp));
    end
    @(negedge bus_clock);
    ahb_release();
  endtask

  task automatic hook_other_slave(input logic [31:0] ours, input logic [31:0] theirs);
    bit done;
    ahb_acquire();
    ahb_check_usable("transfer to another slave");
    @(negedge bus_clock);
    ahb_sel = 1'b0;
    ahb_addr = ADDRESS_CONFIG;
    ahb_trans = TRANS_NONSEQ;
    ahb_write = 1'b1;
    ahb_size = 3'd2;
    @(negedge bus_clock);
    other_slave = 1'b1;
    other_ready = 1'b0;
    ahb_wdata = theirs;
    ahb_sel = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    repeat (3) @(negedge bus_clock);
    other_ready = 1'b1;
    @(negedge bus_clock);
    other_slave = 1'b0;
    ahb_wdata = ours;
    ahb_sel = 1'b0;
    ahb_trans = TRANS_IDLE;
    done = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 200 && !done; wait_cycle++) begin
      if (ahb_readyout === 1'b1) begin
        done = 1'b1;
        check(ahb_resp === 1'b0, "write after a stalled transfer to another slave got ERROR");
      end else begin
        @(negedge bus_clock);
      end
    end
    check(done, "write after a stalled transfer to another slave never completed");
    @(negedge bus_clock);
    ahb_release();
  endtask

  task automatic hook_owned_reads(input int modem, input int tap, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    bit resp;
    int waits;
    int idle_waits;
    int longest;
    int reads;
    bit seen_new;
    ahb_access(1'b0, tap_address(modem, tap), 3'd2, 32'h0, data, resp, idle_waits);
    check(!resp && data == old_value, $sformatf("window read before training ended gave %h, expected %h", data, old_value));
    longest = 0;
    reads = 0;
    seen_new = 1'b0;
    while (queue_count > 0 || reads < 3) begin
      ahb_access(1'b0, tap_address(modem, tap), 3'd2, 32'h0, data, resp, waits);
      if (queue_count == 0) reads++;
      check(!resp, "window read got ERROR");
      check(data == old_value || data == new_value, $sformatf("window read gave %h, neither %h nor %h", data, old_value, new_value));
      check(!(seen_new && data == old_value), "window read gave old taps after new ones");
      if (data == new_value) seen_new = 1'b1;
      if (waits > longest) longest = waits;
    end
    check(seen_new, "window never showed the written-back taps");
    $display("  window reads of the owned modem waited up to %0d cycles, %0d when idle", longest, idle_waits);
    check(longest >= idle_waits + 10, "no window read waited for the sequencer's ownership");
  endtask

  task automatic hook_owned_commit(input int modem, input int tap, input logic [31:0] value);
    logic [31:0] status;
    logic [31:0] data;
    bit resp;
    int waits;
    bit seen_training;
    seen_training = 1'b0;
    for (int polls = 0; polls < 100000; polls++) begin
      read_status(status);
      if (status[3]) seen_training = 1'b1;
      if (seen_training && !status[3]) break;
    end
    check(seen_training, "training never seen in STATUS");
    ahb_access(1'b1, tap_address(modem, tap), 3'd2, value, data, resp, waits);
    check(!resp, "commit to the owned modem got ERROR");
    $display("  commit right after training waited %0d cycles", waits);
  endtask

  task automatic hook_config_mid_burst(input logic [31:0] value);
    logic [31:0] status;
    int started;
    int which;
    bit resp;
    started = bursts_started;
    wait (bursts_started > started);
    which = bursts_started;
    register_write(ADDRESS_CONFIG, value, resp);
    check(!resp, "CONFIG write got ERROR");
    check(in_burst && bursts_started == which, "CONFIG write did not complete inside the burst");
    read_status(status);
    check(status[0] || !in_burst, $sformatf("STATUS %h during a burst does not show it", status));
  endtask

  task automatic hook_core_reset_mid(input int modem, input int tap);
    logic [31:0] data;
    bit resp;
    real reset_time;
    wait (head_beats >= 3);
    rs_hold = 1'b1;
    wait (in_burst && burst_beats >= 4);
    $display("  core reset with %0d result beats taken and %0d beats of a burst captured", head_beats, burst_beats);
    ahb_acquire();
    ahb_setup(0, 1'b0, tap_address(modem, tap), 3'd2, 32'h0);
    fork
      ahb_run(1);
      begin
        wait ((ahb_in_data && ahb_current_waits >= 1) || ahb_run_done);
        check(!ahb_run_done, "window read did not wait for the core");
        @(posedge clk);
        #(clk_period / 2.0 - 1.3);
        core_reset_assert();
        reset_time = $realtime;
      end
    join
    check(op_resp[0], "window read waiting on the core when rst_n fell ended with OKAY");
    ahb_release();

    // accesses during the core reset
    check_id("during the core reset");
    expect_read(ADDRESS_CONFIG, 32'h0, 32'h0, 1'b1, "CONFIG during the core reset");
    expect_write(ADDRESS_CONFIG, 32'h0001_0A0A, 1'b1, "CONFIG during the core reset");
    expect_read(tap_address(modem, tap), 32'h0, 32'h0, 1'b1, "window during the core reset");
    while ($realtime < reset_time + 20.0 * clk_period) @(negedge clk);

    // release with an ID read in the first hclk cycle
    ahb_acquire();
    @(posedge bus_clock);
    ahb_setup(0, 1'b0, ADDRESS_ID, 3'd2, 32'h0);
    fork
      ahb_run(1);
      begin
        @(negedge bus_clock);
        #1.0;
        rst_n = 1'b1;
      end
    join
    check(!op_resp[0] && id_good(op_rdata[0]), $sformatf("ID read in the first cycle after rst_n: %s %h",
          response_name(op_resp[0]), op_rdata[0]));
    ahb_release();
    rs_hold = 1'b0;
  endtask

  // sweep a one-cycle fabric reset over the wait cycles of an access to the core
  task automatic hook_fabric_reset_mid(input logic [31:0] config_value, input logic [15:0] address);
    int longest;
    bit reached;
    wait (head_beats >= 2);
    $display("  fabric resets with %0d result beats taken", head_beats);
    longest = 0;
    for (int offset = 0; offset < 16; offset++) begin
      ahb_acquire();
      ahb_setup(0, 1'b0, address, 3'd2, 32'h0);
      reached = 1'b0;
      fork
        ahb_run(1);
        begin
          wait ((ahb_in_data && ahb_current_waits >= offset) || ahb_run_done);
          reached = !ahb_run_done;
          if (reached) begin
            @(negedge bus_clock);
            hresetn = 1'b0;
          end
        end
      join
      if (!reached) begin
        ahb_release();
        break;
      end
      longest = offset;

      // release just after an edge, with a CONFIG read in the first cycle
      @(posedge bus_clock);
      #1.0;
      hresetn = 1'b1;
      ahb_setup(0, 1'b0, ADDRESS_CONFIG, 3'd2, 32'h0);
      op_rdata[0] = 32'hDEAD_BEEF;
      ahb_run(1);
      check(!ahb_aborted && !op_resp[0] && op_rdata[0] == config_value, $sformatf("CONFIG read in the first cycle after hresetn at wait %0d: %s %h",
            offset, response_name(op_resp[0]), op_rdata[0]));
      ahb_release();
    end
    check(longest > 0, "no access waited for a fabric reset");
    $display("  fabric reset at wait cycles 0 to %0d of a read of 0x%04h", longest, address);
  endtask

  task automatic hook_core_reset_first(input logic [31:0] config_value);
    real release_time;
    real delay;
    bit okay;
    repeat (12) @(negedge clk);
    ahb_acquire();
    @(posedge bus_clock);
    ahb_setup(0, 1'b0, ADDRESS_CONFIG, 3'd2, 32'h0);
    fork
      ahb_run(1);
      begin
        @(negedge bus_clock);
        #1.0;
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    check(op_resp[0], "CONFIG read in the first cycle after rst_n got OKAY");
    okay = 1'b0;
    for (int attempt = 0; attempt < 20 && !okay; attempt++) begin
      ahb_setup(0, 1'b0, ADDRESS_CONFIG, 3'd2, 32'h0);
      ahb_run(1);
      if (!op_resp[0]) begin
        okay = 1'b1;
        delay = op_accept_time[0] - release_time;
        check(op_rdata[0] == config_value, $sformatf("CONFIG after rst_n is %h", op_rdata[0]));
        $display("  first OKAY access %0.1f ns after rst_n rose", delay);
        check(delay <= 3.0 * clk_period + 7.0 * hclk_period, "registers still gave ERROR long after rst_n rose");
      end
    end
    check(okay, "registers never answered OKAY after rst_n rose");
    ahb_release();
  endtask

  task automatic hook_bist(input int modem, input int tap);
    logic [31:0] status;
    bit running;
    wait (in_burst && burst_beats >= 3);
    @(negedge clk);
    mbist_en = 1'b1;
    $display("  mbist_en raised with %0d beats of a burst captured", burst_beats);
    fork
      begin
        wait (!in_burst);
        repeat (4) @(negedge clk);
        while (mbist_en) begin
          if (outputs_judged() && dm_ready !== 1'b0) fail("dm_ready high after the burst ended while mbist_en is high");
          @(negedge clk);
        end
      end
    join_none
    // hold the last result back; BIST must not start while it waits
    wait (queue_count == 2 && head_beats >= 1);
    rs_hold = 1'b1;
    for (int polls = 0; polls < 20; polls++) begin
      read_status(status);
      check(!status[5] && status[4], $sformatf("STATUS %h while a result before BIST is held back", status));
    end
    rs_hold = 1'b0;
    running = 1'b0;
    for (int polls = 0; polls < 100000 && !running; polls++) begin
      read_status(status);
      running = status[5];
    end
    check(running, "STATUS never showed BIST running");
    check(queue_count == 1 && head_beats == 0, $sformatf("BIST running with %0d results still expected", queue_count));
    expect_read(tap_address(modem, tap), 32'h0, 32'h0, 1'b1, "window during BIST");
    expect_write(tap_address(modem, 23), 32'h0000_4000, 1'b1, "window during BIST");
    expect_read(ADDRESS_CONFIG, 32'h0001_0406, 32'hFFFF_FFFF, 1'b0, "CONFIG during BIST");
    wait (mbist_done === 1'b1);
    $display("  mbist_done at cycle %0d", cycle);
    check(mbist_fail === 1'b0, "mbist_fail high");
    expect_read(ADDRESS_STATUS, 32'h40, 32'hFF, 1'b0, "STATUS after BIST");
    expect_read(ADDRESS_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, 1'b0, "BIST_FAIL");
    expect_read(ADDRESS_VALID + 16'd4, 32'h0, 32'hFFFF_FFFF, 1'b0, "VALID_1 after BIST");
    repeat (40) @(negedge clk);
    mbist_en = 1'b0;
    repeat (6) @(negedge clk);
    check(mbist_done === 1'b0, "mbist_done still high after mbist_en fell");
  endtask

  task automatic hook_disabled(input logic [31:0] config_value);
    int offered;
    bit resp;
    offered = 0;
    repeat (300) begin
      @(negedge clk);
      if (outputs_judged() && dm_valid && dm_ready === 1'b1) fail("beat accepted while ENABLE is 0");
      if (dm_valid) offered++;
    end
    check(offered > 250, "no beat offered while ENABLE is 0");
    register_write(ADDRESS_CONFIG, config_value, resp);
    check(!resp, "CONFIG write got ERROR");
  endtask

  // The stream runs back to back with results held back, so the first beat of burst
  // `held` is taken on the edge after the last beat that fills both capture buffers.
  localparam int HELD_LIMIT = 20000;

  task automatic fill_with_held_first(input int held);
    logic [31:0] status;
    int started;
    started = bursts_started;
    rs_hold = 1'b1;
    wait (bursts_started == started + held);
    repeat (40) @(negedge clk);
    read_status(status);
    check(status[2:1] == 2'b11, $sformatf("STATUS %h with the first beat of burst %0d taken, not both buffers full", status, held));
    $display("  first beat of burst %0d taken as both buffers filled, STATUS %h", held, status);
  endtask

  // A held first beat that was taken with ENABLE 1 completes its burst after ENABLE 0.
  // The plan streams one burst more, whose first beat is taken in the grace after ENABLE 0
  // or waits at the port, and which must not start until ENABLE is 1 again.
  task automatic hook_held_first(input int held, input logic [31:0] disabled_config);
    logic [31:0] status;
    bit resp;
    bit done;
    fill_with_held_first(held);
    register_write(ADDRESS_CONFIG, disabled_config, resp);
    check(!resp, "CONFIG write got ERROR");
    read_status(status);
    check(status[0], $sformatf("STATUS %h with ENABLE 0 does not show the burst whose first beat is held", status));
    rs_hold = 1'b0;
    done = 1'b0;
    for (int wait_cycle = 0; wait_cycle < HELD_LIMIT && !done; wait_cycle++) begin
      @(negedge clk);
      done = queue_count == 1;
    end
    check(done, $sformatf("burst with a held first beat not returned %0d cycles after ENABLE 0, %0d results still expected",
          HELD_LIMIT, queue_count));
    if (done) begin
      $display("  burst with a held first beat returned at cycle %0d with ENABLE 0", cycle);
      repeat (2000) @(negedge clk);
      read_status(status);
      check(queue_count == 1 && status[4:0] == 5'b0, $sformatf("burst offered after ENABLE 0 started: STATUS %h, %0d results still expected",
            status, queue_count));
    end
    register_write(ADDRESS_CONFIG, disabled_config | 32'h0001_0000, resp);
    check(!resp, "CONFIG write got ERROR");
  endtask

  // A held first beat that was taken before mbist_en rose is drained before the test.
  // The plan streams one burst more, whose first beat is taken in the grace after the
  // request or waits at the port, and which must wait until mbist_en falls.
  task automatic hook_held_bist(input int held);
    logic [31:0] status;
    bit done;
    fill_with_held_first(held);
    mbist_en = 1'b1;
    repeat (20) @(negedge clk);
    read_status(status);
    check(status[0] && !status[5], $sformatf("STATUS %h with mbist_en high does not show the burst whose first beat is held", status));
    rs_hold = 1'b0;
    done = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 3 * HELD_LIMIT && !done; wait_cycle++) begin
      @(negedge clk);
      done = mbist_done === 1'b1;
    end
    check(done, $sformatf("mbist_done not high %0d cycles after mbist_en", 3 * HELD_LIMIT));
    check(queue_count == 1, $sformatf("mbist_done with %0d results still expected, not only the burst offered after mbist_en", queue_count));
    $display("  mbist_done at cycle %0d, %0d results still expected", cycle, queue_count);
    repeat (10) @(negedge clk);
    mbist_en = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // core reset in the middle of training, which leaves update writes of the lanes in flight
  task automatic hook_core_reset_training(input int delay);
    logic [31:0] status;
    while (cycle < last_accept_cycle + delay - 100) @(negedge clk);
    read_status(status);
    check(status[3], $sformatf("STATUS %h %0d cycles after the last beat, burst not training", status, cycle - last_accept_cycle));
    while (cycle < last_accept_cycle + delay) @(negedge clk);
    $display("  core reset %0d cycles after the last beat", cycle - last_accept_cycle);
    @(posedge clk);
    #(clk_period / 4.0);
    core_reset_assert();
    repeat (3) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  // ENABLE falls during the burst whose last beat fills the second buffer, so the first
  // beat taken on the next edge was taken while bursts were not allowed. It waits while
  // ENABLE stays 0, with both buffers free, and its burst completes once ENABLE is 1.
  task automatic hook_held_disabled(input int held, input int beats, input logic [31:0] disabled_config);
    logic [31:0] status;
    longint filled_cycle;
    int started;
    int ready_high;
    bit resp;
    bit done;
    started = bursts_started;
    rs_hold = 1'b1;
    wait (bursts_started == started + held - 1);
    register_write(ADDRESS_CONFIG, disabled_config, resp);
    check(!resp, "CONFIG write got ERROR");
    check(in_burst && bursts_started == started + held - 1, $sformatf("ENABLE 0 not written inside burst %0d", held - 1));
    wait (!in_burst);
    filled_cycle = last_accept_cycle;
    repeat (4) @(negedge clk);
    check(bursts_started == started + held && last_accept_cycle == filled_cycle + 1,
          $sformatf("first beat of burst %0d not taken on the edge after the last beat of burst %0d", held, held - 1));
    read_status(status);
    check(status[2:1] == 2'b11, $sformatf("STATUS %h with the first beat of burst %0d taken, not both buffers full", status, held));
    $display("  first beat of burst %0d taken with ENABLE 0 as both buffers filled, STATUS %h", held, status);

    // free both buffers with ENABLE still 0
    rs_hold = 1'b0;
    done = 1'b0;
    ready_high = 0;
    for (int wait_cycle = 0; wait_cycle < HELD_LIMIT && !done; wait_cycle++) begin
      @(negedge clk);
      if (dm_ready !== 1'b0) ready_high++;
      done = queue_count == 1;
    end
    check(done, $sformatf("bursts before the held first beat not returned %0d cycles after results were released, %0d results still expected",
          HELD_LIMIT, queue_count));
    repeat (2000) begin
      @(negedge clk);
      if (dm_ready !== 1'b0) ready_high++;
    end
    read_status(status);
    check(queue_count == 1 && head_beats == 0 && status[4:0] == 5'b0,
          $sformatf("burst whose first beat was taken with ENABLE 0 started while ENABLE is 0: STATUS %h, %0d results still expected",
          status, queue_count));
    check(ready_high == 0, $sformatf("dm_ready high in %0d cycles while a first beat taken with ENABLE 0 is held", ready_high));
    if (beats > 1) check(in_burst && burst_beats == 1, $sformatf("%0d beats of the held burst taken while ENABLE is 0", burst_beats));
    $display("  first beat still held at cycle %0d with both buffers free, STATUS %h", cycle, status);

    register_write(ADDRESS_CONFIG, disabled_config | 32'h0001_0000, resp);
    check(!resp, "CONFIG write got ERROR");
    done = 1'b0;
    for (int wait_cycle = 0; wait_cycle < HELD_LIMIT && !done; wait_cycle++) begin
      @(negedge clk);
      done = queue_count == 0;
    end
    check(done, $sformatf("held burst not returned %0d cycles after ENABLE 1", HELD_LIMIT));
  endtask

  // ENABLE falls during the burst whose last beat fills the second buffer, so the first
  // beat taken on the next edge waits in the grace. ENABLE then returns to 1 while both
  // buffers are still full, which starts that burst: from then on it is in progress and
  // shows in STATUS bit 0.
  task automatic fill_with_reenabled_first(input int held, input int lead, input logic [31:0] disabled_config);
    logic [31:0] status;
    longint filled_cycle;
    int started;
    bit resp;
    started = bursts_started;
    rs_hold = 1'b1;
    wait (bursts_started == started + held - 1 && burst_beats >= lead);
    register_write(ADDRESS_CONFIG, disabled_config, resp);
    check(!resp, "CONFIG write got ERROR");
    check(in_burst && bursts_started == started + held - 1, $sformatf("ENABLE 0 not written inside burst %0d", held - 1));
    wait (!in_burst);
    filled_cycle = last_accept_cycle;
    repeat (4) @(negedge clk);
    check(bursts_started == started + held && last_accept_cycle == filled_cycle + 1,
          $sformatf("first beat of burst %0d not taken on the edge after the last beat of burst %0d", held, held - 1));
    read_status(status);
    check(status[2:1] == 2'b11, $sformatf("STATUS %h with the first beat of burst %0d taken, not both buffers full", status, held));
    $display("  first beat of burst %0d taken with ENABLE 0 as both buffers filled, STATUS %h", held, status);

    register_write(ADDRESS_CONFIG, disabled_config | 32'h0001_0000, resp);
    check(!resp, "CONFIG write got ERROR");
    repeat (100) @(negedge clk);
    read_status(status);
    check(status[2:1] == 2'b11 && in_burst && burst_beats == 1,
          $sformatf("STATUS %h, %0d beats of burst %0d taken, not both buffers full with its first beat held", status, burst_beats, held));
    check(status[0], $sformatf("STATUS %h with ENABLE 1 does not show the burst whose first beat is held", status));
    $display("  ENABLE 1 with both buffers full, STATUS %h", status);
  endtask

  // The held burst has started, so a later ENABLE 0 no longer holds it
  task automatic hook_held_reenabled(input int held, input int lead, input logic [31:0] disabled_config);
    logic [31:0] status;
    bit resp;
    bit done;
    fill_with_reenabled_first(held, lead, disabled_config);
    register_write(ADDRESS_CONFIG, disabled_config, resp);
    check(!resp, "CONFIG write got ERROR");
    read_status(status);
    check(status[0], $sformatf("STATUS %h after ENABLE 0 does not show the burst whose first beat is held", status));
    rs_hold = 1'b0;
    done = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 5 * HELD_LIMIT && !done; wait_cycle++) begin
      @(negedge clk);
      done = queue_count == 0;
    end
    check(done, $sformatf("burst started with ENABLE 1 not returned %0d cycles after ENABLE 0, %0d results still expected, %0d of its beats taken",
          5 * HELD_LIMIT, queue_count, burst_beats));
    if (done) $display("  burst started with ENABLE 1 returned at cycle %0d with ENABLE 0", cycle);
    register_write(ADDRESS_CONFIG, disabled_config | 32'h0001_0000, resp);
    check(!resp, "CONFIG write got ERROR");
  endtask

  // The held burst has started, so the BIST drain waits for it and it is trained with
  // the stored pre-equalizer before the run clears the valid bits
  task automatic hook_held_reenabled_bist(input int held, input int lead, input logic [31:0] disabled_config);
    bit done;
    fill_with_reenabled_first(held, lead, disabled_config);
    mbist_en = 1'b1;
    repeat (20) @(negedge clk);
    rs_hold = 1'b0;
    done = 1'b0;
    for (int wait_cycle = 0; wait_cycle < 10 * HELD_LIMIT && !done; wait_cycle++) begin
      @(negedge clk);
      done = mbist_done === 1'b1;
    end
    check(done, $sformatf("mbist_done not high %0d cycles after mbist_en", 10 * HELD_LIMIT));
    check(queue_count == 0, $sformatf("mbist_done with %0d results still expected, %0d beats of the held burst taken",
          queue_count, burst_beats));
    $display("  mbist_done at cycle %0d, %0d results still expected", cycle, queue_count);
    repeat (10) @(negedge clk);
    mbist_en = 1'b0;
    repeat (6) @(negedge clk);
  endtask

  // mbist_en stays high across a core reset, so the release is a new BIST request. dm_ready
  // is high in the third cycle after the release alone, and the first beat taken then
  // waits until the run has ended and mbist_en has fallen.
  task automatic hook_bist_across_reset(input int beats);
    logic [31:0] status;
    longint release_cycle;
    longint release_done_cycle;
    int started;
    int results_before;
    int ready_high;
    int valid_high;
    bit running;
    bit busy;
    bit done;
    started = bursts_started;
    results_before = results_done;
    mbist_en = 1'b1;
    running = 1'b0;
    for (int polls = 0; polls < 100 && !running; polls++) begin
      read_status(status);
      running = status[5];
    end
    check(running, $sformatf("STATUS %h, BIST not running before the core reset", status));
    for (int wait_cycle = 0; wait_cycle < 1000 && dm_valid !== 1'b1; wait_cycle++) @(negedge clk);
    check(dm_valid === 1'b1 && bursts_started == started, "first beat not waiting at the port when rst_n falls");

    // release rst_n with mbist_en high and follow dm_ready edge by edge
    @(posedge clk);
    #(clk_period / 4.0);
    core_reset_assert();
    repeat (4) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      @(posedge clk);
      @(negedge clk);
      check(dm_ready === (edge_index == 3), $sformatf("dm_ready %b in cycle %0d after rst_n rose with mbist_en high, expected %b",
            dm_ready, edge_index, edge_index == 3));
    end
    check(bursts_started == started + 1 && last_accept_cycle == release_cycle + 4,
          $sformatf("first beat not taken on the fourth edge after rst_n rose: %0d bursts started, last beat at edge %0d",
          bursts_started - started, last_accept_cycle - release_cycle));

    // watch the run, which the held beat must neither join nor hold up
    ready_high = 0;
    valid_high = 0;
    fork
      while (mbist_en) begin
        @(negedge clk);
        if (mbist_en && dm_ready !== 1'b0) ready_high++;
        if (mbist_en && rs_valid !== 1'b0) valid_high++;
      end
      begin
        running = 1'b0;
        busy = 1'b0;
        for (int polls = 0; polls < 100 && !running; polls++) begin
          read_status(status);
          running = status[5];
          if (status[4:1] != 4'b0) busy = 1'b1;
        end
        check(running && !busy, $sformatf("STATUS %h after the core reset with mbist_en high: BIST not running, or a burst captured or trained",
              status));
        done = 1'b0;
        for (int wait_cycle = 0; wait_cycle < 3 * HELD_LIMIT && !done; wait_cycle++) begin
          @(negedge clk);
          done = mbist_done === 1'b1;
        end
        check(done, $sformatf("mbist_done not high %0d cycles after the core reset with mbist_en high", 3 * HELD_LIMIT));
        check(results_done == results_before && head_beats == 0, "result of the held burst returned before mbist_done");
        if (beats > 1) check(in_burst && burst_beats == 1, $sformatf("%0d beats of the held burst taken during the run", burst_beats));
        else check(!in_burst && bursts_started == started + 1, "one-beat burst not held at mbist_done");
        $display("  mbist_done at cycle %0d, %0d cycles after rst_n rose, first beat still held", cycle, cycle - release_cycle);
        repeat (10) @(negedge clk);
        mbist_en = 1'b0;
      end
    join
    check(ready_high == 0, $sformatf("dm_ready high in %0d cycles of the run after the core reset", ready_high));
    check(valid_high == 0, $sformatf("rs_valid high in %0d cycles of the run after the core reset", valid_high));

    // wait for the burst to be captured, trained and returned after mbist_en falls
    release_done_cycle = cycle;
    done = 1'b0;
    for (int wait_cycle = 0; wait_cycle < HELD_LIMIT && !done; wait_cycle++) begin
      @(negedge clk);
      done = results_done == results_before + 1;
    end
    check(done, $sformatf("held burst not returned %0d cycles after mbist_en fell", HELD_LIMIT));
    if (done) $display("  held burst returned %0d cycles after mbist_en fell", cycle - release_done_cycle);
  endtask

  // data phase of a transfer driven by hand, one entry a bus cycle
  localparam int TRACE_LIMIT = 64;
  logic trace_ready [TRACE_LIMIT];
  logic trace_resp [TRACE_LIMIT];
  longint trace_edge [TRACE_LIMIT];
  int trace_length = 0;
  longint bus_edges = 0;

  always @(posedge bus_clock) bus_edges++;

  // Drive one transfer and keep HREADYOUT and HRESP for each cycle of its data phase, with
  // the count of bus clock edges at the start of the cycle. The caller holds the bus.
  task automatic traced_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    trace_length = 0;
    @(negedge bus_clock);
    check(ahb_ready === 1'b1, "HREADY low before a traced transfer");
    ahb_setup(0, write, address, 3'd2, wdata);
    ahb_present(0);
    @(negedge bus_clock);
    ahb_present_idle();
    ahb_sel = 1'b0;
    ahb_wdata = write ? wdata : random_next();
    forever begin
      trace_ready[trace_length] = ahb_readyout;
      trace_resp[trace_length] = ahb_resp;
      trace_edge[trace_length] = bus_edges;
      trace_length++;
      if (ahb_readyout !== 1'b0 || trace_length == TRACE_LIMIT) break;
      @(negedge bus_clock);
    end
    rdata = ahb_rdata;
    @(posedge bus_clock);
  endtask

  function automatic string trace_text();
    string text;
    if (trace_length == TRACE_LIMIT && trace_ready[TRACE_LIMIT - 1] === 1'b0) return $sformatf(" low for %0d cycles", TRACE_LIMIT);
    text = "";
    for (int index = 0; index < trace_length; index++) text = {text, $sformatf(" %b%b", trace_ready[index], trace_resp[index])};
    return text;
  endfunction

  // Wait cycles are OKAY with HREADYOUT low. They end in one OKAY cycle with HREADYOUT high
  // or in the two ERROR cycles, the first with HREADYOUT low.
  function automatic bit trace_legal(output bit error);
    int last;
    last = trace_length - 1;
    error = trace_resp[last] === 1'b1;
    if (trace_ready[last] !== 1'b1) return 1'b0;
    if (error && (last < 1 || trace_ready[last - 1] !== 1'b0 || trace_resp[last - 1] !== 1'b1)) return 1'b0;
    if (!error && trace_resp[last] !== 1'b0) return 1'b0;
    for (int index = 0; index < last - int'(error); index++) begin
      if (trace_ready[index] !== 1'b0 || trace_resp[index] !== 1'b0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Retry CONFIG after rst_n rises until it is OKAY, within three clk and seven hclk
  // cycles of the rise. The caller holds the bus.
  task automatic retry_config(input real release_time, input logic [31:0] config_value, input string what);
    real delay;
    bit okay;
    okay = 1'b0;
    for (int attempt = 0; attempt < 20 && !okay; attempt++) begin
      ahb_setup(0, 1'b0, ADDRESS_CONFIG, 3'd2, 32'h0);
      ahb_run(1);
      if (!op_resp[0]) begin
        okay = 1'b1;
        delay = op_accept_time[0] - release_time;
        check(op_rdata[0] == config_value, $sformatf("CONFIG retried %s is %h, expected %h", what, op_rdata[0], config_value));
        check(delay <= 3.0 * clk_period + 7.0 * hclk_period, $sformatf("CONFIG retried %s still gave ERROR %0.1f ns after rst_n rose",
              what, delay));
      end
    end
    check(okay, $sformatf("CONFIG retried %s never answered OKAY", what));
  endtask

  // With the core in reset, a CONFIG read in the first cycle after a fabric reset is taken
  // and ends with ERROR once the fabric side sees the core reset again.
  task automatic hook_fabric_reset_in_core_reset(input logic [31:0] config_value);
    logic [31:0] data;
    real release_time;
    bit error;
    bit legal;
    @(posedge clk);
    #(clk_period / 4.0);
    core_reset_assert();
    ahb_acquire();
    repeat (4) @(negedge bus_clock);
    hresetn = 1'b0;
    repeat (2) @(posedge bus_clock);
    #1.0;
    hresetn = 1'b1;
    traced_transfer(1'b0, ADDRESS_CONFIG, 32'h0, data);
    legal = trace_legal(error);
    check(legal && error, $sformatf("CONFIG read in the first cycle after hresetn, rst_n low: HREADYOUT and HRESP%s, not the ERROR response",
          trace_text()));
    $display("  CONFIG read in the first cycle after hresetn with rst_n low:%s", trace_text());
    repeat (2) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    release_time = $realtime;
    retry_config(release_time, config_value, "after the core reset");
    ahb_release();
  endtask

  // Sweep the fall of rst_n over a CONFIG read. A read still waiting on the core stops
  // waiting within three bus clock edges of the fall and ends with ERROR, unless the core's
  // answer reached the fabric side first.
  task automatic hook_core_reset_sweep(input logic [31:0] config_before, input logic [31:0] config_reset, input int phases,
                                       input int step_ps);
    logic [31:0] data;
    longint fall_edges;
    longint final_edge;
    real offset;
    string what;
    int error_phases;
    bit error;
    bit legal;
    error_phases = 0;
    for (int phase = 0; phase < phases; phase++) begin
      expect_write(ADDRESS_CONFIG, config_before, 1'b0, "CONFIG before a core reset");
      offset = 1.0 + phase * step_ps / 1000.0;
      what = $sformatf("CONFIG read with rst_n falling %0.1f ns after its address edge", offset);
      ahb_acquire();
      fork
        traced_transfer(1'b0, ADDRESS_CONFIG, 32'h0, data);
        begin
          @(negedge bus_clock);
          @(posedge bus_clock);
          #(offset);
          core_reset_assert();
          fall_edges = bus_edges;
        end
      join
      legal = trace_legal(error);
      final_edge = trace_edge[trace_length - 1 - int'(error && trace_length > 1)];
      check(legal, $sformatf("%s: HREADYOUT and HRESP%s, no legal response", what, trace_text()));
      if (legal) begin
        check(final_edge <= fall_edges + 3, $sformatf("%s: still waiting %0d edges after the fall", what, final_edge - fall_edges));
        if (!error) check(data == config_before, $sformatf("%s: OKAY with %h, expected %h", what, data, config_before));
        if (error) error_phases++;
        $display("  rst_n fell %0.1f ns after the address edge: %s after %0d cycles,%s", offset, response_name(error), trace_length,
                 trace_text());
      end
      repeat (2) @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1'b1;
      retry_config($realtime, config_reset, $sformatf("after rst_n fell %0.1f ns after the address edge", offset));
      ahb_release();
    end
    check(error_phases > 0, "no CONFIG read was cut by the core reset");
    $display("  %0d of %0d CONFIG reads ended with ERROR", error_phases, phases);
  endtask

  // reset bypass: in test mode the registers answer in the first cycle after rst_n
  task automatic hook_scan_reset(input logic [31:0] config_value);
    @(negedge bus_clock);
    #(scan_period / 4.0);
    core_reset_assert();
    check_id("during the core reset in test mode");
    expect_read(ADDRESS_CONFIG, 32'h0, 32'h0, 1'b1, "CONFIG during the core reset in test mode");
    ahb_acquire();
    @(posedge bus_clock);
    ahb_setup(0, 1'b0, ADDRESS_CONFIG, 3'd2, 32'h0);
    fork
      ahb_run(1);
      begin
        @(negedge bus_clock);
        #1.0;
        rst_n = 1'b1;
      end
    join
    check(!op_resp[0] && op_rdata[0] == config_value, $sformatf("CONFIG read in the first cycle after rst_n in test mode: %s %h",
          response_name(op_resp[0]), op_rdata[0]));
    ahb_release();
  endtask

  // alternate ID, answered by the fabric root, with CONFIG, which crosses to the core side
  localparam int GROUP_READS = 8;
  localparam int GROUP_READ_LIMIT = 200;
  int capture_waits [GROUP_READS];
  bit capture_answered = 1'b0;

  task automatic group_transfers(output int waits [GROUP_READS], output bit answered);
    ahb_acquire();
    for (int index = 0; index < GROUP_READS; index++) begin
      ahb_setup(index, 1'b0, index % 2 == 0 ? ADDRESS_ID : ADDRESS_CONFIG, 3'd2, 32'h0);
      op_rdata[index] = 32'hDEAD_BEEF;
      op_resp[index] = 1'b1;
      op_waits[index] = -1;
    end
    fork
      begin
        fork
          ahb_run(GROUP_READS);
          repeat (GROUP_READ_LIMIT) @(negedge bus_clock);
        join_any
        disable fork;
      end
    join
    answered = ahb_run_done;
    if (!answered) begin
      ahb_present_idle();
      ahb_sel = 1'b0;
    end
    for (int index = 0; index < GROUP_READS; index++) waits[index] = op_waits[index];
    ahb_release();
  endtask

  // change scan_en with scan_clk held low, 40 ns after its fall and 35 ns before its next rise
  task automatic hook_scan_enable(input bit value);
    // read the register interface in capture, as the reference for the shift
    if (value) begin
      group_transfers(capture_waits, capture_answered);
      check(capture_answered, "register reads in capture got no answer");
      $display("  register reads in capture: CONFIG after %0d waits back to back", capture_waits[GROUP_READS - 1]);
    end
    ahb_acquire();
    @(negedge scan_clk);
    scan_clock_held = 1'b1;
    #(scan_period * 0.8);
    scan_en = value;
    #(scan_period * 0.4);
    scan_clock_held = 1'b0;
    @(posedge scan_clk);
    $display("  scan_en %b at %0.1f ns, scan_clk resumed", value, $realtime);
    ahb_release();
  endtask

  // drive scan_in 40 ns after each rising edge of scan_clk and strobe scan_out 5 ns later, as the test controller does
  task automatic hook_scan_shift(input int cycles, input logic [31:0] config_value);
    bit chain_data;
    ahb_acquire();
    check(scan_en === 1'b1, "shift hook run with scan_en low");
    chain_data = 1'b0;
    repeat (cycles) begin
      @(posedge scan_clk);
      #(scan_period * 0.8);
      scan_in = random_next()[23:0];
      #(scan_period * 0.1);
      if (scan_out !== '0) chain_data = 1'b1;
    end
    $display("  %0d scan_clk cycles shifted", cycles);
    ahb_release();
    if (chain_data) $display("  scan_out carried chain data, so the shift clocks are left to the chains");
    else check_shift_groups(config_value);
  endtask

  // Where no chain reaches scan_out (the RTL and the synthesized netlist), every register keeps
  // its function in shift. Each group clock then shows in the register interface: the fabric
  // root carries group 2's shift clock and the core side of the AHB unit hangs on group 1's.
  task automatic check_shift_groups(input logic [31:0] config_value);
    int waits [GROUP_READS];
    bit answered;
    reading_in_shift = 1'b1;
    group_transfers(waits, answered);
    reading_in_shift = 1'b0;
    check(answered, $sformatf("register reads in shift got no answer within %0d scan_clk cycles: group 1 or group 2 shift clock stopped",
          GROUP_READ_LIMIT));
    if (!answered) return;
    // The first crossing after the idle shift may be shorter, so only the later ones are
    // held to the wait counts seen in capture, where every root follows scan_clk directly.
    for (int index = 0; index < GROUP_READS; index += 2) begin
      check(!op_resp[index] && id_good(op_rdata[index]) && waits[index] == 0,
            $sformatf("ID read %0d in shift: %s %h after %0d waits; group 2 shift clock (fabric root) not following scan_clk",
            index / 2, response_name(op_resp[index]), op_rdata[index], waits[index]));
      check(!op_resp[index + 1] && op_rdata[index + 1] == config_value && (index == 0 || waits[index + 1] == capture_waits[index + 1]),
            $sformatf("CONFIG read %0d in shift: %s %h after %0d waits, %h after %0d in capture; group 1 shift clock not following scan_clk",
            index / 2, response_name(op_resp[index + 1]), op_rdata[index + 1], waits[index + 1], config_value, capture_waits[index + 1]));
    end
    $display("  register reads in shift: CONFIG after %0d waits back to back, %0d in capture", waits[GROUP_READS - 1],
             capture_waits[GROUP_READS - 1]);
    check_shift_bist();
  endtask

  // The BIST controller is on group 0, so a run requested in shift shows as running in
  // STATUS only while group 0's shift clock follows scan_clk. The march then goes on
  // until the resets that end the shift stop it.
  localparam int SHIFT_BIST_POLLS = 40;

  task automatic check_shift_bist();
    logic [31:0] status;
    bit running;
    bit done_seen;
    reading_in_shift = 1'b1;
    done_seen = 1'b0;
    @(negedge scan_clk);
    mbist_en = 1'b1;
    running = 1'b0;
    for (int polls = 0; polls < SHIFT_BIST_POLLS && !running; polls++) begin
      read_status(status);
      running = status[5];
      if (mbist_done !== 1'b0) done_seen = 1'b1;
    end
    @(negedge scan_clk);
    mbist_en = 1'b0;
    reading_in_shift = 1'b0;
    check(running, $sformatf("BIST requested in shift never showed running in %0d STATUS reads (last %h): group 0 shift clock not following scan_clk",
          SHIFT_BIST_POLLS, status));
    check(!done_seen, "mbist_done high while a BIST requested in shift was starting");
    $display("  BIST requested in shift: STATUS %h, left running until the resets", status);
  endtask

  // Assert both resets after a shift and hold them over two rising edges of scan_clk.
  // hresetn is released a cycle ahead of rst_n, because the AHB master stops while
  // hresetn is low and the CONFIG read must be presented for the first cycle after rst_n.
  task automatic hook_scan_resets(input logic [31:0] config_value);
    ahb_acquire();
    @(posedge scan_clk);
    #(scan_period * 0.8);
    core_reset_assert();
    hresetn = 1'b0;
    repeat (2) @(posedge scan_clk);
    check(outputs_judged(), "both resets asserted but the shift state is still marked");
    #(scan_period * 0.8);
    hresetn = 1'b1;
    ahb_setup(0, 1'b0, ADDRESS_CONFIG, 3'd2, 32'h0);
    fork
      ahb_run(1);
      begin
        @(negedge bus_clock);
        #1.0;
        rst_n = 1'b1;
      end
    join
    check(!ahb_aborted && !op_resp[0] && op_rdata[0] == config_value, $sformatf("CONFIG read in the first cycle after both resets in test mode: %s %h",
          response_name(op_resp[0]), op_rdata[0]));
    ahb_release();
  endtask

  task automatic run_hook(input int number);
    case (number)
      HOOK_POLL_TRAINING: hook_poll_training();
      HOOK_FIGURES: hook_figures(longint'(hook_argument[number][0]), longint'(hook_argument[number][1]));
      HOOK_FILL_BUFFERS: hook_fill_buffers();
      HOOK_IDLE_BUSY: hook_idle_busy();
      HOOK_OTHER_SLAVE: hook_other_slave(hook_argument[number][0], hook_argument[number][1]);
      HOOK_OWNED_READS: hook_owned_reads(hook_argument[number][0] >> 8, hook_argument[number][0] & 32'hFF,
                                         hook_argument[number][1], hook_argument[number][2]);
      HOOK_OWNED_COMMIT: hook_owned_commit(hook_argument[number][0] >> 8, hook_argument[number][0] & 32'hFF, hook_argument[number][1]);
      HOOK_CONFIG_MID_BURST: hook_config_mid_burst(hook_argument[number][0]);
      HOOK_CORE_RESET_MID: hook_core_reset_mid(hook_argument[number][0] >> 8, hook_argument[number][0] & 32'hFF);
      HOOK_FABRIC_RESET_MID: hook_fabric_reset_mid(hook_argument[number][0], hook_argument[number][1][15:0]);
      HOOK_CORE_RESET_FIRST: hook_core_reset_first(hook_argument[number][0]);
      HOOK_BIST: hook_bist(hook_argument[number][0] >> 8, hook_argument[number][0] & 32'hFF);
      HOOK_DISABLED: hook_disabled(hook_argument[number][0]);
      HOOK_SCAN_RESET: hook_scan_reset(hook_argument[number][0]);
      HOOK_SCAN_ENABLE: hook_scan_enable(hook_argument[number][0][0]);
      HOOK_SCAN_SHIFT: hook_scan_shift(int'(hook_argument[number][0]), hook_argument[number][1]);
      HOOK_SCAN_RESETS: hook_scan_resets(hook_argument[number][0]);
      HOOK_HELD_FIRST: hook_held_first(int'(hook_argument[number][0]), hook_argument[number][1]);
      HOOK_HELD_BIST: hook_held_bist(int'(hook_argument[number][0]));
      HOOK_CORE_RESET_TRAINING: hook_core_reset_training(int'(hook_argument[number][0]));
      HOOK_HELD_DISABLED: hook_held_disabled(int'(hook_argument[number][0]), int'(hook_argument[number][1]), hook_argument[number][2]);
      HOOK_BIST_ACROSS_RESET: hook_bist_across_reset(int'(hook_argument[number][0]));
      HOOK_FABRIC_RESET_IN_CORE_RESET: hook_fabric_reset_in_core_reset(hook_argument[number][0]);
      HOOK_CORE_RESET_SWEEP: hook_core_reset_sweep(hook_argument[number][0], hook_argument[number][1], int'(hook_argument[number][2]),
                                                   int'(hook_argument[number][3]));
      HOOK_HELD_REENABLED: hook_held_reenabled(int'(hook_argument[number][0]), int'(hook_argument[number][1]), hook_argument[number][2]);
      HOOK_HELD_REENABLED_BIST: hook_held_reenabled_bist(int'(hook_argument[number][0]), int'(hook_argument[number][1]),
                                                         hook_argument[number][2]);
      default: fail($sformatf("unknown hook %0d", number));
    endcase
  endtask

  task automatic start_hook(input int number);
    hooks_active++;
    case (number)
      HOOK_POLL_TRAINING: fork begin run_hook(HOOK_POLL_TRAINING); hooks_active--; end join_none
      HOOK_FILL_BUFFERS: fork begin run_hook(HOOK_FILL_BUFFERS); hooks_active--; end join_none
      HOOK_OWNED_READS: fork begin run_hook(HOOK_OWNED_READS); hooks_active--; end join_none
      HOOK_CONFIG_MID_BURST: fork begin run_hook(HOOK_CONFIG_MID_BURST); hooks_active--; end join_none
      HOOK_CORE_RESET_MID: fork begin run_hook(HOOK_CORE_RESET_MID); hooks_active--; end join_none
      HOOK_CORE_RESET_FIRST: begin
        core_reset_assert();
        fork begin run_hook(HOOK_CORE_RESET_FIRST); hooks_active--; end join_none
      end
      HOOK_BIST: fork begin run_hook(HOOK_BIST); hooks_active--; end join_none
      HOOK_DISABLED: fork begin run_hook(HOOK_DISABLED); hooks_active--; end join_none
      HOOK_HELD_FIRST: fork begin run_hook(HOOK_HELD_FIRST); hooks_active--; end join_none
      HOOK_HELD_BIST: fork begin run_hook(HOOK_HELD_BIST); hooks_active--; end join_none
      HOOK_HELD_DISABLED: fork begin run_hook(HOOK_HELD_DISABLED); hooks_active--; end join_none
      HOOK_BIST_ACROSS_RESET: fork begin run_hook(HOOK_BIST_ACROSS_RESET); hooks_active--; end join_none
      HOOK_HELD_REENABLED: fork begin run_hook(HOOK_HELD_REENABLED); hooks_active--; end join_none
      HOOK_HELD_REENABLED_BIST: fork begin run_hook(HOOK_HELD_REENABLED_BIST); hooks_active--; end join_none
      default: begin
        fail($sformatf("hook %0d cannot run alongside the plan", number));
        hooks_active--;
      end
    endcase
  endtask

  // plan steps
  task automatic step_wait();
    logic [31:0] status;
    bit idle;
    wait (queue_count == 0);
    idle = 1'b0;
    for (int polls = 0; polls < 2000 && !idle; polls++) begin
      read_status(status);
      idle = status[4:0] == 5'b0;
    end
    check(idle, $sformatf("engine still busy after its last result, STATUS %h", status));
  endtask

  task automatic step_preeq(input int modem, input int start);
    ahb_acquire();
    for (int tap = 0; tap < 24; tap++) begin
      ahb_setup(tap, 1'b1, tap_address(modem, tap), 3'd2, plan[start + tap][31:0]);
      op_trans[tap] = tap == 0 ? TRANS_NONSEQ : TRANS_SEQ;
    end
    ahb_run(24);
    for (int tap = 0; tap < 24; tap++) begin
      check(!op_resp[tap], $sformatf("pre-equalizer write of modem %0d tap %0d got ERROR", modem, tap));
    end
    ahb_release();
  endtask

  task automatic step_label(input int start, input int words);
    string text;
    text = "";
    for (int index = 0; index < words; index++) begin
      for (int position = 7; position >= 0; position--) begin
        text = $sformatf("%s%c", text, plan[start + index][8 * position +: 8]);
      end
    end
    while (text.len() > 0 && text.getc(text.len() - 1) == " ") text = text.substr(0, text.len() - 2);
    $display("cycle %0d: %s", cycle, text);
  endtask

  task automatic run_plan();
    int pc;
    logic [63:0] word;
    logic [7:0] op;
    logic [31:0] data;
    bit resp;
    int waits;
    int alternative;
    logic [63:0] expect_word;
    pc = 1;
    forever begin
      word = plan[pc];
      op = word[63:56];
      case (op)
        OP_WRITE: begin
          ahb_access(1'b1, word[15:0], word[50:48], plan[pc + 1][31:0], data, resp, waits);
          check(resp == word[52], $sformatf("write of %h to 0x%04h (size %0d): expected %s, got %s", plan[pc + 1][31:0],
                word[15:0], word[50:48], response_name(word[52]), response_name(resp)));
          pc += 2;
        end
        OP_READ, OP_READ_EITHER: begin
          alternative = op == OP_READ_EITHER ? last_alternative : 0;
          expect_word = plan[pc + 1 + alternative];
          ahb_access(1'b0, word[15:0], word[50:48], 32'h0, data, resp, waits);
          check(resp == word[52], $sformatf("read of 0x%04h (size %0d): expected %s, got %s", word[15:0], word[50:48],
                response_name(word[52]), response_name(resp)));
          if (!word[52] && !resp) begin
            check((data & expect_word[63:32]) == expect_word[31:0], $sformatf("read of 0x%04h gave %h, expected %h",
                  word[15:0], data & expect_word[63:32], expect_word[31:0]));
          end
          pc += op == OP_READ_EITHER ? 3 : 2;
        end
        OP_BURST: begin
          drive_burst(pc + 1, int'(word[15:0]), word[16]);
          pc += 1 + int'(word[15:0]);
        end
        OP_EXPECT: begin
          push_expected(pc + 1, 1);
          pc += 14;
        end
        OP_EXPECT_EITHER: begin
          push_expected(pc + 1, 2);
          pc += 27;
        end
        OP_WAIT: begin
          step_wait();
          pc += 1;
        end
        OP_HOOK: begin
          for (int index = 0; index < 4; index++) begin
            hook_argument[word[44:40]][index] = index < int'(word[15:0]) ? plan[pc + 1 + index][31:0] : 32'h0;
          end
          if (word[39]) start_hook(int'(word[47:40]));
          else run_hook(int'(word[47:40]));
          pc += 1 + int'(word[15:0]);
        end
        OP_JOIN: begin
          wait (hooks_active == 0);
          pc += 1;
        end
        OP_GAP: begin
          gap_cycles = int'(word[15:0]);
          pc += 1;
        end
        OP_IDLE: begin
          repeat (int'(word[15:0])) @(negedge clk);
          pc += 1;
        end
        OP_PREEQ: begin
          step_preeq(int'(word[8:0]), pc + 1);
          pc += 25;
        end
        OP_LABEL: begin
          step_label(pc + 1, int'(word[7:0]));
          pc += 1 + int'(word[7:0]);
        end
        OP_END: begin
          break;
        end
        default: begin
          fail($sformatf("unknown plan step %h at word %0d", word, pc));
          break;
        end
      endcase
      if (pc >= PLAN_WORDS) begin
        fail("plan runs past its end");
        break;
      end
    end
    if (op == OP_END) plan_done = 1'b1;
  endtask

  // run
  initial begin
    string path;
    for (int index = 0; index < PLAN_WORDS; index++) plan[index] = '0;
    #1;
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    void'(random_next());
    path = {"tests/cases/plan_", test_name, ".hex"};
    $readmemh(path, plan);
    if (plan[0] !== MAGIC) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, plan %s%s", test_name, seed, clk_period, hclk_period, path,
             test_mode ? ", test mode on scan_clk" : "");

    // reset both domains
    rst_n = 1'b0;
    hresetn = 1'b0;
    dm_idle();
    repeat (6) @(negedge bus_clock);
    hresetn = 1'b1;
    repeat (4) @(negedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    check_id("after reset");
    run_plan();
    if (queue_count != 0) fail($sformatf("%0d expected results never arrived", queue_count));
    if (hooks_active != 0) fail($sformatf("%0d hooks still running", hooks_active));
    finish_run();
  end

endmodule
