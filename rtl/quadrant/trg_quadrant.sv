// ------------------------------------------------------------------
// trg_quadrant.sv                 Track trigger quadrant partition
// ------------------------------------------------------------------
module trg_quadrant #(
  parameter int CAND_DEPTH = trg_pkg::CAND_DEPTH
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     test_mode,
  input  logic [3:0]                               scan_in,
  output logic [3:0]                               scan_out,

  input  logic                                     pix_valid,
  input  logic                                     pix_sof,
  input  logic                                     pix_abort,
  input  logic [31:0]                              pix_data,

  input  logic [71:0]                              cfg_gain,
  input  logic [71:0]                              cfg_offset,
  input  logic [3:0]                               cfg_track_len,
  input  logic [2:0]                               cfg_bg_shift,

  output logic                                     cand_done,
  output logic [trg_pkg::CAND_BITS*CAND_DEPTH-1:0] cand_list,
  output logic [9:0]                               cand_hits,
  output logic                                     cand_track,

  output logic                                     st_rd_en,
  output logic [7:0]                               st_rd_addr,
  input  logic [63:0]                              st_rd_data,
  output logic                                     st_wr_en,
  output logic [7:0]                               st_wr_addr,
  output logic [63:0]                              st_wr_data,

  output logic [7:0]                               xh_out_pix,
  output logic [11:0]                              xh_out_pers,
  input  logic [7:0]                               xh_in_pix,
  input  logic [11:0]                              xh_in_pers,
  output logic [31:0]                              xv_out_pix,
  output logic [23:0]                              xv_out_pers,
  input  logic [31:0]                              xv_in_pix,
  input  logic [23:0]                              xv_in_pers,
  output logic [7:0]                               xd_out_pix,
  output logic [3:0]                               xd_out_pers,
  input  logic [7:0]                               xd_in_pix,
  input  logic [3:0]                               xd_in_pers
);

  // Scan chains are stitched by the flow
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = 4'd0;

  // ----------------------------------------------------------------
  // Input register and line buffers
  // ----------------------------------------------------------------
  logic [3:0]      pix_mask;
  logic            beat_valid;
  logic            frame_close;
  logic            frame_open;
  logic [1:0]      open_tag;
  logic            restart;
  logic            drop;
  logic            drop_now;
  logic [1:0]      drop_now_tag;
  logic [9:0][9:0] upper_sum;
  logic [9:0][9:0] lower_sum;
  logic            word_upper;
  logic            word_upper_last;
  logic            word_lower;
  logic            word_lower_last;
  logic [2:0]      word_col;
  logic [1:0]      word_tag;

  trg_line_buffer u_line_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .pix_valid       (pix_valid),
    .pix_sof         (pix_sof),
    .pix_abort       (pix_abort),
    .pix_data        (pix_data),
    .pix_mask        (pix_mask),
    .xh_out_pix      (xh_out_pix),
    .xv_out_pix      (xv_out_pix),
    .xd_out_pix      (xd_out_pix),
    .xh_in_pix       (xh_in_pix),
    .xv_in_pix       (xv_in_pix),
    .xd_in_pix       (xd_in_pix),
    .beat_valid      (beat_valid),
    .frame_close     (frame_close),
    .frame_open      (frame_open),
    .open_tag        (open_tag),
    .restart         (restart),
    .drop            (drop),
    .drop_now        (drop_now),
    .drop_now_tag    (drop_now_tag),
    .upper_sum       (upper_sum),
    .lower_sum       (lower_sum),
    .word_upper      (word_upper),
    .word_upper_last (word_upper_last),
    .word_lower      (word_lower),
    .word_lower_last (word_lower_last),
    .word_col        (word_col),
    .word_tag        (word_tag)
  );

  // ----------------------------------------------------------------
  // Word queue
  // ----------------------------------------------------------------
  logic            head_valid;
  logic [1:0]      head_tag;
  logic [7:0]      head_addr;
  logic [4:0]      head_row;
  logic [2:0]      head_col;
  logic [5:0][9:0] head_sum;
  logic            cfg_load;

  trg_patch_queue u_patch_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .upper_sum       (upper_sum),
    .lower_sum       (lower_sum),
    .word_upper      (word_upper),
    .word_upper_last (word_upper_last),
    .word_lower      (word_lower),
    .word_lower_last (word_lower_last),
    .word_col        (word_col),
    .word_tag        (word_tag),
    .drop            (drop),
    .open_tag        (open_tag),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_addr       (head_addr),
    .head_row        (head_row),
    .head_col        (head_col),
    .head_sum        (head_sum),
    .cfg_load        (cfg_load)
  );

  // ----------------------------------------------------------------
  // Word control
  // ----------------------------------------------------------------
  logic        stage2_valid;
  logic [7:0]  stage2_addr;
  logic [4:0]  stage2_row;
  logic [2:0]  stage2_col;
  logic [4:0]  stage3_row;
  logic [2:0]  stage3_col;
  logic [7:0]  stage3_gain;
  logic [2:0]  stage3_bg_shift;
  logic [7:0]  stage5_offset;
  logic [3:0]  stage5_track_len;
  logic        stage6_live;
  logic [1:0]  stage6_tag;
  logic        stage6_last;
  logic [7:0]  stage6_addr;
  logic [4:0]  stage6_row;
  logic [2:0]  stage6_col;
  logic        write_valid;

  trg_word_pipe u_word_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .cfg_gain         (cfg_gain),
    .cfg_offset       (cfg_offset),
    .cfg_track_len    (cfg_track_len),
    .cfg_bg_shift     (cfg_bg_shift),
    .cfg_load         (cfg_load),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .head_addr        (head_addr),
    .head_row         (head_row),
    .head_col         (head_col),
    .drop             (drop),
    .open_tag         (open_tag),
    .drop_now         (drop_now),
    .drop_now_tag     (drop_now_tag),
    .stage2_valid     (stage2_valid),
    .stage2_addr      (stage2_addr),
    .stage2_row       (stage2_row),
    .stage2_col       (stage2_col),
    .stage3_row       (stage3_row),
    .stage3_col       (stage3_col),
    .stage3_gain      (stage3_gain),
    .stage3_bg_shift  (stage3_bg_shift),
    .stage5_offset    (stage5_offset),
    .stage5_track_len (stage5_track_len),
    .stage6_live      (stage6_live),
    .stage6_tag       (stage6_tag),
    .stage6_last      (stage6_last),
    .stage6_addr      (stage6_addr),
    .stage6_row       (stage6_row),
    .stage6_col       (stage6_col),
    .write_valid      (write_valid)
  );

  // ----------------------------------------------------------------
  // State buffer
  // ----------------------------------------------------------------
  logic [3:0][9:0]  head_background;
  logic [3:0]       head_mask;
  logic [3:0][3:0]  prev_max;
  logic [3:0][15:0] write_data;

  trg_state_buffer u_state_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .pix_valid       (pix_valid),
    .beat_valid      (beat_valid),
    .frame_open      (frame_open),
    .frame_close     (frame_close),
    .restart         (restart),
    .pix_mask        (pix_mask),
    .st_rd_en        (st_rd_en),
    .st_rd_addr      (st_rd_addr),
    .st_rd_data      (st_rd_data),
    .st_wr_en        (st_wr_en),
    .st_wr_addr      (st_wr_addr),
    .st_wr_data      (st_wr_data),
    .head_valid      (head_valid),
    .head_addr       (head_addr),
    .head_row        (head_row),
    .head_col        (head_col),
    .head_background (head_background),
    .head_mask       (head_mask),
    .stage2_valid    (stage2_valid),
    .stage2_addr     (stage2_addr),
    .stage2_row      (stage2_row),
    .stage2_col      (stage2_col),
    .stage3_row      (stage3_row),
    .stage3_col      (stage3_col),
    .prev_max        (prev_max),
    .xh_out_pers     (xh_out_pers),
    .xv_out_pers     (xv_out_pers),
    .xd_out_pers     (xd_out_pers),
    .xh_in_pers      (xh_in_pers),
    .xv_in_pers      (xv_in_pers),
    .xd_in_pers      (xd_in_pers),
    .write_valid     (write_valid),
    .write_addr      (stage6_addr),
    .write_data      (write_data)
  );

  // ----------------------------------------------------------------
  // Patch lanes
  // ----------------------------------------------------------------
  logic [3:0][15:0] stage5_excess;
  logic [3:0]       stage5_hit;
  logic [3:0][15:0] excess;
  logic [3:0]       hit;
  logic [3:0][3:0]  persistence;
  logic [3:0]       track;
  logic [3:0][9:0]  background_new;
  logic [3:0]       mask_out;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    trg_patch_lane u_lane (
      .clk            (clk),
      .column_sum     (head_sum[lane+2:lane]),
      .background     (head_background[lane]),
      .mask           (head_mask[lane]),
      .gain           (stage3_gain),
      .bg_shift       (stage3_bg_shift),
      .offset         (stage5_offset),
      .track_len      (stage5_track_len),
      .prev_max       (prev_max[lane]),
      .stage5_excess  (stage5_excess[lane]),
      .stage5_hit     (stage5_hit[lane]),
      .excess         (excess[lane]),
      .hit            (hit[lane]),
      .persistence    (persistence[lane]),
      .track          (track[lane]),
      .background_new (background_new[lane]),
      .mask_out       (mask_out[lane])
    );

    assign write_data[lane] = {mask_out[lane], hit[lane], persistence[lane], background_new[lane]};
  end

  // ----------------------------------------------------------------
  // Candidate sorter
  // ----------------------------------------------------------------
  trg_cand_sorter #(
    .DEPTH (CAND_DEPTH)
  ) u_cand_sorter (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .stage5_excess (stage5_excess),
    .stage5_hit    (stage5_hit),
    .stage6_live   (stage6_live),
    .stage6_tag    (stage6_tag),
    .stage6_last   (stage6_last),
    .stage6_row    (stage6_row),
    .stage6_col    (stage6_col),
    .excess        (excess),
    .hit           (hit),
    .persistence   (persistence),
    .track         (track),
    .drop          (drop),
    .open_tag      (open_tag),
    .cand_done     (cand_done),
    .cand_list     (cand_list),
    .cand_hits     (cand_hits),
    .cand_track    (cand_track)
  );

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  // Held only out of reset: gate-level runs start from random states.
  // The state memory never sees a read and a write of one word together
  state_address_a : assert property (@(posedge clk) disable iff (!rst_n)
    !(st_rd_en && st_wr_en && st_rd_addr == st_wr_addr));

endmodule
