// ------------------------------------------------------------------
// trg_state_mem.sv                State SRAM pair of one quadrant
// ------------------------------------------------------------------
module trg_state_mem
  import trg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Partition state port
  input  logic        st_rd_en,
  input  logic [7:0]  st_rd_addr,
  output logic [63:0] st_rd_data,
  input  logic        st_wr_en,
  input  logic [7:0]  st_wr_addr,
  input  logic [63:0] st_wr_data,

  // Register file access
  input  logic        apb_rd_en,
  input  logic        apb_wr_en,
  input  logic [7:0]  apb_addr,
  input  logic [63:0] apb_wdata,
  input  logic        chain_valid_in,
  input  logic [63:0] chain_data_in,
  output logic        chain_valid_out,
  output logic [63:0] chain_data_out,

  output logic        init_done
);

  // ----------------------------------------------------------------
  // Initialisation pass
  // ----------------------------------------------------------------
  logic       init_active;
  logic [7:0] init_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr   <= '0;
    end else if (init_active) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'(BEATS - 1)) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = !init_active;

  // ----------------------------------------------------------------
  // Port selection
  // ----------------------------------------------------------------
  logic        write;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        read;
  logic [7:0]  read_addr;
  logic        apb_read;

  // Port 0: initialisation pass, then partition write-back, then APB
  always_comb begin
    if (init_active) begin
      write      = 1'b1;
      write_addr = init_addr;
      write_data = '0;
    end else if (st_wr_en) begin
      write      = 1'b1;
      write_addr = st_wr_addr;
      write_data = st_wr_data;
    end else begin
      write      = apb_wr_en;
      write_addr = apb_addr;
      write_data = apb_wdata;
    end
  end

  // Port 1: partition read ahead of APB
  assign read      = st_rd_en || apb_rd_en;
  assign read_addr = st_rd_en ? st_rd_addr : apb_addr;
  assign apb_read  = apb_rd_en && !st_rd_en;

  // ----------------------------------------------------------------
  // SRAM macros, bits [31:0] in half 0 and [63:32] in half 1
  // ----------------------------------------------------------------
  logic [1:0][31:0] dout1;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        csb0_q;
    logic        web0_q;
    logic        csb1_q;
    logic [7:0]  addr0_q;
    logic [7:0]  addr1_q;
    logic [31:0] din0_q;
    logic [7:0]  addr0_pin;
    logic [7:0]  addr1_pin;
    logic [3:0]  wmask0_pin;

    // Pin registers beside the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        csb0_q <= 1'b1;
        web0_q <= 1'b1;
        csb1_q <= 1'b1;
      end else begin
        csb0_q <= !write;
        web0_q <= !write;
        csb1_q <= !read;
      end
    end

    always_ff @(posedge clk) begin
      din0_q <= write_data[32*half +: 32];
    end

    // The macro's Liberty limits address and mask pins to 0.04 ns of slew.
    // Each address pin therefore has its own register, a 16x inverter and a
    // 16x clock inverter against the pin, all kit cells, so that synthesis
    // cannot share a register between the two halves of the pair.
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_addr
      logic addr0_n;
      logic addr1_n;

      sky130_fd_sc_hd__dfxtp_4 u_addr0_reg (
        .CLK (clk),
        .D   (write_addr[bit_index]),
        .Q   (addr0_q[bit_index])
      );

      sky130_fd_sc_hd__inv_16 u_addr0_inv (
        .A (addr0_q[bit_index]),
        .Y (addr0_n)
      );

      sky130_fd_sc_hd__clkinv_16 u_addr0_drv (
        .A (addr0_n),
        .Y (addr0_pin[bit_index])
      );

      sky130_fd_sc_hd__dfxtp_4 u_addr1_reg (
        .CLK (clk),
        .D   (read_addr[bit_index]),
        .Q   (addr1_q[bit_index])
      );

      sky130_fd_sc_hd__inv_16 u_addr1_inv (
        .A (addr1_q[bit_index]),
        .Y (addr1_n)
      );

      sky130_fd_sc_hd__clkinv_16 u_addr1_drv (
        .A (addr1_n),
        .Y (addr1_pin[bit_index])
      );
    end

    // Words are written whole, so every mask pin is held high
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_wmask
      sky130_fd_sc_hd__clkinv_16 u_wmask0_drv (
        .A (1'b0),
        .Y (wmask0_pin[bit_index])
      );
    end

    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
      .clk0   (clk),
      .csb0   (csb0_q),
      .web0   (web0_q),
      .wmask0 (wmask0_pin),
      .addr0  (addr0_pin),
      .din0   (din0_q),
      .dout0  (),
      .clk1   (clk),
      .csb1   (csb1_q),
      .addr1  (addr1_pin),
      .dout1  (dout1[half])
    );

    // Port 0 writes and port 1 reads never meet on one address
    same_address_a : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(!csb0_q && !csb1_q && (addr0_q == addr1_q))
    );
  end

  // ----------------------------------------------------------------
  // Read data registers beside dout1
  // ----------------------------------------------------------------
  logic        read_sram;
  logic        apb_read_pins;
  logic        apb_read_sram;
  logic        apb_rd_valid;
  logic        read_clk;
  logic [63:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sram     <= 1'b0;
      apb_read_pins <= 1'b0;
      apb_read_sram <= 1'b0;
      apb_rd_valid  <= 1'b0;
    end else begin
      read_sram     <= !g_half[0].csb1_q;
      apb_read_pins <= apb_read;
      apb_read_sram <= apb_read_pins;
      apb_rd_valid  <= apb_read_sram;
    end
  end

  // Loaded only after a read, because dout1 is undefined in other cycles
  trg_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_sram),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= dout1;
  end

  assign st_rd_data = read_data_q;

  // ----------------------------------------------------------------
  // Register file read chain
  // ----------------------------------------------------------------
  // The four pairs pass the read data on from one to the next, each
  // through a register, so that one 64-bit bus runs to the register file
  // instead of four. Only the pair that was read adds its word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid_out <= 1'b0;
      chain_data_out  <= '0;
    end else begin
      chain_valid_out <= chain_valid_in || apb_rd_valid;
      chain_data_out  <= chain_data_in | (read_data_q & {64{apb_rd_valid}});
    end
  end

endmodule
