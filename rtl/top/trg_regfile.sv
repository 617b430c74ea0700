// ------------------------------------------------------------------
// trg_regfile.sv                  Core-side register file
// ------------------------------------------------------------------
module trg_regfile
  import trg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Access from the APB slave
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [11:2]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_busy,
  output logic              reg_done,
  output logic [31:0]       reg_rdata,
  output logic              reg_error,

  // Control
  output logic              run,
  output logic              run_load,
  output logic              run_value,
  output logic              snap_hold,
  output logic              commit_pending,
  input  logic              commit_apply,
  output logic              clear_frame_error,
  output logic              clear_stray,

  // Status
  input  logic              init_done,
  input  logic              running,
  input  logic              idle,
  input  logic              frame_error,
  input  logic              stray,
  input  logic [15:0]       error_count,
  input  logic [31:0]       frame_count,
  input  logic [31:0]       snap_frame,

  // Pending configuration, module photomultiplier order
  output logic [35:0]       pmt_write,
  output logic [15:0]       pmt_wdata,
  output logic              global_write,
  output logic [6:0]        global_wdata,
  output logic [35:0]       pmt_read,
  input  logic [3:0][15:0]  pmt_read_data,
  input  logic [6:0]        global_pending,

  // State memories
  output logic [3:0]        state_wr_en,
  output logic [3:0]        state_rd_en,
  output logic [7:0]        state_addr,
  output logic [63:0]       state_wdata,
  input  logic              state_rd_valid,
  input  logic [63:0]       state_rd_data,

  // Snapshot read indices, one copy for each merge pair (north 0,
  // south 1)
  output logic [1:0]        snap_east,
  output logic [1:0]        snap_sum,
  output logic [1:0][2:0]   snap_entry,
  input  logic [31:0]       snap_north_data,
  input  logic [31:0]       snap_south_data
);

  localparam logic [23:0] ID_CODE = 24'h4B5401;

  // Byte offsets
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT       = 12'h010;
  localparam logic [11:0] ADDR_GLOBAL       = 12'h014;
  localparam logic [11:0] ADDR_FRAME_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_ERROR_COUNT  = 12'h01C;
  localparam logic [11:0] ADDR_STATE_ADDR   = 12'h020;
  localparam logic [11:0] ADDR_STATE_WDATA0 = 12'h024;
  localparam logic [11:0] ADDR_STATE_WDATA1 = 12'h028;
  localparam logic [11:0] ADDR_STATE_CMD    = 12'h02C;
  localparam logic [11:0] ADDR_STATE_RDATA0 = 12'h030;
  localparam logic [11:0] ADDR_STATE_RDATA1 = 12'h034;
  localparam logic [11:0] ADDR_SNAP_FRAME   = 12'h040;
  localparam logic [11:0] ADDR_PMT_CFG      = 12'h100;
  localparam logic [11:0] ADDR_SNAP         = 12'h200;

  localparam int PMT_COUNT = 36;

  typedef enum logic [1:0] {
    ACCESS_IDLE       = 2'd0,
    ACCESS_STATE_READ = 2'd1,
    ACCESS_READ_INDEX = 2'd2,
    ACCESS_READ_DATA  = 2'd3
  } access_state_t;

  // ----------------------------------------------------------------
  // Indirect state access registers
  // ----------------------------------------------------------------
  logic [1:0]  state_quadrant;
  logic [31:0] state_wdata0;
  logic [31:0] state_wdata1;
  logic [63:0] state_rdata;

  assign state_wdata = {state_wdata1, state_wdata0};

  // ----------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------
  logic [11:0] byte_addr;
  logic        is_pmt;
  logic [5:0]  pmt_index;
  logic        is_snap;
  logic [1:0]  snap_quadrant;
  logic [3:0]  snap_offset;
  logic        snap_known;
  logic        known;
  logic        writable;
  logic        is_state_cmd;
  logic        state_cmd_write;
  logic        state_cmd_read;
  logic        state_cmd_ok;
  logic        error;
  logic [31:0] read_data;

  assign byte_addr     = {reg_addr, 2'b00};
  assign pmt_index     = 6'((byte_addr - ADDR_PMT_CFG) >> 2);
  assign is_pmt        = (byte_addr >= ADDR_PMT_CFG) && (byte_addr < ADDR_PMT_CFG + 12'(4 * PMT_COUNT));
  assign is_snap       = (byte_addr[11:8] == ADDR_SNAP[11:8]);
  assign snap_quadrant = byte_addr[7:6];
  assign snap_offset   = byte_addr[5:2];
  assign snap_known    = (snap_offset < 4'(CAND_DEPTH)) || (snap_offset == 4'd8);

  always_comb begin
    known     = 1'b1;
    writable  = 1'b0;
    read_data = '0;

    case (byte_addr)
      ADDR_ID: begin
        read_data = {ID_CODE, 8'(CAND_DEPTH)};
      end

      ADDR_CTRL: begin
        writable  = 1'b1;
        read_data = {30'd0, snap_hold, run};
      end

      ADDR_STATUS: begin
        read_data = {22'd0, stray, frame_error, 4'd0, commit_pending, idle, running, init_done};
      end

      ADDR_STATUS_CLEAR,
      ADDR_COMMIT,
      ADDR_STATE_CMD: begin
        writable = 1'b1;
      end

      ADDR_GLOBAL: begin
        writable  = 1'b1;
        read_data = {25'd0, global_pending};
      end

      ADDR_FRAME_COUNT: begin
        read_data = frame_count;
      end

      ADDR_ERROR_COUNT: begin
        read_data = {16'd0, error_count};
      end

      ADDR_STATE_ADDR: begin
        writable  = 1'b1;
        read_data = {22'd0, state_quadrant, state_addr};
      end

      ADDR_STATE_WDATA0: begin
        writable  = 1'b1;
        read_data = state_wdata0;
      end

      ADDR_STATE_WDATA1: begin
        writable  = 1'b1;
        read_data = state_wdata1;
      end

      ADDR_STATE_RDATA0: begin
        read_data = state_rdata[31:0];
      end

      ADDR_STATE_RDATA1: begin
        read_data = state_rdata[63:32];
      end

      ADDR_SNAP_FRAME: begin
        read_data = snap_frame;
      end

      default: begin
        if (is_pmt) begin
          writable = 1'b1;
        end else begin
          known = is_snap && snap_known;
        end
      end
    endcase
  end

  // State commands run only while the memories are idle
  assign is_state_cmd    = (byte_addr == ADDR_STATE_CMD) && reg_write;
  assign state_cmd_write = (reg_wdata == 32'd1);
  assign state_cmd_read  = (reg_wdata == 32'd2);
  assign state_cmd_ok    = idle && (state_addr < 8'(BEATS)) && (state_cmd_write || state_cmd_read);

  assign error = !known || (reg_write && !writable) || (is_state_cmd && !state_cmd_ok);

  // ----------------------------------------------------------------
  // Access sequence and response registers
  // ----------------------------------------------------------------
  access_state_t access_state;
  logic          accept;
  logic          wait_state;
  logic          wait_index;
  logic [15:0]   pmt_word;
  logic          respond;
  logic [31:0]   response;
  logic          response_clk;

  assign accept     = reg_valid && (access_state == ACCESS_IDLE);
  assign wait_state = is_state_cmd && state_cmd_read;
  assign wait_index = (is_snap || is_pmt) && !reg_write;
  assign pmt_word   = pmt_read_data[0] | pmt_read_data[1] | pmt_read_data[2] | pmt_read_data[3];
  assign reg_busy   = (access_state != ACCESS_IDLE);

  // State reads wait for the SRAM, and snapshot and photomultiplier reads
  // for the read registers beside the pairs and banks
  always_comb begin
    respond  = 1'b0;
    response = '0;
    case (access_state)
      ACCESS_IDLE: begin
        respond = accept && (error || (!wait_state && !wait_index));
        if (!reg_write && !error) begin
          response = read_data;
        end
      end

      ACCESS_STATE_READ: begin
        respond = state_rd_valid;
      end

      ACCESS_READ_DATA: begin
        respond = 1'b1;
        if (pmt_read != '0) begin
          response = {16'd0, pmt_word};
        end else begin
          response = snap_quadrant[1] ? snap_south_data : snap_north_data;
        end
      end

      default: begin
        respond = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      reg_done     <= 1'b0;
    end else begin
      reg_done <= respond;

      case (access_state)
        ACCESS_IDLE: begin
          if (accept && !error && wait_state) begin
            access_state <= ACCESS_STATE_READ;
          end else if (accept && !error && wait_index) begin
            access_state <= ACCESS_READ_INDEX;
          end
        end

        ACCESS_STATE_READ: begin
          if (state_rd_valid) begin
            access_state <= ACCESS_IDLE;
          end
        end

        ACCESS_READ_INDEX: begin
          access_state <= ACCESS_READ_DATA;
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // The response has no reset. The APB side may sample it in the pclk
  // cycle in which rst_n is asserted, and a cleared word would then
  // complete the read with wrong data.
  trg_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (respond),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_rdata <= response;
    reg_error <= (access_state == ACCESS_IDLE) && error;
  end

  // ----------------------------------------------------------------
  // Register writes
  // ----------------------------------------------------------------
  logic write_ok;

  assign write_ok = accept && reg_write && !error;

  // Load and value of run for the ingress's own copies of it
  assign run_load  = write_ok && (byte_addr == ADDR_CTRL);
  assign run_value = reg_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run               <= 1'b0;
      snap_hold         <= 1'b0;
      commit_pending    <= 1'b0;
      clear_frame_error <= 1'b0;
      clear_stray       <= 1'b0;
      global_write      <= 1'b0;
      pmt_write         <= '0;
      state_wr_en       <= '0;
      state_rd_en       <= '0;
      state_addr        <= '0;
      state_quadrant    <= '0;
    end else begin
      clear_frame_error <= write_ok && (byte_addr == ADDR_STATUS_CLEAR) && reg_wdata[8];
      clear_stray       <= write_ok && (byte_addr == ADDR_STATUS_CLEAR) && reg_wdata[9];
      global_write      <= write_ok && (byte_addr == ADDR_GLOBAL);

      // A commit written in the cycle of an apply stays pending
      if (write_ok && (byte_addr == ADDR_COMMIT) && reg_wdata[0]) begin
        commit_pending <= 1'b1;
      end else if (commit_apply) begin
        commit_pending <= 1'b0;
      end

      if (run_load) begin
        run       <= run_value;
        snap_hold <= reg_wdata[1];
      end

      if (write_ok && (byte_addr == ADDR_STATE_ADDR)) begin
        state_addr     <= reg_wdata[7:0];
        state_quadrant <= reg_wdata[9:8];
      end

      for (int pmt = 0; pmt < PMT_COUNT; pmt++) begin
        pmt_write[pmt] <= write_ok && is_pmt && (pmt_index == 6'(pmt));
      end

      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        state_wr_en[quadrant] <= write_ok && is_state_cmd && state_cmd_write && (state_quadrant == 2'(quadrant));
        state_rd_en[quadrant] <= write_ok && is_state_cmd && state_cmd_read && (state_quadrant == 2'(quadrant));
      end
    end
  end

  // Write data to the banks, held until the next write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pmt_wdata    <= '0;
      global_wdata <= '0;
    end else if (write_ok) begin
      pmt_wdata    <= reg_wdata[15:0];
      global_wdata <= reg_wdata[6:0];
    end
  end

  // Read indices, loaded on every access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pmt_read <= '0;
    end else if (accept) begin
      for (int pmt = 0; pmt < PMT_COUNT; pmt++) begin
        pmt_read[pmt] <= is_pmt && !reg_write && (pmt_index == 6'(pmt));
      end
    end
  end

  // The snapshot indices have one register copy for each merge pair, so
  // that each pair decodes its own copy beside its read registers. The
  // pairs stand at the north and south edges of the partition cluster;
  // with one copy, synthesis shares its decode between them, and the
  // south pair's selects crossed the die and back (run record
  // top_route_17).
  for (genvar pair = 0; pair < 2; pair++) begin : g_snap_index
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_east[pair]  <= 1'b0;
        snap_sum[pair]   <= 1'b0;
        snap_entry[pair] <= '0;
      end else if (accept) begin
        snap_east[pair]  <= snap_quadrant[0];
        snap_sum[pair]   <= snap_offset[3];
        snap_entry[pair] <= snap_offset[2:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // State data registers
  // ----------------------------------------------------------------
  logic wdata0_clk;
  logic wdata1_clk;
  logic rdata_clk;

  // Every gate here also opens during reset, so a simulator with rst_n low
  // from time zero still resets the registers behind it
  trg_clock_gate u_wdata0_gate (
    .clk       (clk),
    .enable    ((write_ok && (byte_addr == ADDR_STATE_WDATA0)) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (wdata0_clk)
  );

  trg_clock_gate u_wdata1_gate (
    .clk       (clk),
    .enable    ((write_ok && (byte_addr == ADDR_STATE_WDATA1)) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (wdata1_clk)
  );

  trg_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (((access_state == ACCESS_STATE_READ) && state_rd_valid) || !rst_n),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge wdata0_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_wdata0 <= '0;
    end else begin
      state_wdata0 <= reg_wdata;
    end
  end

  always_ff @(posedge wdata1_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_wdata1 <= '0;
    end else begin
      state_wdata1 <= reg_wdata;
    end
  end

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_rdata <= '0;
    end else begin
      state_rdata <= state_rd_data;
    end
  end

endmodule
