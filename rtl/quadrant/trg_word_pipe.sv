// ------------------------------------------------------------------
// trg_word_pipe.sv                Configuration and per-word lane control
// ------------------------------------------------------------------
module trg_word_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [71:0] cfg_gain,
  input  logic [71:0] cfg_offset,
  input  logic [3:0]  cfg_track_len,
  input  logic [2:0]  cfg_bg_shift,
  input  logic        cfg_load,

  input  logic        head_valid,
  input  logic [1:0]  head_tag,
  input  logic [7:0]  head_addr,
  input  logic [4:0]  head_row,
  input  logic [2:0]  head_col,

  input  logic        drop,
  input  logic [1:0]  open_tag,
  input  logic        drop_now,
  input  logic [1:0]  drop_now_tag,

  output logic        stage2_valid,
  output logic [7:0]  stage2_addr,
  output logic [4:0]  stage2_row,
  output logic [2:0]  stage2_col,
  output logic [4:0]  stage3_row,
  output logic [2:0]  stage3_col,
  output logic [7:0]  stage3_gain,
  output logic [2:0]  stage3_bg_shift,
  output logic [7:0]  stage5_offset,
  output logic [3:0]  stage5_track_len,

  output logic        stage6_live,
  output logic [1:0]  stage6_tag,
  output logic        stage6_last,
  output logic [7:0]  stage6_addr,
  output logic [4:0]  stage6_row,
  output logic [2:0]  stage6_col,
  output logic        write_valid
);

  import trg_pkg::*;

  // ----------------------------------------------------------------
  // Configuration capture
  // ----------------------------------------------------------------
  // Loaded in the edge at which word 0 of a frame enters stage 1. Each
  // word takes its values in stage 1 and carries them, so the last words
  // of the previous frame keep the previous set.
  logic [71:0] gain_q;
  logic [71:0] offset_q;
  logic [3:0]  track_len_q;
  logic [2:0]  bg_shift_q;
  logic        cfg_clk;
  logic [3:0]  pmt;
  logic [7:0]  gain_select;
  logic [7:0]  offset_select;

  trg_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_load),
    .test_mode (test_mode),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    gain_q      <= cfg_gain;
    offset_q    <= cfg_offset;
    track_len_q <= cfg_track_len;
    bg_shift_q  <= cfg_bg_shift;
  end

  // The four patches of a word always share one photomultiplier
  assign pmt           = 4'(head_row[4:3]) * 4'd3 + 4'(head_col[2:1]);
  assign gain_select   = gain_q[8*pmt +: 8];
  assign offset_select = offset_q[8*pmt +: 8];

  // ----------------------------------------------------------------
  // Stage control
  // ----------------------------------------------------------------
  // Dropped words removed after the abort
  logic [6:2] valid;
  logic [1:0] tag [2:6];
  logic [6:1] live;

  always_comb begin
    live[1] = head_valid & ~(drop & (head_tag == open_tag));
    for (int stage = 2; stage <= 6; stage++) begin
      live[stage] = valid[stage] & ~(drop & (tag[stage] == open_tag));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[2] <= live[1];
      for (int stage = 3; stage <= 6; stage++) begin
        valid[stage] <= live[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[2] <= head_tag;
    for (int stage = 3; stage <= 6; stage++) begin
      tag[stage] <= tag[stage-1];
    end
  end

  // ----------------------------------------------------------------
  // Word fields
  // ----------------------------------------------------------------
  logic [7:0] addr [2:6];
  logic [4:0] row [2:6];
  logic [2:0] col [2:6];
  logic [7:0] gain [2:3];
  logic [2:0] bg_shift [2:3];
  logic [7:0] offset [2:5];
  logic [3:0] track_len [2:5];

  always_ff @(posedge clk) begin
    addr[2]      <= head_addr;
    row[2]       <= head_row;
    col[2]       <= head_col;
    gain[2]      <= gain_select;
    bg_shift[2]  <= bg_shift_q;
    offset[2]    <= offset_select;
    track_len[2] <= track_len_q;
    gain[3]      <= gain[2];
    bg_shift[3]  <= bg_shift[2];
    for (int stage = 3; stage <= 6; stage++) begin
      addr[stage] <= addr[stage-1];
      row[stage]  <= row[stage-1];
      col[stage]  <= col[stage-1];
    end
    for (int stage = 3; stage <= 5; stage++) begin
      offset[stage]    <= offset[stage-1];
      track_len[stage] <= track_len[stage-1];
    end
  end

  assign stage2_valid     = valid[2];
  assign stage2_addr      = addr[2];
  assign stage2_row       = row[2];
  assign stage2_col       = col[2];
  assign stage3_row       = row[3];
  assign stage3_col       = col[3];
  assign stage3_gain      = gain[3];
  assign stage3_bg_shift  = bg_shift[3];
  assign stage5_offset    = offset[5];
  assign stage5_track_len = track_len[5];

  assign stage6_live = live[6];
  assign stage6_tag  = tag[6];
  assign stage6_last = (addr[6] == 8'(BEATS - 1));
  assign stage6_addr = addr[6];
  assign stage6_row  = row[6];
  assign stage6_col  = col[6];

  // Written back only if the abort is not captured in the same edge
  assign write_valid = live[6] & ~(drop_now & (tag[6] == drop_now_tag));

endmodule
