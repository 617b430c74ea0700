// ------------------------------------------------------------------
// trg_cfg_bank.sv                 Pending and active quadrant settings
// ------------------------------------------------------------------
module trg_cfg_bank (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Writes to the pending set, local photomultiplier order
  input  logic [8:0]      pmt_write,
  input  logic [15:0]     pmt_wdata,
  input  logic            global_write,
  input  logic [6:0]      global_wdata,
  input  logic            apply,

  // Read-back of the pending set
  input  logic [8:0]      pmt_read,
  output logic [15:0]     read_data,
  output logic [3:0]      pending_track_len,
  output logic [2:0]      pending_bg_shift,

  // Active set to the partition
  output logic [71:0]     cfg_gain,
  output logic [71:0]     cfg_offset,
  output logic [3:0]      cfg_track_len,
  output logic [2:0]      cfg_bg_shift
);

  localparam logic [7:0] GAIN_RESET      = 8'd64;
  localparam logic [7:0] OFFSET_RESET    = 8'd32;
  localparam logic [3:0] TRACK_LEN_RESET = 4'd5;
  localparam logic [2:0] BG_SHIFT_RESET  = 3'd4;

  // ----------------------------------------------------------------
  // Pending set
  // ----------------------------------------------------------------
  logic [8:0][7:0] pending_gain;
  logic [8:0][7:0] pending_offset;

  // Every gate also opens while reset is asserted. A simulator that sees
  // rst_n low from time zero has no falling edge to start the reset, so
  // these registers are reset by a clock edge instead.
  for (genvar pmt = 0; pmt < 9; pmt++) begin : g_pmt
    logic       pmt_clk;
    logic [7:0] gain_q;
    logic [7:0] offset_q;

    trg_clock_gate u_gate (
      .clk       (clk),
      .enable    (pmt_write[pmt] || !rst_n),
      .test_mode (test_mode),
      .gated_clk (pmt_clk)
    );

    always_ff @(posedge pmt_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_q   <= GAIN_RESET;
        offset_q <= OFFSET_RESET;
      end else begin
        gain_q   <= pmt_wdata[7:0];
        offset_q <= pmt_wdata[15:8];
      end
    end

    assign pending_gain[pmt]   = gain_q;
    assign pending_offset[pmt] = offset_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_track_len <= TRACK_LEN_RESET;
      pending_bg_shift  <= BG_SHIFT_RESET;
    end else if (global_write) begin
      pending_track_len <= global_wdata[3:0];
      pending_bg_shift  <= global_wdata[6:4];
    end
  end

  // ----------------------------------------------------------------
  // Read-back register
  // ----------------------------------------------------------------
  // The word is selected here, so that only 16 wires per bank run to the
  // register file.
  logic [15:0] read_word;

  always_comb begin
    read_word = '0;
    for (int pmt = 0; pmt < 9; pmt++) begin
      if (pmt_read[pmt]) begin
        read_word = read_word | {pending_offset[pmt], pending_gain[pmt]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_word;
    end
  end

  // ----------------------------------------------------------------
  // Active set
  // ----------------------------------------------------------------
  logic            active_clk;
  logic [8:0][7:0] active_gain;
  logic [8:0][7:0] active_offset;

  trg_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply || !rst_n),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_gain   <= {9{GAIN_RESET}};
      active_offset <= {9{OFFSET_RESET}};
      cfg_track_len <= TRACK_LEN_RESET;
      cfg_bg_shift  <= BG_SHIFT_RESET;
    end else begin
      active_gain   <= pending_gain;
      active_offset <= pending_offset;
      cfg_track_len <= pending_track_len;
      cfg_bg_shift  <= pending_bg_shift;
    end
  end

  assign cfg_gain   = active_gain;
  assign cfg_offset = active_offset;

endmodule
