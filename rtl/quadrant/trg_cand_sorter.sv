// ------------------------------------------------------------------
// trg_cand_sorter.sv              Sorted candidate list and frame summary
// ------------------------------------------------------------------
module trg_cand_sorter #(
  parameter int DEPTH = trg_pkg::CAND_DEPTH
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  input  logic [3:0][15:0]                    stage5_excess,
  input  logic [3:0]                          stage5_hit,

  input  logic                                stage6_live,
  input  logic [1:0]                          stage6_tag,
  input  logic                                stage6_last,
  input  logic [4:0]                          stage6_row,
  input  logic [2:0]                          stage6_col,
  input  logic [3:0][15:0]                    excess,
  input  logic [3:0]                          hit,
  input  logic [3:0][3:0]                     persistence,
  input  logic [3:0]                          track,

  input  logic                                drop,
  input  logic [1:0]                          open_tag,

  output logic                                cand_done,
  output logic [trg_pkg::CAND_BITS*DEPTH-1:0] cand_list,
  output logic [9:0]                          cand_hits,
  output logic                                cand_track
);

  import trg_pkg::*;

  localparam int LANES = 4;

  // ----------------------------------------------------------------
  // Order among the new results
  // ----------------------------------------------------------------
  // Lower lane ahead on equal excess
  logic [3:0] ahead_onehot [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_order
    logic [LANES-1:0] ahead;
    logic [1:0]       ahead_count;

    always_comb begin
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          ahead[other] = stage5_hit[other] & (stage5_excess[other] >= stage5_excess[lane]);
        end else if (other > lane) begin
          ahead[other] = stage5_hit[other] & (stage5_excess[other] > stage5_excess[lane]);
        end else begin
          ahead[other] = 1'b0;
        end
      end
      ahead_count = 2'(ahead[0]) + 2'(ahead[1]) + 2'(ahead[2]) + 2'(ahead[3]);
    end

    always_ff @(posedge clk) begin
      ahead_onehot[lane] <= 4'b0001 << ahead_count;
    end
  end

  // ----------------------------------------------------------------
  // Merge into the list
  // ----------------------------------------------------------------
  // Each element takes the place given by the elements ahead of it.
  // Entries already listed stay ahead on equal excess, and an empty
  // entry holds zero, which no hit has.
  logic [CAND_BITS-1:0] list [DEPTH];
  logic [CAND_BITS-1:0] list_next [DEPTH];
  logic [CAND_BITS-1:0] fresh [LANES];
  logic [LANES-1:0]     old_ahead [DEPTH];
  logic [DEPTH-1:0]     old_place [DEPTH];
  logic [DEPTH-1:0]     fresh_place [LANES];
  logic [LANES-1:0]     eligible;
  logic [9:0]           hits;
  logic                 track_seen;
  logic [1:0]           list_tag;
  logic                 done_pending;
  logic                 clear;
  logic [2:0]           fresh_hits;
  logic                 list_clk;
  logic                 output_clk;

  assign clear    = done_pending | (drop & (list_tag == open_tag));
  assign eligible = hit & {LANES{stage6_live}};

  // A list that is handed off or dropped counts as empty. Clear is
  // applied after the compare to keep it off the start of the loop.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_old
    logic [LANES-1:0] ahead;
    logic [LANES-1:0] beaten;
    logic [4:0]       beaten_onehot;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        ahead[lane] = (list[entry][CAND_BITS-1 -: 16] >= excess[lane]);
      end
      beaten        = eligible & ~ahead;
      beaten_onehot = 5'b00001 << (3'(beaten[0]) + 3'(beaten[1]) + 3'(beaten[2]) + 3'(beaten[3]));
      for (int place = 0; place < DEPTH; place++) begin
        if (place >= entry && place - entry <= LANES) begin
          old_place[entry][place] = beaten_onehot[place-entry] & ~clear;
        end else begin
          old_place[entry][place] = 1'b0;
        end
      end
    end

    assign old_ahead[entry] = ahead & {LANES{~clear}};
  end

  // New results
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fresh
    logic [DEPTH:0]   old_count;
    logic [DEPTH-1:0] place_of;

    assign fresh[lane] = {excess[lane], stage6_row, stage6_col, 2'(lane), persistence[lane]};

    // Count of list entries ahead
    always_comb begin
      old_count[0]     = ~old_ahead[0][lane];
      old_count[DEPTH] = old_ahead[DEPTH-1][lane];
      for (int place = 1; place < DEPTH; place++) begin
        old_count[place] = old_ahead[place-1][lane] & ~old_ahead[place][lane];
      end
      for (int place = 0; place < DEPTH; place++) begin
        place_of[place] = 1'b0;
        for (int new_ahead = 0; new_ahead < LANES; new_ahead++) begin
          if (new_ahead <= place) begin
            place_of[place] = place_of[place] | (ahead_onehot[lane][new_ahead] & old_count[place-new_ahead]);
          end
        end
      end
    end

    assign fresh_place[lane] = place_of & {DEPTH{eligible[lane]}};
  end

  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    always_comb begin
      list_next[place] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        list_next[place] = list_next[place] | (list[entry] & {CAND_BITS{old_place[entry][place]}});
      end
      for (int lane = 0; lane < LANES; lane++) begin
        list_next[place] = list_next[place] | (fresh[lane] & {CAND_BITS{fresh_place[lane][place]}});
      end
    end
  end

  assign fresh_hits = 3'(eligible[0]) + 3'(eligible[1]) + 3'(eligible[2]) + 3'(eligible[3]);

  // The gate also opens in reset, so that a simulation whose reset starts
  // at time zero without a falling edge still clears the list
  trg_clock_gate u_list_gate (
    .clk       (clk),
    .enable    ((|eligible) | clear | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        list[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        list[entry] <= list_next[entry];
      end
    end
  end

  // ----------------------------------------------------------------
  // Frame summary
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits         <= 10'd0;
      track_seen   <= 1'b0;
      list_tag     <= 2'd0;
      done_pending <= 1'b0;
      cand_done    <= 1'b0;
    end else begin
      hits         <= (clear ? 10'd0 : hits) + 10'(fresh_hits);
      track_seen   <= (~clear & track_seen) | (stage6_live & (|track));
      done_pending <= stage6_live & stage6_last;
      cand_done    <= done_pending;
      if (stage6_live) begin
        list_tag <= stage6_tag;
      end
    end
  end

  // ----------------------------------------------------------------
  // Hand-off
  // ----------------------------------------------------------------
  trg_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (done_pending | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_list  <= '0;
      cand_hits  <= 10'd0;
      cand_track <= 1'b0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        cand_list[CAND_BITS*entry +: CAND_BITS] <= list[entry];
      end
      cand_hits  <= hits;
      cand_track <= track_seen;
    end
  end

endmodule
