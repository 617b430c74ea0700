// ------------------------------------------------------------------
// xsim_tb.v                       Four-state reset check of the netlist
// ------------------------------------------------------------------
`timescale 1ns/1ps

module xsim_tb;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------
  localparam real CLK_HALF    = 6.25;
  localparam real PCLK_HALF   = 20.0;
  localparam real PCLK_START  = 3.7;
  localparam real RESET_NS    = 120.0;
  localparam real DRIVE_DELAY = 1.0;

  // Mid-run resets start this far after a clk edge, so that neither
  // reset edge meets an edge of either clock (clk .0 .25 .5 .75, pclk .7)
  localparam real RESET_OFFSET = 2.1;

  localparam integer POWER_UP_CYCLES   = 400;
  localparam integer CORE_RESET_CYCLES = 300;
  localparam integer START_CYCLES      = 32;
  localparam integer FRAME_BEATS       = 144;
  localparam integer RESET_BEAT        = 70;
  localparam integer DRAIN_CYCLES      = 60;
  localparam integer APB_TIMEOUT       = 64;
  localparam integer ERROR_LIMIT       = 20;
  localparam [31:0]  PIXELS            = 32'h0202_0202;

  localparam [11:0] ADDR_ID     = 12'h000;
  localparam [11:0] ADDR_CTRL   = 12'h004;
  localparam [11:0] ADDR_STATUS = 12'h008;
  localparam [11:0] ADDR_HOLE   = 12'h3FC;
  localparam [23:0] ID_UPPER    = 24'h4B5401;

  // ----------------------------------------------------------------
  // Pins and design
  // ----------------------------------------------------------------
  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n;
  reg         presetn;
  reg         pix_valid = 1'b0;
  reg         pix_sof = 1'b0;
  reg  [31:0] pix_data = 32'h0;
  reg  [11:0] apb_paddr = 12'h000;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [31:0] apb_pwdata = 32'h0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        trig_valid;
  wire [31:0] trig_word;
  wire [7:0]  scan_out;

  kylite_trg dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .pix_nw_valid (pix_valid),
    .pix_ne_valid (pix_valid),
    .pix_sw_valid (pix_valid),
    .pix_se_valid (pix_valid),
    .pix_nw_sof   (pix_sof),
    .pix_ne_sof   (pix_sof),
    .pix_sw_sof   (pix_sof),
    .pix_se_sof   (pix_sof),
    .pix_nw_data  (pix_data),
    .pix_ne_data  (pix_data),
    .pix_sw_data  (pix_data),
    .pix_se_data  (pix_data),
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

  // The SRAM model prints every access unless told otherwise
  `include "sram_quiet.vh"

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_START);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // ----------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------
  string  phase = "power-up reset";
  integer errors = 0;
  integer clk_samples = 0;
  integer pclk_samples = 0;
  integer transfers = 0;
  integer words = 0;

  reg [4:0] reported = 5'b0;

  // Only the first unknown sample of each output is listed
  task report_unknown(input integer index, input string name, input string value);
    begin
      errors = errors + 1;
      if (!reported[index])
        $display("XSIM ERROR %s unknown (%s) at %t, %s", name, value, $realtime, phase);
      reported[index] = 1'b1;
      if (errors >= ERROR_LIMIT)
        finish_run();
    end
  endtask

  // The control outputs trig_valid, apb_pready and apb_pslverr are checked
  // in every cycle of their clock, from the start of the power-up reset.
  // trig_word and apb_prdata are data, checked only while trig_valid or
  // apb_pready is high. scan_out is not checked, because only shift mode
  // compares it and in func mode it shows whichever register ends a chain.
  always @(negedge clk) begin
    clk_samples = clk_samples + 1;
    if (trig_valid !== 1'b0 && trig_valid !== 1'b1)
      report_unknown(0, "trig_valid", $sformatf("%b", trig_valid));
    else if (trig_valid && ^trig_word === 1'bx)
      report_unknown(1, "trig_word with trig_valid", $sformatf("%h", trig_word));
    if (trig_valid === 1'b1) begin
      words = words + 1;
      $display("XSIM TRIG word %h at %t, %s", trig_word, $realtime, phase);
    end
  end

  always @(negedge pclk) begin
    pclk_samples = pclk_samples + 1;
    if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
      report_unknown(2, "apb_pready", $sformatf("%b", apb_pready));
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      report_unknown(3, "apb_pslverr", $sformatf("%b", apb_pslverr));
    if (apb_pready === 1'b1 && ^apb_prdata === 1'bx)
      report_unknown(4, "apb_prdata with apb_pready", $sformatf("%h", apb_prdata));
  end

  task finish_run;
    begin
      $display("XSIM SAMPLES clk %0d pclk %0d transfers %0d words %0d", clk_samples, pclk_samples,
               transfers, words);
      if (errors == 0)
        $display("XSIM PASS no control output unknown from the first reset on");
      else
        $display("XSIM FAIL %0d errors, the first of each kind listed above", errors);
      $finish;
    end
  endtask

  // ----------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------
  task apb_transfer(input write, input [11:0] addr, input [31:0] wdata,
                    output [31:0] rdata, output error);
    integer waited;
    begin
      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_paddr   = addr;
      apb_pwrite  = write;
      apb_pwdata  = wdata;
      apb_psel    = 1'b1;
      apb_penable = 1'b0;

      @(posedge pclk);
      #(DRIVE_DELAY);
      apb_penable = 1'b1;

      waited = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      if (apb_pready !== 1'b1) begin
        errors = errors + 1;
        $display("XSIM ERROR %s of 0x%03h got no apb_pready in %0d pclk cycles, %s",
                 write ? "write" : "read", addr, APB_TIMEOUT, phase);
        finish_run();
      end

      rdata = apb_prdata;
      error = apb_pslverr;
      transfers = transfers + 1;
      $display("XSIM APB %s 0x%03h data %h pslverr %b after %0d wait cycles, %s",
               write ? "write" : "read ", addr, write ? wdata : rdata, error, waited + 1, phase);

      #(DRIVE_DELAY);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
    end
  endtask

  // A read that must show the expected value keeps the run from passing on
  // a netlist that does nothing at all
  task expect_read(input [11:0] addr, input [31:0] mask, input [31:0] expected);
    reg [31:0] data;
    reg        error;
    begin
      apb_transfer(1'b0, addr, 32'h0, data, error);
      if (error !== 1'b0 || (data & mask) !== expected) begin
        errors = errors + 1;
        $display("XSIM ERROR read of 0x%03h gave %h pslverr %b, expected %h under mask %h, %s",
                 addr, data, error, expected, mask, phase);
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Pixel streams
  // ----------------------------------------------------------------
  // The four streams carry the same beats, back to back
  task send_frame;
    integer beat;
    begin
      for (beat = 0; beat < FRAME_BEATS; beat = beat + 1) begin
        @(posedge clk);
        #(DRIVE_DELAY);
        pix_valid = 1'b1;
        pix_sof   = (beat == 0);
        pix_data  = PIXELS;
      end
      @(posedge clk);
      #(DRIVE_DELAY);
      pix_valid = 1'b0;
      pix_sof   = 1'b0;
      pix_data  = 32'h0;
    end
  endtask

  // One trigger word per completed frame keeps the trig_word check from
  // passing on a frame that never came out
  task expect_words(input integer count);
    integer seen;
    begin
      seen = words;
      repeat (DRAIN_CYCLES) @(posedge clk);
      if (words - seen != count) begin
        errors = errors + 1;
        $display("XSIM ERROR %0d trigger words where %0d were due, %s", words - seen, count, phase);
      end
    end
  endtask

  reg [31:0] read_data;
  reg        read_error;

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("XSIM START reset %0.1f ns, clk %0.1f ns, pclk %0.1f ns", RESET_NS,
             2 * CLK_HALF, 2 * PCLK_HALF);

    // Power-up: both resets together, every register unknown
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    phase = "idle after power-up reset";
    repeat (POWER_UP_CYCLES) @(posedge clk);

    // Register accesses
    phase = "register accesses";
    expect_read(ADDR_ID, 32'hFFFF_FF00, {ID_UPPER, 8'h00});
    apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0001, read_data, read_error);
    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0001);
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, read_data, read_error);
    apb_transfer(1'b0, ADDR_HOLE, 32'h0, read_data, read_error);
    if (read_error !== 1'b1) begin
      errors = errors + 1;
      $display("XSIM ERROR read of unmapped 0x%03h ended without pslverr", ADDR_HOLE);
    end

    repeat (START_CYCLES) @(posedge clk);

    // One whole frame
    phase = "frame";
    send_frame();
    expect_words(1);

    // rst_n alone in mid-frame, with a read started in the pclk cycle in
    // which it falls and another in the first pclk cycle after it ends
    fork
      send_frame();
      begin
        repeat (RESET_BEAT) @(posedge clk);
        phase = "rst_n alone in mid-frame";
        #(RESET_OFFSET);
        fork
          begin
            rst_n = 1'b0;
            #(RESET_NS);
            rst_n = 1'b1;
          end
          apb_transfer(1'b0, ADDR_ID, 32'h0, read_data, read_error);
        join
        phase = "first access after rst_n";
        apb_transfer(1'b0, ADDR_ID, 32'h0, read_data, read_error);
      end
    join
    phase = "idle after rst_n alone";
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    expect_read(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0000_0000);

    // presetn alone in mid-frame, which the core must finish and send
    phase = "restart";
    apb_transfer(1'b1, ADDR_CTRL, 32'h0000_0001, read_data, read_error);
    repeat (START_CYCLES) @(posedge clk);
    fork
      send_frame();
      begin
        repeat (RESET_BEAT) @(posedge clk);
        phase = "presetn alone in mid-frame";
        #(RESET_OFFSET);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
        phase = "first access after presetn";
        apb_transfer(1'b0, ADDR_ID, 32'h0, read_data, read_error);
        phase = "frame after presetn alone";
      end
    join
    expect_words(1);
    expect_read(ADDR_ID, 32'hFFFF_FF00, {ID_UPPER, 8'h00});

    finish_run();
  end

endmodule
