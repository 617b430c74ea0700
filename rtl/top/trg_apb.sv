// ------------------------------------------------------------------
// trg_apb.sv                      APB3 slave and handshake into clk
// ------------------------------------------------------------------
module trg_apb (
  // APB clock and its resets
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        apb_link_rst_n,

  // Core clock and the reset of its side of the handshake
  input  logic        clk,
  input  logic        core_link_rst_n,

  // APB pins
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Register file access in clk
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_busy,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    APB_IDLE    = 2'd0,
    APB_WAIT    = 2'd1,
    APB_RESPOND = 2'd2,
    APB_DRAIN   = 2'd3
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE = 2'd0,
    CORE_WAIT = 2'd1,
    CORE_ACK  = 2'd2
  } core_state_t;

  // ----------------------------------------------------------------
  // APB pin registers and transfer capture
  // ----------------------------------------------------------------
  apb_state_t  apb_state;
  logic        psel_q;
  logic        penable_q;
  logic [11:2] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  // Frozen from the start of a transfer until it has drained, so the
  // clk side samples stable values
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE) begin
      addr_q  <= apb_paddr[11:2];
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata;
    end
  end

  assign reg_addr  = addr_q;
  assign reg_write = write_q;
  assign reg_wdata = wdata_q;

  // ----------------------------------------------------------------
  // Request side in pclk
  // ----------------------------------------------------------------
  logic req;
  logic ack;
  logic ack_sync;
  logic link_up;
  logic start;
  logic finish;
  logic waited;

  trg_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_link_rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // Low for two cycles after the handshake reset is released, so a
  // request that this reset cleared ends with an error instead of waiting
  // forever
  trg_sync u_link_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (apb_link_rst_n),
    .sync_out (link_up)
  );

  assign start  = (apb_state == APB_IDLE) && psel_q && penable_q;
  assign finish = (apb_state == APB_WAIT) && (ack_sync || (!link_up && waited));

  always_ff @(posedge pclk or negedge apb_link_rst_n) begin
    if (!apb_link_rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (finish) begin
      req <= 1'b0;
    end
  end

  // An error response also waits two cycles, which keeps every transfer at
  // four wait states or more
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      waited      <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      waited <= (apb_state == APB_WAIT);
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            apb_state <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (ack_sync) begin
            apb_state   <= APB_RESPOND;
            apb_pready  <= 1'b1;
            apb_pslverr <= reg_error;
            apb_prdata  <= reg_rdata;
          end else if (!link_up && waited) begin
            apb_state   <= APB_RESPOND;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end

        APB_RESPOND: begin
          apb_state   <= APB_DRAIN;
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
        end

        default: begin
          if (!ack_sync) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Acknowledge side in clk
  // ----------------------------------------------------------------
  core_state_t core_state;
  logic        req_sync;

  trg_sync u_req_sync (
    .clk      (clk),
    .rst_n    (core_link_rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  // The register file answers through its own response registers, which
  // hold while the acknowledge is high
  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      core_state <= CORE_IDLE;
      reg_valid  <= 1'b0;
      ack        <= 1'b0;
    end else begin
      reg_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (req_sync && !reg_busy) begin
            core_state <= CORE_WAIT;
            reg_valid  <= 1'b1;
          end
        end

        CORE_WAIT: begin
          if (reg_done) begin
            core_state <= CORE_ACK;
            ack        <= 1'b1;
          end
        end

        default: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
            ack        <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
