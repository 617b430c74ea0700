// ----------------------------------------------------------------------
// scan_shift_tb.v                 Scan shift testbench for one netlist
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = `SCAN_CHAINS;
  localparam integer CYCLES = `SCAN_CYCLES;
  localparam real    PERIOD = 50.0;

  reg               clock;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg  [CHAINS-1:0] pattern [0:CYCLES-1];

  // Device, clocks together, resets released, shift mode
  `include "scan_shift_dut.vh"

  reg [1023:0] pattern_file;
  reg [1023:0] response_file;
  integer      response;
  integer      cycle;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_shift_tb: +pattern and +response are required");
      $fatal(1);
    end
    $readmemh(pattern_file, pattern);
    response = $fopen(response_file, "w");

    clock   = 1'b0;
    scan_in = {CHAINS{1'b0}};

    // Each scan_out is sampled 1 ns before the rising edge that follows
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(PERIOD / 2 - 10.0);
      scan_in = pattern[cycle];
      #9.0;
      $fdisplay(response, "%b", scan_out);
      #1.0 clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    $fclose(response);
    $finish;
  end

endmodule
