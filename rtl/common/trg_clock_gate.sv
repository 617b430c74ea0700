// ------------------------------------------------------------------
// trg_clock_gate.sv               Integrated clock gate wrapper
// ------------------------------------------------------------------
module trg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The kit's gate latches enable OR test_mode while clk is low
  sky130_fd_sc_hd__sdlclkp_4 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule
