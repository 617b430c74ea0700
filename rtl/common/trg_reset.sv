// ------------------------------------------------------------------
// trg_reset.sv                    Reset synchroniser with test bypass
// ------------------------------------------------------------------
module trg_reset (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic held;

  // Asserted at once, released after two edges of clk
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan drives the reset straight from the pin
  assign sync_rst_n = test_mode ? async_rst_n : held;

endmodule
