// ------------------------------------------------------------------
// trg_patch_queue.sv              Word queue in address order
// ------------------------------------------------------------------
module trg_patch_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [9:0][9:0]  upper_sum,
  input  logic [9:0][9:0]  lower_sum,
  input  logic             word_upper,
  input  logic             word_upper_last,
  input  logic             word_lower,
  input  logic             word_lower_last,
  input  logic [2:0]       word_col,
  input  logic [1:0]       word_tag,

  input  logic             drop,
  input  logic [1:0]       open_tag,

  output logic             head_valid,
  output logic [1:0]       head_tag,
  output logic [7:0]       head_addr,
  output logic [4:0]       head_row,
  output logic [2:0]       head_col,
  output logic [5:0][9:0]  head_sum,
  output logic             cfg_load
);

  import trg_pkg::*;

  localparam logic [4:0] LAST_ROW   = 5'(ROWS - 1);
  localparam logic [2:0] LAST_GROUP = 3'(COLS / 4 - 1);
  localparam logic [7:0] LAST_WORD  = 8'(BEATS - 1);

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------
  // Each entry serves one kind of word, so no entry needs a write mux:
  //   0 to 5  row 23, by column group
  //   6       column group 5 of rows 0 to 22
  //   7       column groups 0 to 4 of rows 0 to 22
  localparam int ENTRIES    = 8;
  localparam int ENTRY_LAST = 6;
  localparam int ENTRY_MAIN = 7;

  logic [5:0][9:0]       entry_sum [ENTRIES];
  logic [1:0]            entry_tag [ENTRIES];
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_write;
  logic [ENTRIES-1:0]    entry_clear;
  logic [ENTRIES-1:0]    entry_clk;
  logic [5:0][9:0]       entry_data [ENTRIES];
  logic                  write_kill;

  assign write_kill = drop & (word_tag == open_tag);

  always_comb begin
    for (int entry = 0; entry < 5; entry++) begin
      entry_write[entry] = word_lower & (word_col == 3'(entry + 1));
      entry_data[entry]  = lower_sum[5:0];
    end
    entry_write[5]          = word_lower_last;
    entry_data[5]           = lower_sum[9:4];
    entry_write[ENTRY_LAST] = word_upper_last;
    entry_data[ENTRY_LAST]  = upper_sum[9:4];
    entry_write[ENTRY_MAIN] = word_upper;
    entry_data[ENTRY_MAIN]  = upper_sum[5:0];
    entry_write             = entry_write & {ENTRIES{~write_kill}};
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [5:0][9:0] held_sum;
    logic [1:0]      held_tag;

    trg_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[entry]),
      .test_mode (test_mode),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      held_sum <= entry_data[entry];
      held_tag <= word_tag;
    end

    assign entry_sum[entry] = held_sum;
    assign entry_tag[entry] = held_tag;

    assign entry_clear[entry] = drop & (entry_tag[entry] == open_tag);
  end

  // ----------------------------------------------------------------
  // Lane stage 1
  // ----------------------------------------------------------------
  // The next word in address order enters stage 1 as soon as it is
  // ready. Only a word of column groups 0 to 4 can be next in the edge
  // that makes it ready, so only that entry has a bypass.
  logic [ENTRIES-1:0] next_select;
  logic [ENTRIES-1:0] select_next;
  logic [ENTRIES-1:0] stored;
  logic [ENTRIES-1:0] valid_next;
  logic [7:0]         next_addr;
  logic [4:0]         next_row;
  logic [2:0]         next_col;
  logic [7:0]         addr_next;
  logic [4:0]         row_next;
  logic [2:0]         col_next;
  logic [7:0]         addr_step;
  logic [4:0]         row_step;
  logic [2:0]         col_step;
  logic [ENTRIES-1:0] select_step;
  logic               bypass;
  logic               load;
  logic               frame_reset;
  logic [5:0][9:0]    stored_sum;
  logic [1:0]         stored_tag;
  logic [1:0]         last_tag;
  logic               head_clk;

  assign stored = entry_valid & next_select & ~entry_clear;
  assign bypass = next_select[ENTRY_MAIN] & entry_write[ENTRY_MAIN] & ~entry_valid[ENTRY_MAIN];
  assign load   = (|stored) | bypass;

  always_comb begin
    stored_sum = '0;
    stored_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (next_select[entry]) begin
        stored_sum = stored_sum | entry_sum[entry];
        stored_tag = stored_tag | entry_tag[entry];
      end
    end
  end

  trg_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_sum  <= bypass ? entry_data[ENTRY_MAIN] : stored_sum;
    head_tag  <= bypass ? word_tag : stored_tag;
    head_addr <= next_addr;
    head_row  <= next_row;
    head_col  <= next_col;
  end

  // Dropped frame restarts the count
  assign frame_reset = drop & (last_tag == open_tag);

  // Next word precomputed, load only selects it
  always_comb begin
    if (next_addr == LAST_WORD) begin
      addr_step = 8'd0;
      row_step  = 5'd0;
      col_step  = 3'd0;
    end else if (next_col == LAST_GROUP) begin
      addr_step = next_addr + 8'd1;
      row_step  = next_row + 5'd1;
      col_step  = 3'd0;
    end else begin
      addr_step = next_addr + 8'd1;
      row_step  = next_row;
      col_step  = next_col + 3'd1;
    end

    select_step = '0;
    if (row_step == LAST_ROW) begin
      select_step[col_step] = 1'b1;
    end else if (col_step == LAST_GROUP) begin
      select_step[ENTRY_LAST] = 1'b1;
    end else begin
      select_step[ENTRY_MAIN] = 1'b1;
    end
  end

  always_comb begin
    if (frame_reset) begin
      addr_next   = 8'd0;
      row_next    = 5'd0;
      col_next    = 3'd0;
      select_next = ENTRIES'(1) << ENTRY_MAIN;
    end else if (load) begin
      addr_next   = addr_step;
      row_next    = row_step;
      col_next    = col_step;
      select_next = select_step;
    end else begin
      addr_next   = next_addr;
      row_next    = next_row;
      col_next    = next_col;
      select_next = next_select;
    end

    valid_next = (entry_valid & ~stored & ~entry_clear) |
                 (entry_write & ~({ENTRIES{bypass}} & next_select));
  end

  assign cfg_load = load & (next_addr == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      next_select <= ENTRIES'(1) << ENTRY_MAIN;
      next_addr   <= 8'd0;
      next_row    <= 5'd0;
      next_col    <= 3'd0;
      head_valid  <= 1'b0;
      last_tag    <= 2'd0;
    end else begin
      entry_valid <= valid_next;
      next_select <= select_next;
      next_addr   <= addr_next;
      next_row    <= row_next;
      next_col    <= col_next;
      head_valid  <= load;
      if (load) begin
        last_tag <= bypass ? word_tag : stored_tag;
      end
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  // Held only out of reset: gate-level runs start from random states.
  // Entry free when written, bypass never needed elsewhere
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_check
    entry_free_a : assert property (@(posedge clk) disable iff (!rst_n)
      !entry_write[entry] || !entry_valid[entry] || stored[entry]);

    if (entry != ENTRY_MAIN) begin : g_late
      entry_late_a : assert property (@(posedge clk) disable iff (!rst_n)
        !(entry_write[entry] && next_select[entry]));
    end
  end

endmodule
