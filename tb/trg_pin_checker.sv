// ------------------------------------------------------------------
// trg_pin_checker.sv                Protocol assertions at the top pins
// ------------------------------------------------------------------
`timescale 1ns/1ps

module trg_pin_checker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pclk,
  input  logic              presetn,
  input  logic [3:0]        pix_valid,
  input  logic [3:0]        pix_sof,
  input  logic [3:0][31:0]  pix_data,
  input  logic              aligned_check,
  input  logic              trig_valid,
  input  logic [31:0]       trig_word,
  input  logic [11:0]       paddr,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [31:0]       pwdata,
  input  logic [31:0]       prdata,
  input  logic              pready,
  input  logic              pslverr
);

  // Every signal is sampled on the falling edge, half a cycle away
  // from the edges that change it.

  // ----------------------------------------------------------------
  // Trigger output
  // ----------------------------------------------------------------
  bit       core_reset_seen = 1'b0;
  bit       valid_before    = 1'b0;
  bit [1:0] frame_expected  = 2'd0;

  always @(negedge clk) begin
    if (!rst_n) begin
      core_reset_seen = 1'b1;
      valid_before    = 1'b0;
      frame_expected  = 2'd0;
      assert (trig_valid === 1'b0)
        else $error("trig_valid high while rst_n is asserted");
    end else if (core_reset_seen) begin
      assert (!$isunknown(trig_valid))
        else $error("trig_valid unknown after reset");
      if (trig_valid === 1'b1) begin
        assert (!$isunknown(trig_word))
          else $error("trig_word %h unknown with trig_valid", trig_word);
        assert (!valid_before)
          else $error("trig_valid high in two consecutive cycles");
        assert (trig_word[29:28] == frame_expected)
          else $error("trig_word %h carries frame %0d, expected %0d", trig_word, trig_word[29:28], frame_expected);

        // Dropped frame
        if (!trig_word[30])
          assert ((trig_word & 32'hCFFF_FFFF) == 32'd0)
            else $error("dropped-frame trig_word %h has fields other than frame set", trig_word);

        // Candidate fields against the hit count
        if (trig_word[27:24] == 4'd0)
          assert (!trig_word[31] && trig_word[23:0] == 24'd0)
            else $error("trig_word %h has no hit but candidate or fire bits set", trig_word);
        else
          assert (trig_word[30] && trig_word[23:20] != 4'd0 && trig_word[19:14] <= 6'd47 && trig_word[13:8] <= 6'd47)
            else $error("trig_word %h has hits but an impossible candidate", trig_word);

        frame_expected = frame_expected + 2'd1;
      end
      valid_before = (trig_valid === 1'b1);
    end
  end

  // ----------------------------------------------------------------
  // Ingress stimulus
  // ----------------------------------------------------------------
  bit aligned_before = 1'b0;
  int beat_count     = -1;

  always @(negedge clk) begin
    if (rst_n && core_reset_seen) begin
      assert (!$isunknown({pix_valid, pix_sof}))
        else $error("ingress valid or sof unknown: %b %b", pix_valid, pix_sof);
      for (int lane = 0; lane < 4; lane++)
        if (pix_valid[lane] === 1'b1)
          assert (!$isunknown(pix_data[lane]))
            else $error("ingress data of stream %0d unknown with valid", lane);
    end

    // Well-formed cases keep the four streams aligned and every frame
    // exactly 144 beats long.
    if (aligned_check && !aligned_before)
      beat_count = -1;
    if (aligned_check && rst_n) begin
      assert (pix_valid == 4'h0 || pix_valid == 4'hF)
        else $error("ingress streams not aligned: valid %b", pix_valid);
      assert ((pix_sof & pix_valid) == 4'h0 || (pix_sof & pix_valid) == 4'hF)
        else $error("ingress streams not aligned: sof %b with valid %b", pix_sof, pix_valid);
      if (pix_valid == 4'hF) begin
        if (pix_sof == 4'hF) begin
          assert (beat_count < 0)
            else $error("ingress sof after %0d beats of a frame", beat_count);
          beat_count = 1;
        end else begin
          assert (beat_count >= 0)
            else $error("ingress beat with no frame open");
          beat_count = beat_count + 1;
        end
        if (beat_count == 144)
          beat_count = -1;
      end
    end
    aligned_before = aligned_check;
  end

  // ----------------------------------------------------------------
  // APB
  // ----------------------------------------------------------------
  bit          apb_reset_seen = 1'b0;
  int          wait_states    = 0;
  bit          in_transfer    = 1'b0;
  logic [11:0] setup_addr     = '0;
  logic        setup_write    = 1'b0;
  logic [31:0] setup_wdata    = '0;

  realtime presetn_fall = 0;

  always @(negedge presetn)
    presetn_fall = $realtime;

  always @(negedge pclk) begin
    if (!presetn) begin
      apb_reset_seen = 1'b1;
      wait_states    = 0;
      in_transfer    = 1'b0;
      assert (pready === 1'b0)
        else $error("apb_pready high %0.1f ns after presetn was asserted", $realtime - presetn_fall);
    end else if (apb_reset_seen) begin
      assert (!$isunknown({pready, pslverr}))
        else $error("apb_pready or apb_pslverr unknown after reset");
      assert (!$isunknown({psel, penable}))
        else $error("apb_psel or apb_penable unknown");

      // Master side
      assert (!penable || psel)
        else $error("apb_penable without apb_psel");
      if (psel && !penable) begin
        assert (!in_transfer)
          else $error("apb setup phase in the middle of a transfer");
        in_transfer = 1'b1;
        setup_addr  = paddr;
        setup_write = pwrite;
        setup_wdata = pwdata;
      end else if (psel && penable) begin
        assert (in_transfer)
          else $error("apb access phase without a setup phase");
        assert (paddr == setup_addr && pwrite == setup_write && (!pwrite || pwdata == setup_wdata))
          else $error("apb address, direction or write data changed during a transfer");
      end else begin
        in_transfer = 1'b0;
      end

      // Slave side
      assert (!pslverr || pready)
        else $error("apb_pslverr without apb_pready");
      if (pready) begin
        assert (psel && penable)
          else $error("apb_pready outside an access phase");
        assert (wait_states >= 4)
          else $error("apb response after %0d wait states, fewer than 4", wait_states);
        assert (!$isunknown(prdata))
          else $error("apb_prdata unknown with apb_pready");
        if (pwrite || pslverr)
          assert (prdata == 32'd0)
            else $error("apb_prdata %h not zero on a write or an error", prdata);
        wait_states = 0;
        in_transfer = 1'b0;
      end else if (psel && penable) begin
        wait_states = wait_states + 1;
      end else begin
        wait_states = 0;
      end
    end
  end

endmodule
