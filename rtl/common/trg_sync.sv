// ------------------------------------------------------------------
// trg_sync.sv                     Two-flop synchroniser
// ------------------------------------------------------------------
module trg_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= {WIDTH{RESET_VALUE}};
      sync_out <= {WIDTH{RESET_VALUE}};
    end else begin
      meta     <= async_in;
      sync_out <= meta;
    end
  end

endmodule
