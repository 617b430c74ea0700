// ------------------------------------------------------------------
// kylite_trg.sv                   Kylite-TRG track trigger top level
// ------------------------------------------------------------------
module kylite_trg
  import trg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Pixel streams, west edge
  input  logic        pix_nw_valid,
  input  logic        pix_ne_valid,
  input  logic        pix_sw_valid,
  input  logic        pix_se_valid,
  input  logic        pix_nw_sof,
  input  logic        pix_ne_sof,
  input  logic        pix_sw_sof,
  input  logic        pix_se_sof,
  input  logic [31:0] pix_nw_data,
  input  logic [31:0] pix_ne_data,
  input  logic [31:0] pix_sw_data,
  input  logic [31:0] pix_se_data,

  // Trigger word, south edge
  output logic        trig_valid,
  output logic [31:0] trig_word,

  // APB, south edge
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NW = 0;
  localparam int NE = 1;
  localparam int SW = 2;
  localparam int SE = 3;

  localparam int LIST_BITS = CAND_DEPTH * CAND_BITS;

  // Module photomultiplier of local photomultiplier p in quadrant q
  function automatic int module_pmt(input int quadrant, input int local_pmt);
    int row;
    int column;
    row    = local_pmt / 3;
    column = local_pmt % 3;
    if (quadrant >= 2) begin
      row = 5 - row;
    end
    if (quadrant % 2 == 1) begin
      column = 5 - column;
    end
    return row * 6 + column;
  endfunction

  // ----------------------------------------------------------------
  // Reset synchronisers
  // ----------------------------------------------------------------
  logic core_rst_n;
  logic apb_rst_n;

  trg_reset u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  trg_reset u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // ----------------------------------------------------------------
  // Nets per quadrant
  // ----------------------------------------------------------------
  logic [3:0]       pix_valid;
  logic [3:0]       pix_sof;
  logic [3:0]       pix_abort;
  logic [3:0][31:0] pix_data;

  logic [3:0][71:0] cfg_gain;
  logic [3:0][71:0] cfg_offset;
  logic [3:0][3:0]  cfg_track_len;
  logic [3:0][2:0]  cfg_bg_shift;

  logic [3:0]                cand_done;
  logic [3:0][LIST_BITS-1:0] cand_list;
  logic [3:0][9:0]           cand_hits;
  logic [3:0]                cand_track;

  logic [3:0]       st_rd_en;
  logic [3:0][7:0]  st_rd_addr;
  logic [3:0][63:0] st_rd_data;
  logic [3:0]       st_wr_en;
  logic [3:0][7:0]  st_wr_addr;
  logic [3:0][63:0] st_wr_data;

  logic [3:0][7:0]  xh_pix;
  logic [3:0][11:0] xh_pers;
  logic [3:0][31:0] xv_pix;
  logic [3:0][23:0] xv_pers;
  logic [3:0][7:0]  xd_pix;
  logic [3:0][3:0]  xd_pers;

  logic [3:0][3:0] quad_scan_in;
  logic [3:0][3:0] quad_scan_out;

  // ----------------------------------------------------------------
  // Ingress
  // ----------------------------------------------------------------
  logic        run;
  logic        run_load;
  logic        run_value;
  logic        init_done;
  logic        commit_pending;
  logic        clear_frame_error;
  logic        clear_stray;
  logic        running;
  logic        idle;
  logic        frame_error;
  logic        stray;
  logic [15:0] error_count;
  logic        commit_apply;
  logic        drop_word;

  trg_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pin_valid         ({pix_se_valid, pix_sw_valid, pix_ne_valid, pix_nw_valid}),
    .pin_sof           ({pix_se_sof, pix_sw_sof, pix_ne_sof, pix_nw_sof}),
    .pin_data          ({pix_se_data, pix_sw_data, pix_ne_data, pix_nw_data}),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_abort         (pix_abort),
    .pix_data          (pix_data),
    .run_load          (run_load),
    .run_value         (run_value),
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
  // Partitions
  // ----------------------------------------------------------------
  // Placed NW R0, NE MY, SW MX and SE R180. Every x*_out goes to the
  // matching x*_in of the neighbour across that edge or corner.
  trg_quadrant u_quad_nw (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (quad_scan_in[NW]),
    .scan_out      (quad_scan_out[NW]),
    .pix_valid     (pix_valid[NW]),
    .pix_sof       (pix_sof[NW]),
    .pix_abort     (pix_abort[NW]),
    .pix_data      (pix_data[NW]),
    .cfg_gain      (cfg_gain[NW]),
    .cfg_offset    (cfg_offset[NW]),
    .cfg_track_len (cfg_track_len[NW]),
    .cfg_bg_shift  (cfg_bg_shift[NW]),
    .cand_done     (cand_done[NW]),
    .cand_list     (cand_list[NW]),
    .cand_hits     (cand_hits[NW]),
    .cand_track    (cand_track[NW]),
    .st_rd_en      (st_rd_en[NW]),
    .st_rd_addr    (st_rd_addr[NW]),
    .st_rd_data    (st_rd_data[NW]),
    .st_wr_en      (st_wr_en[NW]),
    .st_wr_addr    (st_wr_addr[NW]),
    .st_wr_data    (st_wr_data[NW]),
    .xh_out_pix    (xh_pix[NW]),
    .xh_out_pers   (xh_pers[NW]),
    .xh_in_pix     (xh_pix[NE]),
    .xh_in_pers    (xh_pers[NE]),
    .xv_out_pix    (xv_pix[NW]),
    .xv_out_pers   (xv_pers[NW]),
    .xv_in_pix     (xv_pix[SW]),
    .xv_in_pers    (xv_pers[SW]),
    .xd_out_pix    (xd_pix[NW]),
    .xd_out_pers   (xd_pers[NW]),
    .xd_in_pix     (xd_pix[SE]),
    .xd_in_pers    (xd_pers[SE])
  );

  trg_quadrant u_quad_ne (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (quad_scan_in[NE]),
    .scan_out      (quad_scan_out[NE]),
    .pix_valid     (pix_valid[NE]),
    .pix_sof       (pix_sof[NE]),
    .pix_abort     (pix_abort[NE]),
    .pix_data      (pix_data[NE]),
    .cfg_gain      (cfg_gain[NE]),
    .cfg_offset    (cfg_offset[NE]),
    .cfg_track_len (cfg_track_len[NE]),
    .cfg_bg_shift  (cfg_bg_shift[NE]),
    .cand_done     (cand_done[NE]),
    .cand_list     (cand_list[NE]),
    .cand_hits     (cand_hits[NE]),
    .cand_track    (cand_track[NE]),
    .st_rd_en      (st_rd_en[NE]),
    .st_rd_addr    (st_rd_addr[NE]),
    .st_rd_data    (st_rd_data[NE]),
    .st_wr_en      (st_wr_en[NE]),
    .st_wr_addr    (st_wr_addr[NE]),
    .st_wr_data    (st_wr_data[NE]),
    .xh_out_pix    (xh_pix[NE]),
    .xh_out_pers   (xh_pers[NE]),
    .xh_in_pix     (xh_pix[NW]),
    .xh_in_pers    (xh_pers[NW]),
    .xv_out_pix    (xv_pix[NE]),
    .xv_out_pers   (xv_pers[NE]),
    .xv_in_pix     (xv_pix[SE]),
    .xv_in_pers    (xv_pers[SE]),
    .xd_out_pix    (xd_pix[NE]),
    .xd_out_pers   (xd_pers[NE]),
    .xd_in_pix     (xd_pix[SW]),
    .xd_in_pers    (xd_pers[SW])
  );

  trg_quadrant u_quad_sw (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (quad_scan_in[SW]),
    .scan_out      (quad_scan_out[SW]),
    .pix_valid     (pix_valid[SW]),
    .pix_sof       (pix_sof[SW]),
    .pix_abort     (pix_abort[SW]),
    .pix_data      (pix_data[SW]),
    .cfg_gain      (cfg_gain[SW]),
    .cfg_offset    (cfg_offset[SW]),
    .cfg_track_len (cfg_track_len[SW]),
    .cfg_bg_shift  (cfg_bg_shift[SW]),
    .cand_done     (cand_done[SW]),
    .cand_list     (cand_list[SW]),
    .cand_hits     (cand_hits[SW]),
    .cand_track    (cand_track[SW]),
    .st_rd_en      (st_rd_en[SW]),
    .st_rd_addr    (st_rd_addr[SW]),
    .st_rd_data    (st_rd_data[SW]),
    .st_wr_en      (st_wr_en[SW]),
    .st_wr_addr    (st_wr_addr[SW]),
    .st_wr_data    (st_wr_data[SW]),
    .xh_out_pix    (xh_pix[SW]),
    .xh_out_pers   (xh_pers[SW]),
    .xh_in_pix     (xh_pix[SE]),
    .xh_in_pers    (xh_pers[SE]),
    .xv_out_pix    (xv_pix[SW]),
    .xv_out_pers   (xv_pers[SW]),
    .xv_in_pix     (xv_pix[NW]),
    .xv_in_pers    (xv_pers[NW]),
    .xd_out_pix    (xd_pix[SW]),
    .xd_out_pers   (xd_pers[SW]),
    .xd_in_pix     (xd_pix[NE]),
    .xd_in_pers    (xd_pers[NE])
  );

  trg_quadrant u_quad_se (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (quad_scan_in[SE]),
    .scan_out      (quad_scan_out[SE]),
    .pix_valid     (pix_valid[SE]),
    .pix_sof       (pix_sof[SE]),
    .pix_abort     (pix_abort[SE]),
    .pix_data      (pix_data[SE]),
    .cfg_gain      (cfg_gain[SE]),
    .cfg_offset    (cfg_offset[SE]),
    .cfg_track_len (cfg_track_len[SE]),
    .cfg_bg_shift  (cfg_bg_shift[SE]),
    .cand_done     (cand_done[SE]),
    .cand_list     (cand_list[SE]),
    .cand_hits     (cand_hits[SE]),
    .cand_track    (cand_track[SE]),
    .st_rd_en      (st_rd_en[SE]),
    .st_rd_addr    (st_rd_addr[SE]),
    .st_rd_data    (st_rd_data[SE]),
    .st_wr_en      (st_wr_en[SE]),
    .st_wr_addr    (st_wr_addr[SE]),
    .st_wr_data    (st_wr_data[SE]),
    .xh_out_pix    (xh_pix[SE]),
    .xh_out_pers   (xh_pers[SE]),
    .xh_in_pix     (xh_pix[SW]),
    .xh_in_pers    (xh_pers[SW]),
    .xv_out_pix    (xv_pix[SE]),
    .xv_out_pers   (xv_pers[SE]),
    .xv_in_pix     (xv_pix[NE]),
    .xv_in_pers    (xv_pers[NE]),
    .xd_out_pix    (xd_pix[SE]),
    .xd_out_pers   (xd_pers[SE]),
    .xd_in_pix     (xd_pix[NW]),
    .xd_in_pers    (xd_pers[NW])
  );

  // Two top chains per quadrant, each through two partition chains
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_scan
    assign quad_scan_in[quadrant][0] = scan_in[2*quadrant];
    assign quad_scan_in[quadrant][1] = quad_scan_out[quadrant][0];
    assign quad_scan_in[quadrant][2] = scan_in[2*quadrant+1];
    assign quad_scan_in[quadrant][3] = quad_scan_out[quadrant][2];
    assign scan_out[2*quadrant]      = quad_scan_out[quadrant][1];
    assign scan_out[2*quadrant+1]    = quad_scan_out[quadrant][3];
  end

  // ----------------------------------------------------------------
  // State memories
  // ----------------------------------------------------------------
  logic [3:0]       state_wr_en;
  logic [3:0]       state_rd_en;
  logic [7:0]       state_addr;
  logic [63:0]      state_wdata;
  logic [4:0]       chain_valid;
  logic [4:0][63:0] chain_data;
  logic [3:0]       quad_init_done;

  // Read chain through the arms: SW, NW, NE, SE, then the register file
  assign chain_valid[0] = 1'b0;
  assign chain_data[0]  = '0;

  trg_state_mem u_state_nw (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .st_rd_en     (st_rd_en[NW]),
    .st_rd_addr   (st_rd_addr[NW]),
    .st_rd_data   (st_rd_data[NW]),
    .st_wr_en     (st_wr_en[NW]),
    .st_wr_addr   (st_wr_addr[NW]),
    .st_wr_data   (st_wr_data[NW]),
    .apb_rd_en    (state_rd_en[NW]),
    .apb_wr_en    (state_wr_en[NW]),
    .apb_addr     (state_addr),
    .apb_wdata    (state_wdata),
    .chain_valid_in  (chain_valid[1]),
    .chain_data_in   (chain_data[1]),
    .chain_valid_out (chain_valid[2]),
    .chain_data_out  (chain_data[2]),
    .init_done    (quad_init_done[NW])
  );

  trg_state_mem u_state_ne (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .st_rd_en     (st_rd_en[NE]),
    .st_rd_addr   (st_rd_addr[NE]),
    .st_rd_data   (st_rd_data[NE]),
    .st_wr_en     (st_wr_en[NE]),
    .st_wr_addr   (st_wr_addr[NE]),
    .st_wr_data   (st_wr_data[NE]),
    .apb_rd_en    (state_rd_en[NE]),
    .apb_wr_en    (state_wr_en[NE]),
    .apb_addr     (state_addr),
    .apb_wdata    (state_wdata),
    .chain_valid_in  (chain_valid[2]),
    .chain_data_in   (chain_data[2]),
    .chain_valid_out (chain_valid[3]),
    .chain_data_out  (chain_data[3]),
    .init_done    (quad_init_done[NE])
  );

  trg_state_mem u_state_sw (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .st_rd_en     (st_rd_en[SW]),
    .st_rd_addr   (st_rd_addr[SW]),
    .st_rd_data   (st_rd_data[SW]),
    .st_wr_en     (st_wr_en[SW]),
    .st_wr_addr   (st_wr_addr[SW]),
    .st_wr_data   (st_wr_data[SW]),
    .apb_rd_en    (state_rd_en[SW]),
    .apb_wr_en    (state_wr_en[SW]),
    .apb_addr     (state_addr),
    .apb_wdata    (state_wdata),
    .chain_valid_in  (chain_valid[0]),
    .chain_data_in   (chain_data[0]),
    .chain_valid_out (chain_valid[1]),
    .chain_data_out  (chain_data[1]),
    .init_done    (quad_init_done[SW])
  );

  trg_state_mem u_state_se (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .st_rd_en     (st_rd_en[SE]),
    .st_rd_addr   (st_rd_addr[SE]),
    .st_rd_data   (st_rd_data[SE]),
    .st_wr_en     (st_wr_en[SE]),
    .st_wr_addr   (st_wr_addr[SE]),
    .st_wr_data   (st_wr_data[SE]),
    .apb_rd_en    (state_rd_en[SE]),
    .apb_wr_en    (state_wr_en[SE]),
    .apb_addr     (state_addr),
    .apb_wdata    (state_wdata),
    .chain_valid_in  (chain_valid[3]),
    .chain_data_in   (chain_data[3]),
    .chain_valid_out (chain_valid[4]),
    .chain_data_out  (chain_data[4]),
    .init_done    (quad_init_done[SE])
  );

  assign init_done = &quad_init_done;

  // ----------------------------------------------------------------
  // Configuration banks
  // ----------------------------------------------------------------
  logic [35:0]          pmt_write;
  logic [15:0]          pmt_wdata;
  logic                 global_write;
  logic [6:0]           global_wdata;
  logic [35:0]          pmt_read;
  logic [3:0][8:0]      bank_write;
  logic [3:0][8:0]      bank_read;
  logic [3:0][15:0]     bank_read_data;
  logic [3:0][3:0]      pending_track_len;
  logic [3:0][2:0]      pending_bg_shift;

  // Module photomultiplier n to local index p of its quadrant
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_pmt_quadrant
    for (genvar local_pmt = 0; local_pmt < 9; local_pmt++) begin : g_pmt
      assign bank_write[quadrant][local_pmt] = pmt_write[module_pmt(quadrant, local_pmt)];
      assign bank_read[quadrant][local_pmt]  = pmt_read[module_pmt(quadrant, local_pmt)];
    end
  end

  trg_cfg_bank u_cfg_nw (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .pmt_write         (bank_write[NW]),
    .pmt_wdata         (pmt_wdata),
    .global_write      (global_write),
    .global_wdata      (global_wdata),
    .apply             (commit_apply),
    .pmt_read          (bank_read[NW]),
    .read_data         (bank_read_data[NW]),
    .pending_track_len (pending_track_len[NW]),
    .pending_bg_shift  (pending_bg_shift[NW]),
    .cfg_gain          (cfg_gain[NW]),
    .cfg_offset        (cfg_offset[NW]),
    .cfg_track_len     (cfg_track_len[NW]),
    .cfg_bg_shift      (cfg_bg_shift[NW])
  );

  trg_cfg_bank u_cfg_ne (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .pmt_write         (bank_write[NE]),
    .pmt_wdata         (pmt_wdata),
    .global_write      (global_write),
    .global_wdata      (global_wdata),
    .apply             (commit_apply),
    .pmt_read          (bank_read[NE]),
    .read_data         (bank_read_data[NE]),
    .pending_track_len (pending_track_len[NE]),
    .pending_bg_shift  (pending_bg_shift[NE]),
    .cfg_gain          (cfg_gain[NE]),
    .cfg_offset        (cfg_offset[NE]),
    .cfg_track_len     (cfg_track_len[NE]),
    .cfg_bg_shift      (cfg_bg_shift[NE])
  );

  trg_cfg_bank u_cfg_sw (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .pmt_write         (bank_write[SW]),
    .pmt_wdata         (pmt_wdata),
    .global_write      (global_write),
    .global_wdata      (global_wdata),
    .apply             (commit_apply),
    .pmt_read          (bank_read[SW]),
    .read_data         (bank_read_data[SW]),
    .pending_track_len (pending_track_len[SW]),
    .pending_bg_shift  (pending_bg_shift[SW]),
    .cfg_gain          (cfg_gain[SW]),
    .cfg_offset        (cfg_offset[SW]),
    .cfg_track_len     (cfg_track_len[SW]),
    .cfg_bg_shift      (cfg_bg_shift[SW])
  );

  trg_cfg_bank u_cfg_se (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .pmt_write         (bank_write[SE]),
    .pmt_wdata         (pmt_wdata),
    .global_write      (global_write),
    .global_wdata      (global_wdata),
    .apply             (commit_apply),
    .pmt_read          (bank_read[SE]),
    .read_data         (bank_read_data[SE]),
    .pending_track_len (pending_track_len[SE]),
    .pending_bg_shift  (pending_bg_shift[SE]),
    .cfg_gain          (cfg_gain[SE]),
    .cfg_offset        (cfg_offset[SE]),
    .cfg_track_len     (cfg_track_len[SE]),
    .cfg_bg_shift      (cfg_bg_shift[SE])
  );

  // Every bank takes the same global writes
  pending_aligned_a : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    (pending_track_len == {4{pending_track_len[NW]}}) && (pending_bg_shift == {4{pending_bg_shift[NW]}})
  );

  // ----------------------------------------------------------------
  // Merge and trigger output
  // ----------------------------------------------------------------
  logic        snap_hold;
  logic [1:0]      snap_east;
  logic [1:0]      snap_sum;
  logic [1:0][2:0] snap_entry;
  logic [31:0] snap_north_data;
  logic [31:0] snap_south_data;
  logic [31:0] frame_count;
  logic [31:0] snap_frame;

  logic        north_valid;
  logic        north_snap;
  logic [15:0] north_excess;
  logic [5:0]  north_row;
  logic [5:0]  north_column;
  logic [3:0]  north_pers;
  logic [3:0]  north_hits;
  logic        north_track;
  logic        south_valid;
  logic        south_snap;
  logic [15:0] south_excess;
  logic [5:0]  south_row;
  logic [5:0]  south_column;
  logic [3:0]  south_pers;
  logic [3:0]  south_hits;
  logic        south_track;

  trg_merge_pair #(
    .SOUTH (1'b0)
  ) u_merge_north (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .west_done  (cand_done[NW]),
    .west_list  (cand_list[NW]),
    .west_hits  (cand_hits[NW]),
    .west_track (cand_track[NW]),
    .east_done  (cand_done[NE]),
    .east_list  (cand_list[NE]),
    .east_hits  (cand_hits[NE]),
    .east_track (cand_track[NE]),
    .sum_valid  (north_valid),
    .sum_snap   (north_snap),
    .sum_excess (north_excess),
    .sum_row    (north_row),
    .sum_column (north_column),
    .sum_pers   (north_pers),
    .sum_hits   (north_hits),
    .sum_track  (north_track),
    .snap_hold  (snap_hold),
    .snap_east  (snap_east[0]),
    .snap_sum   (snap_sum[0]),
    .snap_entry (snap_entry[0]),
    .snap_data  (snap_north_data)
  );

  trg_merge_pair #(
    .SOUTH (1'b1)
  ) u_merge_south (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .west_done  (cand_done[SW]),
    .west_list  (cand_list[SW]),
    .west_hits  (cand_hits[SW]),
    .west_track (cand_track[SW]),
    .east_done  (cand_done[SE]),
    .east_list  (cand_list[SE]),
    .east_hits  (cand_hits[SE]),
    .east_track (cand_track[SE]),
    .sum_valid  (south_valid),
    .sum_snap   (south_snap),
    .sum_excess (south_excess),
    .sum_row    (south_row),
    .sum_column (south_column),
    .sum_pers   (south_pers),
    .sum_hits   (south_hits),
    .sum_track  (south_track),
    .snap_hold  (snap_hold),
    .snap_east  (snap_east[1]),
    .snap_sum   (snap_sum[1]),
    .snap_entry (snap_entry[1]),
    .snap_data  (snap_south_data)
  );

  trg_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .north_valid  (north_valid),
    .north_snap   (north_snap),
    .north_excess (north_excess),
    .north_row    (north_row),
    .north_column (north_column),
    .north_pers   (north_pers),
    .north_hits   (north_hits),
    .north_track  (north_track),
    .south_valid  (south_valid),
    .south_snap   (south_snap),
    .south_excess (south_excess),
    .south_row    (south_row),
    .south_column (south_column),
    .south_pers   (south_pers),
    .south_hits   (south_hits),
    .south_track  (south_track),
    .drop_word    (drop_word),
    .trig_valid   (trig_valid),
    .trig_word    (trig_word),
    .frame_count  (frame_count),
    .snap_frame   (snap_frame)
  );

  // ----------------------------------------------------------------
  // APB slave and register file
  // ----------------------------------------------------------------
  logic        reg_valid;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_busy;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  trg_apb u_apb (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_busy        (reg_busy),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  trg_regfile u_regfile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_busy          (reg_busy),
    .reg_done          (reg_done),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .run               (run),
    .run_load          (run_load),
    .run_value         (run_value),
    .snap_hold         (snap_hold),
    .commit_pending    (commit_pending),
    .commit_apply      (commit_apply),
    .clear_frame_error (clear_frame_error),
    .clear_stray       (clear_stray),
    .init_done         (init_done),
    .running           (running),
    .idle              (idle),
    .frame_error       (frame_error),
    .stray             (stray),
    .error_count       (error_count),
    .frame_count       (frame_count),
    .snap_frame        (snap_frame),
    .pmt_write         (pmt_write),
    .pmt_wdata         (pmt_wdata),
    .global_write      (global_write),
    .global_wdata      (global_wdata),
    .pmt_read          (pmt_read),
    .pmt_read_data     (bank_read_data),
    .global_pending    ({pending_bg_shift[NW], pending_track_len[NW]}),
    .state_wr_en       (state_wr_en),
    .state_rd_en       (state_rd_en),
    .state_addr        (state_addr),
    .state_wdata       (state_wdata),
    .state_rd_valid    (chain_valid[4]),
    .state_rd_data     (chain_data[4]),
    .snap_east         (snap_east),
    .snap_sum          (snap_sum),
    .snap_entry        (snap_entry),
    .snap_north_data   (snap_north_data),
    .snap_south_data   (snap_south_data)
  );

endmodule
