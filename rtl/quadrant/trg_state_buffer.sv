// ------------------------------------------------------------------
// trg_state_buffer.sv             State sequencer, buffer and write-back
// ------------------------------------------------------------------
module trg_state_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             pix_valid,
  input  logic             beat_valid,
  input  logic             frame_open,
  input  logic             frame_close,
  input  logic             restart,
  output logic [3:0]       pix_mask,

  output logic             st_rd_en,
  output logic [7:0]       st_rd_addr,
  input  logic [63:0]      st_rd_data,
  output logic             st_wr_en,
  output logic [7:0]       st_wr_addr,
  output logic [63:0]      st_wr_data,

  input  logic             head_valid,
  input  logic [7:0]       head_addr,
  input  logic [4:0]       head_row,
  input  logic [2:0]       head_col,
  output logic [3:0][9:0]  head_background,
  output logic [3:0]       head_mask,

  input  logic             stage2_valid,
  input  logic [7:0]       stage2_addr,
  input  logic [4:0]       stage2_row,
  input  logic [2:0]       stage2_col,
  input  logic [4:0]       stage3_row,
  input  logic [2:0]       stage3_col,
  output logic [3:0][3:0]  prev_max,

  output logic [11:0]      xh_out_pers,
  output logic [23:0]      xv_out_pers,
  output logic [3:0]       xd_out_pers,
  input  logic [11:0]      xh_in_pers,
  input  logic [23:0]      xv_in_pers,
  input  logic [3:0]       xd_in_pers,

  input  logic             write_valid,
  input  logic [7:0]       write_addr,
  input  logic [3:0][15:0] write_data
);

  import trg_pkg::*;

  localparam logic [4:0] LAST_ROW   = 5'(ROWS - 1);
  localparam logic [2:0] LAST_GROUP = 3'(COLS / 4 - 1);
  localparam logic [7:0] LAST_WORD  = 8'(BEATS - 1);

  function automatic logic [3:0] max2(input logic [3:0] left, input logic [3:0] right);
    return (left > right) ? left : right;
  endfunction

  function automatic logic [3:0] max3(input logic [3:0] first, input logic [3:0] second,
                                      input logic [3:0] third);
    return max2(max2(first, second), third);
  endfunction

  // ----------------------------------------------------------------
  // Read sequencer
  // ----------------------------------------------------------------
  // A beat captured at P(b) reads word b+8 at P(b)+1. A restart reads
  // words 0 to 7 from the next edge on, and every read up to word 143
  // after it belongs to a first frame.
  logic [7:0] read_next;
  logic [3:0] prime_left;
  logic       read_first;
  logic       issue_first;
  logic       issue_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_rd_en    <= 1'b0;
      st_rd_addr  <= 8'd0;
      read_next   <= 8'd0;
      prime_left  <= 4'd0;
      read_first  <= 1'b0;
      issue_first <= 1'b0;
      issue_start <= 1'b0;
    end else if (restart) begin
      st_rd_en    <= 1'b1;
      st_rd_addr  <= 8'd0;
      read_next   <= 8'd1;
      prime_left  <= 4'(READ_LEAD - 1);
      read_first  <= 1'b1;
      issue_first <= 1'b1;
      issue_start <= 1'b1;
    end else if (prime_left != 4'd0 || beat_valid) begin
      st_rd_en    <= 1'b1;
      st_rd_addr  <= read_next;
      read_next   <= (read_next == LAST_WORD) ? 8'd0 : read_next + 8'd1;
      prime_left  <= (prime_left != 4'd0) ? prime_left - 4'd1 : 4'd0;
      issue_first <= read_first;
      issue_start <= (read_next == 8'd0);
      if (read_next == LAST_WORD) begin
        read_first <= 1'b0;
      end
    end else begin
      st_rd_en <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------
  // Data register four edges after the read
  logic [2:0]                pipe_valid;
  logic [2:0]                pipe_first;
  logic [2:0]                pipe_start;
  logic                      data_valid;
  logic                      data_first;
  logic                      data_start;
  logic [3:0][BG_BITS-1:0]   data_background;
  logic [3:0][PERS_BITS-1:0] data_pers;
  logic [3:0]                data_mask;
  logic                      data_clk;
  logic                      unused_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 3'd0;
      data_valid <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], st_rd_en} & {3{~restart}};
      data_valid <= pipe_valid[2] & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    pipe_first <= {pipe_first[1:0], issue_first};
    pipe_start <= {pipe_start[1:0], issue_start};
    data_first <= pipe_first[2];
    data_start <= pipe_start[2];
  end

  trg_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (pipe_valid[2]),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      data_background[lane] <= st_rd_data[16*lane +: BG_BITS];
      data_pers[lane]       <= st_rd_data[16*lane+BG_BITS +: PERS_BITS];
      data_mask[lane]       <= st_rd_data[16*lane+BG_BITS+PERS_BITS+1];
    end
  end

  // The stored hit flags are never read back
  assign unused_hit = ^{st_rd_data[62], st_rd_data[46], st_rd_data[30], st_rd_data[14]};

  // ----------------------------------------------------------------
  // Word FIFO
  // ----------------------------------------------------------------
  // Words wait here from their read until their patch leaves stage 1.
  // keep_count counts the words ahead of word 0 of the frame that is
  // open or opens next, which are the ones a restart keeps; keep_ahead
  // does the same for the frame after the open one.
  localparam int DEPTH = 16;

  logic [3:0][9:0]  fifo_background [DEPTH];
  logic [3:0][3:0]  fifo_pers [DEPTH];
  logic [3:0]       fifo_mask [DEPTH];
  logic [DEPTH-1:0] fifo_clk;
  logic [3:0]       read_ptr;
  logic [3:0]       write_ptr;
  logic [3:0]       beat_ptr;
  logic [4:0]       count;
  logic [4:0]       keep_count;
  logic [4:0]       keep_ahead;
  logic             write;
  logic             pop;
  logic [4:0]       count_popped;
  logic [4:0]       keep_popped;
  logic [4:0]       ahead_popped;
  logic [3:0]       read_ptr_next;

  assign write         = data_valid & ~restart;
  assign pop           = head_valid;
  assign count_popped  = count - 5'(pop);
  assign keep_popped   = keep_count - 5'(pop && keep_count != 5'd0);
  assign ahead_popped  = keep_ahead - 5'(pop && keep_ahead != 5'd0);
  assign read_ptr_next = read_ptr + 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr   <= 4'd0;
      write_ptr  <= 4'd0;
      beat_ptr   <= 4'd0;
      count      <= 5'd0;
      keep_count <= 5'd0;
      keep_ahead <= 5'd0;
    end else if (restart) begin
      read_ptr   <= read_ptr_next;
      write_ptr  <= read_ptr_next + keep_popped[3:0];
      beat_ptr   <= read_ptr_next + keep_popped[3:0];
      count      <= keep_popped;
      keep_count <= keep_popped;
      keep_ahead <= 5'd0;
    end else begin
      read_ptr  <= read_ptr_next;
      write_ptr <= write_ptr + 4'(write);
      beat_ptr  <= beat_ptr + 4'(pix_valid);
      count     <= count_popped + 5'(write);
      if (write && data_start && !frame_open) begin
        keep_count <= count_popped;
      end else if (frame_close) begin
        keep_count <= ahead_popped;
      end else begin
        keep_count <= keep_popped;
      end
      if (write && data_start && frame_open) begin
        keep_ahead <= count_popped;
      end else begin
        keep_ahead <= ahead_popped;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo
    logic [3:0][9:0] held_background;
    logic [3:0][3:0] held_pers;
    logic [3:0]      held_mask;

    trg_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_ptr == 4'(entry)),
      .test_mode (test_mode),
      .gated_clk (fifo_clk[entry])
    );

    // First-frame words carry zero persistence from here on
    always_ff @(posedge fifo_clk[entry]) begin
      held_background <= data_background;
      held_pers       <= data_first ? '0 : data_pers;
      held_mask       <= data_mask;
    end

    assign fifo_background[entry] = held_background;
    assign fifo_pers[entry]       = held_pers;
    assign fifo_mask[entry]       = held_mask;
  end

  assign pix_mask        = fifo_mask[beat_ptr];
  assign head_background = fifo_background[read_ptr];
  assign head_mask       = fifo_mask[read_ptr];

  // ----------------------------------------------------------------
  // Persistence window
  // ----------------------------------------------------------------
  // Rows r-1 to r+1, columns 4k-1 to 4k+4
  logic [3:0][3:0] history [7];
  logic            history_clk;
  logic [3:0][3:0] head_pers;
  logic [3:0]      right_pers;
  logic [3:0]      below_left_pers;
  logic [3:0][3:0] below_pers;
  logic [3:0]      below_right_pers;
  logic [5:0][3:0] window [3];

  assign head_pers        = fifo_pers[read_ptr];
  assign right_pers       = fifo_pers[read_ptr + 4'd1][0];
  assign below_left_pers  = fifo_pers[read_ptr + 4'd5][3];
  assign below_pers       = fifo_pers[read_ptr + 4'd6];
  assign below_right_pers = fifo_pers[read_ptr + 4'd7][0];

  trg_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (pop),
    .test_mode (test_mode),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= head_pers;
    for (int place = 1; place < 7; place++) begin
      history[place] <= history[place-1];
    end
  end

  always_comb begin
    window[0][0] = history[6][3];
    window[1][0] = history[0][3];
    window[2][0] = below_left_pers;
    for (int lane = 0; lane < 4; lane++) begin
      window[0][1+lane] = history[5][lane];
      window[1][1+lane] = head_pers[lane];
      window[2][1+lane] = below_pers[lane];
    end
    window[0][5] = history[4][0];
    window[1][5] = right_pers;
    window[2][5] = below_right_pers;

    // Outside the quadrant, or held by a neighbour
    if (head_row == 5'd0) begin
      window[0] = '0;
    end
    if (head_row == LAST_ROW) begin
      window[2] = '0;
    end
    for (int row = 0; row < 3; row++) begin
      if (head_col == 3'd0) begin
        window[row][0] = 4'd0;
      end
      if (head_col == LAST_GROUP) begin
        window[row][5] = 4'd0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Persistence exchange
  // ----------------------------------------------------------------
  logic [11:0] east_pers;
  logic [23:0] south_pers;
  logic [3:0]  corner_pers;

  always_ff @(posedge clk) begin
    if (head_valid && head_col == LAST_GROUP) begin
      xh_out_pers <= {window[2][4], window[1][4], window[0][4]};
    end
    if (head_valid && head_row == LAST_ROW) begin
      xv_out_pers <= window[1];
    end
    if (head_valid && head_addr == LAST_WORD) begin
      xd_out_pers <= window[1][4];
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && stage2_col == LAST_GROUP) begin
      east_pers <= xh_in_pers;
    end
    if (stage2_valid && stage2_row == LAST_ROW) begin
      south_pers <= xv_in_pers;
    end
    if (stage2_valid && stage2_addr == LAST_WORD) begin
      corner_pers <= xd_in_pers;
    end
  end

  // ----------------------------------------------------------------
  // Neighbourhood maximum
  // ----------------------------------------------------------------
  logic [5:0][3:0] stage2_window [3];
  logic [5:0][3:0] stage3_column;
  logic [5:0][3:0] stage4_column;
  logic [5:0][3:0] row24;
  logic [3:0]      column24;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      stage2_window[row] <= window[row];
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 6; column++) begin
      stage3_column[column] <= max3(stage2_window[0][column], stage2_window[1][column],
                                    stage2_window[2][column]);
    end
  end

  // Row 24 comes from the vertical neighbour, column 24 from the
  // horizontal one, and (24, 24) from the diagonal one
  always_comb begin
    row24 = '0;
    if (stage3_row == LAST_ROW) begin
      row24 = south_pers;
      if (stage3_col == 3'd0) begin
        row24[0] = 4'd0;
      end
      if (stage3_col == LAST_GROUP) begin
        row24[5] = corner_pers;
      end
    end
    column24 = max3(east_pers[3:0], east_pers[7:4],
                    (stage3_row == LAST_ROW) ? corner_pers : east_pers[11:8]);
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 5; column++) begin
      stage4_column[column] <= max2(stage3_column[column], row24[column]);
    end
    stage4_column[5] <= (stage3_col == LAST_GROUP) ? column24 : max2(stage3_column[5], row24[5]);
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      prev_max[lane] <= max3(stage4_column[lane], stage4_column[lane+1], stage4_column[lane+2]);
    end
  end

  // ----------------------------------------------------------------
  // Write-back
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_wr_en   <= 1'b0;
      st_wr_addr <= 8'd0;
    end else begin
      st_wr_en   <= write_valid;
      st_wr_addr <= write_addr;
    end
  end

  always_ff @(posedge clk) begin
    st_wr_data <= write_data;
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  // Held only out of reset: gate-level runs start from random states.
  fifo_room_a : assert property (@(posedge clk) disable iff (!rst_n)
    !(write && !pop && count == 5'(DEPTH)));

  fifo_head_a : assert property (@(posedge clk) disable iff (!rst_n)
    !head_valid || count != 5'd0);

  // The row below is in the FIFO whenever a word needs it
  fifo_below_a : assert property (@(posedge clk) disable iff (!rst_n)
    !head_valid || head_row == LAST_ROW ||
    count >= ((head_col == LAST_GROUP) ? 5'(READ_LEAD - 1) : 5'(READ_LEAD)));

  prime_done_a : assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && prime_left != 4'd0));

  // No beat before the first restart, nor within PRIME_WAIT edges of one
  logic [3:0] since_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_restart <= 4'd0;
    end else if (restart) begin
      since_restart <= 4'd1;
    end else if (since_restart != 4'(PRIME_WAIT) && since_restart != 4'd0) begin
      since_restart <= since_restart + 4'd1;
    end
  end

  prime_wait_a : assert property (@(posedge clk) disable iff (!rst_n)
    !beat_valid || since_restart >= 4'(PRIME_WAIT));

endmodule
