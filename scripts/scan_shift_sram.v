// ----------------------------------------------------------------------
// scan_shift_sram.v               State SRAM stub for scan shift
// ----------------------------------------------------------------------
`timescale 1ns / 1ps

// Both read ports return unknown data, so that an SRAM output that
// reaches a chain in shift shows as X at its scan_out.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = {32{1'bx}};
  assign dout1 = {32{1'bx}};

endmodule
