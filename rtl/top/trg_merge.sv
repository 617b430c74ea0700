// ------------------------------------------------------------------
// trg_merge.sv                    Final merge and trigger output
// ------------------------------------------------------------------
module trg_merge (
  input  logic        clk,
  input  logic        rst_n,

  // North pair summary (NW and NE)
  input  logic        north_valid,
  input  logic        north_snap,
  input  logic [15:0] north_excess,
  input  logic [5:0]  north_row,
  input  logic [5:0]  north_column,
  input  logic [3:0]  north_pers,
  input  logic [3:0]  north_hits,
  input  logic        north_track,

  // South pair summary (SW and SE)
  input  logic        south_valid,
  input  logic        south_snap,
  input  logic [15:0] south_excess,
  input  logic [5:0]  south_row,
  input  logic [5:0]  south_column,
  input  logic [3:0]  south_pers,
  input  logic [3:0]  south_hits,
  input  logic        south_track,

  // Word of a dropped frame
  input  logic        drop_word,

  // Trigger output and counters
  output logic        trig_valid,
  output logic [31:0] trig_word,
  output logic [31:0] frame_count,
  output logic [31:0] snap_frame
);

  // ----------------------------------------------------------------
  // Transport registers
  // ----------------------------------------------------------------
  logic        valid_t;
  logic        snap_t;
  logic        drop_t;
  logic [15:0] north_excess_t;
  logic [5:0]  north_row_t;
  logic [5:0]  north_column_t;
  logic [3:0]  north_pers_t;
  logic [3:0]  north_hits_t;
  logic        north_track_t;
  logic [15:0] south_excess_t;
  logic [5:0]  south_row_t;
  logic [5:0]  south_column_t;
  logic [3:0]  south_pers_t;
  logic [3:0]  south_hits_t;
  logic        south_track_t;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_t <= 1'b0;
      snap_t  <= 1'b0;
      drop_t  <= 1'b0;
    end else begin
      valid_t <= north_valid;
      snap_t  <= north_snap;
      drop_t  <= drop_word;
    end
  end

  always_ff @(posedge clk) begin
    north_excess_t <= north_excess;
    north_row_t    <= north_row;
    north_column_t <= north_column;
    north_pers_t   <= north_pers;
    north_hits_t   <= north_hits;
    north_track_t  <= north_track;
    south_excess_t <= south_excess;
    south_row_t    <= south_row;
    south_column_t <= south_column;
    south_pers_t   <= south_pers;
    south_hits_t   <= south_hits;
    south_track_t  <= south_track;
  end

  // Both pairs finish a frame and take snapshots in the same cycle
  pairs_aligned_a : assert property (
    @(posedge clk) disable iff (!rst_n)
    (north_valid == south_valid) && (north_snap == south_snap)
  );

  // ----------------------------------------------------------------
  // Final merge
  // ----------------------------------------------------------------
  logic        south_wins;
  logic [15:0] best_excess;
  logic [4:0]  hits_total;

  // North wins a tie, which keeps the order NW, NE, SW, SE
  assign south_wins  = south_excess_t > north_excess_t;
  assign best_excess = south_wins ? south_excess_t : north_excess_t;
  assign hits_total  = 5'(north_hits_t) + 5'(south_hits_t);

  logic       word_valid;
  logic       word_frame_valid;
  logic       word_fire;
  logic [3:0] word_hits;
  logic [3:0] word_pers;
  logic [5:0] word_row;
  logic [5:0] word_column;
  logic [7:0] word_excess;

  // A dropped frame sends zero fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid       <= 1'b0;
      word_frame_valid <= 1'b0;
      word_fire        <= 1'b0;
      word_hits        <= '0;
      word_pers        <= '0;
      word_row         <= '0;
      word_column      <= '0;
      word_excess      <= '0;
      snap_frame       <= '0;
    end else begin
      word_valid       <= valid_t || drop_t;
      word_frame_valid <= valid_t;
      word_fire        <= valid_t && (north_track_t || south_track_t);
      word_hits        <= !valid_t ? 4'd0 : (hits_total > 5'd15) ? 4'd15 : hits_total[3:0];
      word_pers        <= !valid_t ? 4'd0 : south_wins ? south_pers_t : north_pers_t;
      word_row         <= !valid_t ? 6'd0 : south_wins ? south_row_t : north_row_t;
      word_column      <= !valid_t ? 6'd0 : south_wins ? south_column_t : north_column_t;
      word_excess      <= !valid_t ? 8'd0 : (best_excess[15:10] != 6'd0) ? 8'd255 : best_excess[9:2];
      if (snap_t) begin
        snap_frame <= frame_count;
      end
    end
  end

  // ----------------------------------------------------------------
  // Trigger output register and frame count
  // ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid  <= 1'b0;
      trig_word   <= '0;
      frame_count <= '0;
    end else begin
      trig_valid <= word_valid;
      if (word_valid) begin
        trig_word   <= {word_fire, word_frame_valid, frame_count[1:0], word_hits, word_pers, word_row, word_column, word_excess};
        frame_count <= frame_count + 32'd1;
      end else begin
        trig_word <= '0;
      end
    end
  end

endmodule
