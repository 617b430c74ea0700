// ------------------------------------------------------------------
// trg_ingress.sv                  Pixel ingress and frame checks
// ------------------------------------------------------------------
module trg_ingress
  import trg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // West pins, quadrant order NW, NE, SW, SE
  input  logic [3:0]       pin_valid,
  input  logic [3:0]       pin_sof,
  input  logic [3:0][31:0] pin_data,

  // Delivery to the partitions, one copy each
  output logic [3:0]       pix_valid,
  output logic [3:0]       pix_sof,
  output logic [3:0]       pix_abort,
  output logic [3:0][31:0] pix_data,

  // Control and status
  input  logic             run_load,
  input  logic             run_value,
  input  logic             init_done,
  input  logic             commit_pending,
  input  logic             clear_frame_error,
  input  logic             clear_stray,
  output logic             running,
  output logic             idle,
  output logic             frame_error,
  output logic             stray,
  output logic [15:0]      error_count,
  output logic             commit_apply,
  output logic             drop_word
);

  localparam int RETIRE_WAIT = 32;

  // Nineteen stages put the word of a dropped frame on the south pins 23
  // cycles after the offending beat was on the west pins, behind the
  // transport, final merge and output registers of the merge.
  localparam int DROP_STAGES = 19;

  typedef enum logic [1:0] {
    STOPPED = 2'd0,
    PRIMING = 2'd1,
    ARMED   = 2'd2,
    OPEN    = 2'd3
  } ingress_state_t;

  // ----------------------------------------------------------------
  // Pixel data registers
  // ----------------------------------------------------------------
  logic [3:0][31:0] data_q;

  always_ff @(posedge clk) begin
    data_q <= pin_data;
  end

  assign pix_data = data_q;

  // ----------------------------------------------------------------
  // Frame control, one copy per quadrant
  // ----------------------------------------------------------------
  // Each partition takes its frame controls from a copy of the input
  // registers and the frame state machine of its own, placed beside its
  // pixel pins, since one copy cannot reach all four partitions within
  // their input budget. The copies see the same inputs and reset and so
  // stay in step. Copy 0 also drives the status below. The registers are
  // kept, because synthesis would otherwise merge the equal copies.
  //
  // Each copy holds its own run register, loaded with the register
  // file's run by the same write, so that run reaches the pixel controls
  // from beside the partition and not across the die.
  ingress_state_t [3:0] copy_state;
  ingress_state_t [3:0] copy_state_next;
  logic [3:0]           copy_open;
  logic [3:0]           copy_close;
  logic [3:0]           copy_drop;
  logic [3:0]           copy_stray;

  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_frame
    logic [3:0]     valid_q;
    logic [3:0]     sof_q;
    logic [3:0]     stream_sof;
    logic           class_none;
    logic           class_beat;
    logic           class_start;
    ingress_state_t state;
    ingress_state_t state_next;
    logic [7:0]     beat_count;
    logic [3:0]     prime_left;
    logic           init_done_q;
    logic           run;
    logic           restart;
    logic           open_frame;
    logic           accept_beat;
    logic           close_frame;
    logic           drop_frame;
    logic           stray_beat;

    // Input registers
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
        sof_q   <= '0;
      end else begin
        valid_q <= pin_valid;
        sof_q   <= pin_sof;
      end
    end

    // Beat classification
    assign stream_sof  = sof_q & valid_q;
    assign class_none  = (valid_q == 4'b0000);
    assign class_beat  = (valid_q == 4'b1111) && (stream_sof == 4'b0000);
    assign class_start = (valid_q == 4'b1111) && (stream_sof == 4'b1111);

    // Frame state machine
    always_comb begin
      state_next  = state;
      restart     = 1'b0;
      open_frame  = 1'b0;
      accept_beat = 1'b0;
      close_frame = 1'b0;
      drop_frame  = 1'b0;
      stray_beat  = 1'b0;

      case (state)
        STOPPED: begin
          if (run && init_done_q) begin
            restart    = 1'b1;
            state_next = PRIMING;
          end
        end

        PRIMING: begin
          if (prime_left == 4'd0 && run) begin
            state_next = ARMED;
          end else if (prime_left == 4'd0) begin
            state_next = STOPPED;
          end
        end

        ARMED: begin
          if (!run) begin
            state_next = STOPPED;
          end else if (class_start) begin
            open_frame = 1'b1;
            state_next = OPEN;
          end else begin
            stray_beat = !class_none;
          end
        end

        OPEN: begin
          if (class_beat) begin
            accept_beat = 1'b1;
            if (beat_count == 8'(BEATS - 1)) begin
              close_frame = 1'b1;
              state_next  = STOPPED;
              if (run) begin
                state_next = ARMED;
              end
            end
          end else if (!class_none) begin
            drop_frame = 1'b1;
            state_next = STOPPED;
            if (run) begin
              state_next = PRIMING;
            end
          end
        end
      endcase
    end

    // A frame can open PRIME_WAIT cycles after the abort cycle, so the
    // partitions capture its first beat PRIME_WAIT edges after the abort
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state       <= STOPPED;
        beat_count  <= '0;
        prime_left  <= '0;
        init_done_q <= 1'b0;
        run         <= 1'b0;
      end else begin
        state       <= state_next;
        init_done_q <= init_done;
        if (run_load) begin
          run <= run_value;
        end
        if (open_frame) begin
          beat_count <= 8'd1;
        end else if (accept_beat) begin
          beat_count <= beat_count + 8'd1;
        end
        if (restart || drop_frame) begin
          prime_left <= 4'(PRIME_WAIT - 2);
        end else if (state == PRIMING && prime_left != 4'd0) begin
          prime_left <= prime_left - 4'd1;
        end
      end
    end

    assign pix_valid[quadrant] = open_frame || accept_beat;
    assign pix_sof[quadrant]   = open_frame;
    assign pix_abort[quadrant] = restart || drop_frame;

    assign copy_state[quadrant]      = state;
    assign copy_state_next[quadrant] = state_next;
    assign copy_open[quadrant]       = open_frame;
    assign copy_close[quadrant]      = close_frame;
    assign copy_drop[quadrant]       = drop_frame;
    assign copy_stray[quadrant]      = stray_beat;
  end

  // Events of copy 0 for the status
  ingress_state_t state;
  ingress_state_t state_next;
  logic           open_frame;
  logic           close_frame;
  logic           drop_frame;
  logic           stray_beat;

  assign state       = copy_state[0];
  assign state_next  = copy_state_next[0];
  assign open_frame  = copy_open[0];
  assign close_frame = copy_close[0];
  assign drop_frame  = copy_drop[0];
  assign stray_beat  = copy_stray[0];

  // ----------------------------------------------------------------
  // Status, error count and idle
  // ----------------------------------------------------------------
  logic [5:0] retire_count;
  logic [5:0] retire_next;

  always_comb begin
    retire_next = retire_count;
    if (close_frame || drop_frame) begin
      retire_next = '0;
    end else if (retire_count != 6'(RETIRE_WAIT)) begin
      retire_next = retire_count + 6'd1;
    end
  end

  // Idle is registered from next-cycle values to add no cycle of delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error  <= 1'b0;
      stray        <= 1'b0;
      error_count  <= '0;
      retire_count <= 6'(RETIRE_WAIT);
      idle         <= 1'b0;
    end else begin
      frame_error  <= (frame_error && !clear_frame_error) || drop_frame;
      stray        <= (stray && !clear_stray) || stray_beat;
      retire_count <= retire_next;
      idle         <= (state_next == STOPPED) && init_done && (retire_next == 6'(RETIRE_WAIT));
      if (drop_frame && error_count != 16'hFFFF) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  assign running = (state != STOPPED);

  // ----------------------------------------------------------------
  // Commit apply and dropped-frame word
  // ----------------------------------------------------------------
  logic [DROP_STAGES-1:0] drop_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_apply <= 1'b0;
      drop_pipe    <= '0;
    end else begin
      commit_apply <= open_frame && commit_pending;
      drop_pipe    <= {drop_pipe[DROP_STAGES-2:0], drop_frame};
    end
  end

  assign drop_word = drop_pipe[DROP_STAGES-1];

endmodule
