// ------------------------------------------------------------------
// trg_merge_pair.sv               First merge and snapshots of two quadrants
// ------------------------------------------------------------------
module trg_merge_pair
  import trg_pkg::*;
#(
  // The south pair mirrors module rows
  parameter bit SOUTH = 1'b0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  // Candidates of the west and east quadrant of the pair
  input  logic                            west_done,
  input  logic [CAND_DEPTH*CAND_BITS-1:0] west_list,
  input  logic [9:0]                      west_hits,
  input  logic                            west_track,
  input  logic                            east_done,
  input  logic [CAND_DEPTH*CAND_BITS-1:0] east_list,
  input  logic [9:0]                      east_hits,
  input  logic                            east_track,

  // Summary to the final merge
  output logic                            sum_valid,
  output logic                            sum_snap,
  output logic [15:0]                     sum_excess,
  output logic [5:0]                      sum_row,
  output logic [5:0]                      sum_column,
  output logic [3:0]                      sum_pers,
  output logic [3:0]                      sum_hits,
  output logic                            sum_track,

  // Snapshot read
  input  logic                            snap_hold,
  input  logic                            snap_east,
  input  logic                            snap_sum,
  input  logic [2:0]                      snap_entry,
  output logic [31:0]                     snap_data
);

  localparam int LIST_BITS = CAND_DEPTH * CAND_BITS;

  // Module row and column of a local entry
  function automatic logic [11:0] module_position(
    input logic [9:0] local_position,
    input logic       east
  );
    logic [5:0] row;
    logic [5:0] column;
    row    = SOUTH ? 6'd47 - 6'(local_position[9:5]) : 6'(local_position[9:5]);
    column = east ? 6'd47 - 6'(local_position[4:0]) : 6'(local_position[4:0]);
    return {row, column};
  endfunction

  // ----------------------------------------------------------------
  // Candidate registers
  // ----------------------------------------------------------------
  // The strongest entry of each list is registered beside the partition
  // pins, because the pins of a pair lie far from the summary's readers.
  logic                 done_q;
  logic                 snap_q;
  logic [CAND_BITS-1:0] west_best;
  logic [CAND_BITS-1:0] east_best;
  logic [9:0]           west_hits_q;
  logic [9:0]           east_hits_q;
  logic                 track_q;
  logic                 hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      done_q <= 1'b0;
      snap_q <= 1'b0;
    end else begin
      hold_q <= snap_hold;
      done_q <= west_done;
      snap_q <= west_done && !hold_q;
    end
  end

  always_ff @(posedge clk) begin
    west_best   <= west_list[CAND_BITS-1:0];
    east_best   <= east_list[CAND_BITS-1:0];
    west_hits_q <= west_hits;
    east_hits_q <= east_hits;
    track_q     <= west_track || east_track;
  end

  // ----------------------------------------------------------------
  // First merge
  // ----------------------------------------------------------------
  logic                 east_wins;
  logic [CAND_BITS-1:0] best;
  logic [11:0]          best_position;
  logic                 best_empty;
  logic [10:0]          hits_total;

  assign east_wins     = east_best[29:14] > west_best[29:14];
  assign best          = east_wins ? east_best : west_best;
  assign best_position = module_position(best[13:4], east_wins);
  assign best_empty    = (best[29:14] == 16'd0);
  assign hits_total    = 11'(west_hits_q) + 11'(east_hits_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_snap  <= 1'b0;
    end else begin
      sum_valid <= done_q;
      sum_snap  <= snap_q;
    end
  end

  // An empty list gives zero candidate fields
  always_ff @(posedge clk) begin
    sum_excess <= best[29:14];
    sum_row    <= best_empty ? 6'd0 : best_position[11:6];
    sum_column <= best_empty ? 6'd0 : best_position[5:0];
    sum_pers   <= best_empty ? 4'd0 : best[3:0];
    sum_hits   <= (hits_total > 11'd15) ? 4'd15 : hits_total[3:0];
    sum_track  <= track_q;
  end

  // The four partitions finish a frame in the same cycle
  done_aligned_a : assert property (
    @(posedge clk) disable iff (!rst_n)
    west_done == east_done
  );

  // ----------------------------------------------------------------
  // Snapshots
  // ----------------------------------------------------------------
  logic                 snap_clk;
  logic [LIST_BITS-1:0] west_snap_list;
  logic [9:0]           west_snap_hits;
  logic                 west_snap_track;
  logic [LIST_BITS-1:0] east_snap_list;
  logic [9:0]           east_snap_hits;
  logic                 east_snap_track;

  // Open during reset, so a simulator with rst_n low from time zero still
  // resets the snapshots
  trg_clock_gate u_snap_gate (
    .clk       (clk),
    .enable    ((west_done && !hold_q) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_snap_list  <= '0;
      west_snap_hits  <= '0;
      west_snap_track <= 1'b0;
      east_snap_list  <= '0;
      east_snap_hits  <= '0;
      east_snap_track <= 1'b0;
    end else begin
      west_snap_list  <= west_list;
      west_snap_hits  <= west_hits;
      west_snap_track <= west_track;
      east_snap_list  <= east_list;
      east_snap_hits  <= east_hits;
      east_snap_track <= east_track;
    end
  end

  // ----------------------------------------------------------------
  // Snapshot read register
  // ----------------------------------------------------------------
  logic [LIST_BITS-1:0] read_list;
  logic [CAND_BITS-1:0] read_entry;
  logic [11:0]          read_position;
  logic [9:0]           read_hits;
  logic                 read_track;
  logic [31:0]          read_word;

  assign read_list     = snap_east ? east_snap_list : west_snap_list;
  assign read_hits     = snap_east ? east_snap_hits : west_snap_hits;
  assign read_track    = snap_east ? east_snap_track : west_snap_track;
  assign read_position = module_position(read_entry[13:4], snap_east);

  always_comb begin
    read_entry = '0;
    for (int index = 0; index < CAND_DEPTH; index++) begin
      if (snap_entry == 3'(index)) begin
        read_entry = read_list[index*CAND_BITS +: CAND_BITS];
      end
    end

    if (snap_sum) begin
      read_word = {15'd0, read_track, 6'd0, read_hits};
    end else if (read_entry[29:14] == 16'd0) begin
      read_word = '0;
    end else begin
      read_word = {read_entry[29:14], read_position, read_entry[3:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_data <= '0;
    end else begin
      snap_data <= read_word;
    end
  end

endmodule
