// ------------------------------------------------------------------
// quadrant_world.sv               Partition behind the ingress, for mutant proofs
// ------------------------------------------------------------------
module quadrant_world #(
  parameter bit MUTANT = 1'b0
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [3:0]                               pin_valid,
  input  logic [3:0]                               pin_sof,
  input  logic [3:0][31:0]                         pin_data,
  input  logic                                     run,
  input  logic                                     init_done,
  input  logic                                     commit_pending,
  input  logic                                     clear_frame_error,
  input  logic                                     clear_stray,

  input  logic [71:0]                              cfg_gain,
  input  logic [71:0]                              cfg_offset,
  input  logic [3:0]                               cfg_track_len,
  input  logic [2:0]                               cfg_bg_shift,
  input  logic [63:0]                              st_rd_data,
  input  logic [7:0]                               xh_in_pix,
  input  logic [11:0]                              xh_in_pers,
  input  logic [31:0]                              xv_in_pix,
  input  logic [23:0]                              xv_in_pers,
  input  logic [7:0]                               xd_in_pix,
  input  logic [3:0]                               xd_in_pers,

  output logic                                     cand_done,
  output logic [trg_pkg::CAND_BITS*trg_pkg::CAND_DEPTH-1:0] cand_list,
  output logic [9:0]                               cand_hits,
  output logic                                     cand_track,
  output logic                                     seen_rd_en,
  output logic [7:0]                               seen_rd_addr,
  output logic                                     seen_wr_en,
  output logic [7:0]                               seen_wr_addr,
  output logic [63:0]                              seen_wr_data,
  output logic [7:0]                               xh_out_pix,
  output logic [11:0]                              xh_out_pers,
  output logic [31:0]                              xv_out_pix,
  output logic [23:0]                              xv_out_pers,
  output logic [7:0]                               xd_out_pix,
  output logic [3:0]                               xd_out_pers
);

  // ----------------------------------------------------------------
  // Ingress, copy 0 driving the partition
  // ----------------------------------------------------------------
  logic [3:0]       pix_valid;
  logic [3:0]       pix_sof;
  logic [3:0]       pix_abort;
  logic [3:0][31:0] pix_data;
  logic             running;
  logic             idle;
  logic             frame_error;
  logic             stray;
  logic [15:0]      error_count;
  logic             commit_apply;
  logic             drop_word;

  trg_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .pin_valid         (pin_valid),
    .pin_sof           (pin_sof),
    .pin_data          (pin_data),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_abort         (pix_abort),
    .pix_data          (pix_data),
    .run_load          (1'b1),
    .run_value         (run),
    .init_done         (init_done),
    .commit_pending    (commit_pending),
    .clear_frame_error (clear_frame_error),
    .clear_stray       (clear_stray),
    .running           (running),
    .idle              (idle),
    .frame_error       (frame_error),
    .stray             (stray),
    .error_count       (error_count),
    .commit_apply      (commit_apply),
    .drop_word         (drop_word)
  );

  // ----------------------------------------------------------------
  // Partition or its mutant
  // ----------------------------------------------------------------
  logic [3:0]  scan_out;
  logic        st_rd_en;
  logic [7:0]  st_rd_addr;
  logic        st_wr_en;
  logic [7:0]  st_wr_addr;
  logic [63:0] st_wr_data;

  if (MUTANT) begin : g_quad
    mutant_trg_quadrant u_quad (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (4'd0),
      .scan_out      (scan_out),
      .pix_valid     (pix_valid[0]),
      .pix_sof       (pix_sof[0]),
      .pix_abort     (pix_abort[0]),
      .pix_data      (pix_data[0]),
      .cfg_gain      (cfg_gain),
      .cfg_offset    (cfg_offset),
      .cfg_track_len (cfg_track_len),
      .cfg_bg_shift  (cfg_bg_shift),
      .cand_done     (cand_done),
      .cand_list     (cand_list),
      .cand_hits     (cand_hits),
      .cand_track    (cand_track),
      .st_rd_en      (st_rd_en),
      .st_rd_addr    (st_rd_addr),
      .st_rd_data    (st_rd_data),
      .st_wr_en      (st_wr_en),
      .st_wr_addr    (st_wr_addr),
      .st_wr_data    (st_wr_data),
      .xh_out_pix    (xh_out_pix),
      .xh_out_pers   (xh_out_pers),
      .xh_in_pix     (xh_in_pix),
      .xh_in_pers    (xh_in_pers),
      .xv_out_pix    (xv_out_pix),
      .xv_out_pers   (xv_out_pers),
      .xv_in_pix     (xv_in_pix),
      .xv_in_pers    (xv_in_pers),
      .xd_out_pix    (xd_out_pix),
      .xd_out_pers   (xd_out_pers),
      .xd_in_pix     (xd_in_pix),
      .xd_in_pers    (xd_in_pers)
    );
  end else begin : g_quad
    trg_quadrant u_quad (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (4'd0),
      .scan_out      (scan_out),
      .pix_valid     (pix_valid[0]),
      .pix_sof       (pix_sof[0]),
      .pix_abort     (pix_abort[0]),
      .pix_data      (pix_data[0]),
      .cfg_gain      (cfg_gain),
      .cfg_offset    (cfg_offset),
      .cfg_track_len (cfg_track_len),
      .cfg_bg_shift  (cfg_bg_shift),
      .cand_done     (cand_done),
      .cand_list     (cand_list),
      .cand_hits     (cand_hits),
      .cand_track    (cand_track),
      .st_rd_en      (st_rd_en),
      .st_rd_addr    (st_rd_addr),
      .st_rd_data    (st_rd_data),
      .st_wr_en      (st_wr_en),
      .st_wr_addr    (st_wr_addr),
      .st_wr_data    (st_wr_data),
      .xh_out_pix    (xh_out_pix),
      .xh_out_pers   (xh_out_pers),
      .xh_in_pix     (xh_in_pix),
      .xh_in_pers    (xh_in_pers),
      .xv_out_pix    (xv_out_pix),
      .xv_out_pers   (xv_out_pers),
      .xv_in_pix     (xv_in_pix),
      .xv_in_pers    (xv_in_pers),
      .xd_out_pix    (xd_out_pix),
      .xd_out_pers   (xd_out_pers),
      .xd_in_pix     (xd_in_pix),
      .xd_in_pers    (xd_in_pers)
    );
  end

  // ----------------------------------------------------------------
  // State memory ports as the memory takes them
  // ----------------------------------------------------------------
  // The state memory selects the partition's address and write data only
  // in cycles with the matching enable, so they are compared only then.
  assign seen_rd_en   = st_rd_en;
  assign seen_rd_addr = st_rd_en ? st_rd_addr : 8'd0;
  assign seen_wr_en   = st_wr_en;
  assign seen_wr_addr = st_wr_en ? st_wr_addr : 8'd0;
  assign seen_wr_data = st_wr_en ? st_wr_data : 64'd0;

  // ----------------------------------------------------------------
  // Invariant for the proof
  // ----------------------------------------------------------------
  // A word's address agrees with its row and column in the queue, at the
  // head and in every lane stage. The proof must show it as well.
  function automatic logic agrees(input logic [7:0] addr, input logic [4:0] row,
                                  input logic [2:0] col);
    return row <= 5'd23 && col <= 3'd5 && addr == 8'(row) * 8'd6 + 8'(col);
  endfunction

  (* keep *) logic lemma_address;

  always_comb begin
    lemma_address = agrees(g_quad.u_quad.u_patch_queue.next_addr, g_quad.u_quad.u_patch_queue.next_row,
                           g_quad.u_quad.u_patch_queue.next_col) &&
                    agrees(g_quad.u_quad.head_addr, g_quad.u_quad.head_row, g_quad.u_quad.head_col);
    for (int stage = 2; stage <= 6; stage++) begin
      lemma_address &= agrees(g_quad.u_quad.u_word_pipe.addr[stage], g_quad.u_quad.u_word_pipe.row[stage],
                              g_quad.u_quad.u_word_pipe.col[stage]);
    end
  end

endmodule
