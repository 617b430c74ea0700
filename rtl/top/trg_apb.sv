// ------------------------------------------------------------------
// trg_apb.sv                      APB3 slave and handshake into clk
// ------------------------------------------------------------------
module trg_apb (
  // Each clock with its synchronised reset
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,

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

  // Loaded only at the edge that starts a transfer and raises the request,
  // and held until the next start. That comes after the acknowledge has
  // fallen or, after presetn, no sooner than the reset's minimum length
  // after the request fell, when the clk side can no longer take it.
  always_ff @(posedge pclk) begin
    if (start) begin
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
  logic lost;

  trg_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // The core reset reaches this side only through a synchroniser, so
  // every register here sees it at the same pclk edge. link_up stays low
  // for two edges after the clk domain leaves reset, and a request that
  // the core reset lost ends with an error instead of waiting forever.
  // The synchroniser has no reset: it follows the core reset while
  // presetn is asserted too, so that no request is raised after presetn
  // while the core is still in reset.
  trg_sync u_link_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (link_up)
  );

  // A transfer that starts while the link is down issues no request, and
  // one whose request the core reset may have lost ends with an error
  assign start  = (apb_state == APB_IDLE) && psel_q && penable_q;
  assign lost   = waited && (!req || !link_up);
  assign finish = (apb_state == APB_WAIT) && (ack_sync || lost);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
    end else if (start && link_up) begin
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
          end else if (lost) begin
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
  logic        apb_up;
  logic        armed;

  // The synchroniser leaves reset showing a request, and armed rises only
  // once it has shown none. A request raised before the core left reset
  // is one that the pclk side gives up with PSLVERR when its link flag
  // falls, so the core never takes it.
  trg_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // The APB reset reaches this side only through a synchroniser, so
  // reg_valid changes at clk edges alone and every register that takes
  // it sees the same transfer
  trg_sync u_apb_up_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (apb_rst_n),
    .sync_out (apb_up)
  );

  // The register file answers through its own response registers, which
  // hold while the acknowledge is high
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      reg_valid  <= 1'b0;
      ack        <= 1'b0;
    end else if (!apb_up) begin
      core_state <= CORE_IDLE;
      reg_valid  <= 1'b0;
      ack        <= 1'b0;
    end else begin
      reg_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (req_sync && armed && !reg_busy) begin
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

  // ----------------------------------------------------------------
  // Signals read under the other domain's reset
  // ----------------------------------------------------------------
  // Each may change only at a rising edge of its own clock. Sampled at
  // both edges, a change while its clock is low fails at the next rising
  // edge.
  valid_on_clk_a : assert property (
    @(clk) disable iff (!core_rst_n)
    (!clk && $past(clk)) |-> $stable(reg_valid)
  );

  response_on_clk_a : assert property (
    @(clk) disable iff (!apb_rst_n)
    (!clk && $past(clk)) |-> $stable({reg_rdata, reg_error})
  );

  ack_on_pclk_a : assert property (
    @(pclk) disable iff (!apb_rst_n)
    (!pclk && $past(pclk)) |-> $stable(ack_sync)
  );

endmodule
