// ------------------------------------------------------------------
// trg_line_buffer.sv              Input register, line buffers, column sums
// ------------------------------------------------------------------
module trg_line_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             pix_valid,
  input  logic             pix_sof,
  input  logic             pix_abort,
  input  logic [31:0]      pix_data,
  input  logic [3:0]       pix_mask,

  output logic [7:0]       xh_out_pix,
  output logic [31:0]      xv_out_pix,
  output logic [7:0]       xd_out_pix,
  input  logic [7:0]       xh_in_pix,
  input  logic [31:0]      xv_in_pix,
  input  logic [7:0]       xd_in_pix,

  output logic             beat_valid,
  output logic             frame_close,
  output logic             frame_open,
  output logic [1:0]       open_tag,
  output logic             restart,
  output logic             drop,
  output logic             drop_now,
  output logic [1:0]       drop_now_tag,

  output logic [9:0][9:0]  upper_sum,
  output logic [9:0][9:0]  lower_sum,
  output logic             word_upper,
  output logic             word_upper_last,
  output logic             word_lower,
  output logic             word_lower_last,
  output logic [2:0]       word_col,
  output logic [1:0]       word_tag
);

  import trg_pkg::*;

  localparam logic [4:0] LAST_ROW   = 5'(ROWS - 1);
  localparam logic [2:0] LAST_GROUP = 3'(COLS / 4 - 1);

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------
  logic        valid_q;
  logic        sof_q;
  logic        abort_q;
  logic [31:0] pix_q;
  logic [31:0] pix_masked;
  logic        pix_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q   <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      valid_q <= pix_valid;
      sof_q   <= pix_valid & pix_sof;
      abort_q <= pix_abort;
    end
  end

  // Masked pixels zeroed on entry
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      pix_masked[8*lane +: 8] = pix_mask[lane] ? 8'd0 : pix_data[8*lane +: 8];
    end
  end

  trg_clock_gate u_pix_gate (
    .clk       (clk),
    .enable    (pix_valid),
    .test_mode (test_mode),
    .gated_clk (pix_clk)
  );

  always_ff @(posedge pix_clk) begin
    pix_q <= pix_masked;
  end

  assign xh_out_pix = pix_q[31:24];
  assign xv_out_pix = pix_q;
  assign xd_out_pix = pix_q[31:24];

  // ----------------------------------------------------------------
  // Beat position and frame state
  // ----------------------------------------------------------------
  logic [4:0] line_row;
  logic [2:0] line_col;
  logic [1:0] line_tag;
  logic       left_edge;
  logic       top_edge;
  logic [4:0] beat_row;
  logic [2:0] beat_col;
  logic       beat_last;
  logic       open_next;
  logic [1:0] tag_next;

  // Position of the captured beat
  always_comb begin
    if (sof_q) begin
      beat_row = 5'd0;
      beat_col = 3'd0;
    end else if (line_col == LAST_GROUP) begin
      beat_row = line_row + 5'd1;
      beat_col = 3'd0;
    end else begin
      beat_row = line_row;
      beat_col = line_col + 3'd1;
    end
  end

  assign beat_last = (beat_row == LAST_ROW) && (beat_col == LAST_GROUP);
  assign open_next = (valid_q & sof_q) | (frame_open & ~(valid_q & beat_last));
  assign tag_next  = (valid_q & sof_q) ? open_tag + 2'd1 : open_tag;

  // Abort of an open frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= drop_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      open_tag   <= 2'd0;
      line_row   <= 5'd0;
      line_col   <= 3'd0;
      line_tag   <= 2'd0;
      left_edge  <= 1'b0;
      top_edge   <= 1'b0;
    end else begin
      frame_open <= open_next & ~abort_q;
      open_tag   <= tag_next;
      if (valid_q) begin
        line_row  <= beat_row;
        line_col  <= beat_col;
        line_tag  <= tag_next;
        left_edge <= (beat_col == 3'd1);
        top_edge  <= (beat_row == 5'd1);
      end
    end
  end

  // Words ready after this beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_upper      <= 1'b0;
      word_upper_last <= 1'b0;
      word_lower      <= 1'b0;
      word_lower_last <= 1'b0;
    end else begin
      word_upper      <= valid_q & (beat_row != 5'd0) & (beat_col != 3'd0);
      word_upper_last <= valid_q & (beat_row != 5'd0) & (beat_col == LAST_GROUP);
      word_lower      <= valid_q & (beat_row == LAST_ROW) & (beat_col != 3'd0);
      word_lower_last <= valid_q & (beat_row == LAST_ROW) & (beat_col == LAST_GROUP);
    end
  end

  assign word_col = line_col;
  assign word_tag = line_tag;

  assign beat_valid  = valid_q;
  assign frame_close = valid_q & beat_last;
  assign restart     = abort_q;

  // The abort input is used before its register, because a word whose
  // write-back is loaded in the abort's capture edge must not be written
  assign drop_now     = pix_abort & open_next;
  assign drop_now_tag = tag_next;

  // ----------------------------------------------------------------
  // Line buffer
  // ----------------------------------------------------------------
  // Rows r, r-1 and r-2 at 0, 6 and 12 beats back
  logic [31:0] line [14];
  logic [7:0]  line_tail;
  logic [31:0] line_in [14];
  logic        tail_clk;

  assign line_in[0] = pix_q;

  for (genvar stage = 1; stage < 14; stage++) begin : g_line_in
    assign line_in[stage] = line[stage-1];
  end

  for (genvar stage = 0; stage < 14; stage++) begin : g_line
    logic [31:0] held;
    logic        stage_clk;

    trg_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_q),
      .test_mode (test_mode),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= line_in[stage];
    end

    assign line[stage] = held;
  end

  trg_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (valid_q),
    .test_mode (test_mode),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    line_tail <= line[13][31:24];
  end

  // ----------------------------------------------------------------
  // Exchange inputs
  // ----------------------------------------------------------------
  logic [7:0]  east_pix;
  logic [7:0]  east_above;
  logic [7:0]  east_above2;
  logic [31:0] south_pix;
  logic [31:0] south_prev;
  logic [7:0]  south_prev2;
  logic [7:0]  corner_pix;
  logic        south_clk;

  // Column 24 of the current row and of the two rows above
  always_ff @(posedge clk) begin
    if (valid_q && beat_col == LAST_GROUP) begin
      east_pix    <= xh_in_pix;
      east_above  <= east_pix;
      east_above2 <= east_above;
    end
  end

  // Row 24, captured on the beats of row 23
  trg_clock_gate u_south_gate (
    .clk       (clk),
    .enable    (valid_q & (beat_row == LAST_ROW)),
    .test_mode (test_mode),
    .gated_clk (south_clk)
  );

  always_ff @(posedge south_clk) begin
    south_pix   <= xv_in_pix;
    south_prev  <= south_pix;
    south_prev2 <= south_prev[31:24];
  end

  always_ff @(posedge clk) begin
    if (valid_q && beat_last) begin
      corner_pix <= xd_in_pix;
    end
  end

  // ----------------------------------------------------------------
  // Column sums
  // ----------------------------------------------------------------
  // Index i is column 4k-5+i for the beat in column group k, so the word
  // made ready by the beat takes columns 0 to 5 and, in column group 5,
  // the last word of the row takes columns 4 to 9.
  logic [9:0][7:0] row_now;
  logic [9:0][7:0] row_above;
  logic [9:0][7:0] row_above2;
  logic [9:0][7:0] row_below;
  logic [9:0][8:0] pair_sum;

  always_comb begin
    row_now[0]    = line[2][31:24];
    row_above[0]  = line[8][31:24];
    row_above2[0] = line_tail;
    row_below[0]  = south_prev2;
    for (int lane = 0; lane < 4; lane++) begin
      row_now[1+lane]    = line[1][8*lane +: 8];
      row_above[1+lane]  = line[7][8*lane +: 8];
      row_above2[1+lane] = line[13][8*lane +: 8];
      row_below[1+lane]  = south_prev[8*lane +: 8];
      row_now[5+lane]    = line[0][8*lane +: 8];
      row_above[5+lane]  = line[6][8*lane +: 8];
      row_above2[5+lane] = line[12][8*lane +: 8];
      row_below[5+lane]  = south_pix[8*lane +: 8];
    end
    row_now[9]    = east_pix;
    row_above[9]  = east_above;
    row_above2[9] = east_above2;
    row_below[9]  = corner_pix;

    // Column -1 and row -1 lie outside the module
    if (left_edge) begin
      row_now[0]    = 8'd0;
      row_above[0]  = 8'd0;
      row_above2[0] = 8'd0;
      row_below[0]  = 8'd0;
    end
    if (top_edge) begin
      row_above2 = '0;
    end
  end

  always_comb begin
    for (int column = 0; column < 10; column++) begin
      pair_sum[column]  = {1'b0, row_now[column]} + {1'b0, row_above[column]};
      upper_sum[column] = {1'b0, pair_sum[column]} + {2'b00, row_above2[column]};
      lower_sum[column] = {1'b0, pair_sum[column]} + {2'b00, row_below[column]};
    end
  end

endmodule
