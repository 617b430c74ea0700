// ------------------------------------------------------------------
// kylite_trg_tb.sv                  Top-level self-checking testbench
// ------------------------------------------------------------------
`timescale 1ns/1ps

module kylite_trg_tb;

  import trg_pkg::*;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------
  localparam real PCLK_PERIOD   = 40.0;
  localparam real PCLK_OFFSET   = 3.7;
  localparam real DRIVE_DELAY   = 1.0;
  localparam real RESET_MIN_NS  = 120.0;
  localparam real RESET_LONG_NS = 3000.0;
  localparam real RESET_HOLD_NS = 1280.0;

  // Reset edges are placed at fractions of a ns that no clock edge
  // has (clk .0 .25 .5 .75, pclk .7), so that the checkers never
  // sample in the same time step as a reset edge.

  localparam int  STIM_MAX      = 65536;
  localparam int  OPS_MAX       = 4096;
  localparam int  EXPECT_MAX    = 4096;
  localparam int  SETUP_MAX     = 1024;

  localparam int  APB_TIMEOUT   = 64;
  localparam int  POLL_LIMIT    = 200;
  localparam int  TAIL_CYCLES   = 100;
  localparam int  ERROR_LIMIT   = 20;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT       = 12'h010;
  localparam logic [11:0] ADDR_GLOBAL       = 12'h014;
  localparam logic [11:0] ADDR_STATE_ADDR   = 12'h020;
  localparam logic [11:0] ADDR_STATE_WDATA0 = 12'h024;
  localparam logic [11:0] ADDR_STATE_WDATA1 = 12'h028;
  localparam logic [11:0] ADDR_STATE_CMD    = 12'h02C;
  localparam logic [11:0] ADDR_STATE_RDATA0 = 12'h030;
  localparam logic [11:0] ADDR_STATE_RDATA1 = 12'h034;
  localparam logic [11:0] ADDR_PMT_CFG      = 12'h100;

  localparam logic [31:0] ID_VALUE          = {24'h4B5401, 8'(CAND_DEPTH)};
  localparam logic [31:0] GLOBAL_RESET      = 32'h0000_0045;
  localparam logic [31:0] PMT_CFG_RESET     = 32'h0000_2040;

  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_RUNNING   = 1;
  localparam int STATUS_IDLE      = 2;
  localparam int STATUS_COMMIT    = 3;

  typedef enum int {MODE_QUIET, MODE_REPLAY, MODE_FREE, MODE_DIRECT} trig_mode_t;

  // ----------------------------------------------------------------
  // Pins and design
  // ----------------------------------------------------------------
  logic             clk = 1'b0;
  logic             pclk = 1'b0;
  logic             rst_n = 1'b1;
  logic             presetn = 1'b1;
  logic [3:0]       pix_valid = '0;
  logic [3:0]       pix_sof = '0;
  logic [3:0][31:0] pix_data = '0;
  logic             trig_valid;
  logic [31:0]      trig_word;
  logic [11:0]      apb_paddr = '0;
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [31:0]      apb_pwdata = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic [7:0]       scan_out;
  bit               aligned_check = 1'b0;

  kylite_trg dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .pix_nw_valid (pix_valid[0]),
    .pix_ne_valid (pix_valid[1]),
    .pix_sw_valid (pix_valid[2]),
    .pix_se_valid (pix_valid[3]),
    .pix_nw_sof   (pix_sof[0]),
    .pix_ne_sof   (pix_sof[1]),
    .pix_sw_sof   (pix_sof[2]),
    .pix_se_sof   (pix_sof[3]),
    .pix_nw_data  (pix_data[0]),
    .pix_ne_data  (pix_data[1]),
    .pix_sw_data  (pix_data[2]),
    .pix_se_data  (pix_data[3]),
    .trig_valid   (trig_valid),
    .trig_word    (trig_word),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  trg_pin_checker u_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_data      (pix_data),
    .aligned_check (aligned_check),
    .trig_valid    (trig_valid),
    .trig_word     (trig_word),
    .paddr         (apb_paddr),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr)
  );

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------
  real        clk_period = 12.5;
  string      test_name = "";
  string      case_name = "";
  int         errors = 0;
  realtime    watchdog_limit = 0;
  longint     core_cycle = 0;
  realtime    core_release_time = 0;
  realtime    clk_rise_time = 0;
  int         presetn_falls = 0;
  trig_mode_t trig_mode = MODE_QUIET;

  // Case contents
  logic [43:0]  setup_mem  [0:SETUP_MAX-1];
  logic [143:0] stim_mem   [0:STIM_MAX-1];
  logic [47:0]  ops_mem    [0:OPS_MAX-1];
  logic [63:0]  expect_mem [0:EXPECT_MAX-1];
  int           op_cycle   [0:OPS_MAX-1];
  int           setup_count = 0;
  int           stim_count = 0;
  int           ops_count = 0;
  int           expect_count = 0;

  // Replay progress
  int  stim_cycle = -1;
  bit  replay_running = 1'b0;
  bit  replay_abort = 1'b0;
  bit  replay_cut = 1'b0;
  int  expect_next = 0;
  int  words_seen = 0;
  int  first_word_cycle = 0;
  int  last_word_cycle = 0;
  int  missed_cycle = -1;

  // Case operations
  int  ops_requested = 0;
  int  ops_started = 0;
  int  ops_done = 0;
  bit  ops_hold = 1'b0;

  // Bus ownership and the setup edges of the transfers
  bit  apb_busy = 1'b0;
  int  apb_setups = 0;
  realtime apb_setup_time = 0;

  // Directed frames, pixels by quadrant and local row and column
  logic [7:0]  frame_pixel [4][24][24];
  logic [31:0] direct_words [$];

  // Latency from the pins
  bit     frame_open = 1'b0;
  int     frame_beats = 0;
  bit     close_valid = 1'b0;
  bit     close_used = 1'b0;
  longint close_cycle = 0;
  int     latency_worst = -1;

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------
  function automatic string where_now();
    if (stim_cycle >= 0)
      return $sformatf("[%0t ns, %s stim cycle %0d]", $realtime, case_name, stim_cycle);
    return $sformatf("[%0t ns, %s]", $realtime, case_name);
  endfunction

  // A conditional of two literals is a padded vector, not a string
  function automatic string choose(input bit condition, input string when_set, input string when_clear);
    if (condition)
      return when_set;
    return when_clear;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s %s", where_now(), message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (latency_worst >= 0)
      $display("FIGURE latency_cycles %0d", latency_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Clocks, cycle count and watchdog
  // ----------------------------------------------------------------
  task automatic run_clocks();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(PCLK_OFFSET);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      end
    join_none
  endtask

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge clk)
    clk_rise_time = $realtime;

  initial begin
    forever begin
      #1000.0;
      if (watchdog_limit > 0 && $realtime > watchdog_limit) begin
        fail($sformatf("watchdog: test %s still running after %0t ns", test_name, watchdog_limit));
        finish_run();
      end
    end
  end

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------
  task automatic check_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int    previous;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    check_file({folder, "setup.hex"});
    check_file({folder, "stim.hex"});
    check_file({folder, "ops.hex"});
    check_file({folder, "expect.hex"});
    $readmemh({folder, "setup.hex"}, setup_mem);
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "ops.hex"}, ops_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);

    // Each file ends with a line of all ones
    setup_count = 0;
    while (setup_count < SETUP_MAX && setup_mem[setup_count] !== '1)
      setup_count++;
    stim_count = 0;
    while (stim_count < STIM_MAX && stim_mem[stim_count] !== '1)
      stim_count++;
    ops_count = 0;
    while (ops_count < OPS_MAX && ops_mem[ops_count] !== '1)
      ops_count++;
    expect_count = 0;
    while (expect_count < EXPECT_MAX && expect_mem[expect_count] !== '1)
      expect_count++;
    if (setup_count == SETUP_MAX || stim_count == STIM_MAX || ops_count == OPS_MAX || expect_count == EXPECT_MAX) begin
      fail($sformatf("case %s: a file has no terminator line or is too long", name));
      finish_run();
    end

    // Operation start cycles in order
    previous = 0;
    for (int n = 0; n < stim_count; n++) begin
      if (stim_mem[n][136]) begin
        if (previous < OPS_MAX)
          op_cycle[previous] = n;
        previous++;
      end
    end
    if (previous != ops_count) begin
      fail($sformatf("case %s: %0d op marks in stim.hex but %0d operations in ops.hex", name, previous, ops_count));
      finish_run();
    end
    for (int n = 1; n < expect_count; n++)
      if (expect_mem[n][63:32] <= expect_mem[n-1][63:32]) begin
        fail($sformatf("case %s: expect.hex cycles not increasing at line %0d", name, n));
        finish_run();
      end
    $display("case %s: %0d setup writes, %0d stim cycles, %0d operations, %0d trigger words",
             name, setup_count, stim_count, ops_count, expect_count);
  endtask

  function automatic int last_expect_cycle();
    if (expect_count == 0)
      return 0;
    return int'(expect_mem[expect_count-1][63:32]);
  endfunction

  // ----------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------
  // A transfer starts with its setup phase in the next pclk cycle and
  // is abandoned when presetn falls; done is clear for an abandoned one.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit done);
    int falls;
    int waits;
    rdata  = '0;
    slverr = 1'b0;
    done   = 1'b0;
    wait (!apb_busy);
    apb_busy = 1'b1;
    falls = presetn_falls;

    @(posedge pclk);
    #(DRIVE_DELAY);
    if (!presetn || falls != presetn_falls) begin
      apb_busy = 1'b0;
      return;
    end
    apb_paddr   = addr;
    apb_pwrite  = write;
    apb_pwdata  = write ? wdata : '0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_setups++;
    apb_setup_time = $realtime - DRIVE_DELAY;

    @(posedge pclk);
    #(DRIVE_DELAY);
    if (falls != presetn_falls) begin
      apb_busy = 1'b0;
      return;
    end
    apb_penable = 1'b1;

    // Wait states
    waits = 0;
    forever begin
      @(negedge pclk);
      if (falls != presetn_falls) begin
        apb_busy = 1'b0;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        $error("apb_pready stuck low: %s of %h not answered in %0d pclk cycles",
               choose(write, "write", "read"), addr, APB_TIMEOUT);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_busy    = 1'b0;
        return;
      end
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    done   = 1'b1;

    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr, done;
    apb_transfer(1'b1, addr, data, rdata, slverr, done);
    if (!done || slverr)
      fail($sformatf("write of %h to %h ended %s", data, addr, choose(done, "with PSLVERR", "without a response")));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr, done;
    apb_transfer(1'b0, addr, '0, data, slverr, done);
    if (!done || slverr)
      fail($sformatf("read of %h ended %s", addr, choose(done, "with PSLVERR", "without a response")));
  endtask

  task automatic apb_read_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  // Polls STATUS until a bit is set. Right after rst_n is released
  // the slave may still answer PSLVERR for a few pclk cycles.
  task automatic poll_status(input int bit_index, input string what);
    logic [31:0] data;
    bit slverr, done;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      apb_transfer(1'b0, ADDR_STATUS, '0, data, slverr, done);
      if (done && !slverr && data[bit_index])
        return;
      if (!done || slverr && apb_setup_time > core_release_time + 6 * PCLK_PERIOD) begin
        fail($sformatf("STATUS read while waiting for %s ended %s", what, choose(done, "with PSLVERR", "without a response")));
        return;
      end
    end
    fail($sformatf("STATUS.%s not set after %0d reads", what, POLL_LIMIT));
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits for the pclk edge that follows a clk edge most closely, so that
  // every step of a sweep meets its transfer at the same point of the
  // crossing. pclk edges fall at five phases of clk, 2.5 ns apart.
  task automatic align_setup();
    for (int count = 0; count < 8; count++) begin
      @(posedge pclk);
      if ($realtime - clk_rise_time < clk_period / 5.0)
        break;
    end
    #(DRIVE_DELAY);
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  task automatic assert_core_reset();
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // The master is reset with the slave, so psel drops at once
  task automatic assert_apb_reset();
    presetn = 1'b0;
    presetn_falls++;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
  endtask

  task automatic pulse_core_reset(input real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    assert_apb_reset();
    #(length_ns);
    release_apb_reset();
  endtask

  // ----------------------------------------------------------------
  // Bring-up before stim cycle 0
  // ----------------------------------------------------------------
  task automatic drive_idle();
    pix_valid = '0;
    pix_sof   = '0;
    pix_data  = '0;
  endtask

  task automatic setup_case();
    poll_status(STATUS_INIT_DONE, "init_done");
    for (int n = 0; n < setup_count; n++)
      apb_write(setup_mem[n][43:32], setup_mem[n][31:0]);
    poll_status(STATUS_RUNNING, "running");
    clk_cycles(16);
  endtask

  // Both resets get a falling edge, so that flops behind a clock that
  // is stopped in reset still see their asynchronous reset.
  task automatic power_on();
    trig_mode = MODE_QUIET;
    drive_idle();
    #(DRIVE_DELAY);
    assert_core_reset();
    assert_apb_reset();
    #(4 * PCLK_PERIOD);
    @(posedge pclk);
    #(DRIVE_DELAY);
    release_core_reset();
    release_apb_reset();
  endtask

  // ----------------------------------------------------------------
  // Case replay
  // ----------------------------------------------------------------
  // The case runs from the next clk cycle. The stimulus is changed just
  // after each rising edge, and the trigger checker samples on the
  // falling edge of the same cycle.
  task automatic replay_case();
    int tail_end;
    replay_running = 1'b1;
    replay_abort   = 1'b0;
    replay_cut     = 1'b0;
    expect_next    = 0;
    words_seen     = 0;
    missed_cycle   = -1;
    ops_requested  = 0;
    ops_started    = 0;
    ops_done       = 0;
    tail_end = stim_count + TAIL_CYCLES;
    if (last_expect_cycle() + 30 > tail_end)
      tail_end = last_expect_cycle() + 30;

    for (int n = 0; !replay_abort; n++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      stim_cycle = n;
      // Every case but errors has aligned, well-formed streams
      if (n == 0) begin
        trig_mode     = MODE_REPLAY;
        aligned_check = (case_name != "errors");
      end
      if (n < stim_count) begin
        pix_sof   = stim_mem[n][131:128];
        pix_valid = stim_mem[n][135:132];
        pix_data  = stim_mem[n][127:0];
        if (stim_mem[n][136] && !replay_cut)
          ops_requested++;
      end else begin
        drive_idle();
        if (n >= tail_end && ops_done == ops_requested)
          break;
        if (n >= tail_end + 4000) begin
          fail($sformatf("case operations not finished %0d cycles after the stimulus", n - stim_count));
          break;
        end
      end
    end
    drive_idle();

    if (!replay_cut) begin
      if (expect_next < expect_count)
        fail($sformatf("%0d of %0d trigger words not seen, first missing at cycle %0d",
                       expect_count - expect_next, expect_count, expect_mem[expect_next][63:32]));
      if (ops_done != ops_count)
        fail($sformatf("%0d of %0d operations done", ops_done, ops_count));
      trig_mode = MODE_QUIET;
    end
    aligned_check  = 1'b0;
    stim_cycle     = -1;
    replay_running = 1'b0;
  endtask

  // Replay in a process of its own. The flag is raised here, so that a
  // wait on it cannot pass before the process has started.
  task automatic start_replay();
    replay_running = 1'b1;
    fork
      replay_case();
    join_none
  endtask

  // Stops checking a replay that a core reset is about to interrupt;
  // the stimulus keeps running until replay_abort is set.
  task automatic cut_replay();
    replay_cut    = 1'b1;
    trig_mode     = MODE_QUIET;
    aligned_check = 1'b0;
  endtask

  task automatic abort_replay();
    replay_abort = 1'b1;
    wait (!replay_running);
  endtask

  // True when no case operation runs or starts within the next cycles
  function automatic bit ops_quiet(input int window);
    if (ops_done != ops_requested || ops_started != ops_requested)
      return 1'b0;
    if (ops_requested < ops_count && op_cycle[ops_requested] <= stim_cycle + window)
      return 1'b0;
    return 1'b1;
  endfunction

  // A stim cycle in the second half of the case that carries a beat,
  // away from every case operation
  function automatic int quiet_beat_cycle();
    for (int n = stim_count / 2; n < stim_count; n++) begin
      bit near;
      near = 1'b0;
      for (int k = 0; k < ops_count; k++)
        if (op_cycle[k] > n - 150 && op_cycle[k] < n + 150)
          near = 1'b1;
      if (!near && stim_mem[n][135:132] == 4'hF && stim_mem[n][131:128] == 4'h0)
        return n;
    end
    return stim_count / 2;
  endfunction

  task automatic wait_stim_cycle(input int cycle);
    wait (stim_cycle >= cycle || !replay_running);
  endtask

  // ----------------------------------------------------------------
  // Case operations
  // ----------------------------------------------------------------
  task automatic run_op(input int index);
    logic [3:0]  kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    string       what;
    int          start;
    kind  = ops_mem[index][47:44];
    addr  = ops_mem[index][43:32];
    data  = ops_mem[index][31:0];
    start = stim_cycle;
    what  = $sformatf("op %0d (kind %0d, %h, %h) marked at cycle %0d, started at %0d",
                      index, kind, addr, data, op_cycle[index], start);
    case (kind)
      4'd1, 4'd3: apb_transfer(1'b1, addr, data, rdata, slverr, done);
      4'd2, 4'd4, 4'd5: apb_transfer(1'b0, addr, '0, rdata, slverr, done);
      default: begin
        fail({what, ": unknown kind"});
        return;
      end
    endcase
    if (!done)
      fail({what, ": no response"});
    else if ((kind == 4'd3 || kind == 4'd4) && !slverr)
      fail({what, ": ended without PSLVERR"});
    else if ((kind == 4'd1 || kind == 4'd2 || kind == 4'd5) && slverr)
      fail({what, ": ended with PSLVERR"});
    else if (kind == 4'd2 && rdata !== data)
      fail($sformatf("%s: read %h", what, rdata));
  endtask

  initial begin : op_runner
    forever begin
      wait (ops_started < ops_requested && !ops_hold);
      ops_started++;
      run_op(ops_started - 1);
      ops_done++;
    end
  end

  // ----------------------------------------------------------------
  // Trigger words against the case
  // ----------------------------------------------------------------
  always @(negedge clk) begin
    if (rst_n && trig_mode == MODE_QUIET && trig_valid === 1'b1)
      fail($sformatf("trig_valid high with trig_word %h outside a case replay", trig_word));

    if (rst_n && trig_mode == MODE_DIRECT && trig_valid === 1'b1)
      direct_words.push_back(trig_word);

    if (rst_n && trig_mode == MODE_REPLAY && stim_cycle >= 0) begin
      if (expect_next < expect_count && int'(expect_mem[expect_next][63:32]) == stim_cycle) begin
        if (trig_valid !== 1'b1) begin
          fail($sformatf("trigger word %h expected, trig_valid low", expect_mem[expect_next][31:0]));
          missed_cycle = stim_cycle;
        end else if (trig_word !== expect_mem[expect_next][31:0]) begin
          fail($sformatf("trig_word %h, expected %h (difference %h)",
                         trig_word, expect_mem[expect_next][31:0], trig_word ^ expect_mem[expect_next][31:0]));
        end
        expect_next++;
      end else if (trig_valid === 1'b1) begin
        if (expect_next < expect_count && trig_word === expect_mem[expect_next][31:0]
            && int'(expect_mem[expect_next][63:32]) - stim_cycle <= 8)
          fail($sformatf("trig_word %h came %0d cycles before its expected cycle %0d", trig_word,
                         int'(expect_mem[expect_next][63:32]) - stim_cycle, expect_mem[expect_next][63:32]));
        else if (missed_cycle >= 0 && stim_cycle - missed_cycle <= 8)
          fail($sformatf("unexpected trig_word %h, %0d cycles after the word last missed",
                         trig_word, stim_cycle - missed_cycle));
        else
          fail($sformatf("unexpected trig_word %h", trig_word));
      end
      if (trig_valid === 1'b1) begin
        if (words_seen == 0)
          first_word_cycle = stim_cycle;
        last_word_cycle = stim_cycle;
        words_seen++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Latency at the pins
  // ----------------------------------------------------------------
  // A processed word belongs to the last frame whose 144 beats were
  // complete at the west pins; only one word may claim each frame.
  always @(negedge clk) begin
    if (!rst_n) begin
      frame_open  = 1'b0;
      close_valid = 1'b0;
    end else begin
      if (trig_valid === 1'b1 && trig_word[30]) begin
        if (!close_valid || close_used) begin
          fail($sformatf("processed trig_word %h with no complete frame at the pins", trig_word));
        end else begin
          if (int'(core_cycle - close_cycle) > latency_worst)
            latency_worst = int'(core_cycle - close_cycle);
          close_used = 1'b1;
        end
      end

      if (pix_valid == 4'hF && (pix_sof & pix_valid) == 4'hF) begin
        frame_open  = 1'b1;
        frame_beats = 1;
      end else if (pix_valid == 4'hF && (pix_sof & pix_valid) == 4'h0) begin
        if (frame_open)
          frame_beats++;
      end else if (pix_valid != 4'h0) begin
        frame_open = 1'b0;
      end
      if (frame_open && frame_beats == 144) begin
        frame_open  = 1'b0;
        close_valid = 1'b1;
        close_used  = 1'b0;
        close_cycle = core_cycle;
      end
    end
  end

  // ----------------------------------------------------------------
  // Case replay tests
  // ----------------------------------------------------------------
  task automatic test_replay();
    power_on();
    setup_case();
    replay_case();
    case (test_name)
      "mask":  directed_mask_writeback();
      "burst": directed_south_persistence();
      "gaps":  test_restart_close();
      default: ;
    endcase
    if (test_name == "workload") begin
      if (words_seen < 2)
        fail("workload: fewer than two trigger words, no frame rate");
      else if ((last_word_cycle - first_word_cycle) % (words_seen - 1) == 0)
        $display("FIGURE frame_cycles %0d", (last_word_cycle - first_word_cycle) / (words_seen - 1));
      else
        $display("FIGURE frame_cycles %0.2f", real'(last_word_cycle - first_word_cycle) / real'(words_seen - 1));
    end
  endtask

  // ----------------------------------------------------------------
  // Directed frames
  // ----------------------------------------------------------------
  function automatic logic [31:0] trigger_word(input bit fire, input bit frame_valid, input int frame,
                                               input int hits, input int persistence, input int row,
                                               input int column, input int excess);
    return {fire, frame_valid, 2'(frame), 4'(hits), 4'(persistence), 6'(row), 6'(column), 8'(excess)};
  endfunction

  task automatic clear_pixels();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int row = 0; row < 24; row++)
        for (int column = 0; column < 24; column++)
          frame_pixel[quadrant][row][column] = 8'd0;
  endtask

  task automatic drive_beat(input int beat);
    @(posedge clk);
    #(DRIVE_DELAY);
    pix_valid = 4'hF;
    pix_sof   = (beat == 0) ? 4'hF : 4'h0;
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int lane = 0; lane < 4; lane++)
        pix_data[quadrant][8*lane +: 8] = frame_pixel[quadrant][beat / 6][4 * (beat % 6) + lane];
  endtask

  // One frame back to back, in local order
  task automatic drive_frame();
    for (int beat = 0; beat < 144; beat++)
      drive_beat(beat);
    @(posedge clk);
    #(DRIVE_DELAY);
    drive_idle();
  endtask

  task automatic start_direct(input string name);
    power_on();
    case_name = name;
    poll_status(STATUS_INIT_DONE, "init_done");
    trig_mode = MODE_DIRECT;
    direct_words.delete();
    clear_pixels();
  endtask

  task automatic start_run();
    apb_write(ADDR_CTRL, 32'd1);
    poll_status(STATUS_RUNNING, "running");
    clk_cycles(16);
  endtask

  task automatic check_word(input logic [31:0] expected, input string what);
    logic [31:0] word;
    for (int cycle = 0; cycle < 60 && direct_words.size() == 0; cycle++)
      @(posedge clk);
    if (direct_words.size() == 0) begin
      fail($sformatf("%s: no trigger word, expected %h", what, expected));
      return;
    end
    word = direct_words.pop_front();
    if (word !== expected)
      fail($sformatf("%s: trig_word %h, expected %h (difference %h)", what, word, expected, word ^ expected));
  endtask

  task automatic finish_direct();
    clk_cycles(60);
    if (direct_words.size() != 0)
      fail($sformatf("%0d unexpected trigger words, first %h", direct_words.size(), direct_words[0]));
    trig_mode = MODE_QUIET;
  endtask

  task automatic state_write(input int quadrant, input int word_addr, input logic [63:0] value);
    apb_write(ADDR_STATE_ADDR, {22'd0, 2'(quadrant), 8'(word_addr)});
    apb_write(ADDR_STATE_WDATA0, value[31:0]);
    apb_write(ADDR_STATE_WDATA1, value[63:32]);
    apb_write(ADDR_STATE_CMD, 32'd1);
  endtask

  task automatic state_read_check(input int quadrant, input int word_addr, input logic [63:0] expected,
                                  input string what);
    logic [31:0] low, high;
    apb_write(ADDR_STATE_ADDR, {22'd0, 2'(quadrant), 8'(word_addr)});
    apb_write(ADDR_STATE_CMD, 32'd2);
    apb_read(ADDR_STATE_RDATA0, low);
    apb_read(ADDR_STATE_RDATA1, high);
    if ({high, low} !== expected)
      fail($sformatf("%s: quadrant %0d word %0d reads %h_%h, expected %h_%h", what, quadrant, word_addr,
                     high, low, expected[63:32], expected[31:0]));
  endtask

  // Mask bits survive the write-back. Sixteen consecutive words pass
  // through every entry of the partition's word buffer.
  task automatic directed_mask_writeback();
    logic [63:0] masked;
    masked = 64'h0000_0000_0000_8000;
    start_direct("mask write-back");
    poll_status(STATUS_IDLE, "idle");
    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int word_addr = 16; word_addr < 32; word_addr++)
        state_write(quadrant, word_addr, masked);
    start_run();

    fork
      drive_frame();
      begin
        clk_cycles(20);
        apb_write(ADDR_CTRL, 32'd0);
      end
    join
    check_word(trigger_word(0, 1, 0, 0, 0, 0, 0, 0), "dark frame");
    poll_status(STATUS_IDLE, "idle");

    for (int quadrant = 0; quadrant < 4; quadrant++)
      for (int word_addr = 15; word_addr <= 32; word_addr++)
        state_read_check(quadrant, word_addr, (word_addr == 15 || word_addr == 32) ? 64'd0 : masked,
                         "state after a dark frame");
    finish_direct();
  endtask

  // Persistence from row 24 at column 4k - 1. SW (22,2) lights SW
  // (21..23, 1..3) alone, then NW (23,4) takes M from SW (23,3).
  task automatic directed_south_persistence();
    start_direct("south persistence");
    start_run();

    frame_pixel[2][22][2] = 8'd100;
    drive_frame();
    check_word(trigger_word(0, 1, 0, 9, 1, 26, 1, 100), "spot at SW (22,2)");

    clear_pixels();
    frame_pixel[0][23][4] = 8'd100;
    frame_pixel[0][23][5] = 8'd100;
    frame_pixel[2][23][4] = 8'd100;
    drive_frame();
    check_word(trigger_word(0, 1, 1, 15, 2, 23, 4, 255), "spot at NW (23,4) after SW (22,2)");
    finish_direct();
  endtask

  // ----------------------------------------------------------------
  // Restart before idle
  // ----------------------------------------------------------------
  // Restart soon after a close, before STATUS.idle is set. Beat 143
  // waits for the setup phase of the CTRL write that sets run again.
  // NW (23,22) lights the nine patches around module (23,22), six of
  // them in NW and three in SW.
  task automatic test_restart_close();
    bit last_due;
    int setups;
    start_direct("restart after a close");
    start_run();
    frame_pixel[0][23][22] = 8'd100;

    last_due = 1'b0;
    fork
      begin
        for (int beat = 0; beat < 143; beat++)
          drive_beat(beat);
        last_due = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY);
        drive_idle();
        wait (apb_setups != setups);
        drive_beat(143);
        @(posedge clk);
        #(DRIVE_DELAY);
        drive_idle();
      end
      begin
        clk_cycles(20);
        apb_write(ADDR_CTRL, 32'd0);
        wait (last_due);
        setups = apb_setups;
        apb_write(ADDR_CTRL, 32'd1);
      end
    join
    check_word(trigger_word(0, 1, 0, 9, 1, 22, 21, 100), "frame closed before the restart");

    // B' = 400 >> 4 = 25, so X = 375 in the next frame
    poll_status(STATUS_RUNNING, "running");
    clk_cycles(16);
    drive_frame();
    check_word(trigger_word(0, 1, 1, 9, 1, 22, 21, 93), "frame after the restart, on the write-back");
    finish_direct();
  endtask

  // ----------------------------------------------------------------
  // Core reset tests
  // ----------------------------------------------------------------
  // Checks a response given while rst_n was asserted or being released:
  // PSLVERR with zero data, or a correct answer.
  task automatic check_reset_response(input string what, input bit compare, input logic [31:0] expected,
                                      input logic [31:0] rdata, input bit slverr, input bit done,
                                      input bit error_required);
    if (!done)
      fail({what, ": no response"});
    else if (error_required && !slverr)
      fail({what, ": ended without PSLVERR while rst_n was asserted"});
    else if (slverr && rdata !== '0)
      fail($sformatf("%s: PSLVERR with read data %h", what, rdata));
    else if (!slverr && compare && rdata !== expected)
      fail($sformatf("%s: read %h, expected %h", what, rdata, expected));
  endtask

  // rst_n alone, long enough for both synchronisers
  task automatic restart_core();
    trig_mode = MODE_QUIET;
    drive_idle();
    assert_core_reset();
    pclk_cycles(4);
    #(DRIVE_DELAY);
    release_core_reset();
  endtask

  // Minimum-length rst_n in mid-traffic, then a write in the first
  // pclk cycle after the release
  task automatic core_reset_short();
    logic [31:0] rdata;
    bit slverr, done;
    bit first_ok;

    wait_stim_cycle(quiet_beat_cycle());
    #(3.1);
    cut_replay();
    pulse_core_reset(RESET_MIN_NS);
    apb_transfer(1'b1, ADDR_GLOBAL, 32'h0000_0017, rdata, slverr, done);
    check_reset_response("GLOBAL write in the first pclk cycle after rst_n", 1'b0, '0, rdata, slverr, done, 1'b0);
    first_ok = done && !slverr;

    clk_cycles(40);
    abort_replay();
    poll_status(STATUS_INIT_DONE, "init_done");
    apb_read_check(ADDR_GLOBAL, first_ok ? 32'h0000_0017 : GLOBAL_RESET, "GLOBAL after a short rst_n");
    apb_write(ADDR_GLOBAL, GLOBAL_RESET);
  endtask

  // Long rst_n in mid-traffic: every transfer that ends inside it ends
  // with PSLVERR. The first transfer after it is an ID read.
  task automatic core_reset_long();
    logic [31:0] rdata;
    bit slverr, done;
    realtime release_time;

    wait_stim_cycle(quiet_beat_cycle());
    #(7.9);
    cut_replay();
    assert_core_reset();
    release_time = $realtime + RESET_LONG_NS;
    fork
      begin
        #(RESET_LONG_NS);
        release_core_reset();
      end
      begin
        pclk_cycles(4);
        for (int probe = 0; $realtime + 20 * PCLK_PERIOD < release_time; probe++) begin
          case (probe % 3)
            0: apb_transfer(1'b0, ADDR_ID, '0, rdata, slverr, done);
            1: apb_transfer(1'b1, ADDR_GLOBAL, 32'h0000_0033, rdata, slverr, done);
            default: apb_transfer(1'b0, ADDR_STATUS, '0, rdata, slverr, done);
          endcase
          check_reset_response($sformatf("transfer %0d during rst_n", probe), probe % 3 == 0, ID_VALUE,
                               rdata, slverr, done, $realtime - DRIVE_DELAY < release_time);
        end
      end
    join
    apb_transfer(1'b0, ADDR_ID, '0, rdata, slverr, done);
    check_reset_response("ID read in the first pclk cycle after rst_n", 1'b1, ID_VALUE, rdata, slverr, done, 1'b0);

    clk_cycles(40);
    abort_replay();
    poll_status(STATUS_INIT_DONE, "init_done");
    apb_read_check(ADDR_GLOBAL, GLOBAL_RESET, "GLOBAL after a long rst_n");
  endtask

  // Number of pclk cycles from the setup edge to the completion edge
  task automatic transfer_length(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                 output int cycles);
    logic [31:0] rdata;
    bit slverr, done;
    apb_transfer(write, addr, wdata, rdata, slverr, done);
    if (!done || slverr)
      fail($sformatf("transfer to %h failed while measuring its length", addr));
    cycles = int'(($realtime - DRIVE_DELAY - apb_setup_time) / PCLK_PERIOD) - 1;
  endtask

  // rst_n asserted in each pclk cycle of one read or one write
  task automatic core_reset_sweep(input bit write);
    logic [31:0] rdata;
    bit slverr, done;
    int length;
    int setups;
    real phase;
    string what;

    poll_status(STATUS_INIT_DONE, "init_done");
    if (write)
      transfer_length(1'b1, ADDR_GLOBAL, GLOBAL_RESET, length);
    else
      transfer_length(1'b0, ADDR_ID, '0, length);
    $display("%s sweep of rst_n over %0d pclk cycles", choose(write, "write", "read"), length + 2);

    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      phase = 2.37 + real'((cycle * 13) % 35);
      what  = $sformatf("%s with rst_n from pclk cycle %0d + %0.1f ns", choose(write, "GLOBAL write", "ID read"), cycle, phase);
      setups = apb_setups;
      fork
        apb_transfer(write, write ? ADDR_GLOBAL : ADDR_ID, 32'h0000_0010 + cycle, rdata, slverr, done);
        begin
          wait (apb_setups != setups);
          #(cycle * PCLK_PERIOD + phase - DRIVE_DELAY);
          pulse_core_reset(RESET_MIN_NS);
        end
      join
      check_reset_response(what, !write, ID_VALUE, rdata, slverr, done, 1'b0);

      apb_transfer(1'b0, ADDR_GLOBAL, '0, rdata, slverr, done);
      check_reset_response({what, ", then GLOBAL read"}, 1'b1, GLOBAL_RESET, rdata, slverr, done, 1'b0);

      // The write never lands after the release
      poll_status(STATUS_INIT_DONE, "init_done");
      apb_read_check(ADDR_GLOBAL, GLOBAL_RESET, {what, ", GLOBAL after init"});
      clk_cycles(64);
      apb_read_check(ADDR_GLOBAL, GLOBAL_RESET, {what, ", GLOBAL 64 cycles later"});
      apb_write(ADDR_GLOBAL, 32'h0000_003A);
      apb_read_check(ADDR_GLOBAL, 32'h0000_003A, {what, ", GLOBAL write after the sweep step"});
      apb_read_check(ADDR_ID, ID_VALUE, {what, ", ID after the sweep step"});
    end
  endtask

  // rst_n in the low half of each pclk cycle of a GLOBAL read, while clk
  // is low too. One of these cycles holds the acknowledge just before
  // apb_pready rises.
  task automatic core_reset_acknowledge_sweep();
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr, done;
    int length;
    int setups;
    string what;

    poll_status(STATUS_INIT_DONE, "init_done");
    align_setup();
    transfer_length(1'b0, ADDR_GLOBAL, '0, length);
    $display("read sweep of rst_n over the low halves of %0d pclk cycles", length);

    for (int cycle = 1; cycle <= length; cycle++) begin
      value = 32'h0000_0030 + cycle;
      what  = $sformatf("GLOBAL read of %h with rst_n in the low half of pclk cycle %0d", value, cycle);
      poll_status(STATUS_INIT_DONE, "init_done");
      apb_write(ADDR_GLOBAL, value);

      align_setup();
      setups = apb_setups;
      fork
        apb_transfer(1'b0, ADDR_GLOBAL, '0, rdata, slverr, done);
        begin
          wait (apb_setups != setups);
          repeat (cycle) @(posedge pclk);
          @(negedge pclk);
          @(negedge clk);
          #(0.63);
          pulse_core_reset(RESET_MIN_NS);
        end
      join
      check_reset_response(what, 1'b1, value, rdata, slverr, done, 1'b0);

      // First transfer after the release
      apb_transfer(1'b0, ADDR_GLOBAL, '0, rdata, slverr, done);
      check_reset_response({what, ", then GLOBAL read"}, 1'b1, GLOBAL_RESET, rdata, slverr, done, 1'b0);
      poll_status(STATUS_INIT_DONE, "init_done");
      apb_read_check(ADDR_GLOBAL, GLOBAL_RESET, {what, ", GLOBAL after init"});
      apb_read_check(ADDR_ID, ID_VALUE, {what, ", ID after the sweep step"});
    end
  endtask

  // rst_n at its minimum length in each quarter of the two pclk cycles
  // before and the two after the edge that starts a write, the third
  // after its setup edge. Before that edge no request exists yet, so
  // PSLVERR is required. rst_n clears both registers, so the written value
  // after the initialisation pass means a write performed after release.
  task automatic core_reset_start_sweep(input logic [11:0] addr, input logic [31:0] value,
                                        input logic [31:0] reset_value, input logic [11:0] other,
                                        input logic [31:0] other_reset, input int shift);
    logic [31:0] rdata;
    bit slverr, done;
    int setups;
    int earlier_errors;
    int refused;
    int failed;
    real delay;
    string what;

    refused = 0;
    failed  = 0;
    for (int quarter = -8; quarter <= 8; quarter++) begin
      delay = real'(12 + quarter) * PCLK_PERIOD / 4.0 + 0.63;
      what  = $sformatf("write of %h to %h with rst_n at quarter %0d from its start edge", value, addr, quarter);
      earlier_errors = errors;
      poll_status(STATUS_INIT_DONE, "init_done");

      // Same clk phase at the start edge in every step
      align_setup();
      pclk_cycles(shift);
      setups = apb_setups;
      fork
        apb_transfer(1'b1, addr, value, rdata, slverr, done);
        begin
          wait (apb_setups != setups);
          #(delay - DRIVE_DELAY);
          pulse_core_reset(RESET_MIN_NS);
        end
      join
      check_reset_response(what, 1'b0, '0, rdata, slverr, done, quarter < 0);
      if (done && slverr)
        refused++;

      poll_status(STATUS_INIT_DONE, "init_done");
      apb_read_check(addr, reset_value, {what, ", after init"});
      apb_read_check(other, other_reset, {what, ", other register after init"});
      clk_cycles(64);
      apb_read_check(addr, reset_value, {what, ", 64 cycles later"});
      if (errors != earlier_errors)
        failed++;
    end
    $display("rst_n sweep over the start of a write to %h: 17 steps, %0d with PSLVERR, %0d failed",
             addr, refused, failed);
  endtask

  // rst_n at its minimum length from just after the edge that ends the
  // setup phase of a write, at each of the five pclk phases against clk.
  // It is released just before a clk edge, so the clk domain leaves reset
  // as early as it can. The slave raises the request at its start edge,
  // before the link flag falls, and in one phase the request is still high
  // at the second clk edge after the clk domain leaves reset. The write
  // must end with PSLVERR and leave the register at its reset value.
  // At the bench's clock phases that phase leaves only 50 ps for the
  // assertion after the pclk edge and the release before the clk edge
  // together, hence the 20 ps offsets.
  task automatic core_reset_request_sweep(input logic [11:0] addr, input logic [31:0] value,
                                          input logic [31:0] reset_value);
    logic [31:0] rdata;
    bit slverr, done;
    int setups;
    int earlier_errors;
    int failed;
    realtime release_time;
    string what;

    failed = 0;
    for (int shift = 0; shift < 5; shift++) begin
      what = $sformatf("write of %h to %h with rst_n from the end of its setup phase, phase %0d", value, addr, shift);
      earlier_errors = errors;
      poll_status(STATUS_INIT_DONE, "init_done");

      align_setup();
      pclk_cycles(shift);
      setups = apb_setups;
      fork
        apb_transfer(1'b1, addr, value, rdata, slverr, done);
        begin
          wait (apb_setups != setups);
          @(posedge pclk);
          #(0.02);
          assert_core_reset();
          release_time = clk_rise_time
                       + clk_period * $ceil(($realtime + RESET_MIN_NS + 0.02 - clk_rise_time) / clk_period) - 0.02;
          #(release_time - $realtime);
          release_core_reset();
        end
      join
      check_reset_response(what, 1'b0, '0, rdata, slverr, done, 1'b1);

      poll_status(STATUS_INIT_DONE, "init_done");
      apb_read_check(addr, reset_value, {what, ", after init"});
      clk_cycles(64);
      apb_read_check(addr, reset_value, {what, ", 64 cycles later"});
      if (errors != earlier_errors)
        failed++;
    end
    $display("rst_n sweep from the end of the setup phase of a write to %h: 5 steps, %0d failed", addr, failed);
  endtask

  // rst_n at its minimum length in each clk cycle of a STATE_CMD read,
  // from its setup edge to the edge after the one that completes it. For
  // most of these cycles the register file is waiting for the memory's
  // answer, which the reset cancels, so the next transfers must still be
  // answered and a later state read must work.
  task automatic core_reset_state_read_sweep();
    logic [31:0] rdata;
    logic [63:0] value;
    bit slverr, done;
    int length;
    int steps;
    int setups;
    int quadrant;
    int word_addr;
    int earlier_errors;
    int refused;
    int failed;
    string what;

    poll_status(STATUS_INIT_DONE, "init_done");
    poll_status(STATUS_IDLE, "idle");
    apb_write(ADDR_STATE_ADDR, 32'd0);
    align_setup();
    transfer_length(1'b1, ADDR_STATE_CMD, 32'd2, length);
    steps = int'($ceil(real'(length + 1) * PCLK_PERIOD / clk_period));
    $display("STATE_CMD read sweep of rst_n over %0d clk cycles", steps + 1);

    refused = 0;
    failed  = 0;
    for (int cycle = 0; cycle <= steps; cycle++) begin
      quadrant  = cycle % 4;
      word_addr = (cycle * 37) % BEATS;
      value     = {16'h5A00 + 16'(cycle), 16'hC3C3, 16'h0F0F ^ 16'(cycle), 16'h8001};
      what      = $sformatf("STATE_CMD read of quadrant %0d word %0d with rst_n in clk cycle %0d",
                            quadrant, word_addr, cycle);
      earlier_errors = errors;
      poll_status(STATUS_INIT_DONE, "init_done");
      poll_status(STATUS_IDLE, "idle");
      state_write(quadrant, word_addr, value);

      align_setup();
      setups = apb_setups;
      fork
        apb_transfer(1'b1, ADDR_STATE_CMD, 32'd2, rdata, slverr, done);
        begin
          wait (apb_setups != setups);
          #(cycle * clk_period + 3.13 - DRIVE_DELAY);
          pulse_core_reset(RESET_MIN_NS);
        end
      join
      check_reset_response(what, 1'b0, '0, rdata, slverr, done, 1'b0);
      if (done && slverr)
        refused++;

      // First transfer after the release
      apb_transfer(1'b0, ADDR_ID, '0, rdata, slverr, done);
      check_reset_response({what, ", then ID read"}, 1'b1, ID_VALUE, rdata, slverr, done, 1'b0);

      // The initialisation pass has cleared the word
      poll_status(STATUS_INIT_DONE, "init_done");
      poll_status(STATUS_IDLE, "idle");
      state_read_check(quadrant, word_addr, 64'd0, {what, ", after the pass"});
      if (errors != earlier_errors)
        failed++;
    end
    $display("rst_n sweep over a STATE_CMD read: %0d steps, %0d with PSLVERR, %0d failed",
             steps + 1, refused, failed);
  endtask

  // rst_n held from each clk cycle of a GLOBAL read up to the cycle after
  // the one in which apb_pready rises, while the read's acknowledge is
  // still high. The transfers that start inside the reset must end with
  // PSLVERR before it is released, and the write among them is never
  // performed. The hold of 32 pclk cycles fits two such transfers and
  // stays below the master's time-out, so a late answer is reported as
  // late and not as missing.
  task automatic core_reset_hold_sweep();
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr, done;
    int length;
    int steps;
    int setups;
    int earlier_errors;
    int failed;
    realtime release_time;
    string what;
    string probe_name;

    poll_status(STATUS_INIT_DONE, "init_done");
    align_setup();
    transfer_length(1'b0, ADDR_GLOBAL, '0, length);
    steps = int'($ceil(real'(length + 1) * PCLK_PERIOD / clk_period));
    $display("GLOBAL read sweep of a held rst_n over %0d clk cycles", steps + 1);

    failed = 0;
    for (int cycle = 0; cycle <= steps; cycle++) begin
      value = 32'h0000_0050 + 32'(cycle % 32);
      what  = $sformatf("GLOBAL read of %h with rst_n held from clk cycle %0d", value, cycle);
      earlier_errors = errors;
      poll_status(STATUS_INIT_DONE, "init_done");
      apb_write(ADDR_GLOBAL, value);

      align_setup();
      setups       = apb_setups;
      release_time = 0;
      fork
        begin
          apb_transfer(1'b0, ADDR_GLOBAL, '0, rdata, slverr, done);
          check_reset_response(what, 1'b1, value, rdata, slverr, done, 1'b0);

          // Transfers inside the reset
          wait (release_time > 0);
          for (int probe = 0; $realtime + 16 * PCLK_PERIOD < release_time; probe++) begin
            probe_name = $sformatf("%s: %s %0d inside the reset", what,
                                   choose(probe % 2 == 0, "GLOBAL write", "ID read"), probe);
            if (probe % 2 == 0)
              apb_transfer(1'b1, ADDR_GLOBAL, value ^ 32'h0000_0022, rdata, slverr, done);
            else
              apb_transfer(1'b0, ADDR_ID, '0, rdata, slverr, done);
            if (!done)
              fail({probe_name, " ended without a response"});
            else if (rst_n !== 1'b0)
              fail({probe_name, " ended after the release ", choose(slverr, "with PSLVERR", "without PSLVERR")});
            else if (!slverr)
              fail({probe_name, " ended without PSLVERR"});
            else if (rdata !== '0)
              fail($sformatf("%s ended with PSLVERR and read data %h", probe_name, rdata));
          end
        end
        begin
          wait (apb_setups != setups);
          #(cycle * clk_period + 3.13 - DRIVE_DELAY);
          assert_core_reset();
          release_time = $realtime + RESET_HOLD_NS;
          #(RESET_HOLD_NS);
          release_core_reset();
        end
      join

      // First transfer after the release
      apb_transfer(1'b0, ADDR_GLOBAL, '0, rdata, slverr, done);
      check_reset_response({what, ", then GLOBAL read"}, 1'b1, GLOBAL_RESET, rdata, slverr, done, 1'b0);
      poll_status(STATUS_INIT_DONE, "init_done");
      apb_read_check(ADDR_GLOBAL, GLOBAL_RESET, {what, ", GLOBAL after init"});
      if (errors != earlier_errors)
        failed++;
    end
    $display("held rst_n sweep over a GLOBAL read: %0d steps, %0d failed", steps + 1, failed);
  endtask

  // Reset values of the register map after rst_n
  task automatic check_reset_values();
    poll_status(STATUS_INIT_DONE, "init_done");
    apb_read_check(ADDR_ID, ID_VALUE, "ID");
    apb_read_check(ADDR_CTRL, 32'd0, "CTRL after rst_n");
    apb_read_check(ADDR_GLOBAL, GLOBAL_RESET, "GLOBAL after rst_n");
    apb_read_check(ADDR_PMT_CFG, PMT_CFG_RESET, "PMT_CFG[0] after rst_n");
    apb_read_check(ADDR_PMT_CFG + 12'd68, PMT_CFG_RESET, "PMT_CFG[17] after rst_n");
    apb_read_check(ADDR_PMT_CFG + 12'd140, PMT_CFG_RESET, "PMT_CFG[35] after rst_n");
  endtask

  task automatic test_resets_core();
    power_on();
    check_reset_values();
    setup_case();
    start_replay();
    core_reset_short();
    setup_case();
    replay_case();

    restart_core();
    setup_case();
    start_replay();
    core_reset_long();
    setup_case();
    replay_case();

    core_reset_sweep(1'b1);
    core_reset_sweep(1'b0);
    core_reset_acknowledge_sweep();
    core_reset_start_sweep(ADDR_PMT_CFG + 12'h030, 32'h0000_7A15, PMT_CFG_RESET, ADDR_PMT_CFG + 12'h034,
                           PMT_CFG_RESET, 0);
    core_reset_start_sweep(ADDR_CTRL, 32'd3, 32'd0, ADDR_GLOBAL, GLOBAL_RESET, 2);
    core_reset_request_sweep(ADDR_PMT_CFG + 12'h038, 32'h0000_5C2B, PMT_CFG_RESET);
    core_reset_state_read_sweep();
    core_reset_hold_sweep();
    restart_core();
    check_reset_values();
  endtask

  // ----------------------------------------------------------------
  // APB reset tests
  // ----------------------------------------------------------------
  // Register under test in an APB reset step: the pending configuration
  // only while no commit waits, because a frame that opens would copy it.
  task automatic pick_register(input int step, input bit commit_free,
                               output logic [11:0] addr, output logic [31:0] mask);
    case (commit_free ? step % 4 : 2 + step % 2)
      0: begin addr = ADDR_GLOBAL;                      mask = 32'h0000_007F; end
      1: begin addr = ADDR_PMT_CFG + 12'(4 * (step % 36)); mask = 32'h0000_FFFF; end
      2: begin addr = ADDR_STATE_WDATA0;                mask = 32'hFFFF_FFFF; end
      default: begin addr = ADDR_STATE_ADDR;            mask = 32'h0000_03FF; end
    endcase
  endtask

  // presetn asserted in one pclk cycle of a register read or write.
  // The first transfer after the release starts in the next pclk cycle.
  task automatic apb_reset_step(input bit write, input int cycle, input int step);
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] held_value;
    logic [31:0] value;
    logic [31:0] other;
    logic [31:0] rdata;
    bit slverr, done;
    bit commit_free;
    int setups;
    real phase;
    string what;

    apb_read(ADDR_STATUS, rdata);
    commit_free = !rdata[STATUS_COMMIT];
    pick_register(step, commit_free, addr, mask);
    apb_read(addr, held_value);
    value = (held_value ^ (32'h5A5A_A5A5 + step)) & mask;
    if (value == held_value)
      value = ~held_value & mask;
    phase = 3.37 + real'((cycle * 11) % 34);
    what  = $sformatf("%s of %h with presetn from pclk cycle %0d + %0.1f ns", choose(write, "write", "read"), addr, cycle, phase);

    setups = apb_setups;
    fork
      apb_transfer(write, addr, value, rdata, slverr, done);
      begin
        wait (apb_setups != setups);
        #(cycle * PCLK_PERIOD + phase - DRIVE_DELAY);
        pulse_apb_reset(RESET_MIN_NS);
      end
    join
    if (done && slverr)
      fail({what, ": PSLVERR"});
    else if (done && !write && rdata !== held_value)
      fail($sformatf("%s: read %h, expected %h", what, rdata, held_value));

    // First transfer after the release. After a write sweep step it is
    // a write of a third value, which a late copy of the interrupted
    // write would overwrite.
    if (write) begin
      other = (value ^ 32'h0F0F_3C3C) & mask;
      while (other == held_value || other == value)
        other = (other + 32'd1) & mask;
      apb_transfer(1'b1, addr, other, rdata, slverr, done);
      if (!done || slverr)
        fail($sformatf("%s: first write after presetn ended %s", what, choose(done, "with PSLVERR", "without a response")));
      apb_read_check(addr, other, {what, ", read after the first write"});
      apb_read_check(addr, other, {what, ", second read"});
      apb_write(addr, held_value);
    end else begin
      apb_transfer(1'b0, addr, '0, rdata, slverr, done);
      if (!done || slverr)
        fail($sformatf("%s: first read after presetn ended %s", what, choose(done, "with PSLVERR", "without a response")));
      else if (rdata !== held_value)
        fail($sformatf("%s: first read after presetn gave %h, expected %h", what, rdata, held_value));
    end
    apb_read_check(addr, held_value, {what, ", read back"});
    clk_cycles(64);
    apb_read_check(addr, held_value, {what, ", 64 cycles later"});
  endtask

  // Steps run in mid-traffic while no case operation is near
  task automatic apb_reset_traffic_sweep(input bit write, input int length, inout int step);
    int restarts;
    restarts = 0;
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      if (!replay_running || stim_cycle + 400 > stim_count) begin
        wait (!replay_running);
        restarts++;
        if (restarts > 2 * (length + 2)) begin
          fail("no stretch of traffic without case operations for the presetn sweep");
          return;
        end
        power_on();
        setup_case();
        start_replay();
        wait_stim_cycle(0);
      end
      while (!ops_quiet(400) && stim_cycle + 400 <= stim_count)
        @(posedge clk);
      if (!ops_quiet(400)) begin
        cycle--;
        continue;
      end
      ops_hold = 1'b1;
      apb_reset_step(write, cycle, step);
      ops_hold = 1'b0;
      step++;
    end
  endtask

  // presetn in each pclk cycle of a state write, with the memories idle
  task automatic apb_reset_state_sweep(input int length);
    logic [31:0] rdata;
    logic [31:0] old_low, old_high, new_low, new_high, low, high;
    bit slverr, done;
    int setups;
    real phase;
    string what;
    logic [31:0] word_addr;

    apb_write(ADDR_CTRL, 32'h0);
    poll_status(STATUS_IDLE, "idle");
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      word_addr = {22'd0, 2'(cycle % 4), 8'((cycle * 17) % 144)};
      phase = 4.37 + real'((cycle * 7) % 33);
      what  = $sformatf("STATE_CMD write of word %h with presetn from pclk cycle %0d + %0.1f ns", word_addr, cycle, phase);
      apb_write(ADDR_STATE_ADDR, word_addr);
      apb_write(ADDR_STATE_CMD, 32'd2);
      apb_read(ADDR_STATE_RDATA0, old_low);
      apb_read(ADDR_STATE_RDATA1, old_high);
      new_low  = ~old_low;
      new_high = ~old_high;
      apb_write(ADDR_STATE_WDATA0, new_low);
      apb_write(ADDR_STATE_WDATA1, new_high);

      setups = apb_setups;
      fork
        apb_transfer(1'b1, ADDR_STATE_CMD, 32'd1, rdata, slverr, done);
        begin
          wait (apb_setups != setups);
          #(cycle * PCLK_PERIOD + phase - DRIVE_DELAY);
          pulse_apb_reset(RESET_MIN_NS);
        end
      join
      if (done && slverr)
        fail({what, ": PSLVERR"});

      // First transfer after the release is a state read
      apb_transfer(1'b1, ADDR_STATE_CMD, 32'd2, rdata, slverr, done);
      if (!done || slverr)
        fail($sformatf("%s: first transfer after presetn ended %s", what, choose(done, "with PSLVERR", "without a response")));
      apb_read(ADDR_STATE_RDATA0, low);
      apb_read(ADDR_STATE_RDATA1, high);
      if (!({low, high} === {old_low, old_high} || {low, high} === {new_low, new_high}))
        fail($sformatf("%s: word reads %h_%h, expected %h_%h or %h_%h", what, high, low, old_high, old_low, new_high, new_low));
      apb_write(ADDR_STATE_CMD, 32'd2);
      apb_read_check(ADDR_STATE_RDATA0, low, {what, ", low half read again"});
      apb_read_check(ADDR_STATE_RDATA1, high, {what, ", high half read again"});

      // A second write must not be overtaken by the first
      apb_write(ADDR_STATE_WDATA0, old_low);
      apb_write(ADDR_STATE_WDATA1, old_high);
      apb_write(ADDR_STATE_CMD, 32'd1);
      clk_cycles(64);
      apb_write(ADDR_STATE_CMD, 32'd2);
      apb_read_check(ADDR_STATE_RDATA0, old_low, {what, ", restored low half"});
      apb_read_check(ADDR_STATE_RDATA1, old_high, {what, ", restored high half"});
    end
  endtask

  // presetn in each clk low phase of a CTRL write that clears run, from
  // the access phase to the completion. One of them is the cycle in
  // which the clk side takes the write. The register file and the four
  // frame controls must then hold the same run.
  task automatic apb_reset_accept_sweep();
    logic [31:0] rdata;
    logic [31:0] control;
    logic [31:0] status;
    bit slverr, done;
    int length;
    int phases;
    int setups;
    real offset;
    string what;

    trig_mode = MODE_DIRECT;
    direct_words.delete();
    clear_pixels();
    poll_status(STATUS_INIT_DONE, "init_done");
    align_setup();
    transfer_length(1'b1, ADDR_CTRL, 32'd1, length);
    phases = int'($ceil(real'(length - 1) * PCLK_PERIOD / clk_period));
    $display("CTRL write sweep of presetn over %0d clk low phases", phases + 1);

    for (int phase = 0; phase <= phases; phase++) begin
      apb_write(ADDR_CTRL, 32'd1);
      poll_status(STATUS_RUNNING, "running");
      offset = 1.13 + 2.0 * (phase % 3);
      what   = $sformatf("CTRL write of 0 with presetn %0.2f ns into clk low phase %0d", offset, phase);

      align_setup();
      setups = apb_setups;
      fork
        apb_transfer(1'b1, ADDR_CTRL, 32'd0, rdata, slverr, done);
        begin
          wait (apb_setups != setups);
          @(posedge pclk);
          repeat (phase + 1) @(negedge clk);
          #(offset);
          pulse_apb_reset(RESET_MIN_NS);
        end
      join
      if (done && slverr)
        fail({what, ": PSLVERR"});

      // First transfer after the release
      apb_transfer(1'b0, ADDR_CTRL, '0, control, slverr, done);
      if (!done || slverr) begin
        fail($sformatf("%s: first read after presetn ended %s", what, choose(done, "with PSLVERR", "without a response")));
        continue;
      end
      if (control !== 32'd0 && control !== 32'd1)
        fail($sformatf("%s: CTRL reads %h, expected 0 or 1", what, control));
      apb_read(ADDR_STATUS, status);
      if (status[STATUS_RUNNING] !== control[0])
        fail($sformatf("%s: STATUS.running %b with CTRL.run %b", what, status[STATUS_RUNNING], control[0]));

      // Every quadrant takes the frame, or none
      drive_frame();
      clk_cycles(60);
      if (direct_words.size() != int'(control[0]))
        fail($sformatf("%s: %0d trigger words for a dark frame with run %b", what, direct_words.size(), control[0]));
      else if (control[0] && (direct_words[0] & 32'hCFFF_FFFF) !== 32'h4000_0000)
        fail($sformatf("%s: trig_word %h for a dark frame", what, direct_words[0]));
      direct_words.delete();
      apb_read_check(ADDR_CTRL, control, {what, ", CTRL after the frame"});
    end
    trig_mode = MODE_QUIET;
  endtask

  // presetn at its minimum length in each clk cycle after the edge at
  // which the slave starts a write, at five phases of clk. The master is
  // reset too and moves its address, direction and data to another
  // register at the assertion, with psel low, so a copy of the pins taken
  // after that edge would write the other register.
  task automatic apb_reset_start_sweep(input logic [11:0] addr, input logic [11:0] other);
    logic [31:0] rdata;
    logic [31:0] held_value;
    logic [31:0] value;
    logic [31:0] other_value;
    logic [31:0] moved;
    logic [31:0] first;
    bit slverr, done;
    bit completed;
    int setups;
    int step;
    int earlier_errors;
    int performed;
    int failed;
    string what;

    apb_write(ADDR_CTRL, 32'h0);
    poll_status(STATUS_IDLE, "idle");
    step      = 0;
    performed = 0;
    failed    = 0;
    for (int shift = 0; shift < 5; shift++) begin
      for (int cycle = 0; cycle <= 10; cycle++) begin
        held_value  = 32'h0000_1100 + step;
        value       = 32'h0000_6600 + step;
        other_value = 32'h0000_3300 + step;
        moved       = 32'h0000_BF8E ^ step;
        what = $sformatf("write of %h to %h with presetn in clk cycle %0d after its start edge, phase %0d",
                         value, addr, cycle, shift);
        earlier_errors = errors;
        apb_write(addr, held_value);
        apb_write(other, other_value);

        align_setup();
        pclk_cycles(shift);
        setups = apb_setups;
        fork
          apb_transfer(1'b1, addr, value, rdata, slverr, done);
          begin
            wait (apb_setups != setups);
            pclk_cycles(3);
            clk_cycles(cycle);
            #(1.13);
            assert_apb_reset();
            apb_paddr  = other;
            apb_pwrite = 1'b1;
            apb_pwdata = moved;
            #(RESET_MIN_NS);
            release_apb_reset();
          end
        join
        completed = done;
        if (done && slverr)
          fail({what, ": PSLVERR"});

        // First transfer after the release
        apb_transfer(1'b0, addr, '0, first, slverr, done);
        if (!done || slverr)
          fail($sformatf("%s: first read after presetn ended %s", what, choose(done, "with PSLVERR", "without a response")));
        else if (first !== held_value && first !== value)
          fail($sformatf("%s: reads %h, expected %h or %h", what, first, held_value, value));
        else if (completed && first !== value)
          fail($sformatf("%s: completed before presetn, but reads %h", what, first));
        if (first === value)
          performed++;
        apb_read_check(other, other_value, {what, ", other register"});
        clk_cycles(64);
        apb_read_check(addr, first, {what, ", 64 cycles later"});
        apb_read_check(other, other_value, {what, ", other register 64 cycles later"});
        if (errors != earlier_errors)
          failed++;
        step++;
      end
    end
    $display("presetn sweep over the start of a write to %h: %0d steps, %0d performed, %0d failed",
             addr, step, performed, failed);
  endtask

  task automatic test_resets_apb();
    int read_length, write_length, state_length, step;
    power_on();
    poll_status(STATUS_INIT_DONE, "init_done");
    transfer_length(1'b0, ADDR_GLOBAL, '0, read_length);
    transfer_length(1'b1, ADDR_GLOBAL, GLOBAL_RESET, write_length);
    poll_status(STATUS_IDLE, "idle");
    apb_write(ADDR_STATE_ADDR, 32'd0);
    transfer_length(1'b1, ADDR_STATE_CMD, 32'd2, state_length);
    $display("presetn sweeps over %0d read, %0d write and %0d state write cycles",
             read_length + 2, write_length + 2, state_length + 2);

    step = 0;
    apb_reset_traffic_sweep(1'b1, write_length, step);
    apb_reset_traffic_sweep(1'b0, read_length, step);
    wait (!replay_running);
    apb_reset_state_sweep(state_length);
    apb_reset_accept_sweep();
    apb_reset_start_sweep(ADDR_PMT_CFG + 12'h020, ADDR_PMT_CFG + 12'h074);
  endtask

  // ----------------------------------------------------------------
  // Both resets from a random state
  // ----------------------------------------------------------------
  bit random_stop = 1'b0;

  task automatic random_traffic();
    int beat;
    int draw;
    beat = -1;
    while (!random_stop) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      draw = $urandom_range(0, 999);
      drive_idle();
      for (int lane = 0; lane < 4; lane++)
        pix_data[lane] = (draw < 20) ? $urandom : ($urandom & 32'h0707_0707);
      if (beat < 0) begin
        if (draw < 60) begin
          pix_valid = 4'hF;
          pix_sof   = 4'hF;
          beat      = 1;
        end else if (draw < 70) begin
          pix_valid = 4'($urandom);
          pix_sof   = 4'($urandom);
        end
      end else if (draw < 700) begin
        pix_valid = 4'hF;
        beat++;
        if (beat == 144)
          beat = -1;
      end else if (draw < 703) begin
        pix_valid = 4'($urandom);
        pix_sof   = 4'($urandom);
        beat      = -1;
      end
    end
    drive_idle();
  endtask

  task automatic random_apb();
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] rdata;
    bit slverr, done;
    while (!random_stop) begin
      case ($urandom_range(0, 11))
        0:  addr = ADDR_CTRL;
        1:  addr = ADDR_STATUS;
        2:  addr = ADDR_STATUS_CLEAR;
        3:  addr = ADDR_COMMIT;
        4:  addr = ADDR_GLOBAL;
        5:  addr = ADDR_STATE_ADDR;
        6:  addr = ADDR_STATE_WDATA0;
        7:  addr = ADDR_STATE_CMD;
        8:  addr = ADDR_STATE_RDATA0;
        9:  addr = ADDR_PMT_CFG + 12'(4 * $urandom_range(0, 35));
        10: addr = 12'h200 + 12'(4 * $urandom_range(0, 63));
        default: addr = 12'($urandom) & 12'hFFC;
      endcase
      data = $urandom;
      if (addr == ADDR_CTRL)
        data = 32'(1 + $urandom_range(0, 2));
      if (addr == ADDR_STATE_CMD)
        data = 32'($urandom_range(0, 3));
      apb_transfer($urandom_range(0, 1) == 1, addr, data, rdata, slverr, done);
      pclk_cycles($urandom_range(0, 6));
    end
  endtask

  task automatic both_resets(input int order);
    random_stop = 1'b0;
    trig_mode   = MODE_FREE;
    fork
      random_traffic();
      random_apb();
    join_none
    clk_cycles($urandom_range(300, 1500));
    #(real'($urandom_range(0, 1249)) / 100.0 + 0.005);

    assert_core_reset();
    assert_apb_reset();
    trig_mode   = MODE_QUIET;
    random_stop = 1'b1;
    #(RESET_MIN_NS);
    case (order)
      0: begin
        release_core_reset();
        release_apb_reset();
      end
      1: begin
        release_core_reset();
        #(PCLK_PERIOD + real'($urandom_range(0, 3999)) / 100.0 + 0.005);
        release_apb_reset();
      end
      default: begin
        release_apb_reset();
        #(PCLK_PERIOD + real'($urandom_range(0, 3999)) / 100.0 + 0.005);
        release_core_reset();
      end
    endcase
    wait (!apb_busy);
    drive_idle();
  endtask

  // Both resets at their minimum length, presetn released up to 6 pclk
  // cycles before rst_n, and a write to a PMT_CFG word in the first pclk
  // cycle after presetn. The write must end with PSLVERR if rst_n is still
  // asserted at the edge that starts it, and must not be performed if it
  // ends with PSLVERR.
  task automatic both_resets_release_sweep(input logic [11:0] addr, input logic [11:0] other);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] expected;
    bit slverr, done;
    bit required;
    int earlier_errors;
    int refused;
    int failed;
    real lead;
    realtime release_time;
    string what;

    refused = 0;
    failed  = 0;
    for (int step = 0; step <= 24; step++) begin
      lead  = real'(step) * PCLK_PERIOD / 4.0;
      value = 32'h0000_6100 + step;
      what  = $sformatf("write of %h to %h with presetn released %0.1f ns before rst_n", value, addr, lead);
      earlier_errors = errors;
      poll_status(STATUS_INIT_DONE, "init_done");
      apb_write(addr, 32'h0000_1E00 + step);
      apb_write(other, 32'h0000_2D00 + step);

      @(posedge pclk);
      #(3.37);
      assert_core_reset();
      assert_apb_reset();
      #(RESET_MIN_NS);
      release_apb_reset();
      release_time = $realtime;
      fork
        apb_transfer(1'b1, addr, value, rdata, slverr, done);
        begin
          #(lead);
          release_core_reset();
        end
      join
      required = release_time + lead > apb_setup_time + 3.0 * PCLK_PERIOD;
      check_reset_response(what, 1'b0, '0, rdata, slverr, done, required);
      if (done && slverr)
        refused++;

      // Reset values unless the write completed
      expected = (done && !slverr) ? value : PMT_CFG_RESET;
      poll_status(STATUS_INIT_DONE, "init_done");
      apb_read_check(addr, expected, {what, ", after init"});
      apb_read_check(other, PMT_CFG_RESET, {what, ", other register after init"});
      clk_cycles(64);
      apb_read_check(addr, expected, {what, ", 64 cycles later"});
      if (errors != earlier_errors)
        failed++;
    end
    $display("presetn release sweep before rst_n with a write to %h: 25 steps, %0d with PSLVERR, %0d failed",
             addr, refused, failed);
  endtask

  task automatic test_resets_both();
    power_on();
    setup_case();
    for (int order = 0; order < 3; order++) begin
      both_resets(order);
      check_reset_values();
      setup_case();
      replay_case();
    end
    both_resets_release_sweep(ADDR_PMT_CFG + 12'h074, ADDR_PMT_CFG + 12'h070);
  endtask

  // ----------------------------------------------------------------
  // Test selection
  // ----------------------------------------------------------------
  initial begin
    $timeformat(-9, 1, "", 0);
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    run_clocks();

    case (test_name)
      "workload", "burst", "gaps", "errors", "config", "mask", "flash_track", "snapshot", "state_access": begin
        load_case(test_name);
        watchdog_limit = 200_000.0 + 3.0 * stim_count * clk_period;
        test_replay();
      end
      "resets_core": begin
        load_case("resets");
        watchdog_limit = 800_000.0 + 12.0 * stim_count * clk_period;
        test_resets_core();
      end
      "resets_apb": begin
        load_case("resets");
        watchdog_limit = 800_000.0 + 12.0 * stim_count * clk_period;
        test_resets_apb();
      end
      "resets_both": begin
        load_case("resets");
        watchdog_limit = 800_000.0 + 12.0 * stim_count * clk_period;
        test_resets_both();
      end
      "restart_close": begin
        watchdog_limit = 200_000.0;
        test_restart_close();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    clk_cycles(20);
    finish_run();
  end

endmodule
