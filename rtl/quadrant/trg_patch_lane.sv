// ------------------------------------------------------------------
// trg_patch_lane.sv               One patch lane, stages 1 to 6
// ------------------------------------------------------------------
module trg_patch_lane (
  input  logic            clk,

  input  logic [2:0][9:0] column_sum,
  input  logic [9:0]      background,
  input  logic            mask,

  input  logic [7:0]      gain,
  input  logic [2:0]      bg_shift,

  input  logic [7:0]      offset,
  input  logic [3:0]      track_len,
  input  logic [3:0]      prev_max,
  output logic [15:0]     stage5_excess,
  output logic            stage5_hit,

  output logic [15:0]     excess,
  output logic            hit,
  output logic [3:0]      persistence,
  output logic            track,
  output logic [9:0]      background_new,
  output logic            mask_out
);

  function automatic logic [1:0][21:0] compress(input logic [21:0] first,
                                                input logic [21:0] second,
                                                input logic [21:0] third);
    logic [21:0] sum;
    logic [20:0] carry;
    sum   = first ^ second ^ third;
    carry = (first[20:0] & second[20:0]) | (first[20:0] & third[20:0]) | (second[20:0] & third[20:0]);
    return {carry, 1'b0, sum};
  endfunction

  // ----------------------------------------------------------------
  // Stage 1 to 2: patch sum
  // ----------------------------------------------------------------
  logic [11:0] sum2;
  logic [9:0]  background2;
  logic        mask2;

  always_ff @(posedge clk) begin
    sum2        <= 12'(column_sum[0]) + 12'(column_sum[1]) + 12'(column_sum[2]);
    background2 <= background;
    mask2       <= mask;
  end

  // ----------------------------------------------------------------
  // Stage 2 to 3: background subtract
  // ----------------------------------------------------------------
  logic signed [14:0] difference3;
  logic signed [10:0] toward3;
  logic [9:0]         target2;
  logic [9:0]         background3;
  logic               mask3;

  assign target2 = (sum2[11:8] != 4'd0) ? 10'd1023 : {sum2[7:0], 2'b00};

  always_ff @(posedge clk) begin
    difference3 <= signed'({1'b0, sum2, 2'b00}) - signed'(15'(background2));
    toward3     <= signed'({1'b0, target2}) - signed'({1'b0, background2});
    background3 <= background2;
    mask3       <= mask2;
  end

  // ----------------------------------------------------------------
  // Stage 3 to 4: gain product in carry-save form, new background
  // ----------------------------------------------------------------
  logic [13:0]        positive;
  logic [21:0]        partial [8];
  logic [1:0][21:0]   level1a;
  logic [1:0][21:0]   level1b;
  logic [1:0][21:0]   level2a;
  logic [1:0][21:0]   level2b;
  logic [1:0][21:0]   level3;
  logic [1:0][21:0]   level4;
  logic signed [10:0] step3;
  logic [21:0]        product_sum4;
  logic [21:0]        product_carry4;
  logic [9:0]         background4;
  logic               mask4;

  assign positive = difference3[14] ? 14'd0 : difference3[13:0];

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      partial[bit_index] = gain[bit_index] ? (22'(positive) << bit_index) : 22'd0;
    end
  end

  assign level1a = compress(partial[0], partial[1], partial[2]);
  assign level1b = compress(partial[3], partial[4], partial[5]);
  assign level2a = compress(level1a[0], level1a[1], level1b[0]);
  assign level2b = compress(level1b[1], partial[6], partial[7]);
  assign level3  = compress(level2a[0], level2a[1], level2b[0]);
  assign level4  = compress(level3[0], level3[1], level2b[1]);

  assign step3 = toward3 >>> bg_shift;

  always_ff @(posedge clk) begin
    product_sum4   <= level4[0];
    product_carry4 <= level4[1];
    background4    <= 10'(signed'({1'b0, background3}) + step3);
    mask4          <= mask3;
  end

  // ----------------------------------------------------------------
  // Stage 4 to 5: scaled excess
  // ----------------------------------------------------------------
  logic [21:0] product4;
  logic [9:0]  background5;
  logic        mask5;
  logic        unused_fraction;

  assign product4        = product_sum4 + product_carry4;
  assign unused_fraction = ^product4[5:0];

  always_ff @(posedge clk) begin
    stage5_excess <= product4[21:6];
    background5   <= background4;
    mask5         <= mask4;
  end

  // ----------------------------------------------------------------
  // Stage 5 to 6: hit, persistence and track
  // ----------------------------------------------------------------
  logic [3:0] step_up;

  assign stage5_hit = ~mask5 & (stage5_excess > {6'd0, offset, 2'b00});
  assign step_up    = (prev_max == 4'd15) ? 4'd15 : prev_max + 4'd1;

  always_ff @(posedge clk) begin
    excess         <= stage5_excess;
    hit            <= stage5_hit;
    persistence    <= stage5_hit ? step_up : 4'd0;
    track          <= stage5_hit & (step_up >= track_len);
    background_new <= background5;
    mask_out       <= mask5;
  end

endmodule
