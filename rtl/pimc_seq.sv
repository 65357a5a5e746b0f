// Slot sequencer
module pimc_seq
  import pimc_pkg::*;
#(
  parameter int SCAN_LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  logic [3:0]         tx_held,
  input  logic [31:0]        rx_count [4],
  input  logic               cfg_pending,
  input  cfg_image_t         cfg_next,
  input  cfg_image_t         cfg,

  output logic [5:0]         rst_core_n,
  output logic               clearing,
  output logic [7:0]         clear_addr,
  output logic               core_busy,

  output logic [REGIONS-1:0] stall,
  output logic [3:0]         phase,
  output logic [REGIONS-1:0] slot_start,
  output logic [31:0]        slot_n,
  output logic [3:0]         slot_en,
  output logic               slot_zero,
  output logic               res_valid,
  output logic               res_live,
  output logic [3:0]         res_en,
  output logic [6:0]         scan_step,
  output logic               scan_first,
  output logic               scan_last,
  output logic [1:0]         scan_win,

  output logic               cfg_apply,
  output logic [31:0]        cfg_index,
  output logic               gate_dp_en,
  output logic               gate_res_en,
  output logic               unmute_clear,
  output logic               unmute_clear_res,

  output logic               est_strobe,
  output logic [31:0]        est_index,
  output logic [3:0]         est_push,
  output logic               est_zero
);

  localparam int STEPS = 128 / SCAN_LANES;

  logic        started;
  logic        running;
  logic        clear_done;

  logic        waiting;
  logic        decide;
  logic        go;
  logic        stall_next;
  logic [3:0]  phase_next;
  logic        next_decision;

  logic [3:0]  enable;
  logic        mute;
  logic [1:0]  win;
  logic [3:0]  rx_ok;
  logic        unmute_pending;
  logic        unmute_hold;
  logic        dp_close;
  logic        res_close;
  logic        reopen;
  logic [1:0]  open_count;

  logic        slot_clk;
  logic [31:0] next_n;
  logic [31:0] need;
  logic        slot_mute;
  logic [6:0]  refill;
  logic [2:0]  mute_age;
  logic        slot_ok;
  logic        prev_ok;
  logic [3:0]  prev_en;
  logic        prev_zero;
  logic        older_ok;
  logic [3:0]  older_en;
  logic        older_zero;

  logic        zero_next;
  logic [9:0]  window_mask;
  logic        first_next;
  logic        last_next;
  logic        advance;
  logic [6:0]  step_next;

  // register one reset copy per destination, kept apart in synthesis
  for (genvar r = 0; r < 6; r++) begin : g_reset
    logic copy;

    (* keep *) always_ff @(posedge clk) begin
      copy <= rst_n;
    end

    assign rst_core_n[r] = copy;
  end

  // clear the SRAMs after reset
  assign clear_done = clearing & (clear_addr == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      clearing <= 1'b0;
      clear_addr <= '0;
      running <= 1'b0;
      core_busy <= 1'b1;
    end else begin
      started <= 1'b1;
      clearing <= !started | (clearing & !clear_done);
      clear_addr <= clearing ? clear_addr + 8'd1 : 8'd0;
      running <= running | clear_done;
      core_busy <= !(running | clear_done);
    end
  end

  // take the image in effect for the slot being decided
  assign enable = cfg_apply ? cfg_next.en : cfg.en;
  assign mute = cfg_apply ? cfg_next.mute : cfg.mute;
  assign win = cfg_apply ? cfg_next.win : cfg.win;

  // decide whether the next slot starts
  // A transfer captured too late to be scheduled holds the slot for one cycle, so that it is
  // applied before the slot starts. The receive counts are compared a cycle early, which can
  // only add a stall cycle.
  assign decide = running & (waiting | (phase == 4'd15));
  assign go = decide & (&tx_held) & (&(rx_ok | ~enable)) & !(cfg_pending & !cfg_apply);
  assign stall_next = !running | (decide & !go);
  assign phase_next = (stall_next | decide) ? 4'd0 : phase + 4'd1;
  assign next_decision = clear_done | (running & !waiting & (phase == 4'd14)) | (decide & !go);

  // A transfer that clears MUTE waits until both root gates have been open for two cycles.
  // A gate that closes in the cycle that would schedule the transfer counts as closed.
  assign unmute_pending = cfg_pending & cfg.mute & !cfg_next.mute;
  assign unmute_hold = unmute_pending & ((open_count < 2'd2) | dp_close | res_close);

  // Stop clk_dp after slot M + 1 and clk_res after slot M + 4, once est[M-1] and residual M-1
  // have left. Each gate stops after phase 15 and opens in a stall cycle, so the gated units
  // always halt and resume between slots.
  assign dp_close = cfg.mute & (mute_age >= 3'd2) & running & !waiting & (phase == 4'd14);
  assign res_close = cfg.mute & (mute_age >= 3'd5) & running & !waiting & (phase == 4'd14);
  assign reopen = unmute_pending & decide;

  // Clear the datapath units at the start of slot U, and the update lane and the scanner at the
  // start of slot max(U, M + 4), since these work on residual M - 1 until slot M + 3 however soon
  // MUTE is cleared. mute_age therefore counts on past U.
  // cfg_apply is set in the cycle before a decision cycle, for the transfer pending then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      unmute_clear <= 1'b0;
      unmute_clear_res <= 1'b0;
      cfg_apply <= 1'b0;
      rx_ok <= '0;
      gate_dp_en <= 1'b1;
      gate_res_en <= 1'b1;
      open_count <= '0;
      est_strobe <= 1'b0;
      est_index <= '0;
      est_push <= '0;
      est_zero <= 1'b0;
    end else begin
      phase <= phase_next;
      unmute_clear <= go & slot_mute & !mute;
      unmute_clear_res <= go & !mute & ((mute_age == 3'd4) | (slot_mute & (mute_age == 3'd5)));
      cfg_apply <= next_decision & cfg_pending & !cfg_apply & !unmute_hold;
      for (int b = 0; b < 4; b++) begin
        rx_ok[b] <= rx_count[b] >= need;
      end
      gate_dp_en <= reopen | (gate_dp_en & !dp_close);
      gate_res_en <= reopen | (gate_res_en & !res_close);
      open_count <= (gate_dp_en & gate_res_en) ? open_count + {1'b0, open_count != 2'd3} : 2'd0;
      est_strobe <= running & !waiting & (phase == 4'(EST_PHASE - 1)) & prev_ok;
      est_index <= slot_n - 32'd1;
      est_push <= prev_en;
      est_zero <= prev_zero;
    end
  end

  // register the stall and the slot start for the sequencer itself and once per region, kept
  // apart in synthesis
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= stall_next;
    end
  end

  for (genvar r = 0; r < REGIONS; r++) begin : g_stall
    logic copy;
    logic start_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= stall_next;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_copy <= 1'b0;
      end else begin
        start_copy <= go;
      end
    end

    assign stall[r] = copy;
    assign slot_start[r] = start_copy;
  end

  assign cfg_index = next_n;

  // find the window and scan step of the slot being decided
  assign zero_next = mute | (refill != 7'd0);
  assign window_mask = 10'((11'd1 << (7 + win)) - 11'd1);
  assign first_next = (next_n[9:0] & window_mask) == 10'd0;
  assign last_next = (next_n[9:0] & window_mask) == window_mask;
  assign advance = first_next & !zero_next & (next_n != 32'd0);
  assign step_next = !advance ? scan_step : (scan_step == 7'(STEPS - 1)) ? 7'd0 : scan_step + 7'd1;

  // load the slot state when a slot starts
  // The slot state resets on started, a cycle after the rest of the sequencer, to keep the
  // rst_n port off the gate enable. In that cycle every unit that reads it is in reset, and what
  // the sequencer derives from it is used only while running, which is low until the SRAM clear ends.
  pimc_icg u_slot_gate (
    .clk     (clk),
    .en      (go | !started),
    .test_en (test_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!started) begin
      next_n <= '0;
      slot_n <= '0;
      need <= '0;
      slot_en <= '0;
      slot_zero <= 1'b0;
      slot_mute <= 1'b0;
      refill <= '0;
      mute_age <= '0;
      slot_ok <= 1'b0;
      prev_ok <= 1'b0;
      prev_en <= '0;
      prev_zero <= 1'b0;
      older_ok <= 1'b0;
      older_en <= '0;
      older_zero <= 1'b0;
      res_valid <= 1'b0;
      res_live <= 1'b0;
      res_en <= '0;
      scan_step <= '0;
      scan_first <= 1'b0;
      scan_last <= 1'b0;
      scan_win <= '0;
    end else begin
      next_n <= next_n + 32'd1;
      slot_n <= next_n;
      need <= (next_n == 32'd0) ? 32'd0 : next_n - 32'd1;
      slot_en <= enable;
      slot_zero <= zero_next;
      slot_mute <= mute;
      refill <= mute ? 7'd64 : refill - {6'd0, refill != 7'd0};
      mute_age <= (mute & !slot_mute) ? 3'd1 : mute_age + {2'd0, (mute_age != 3'd0) & (mute_age != 3'd5)};
      slot_ok <= 1'b1;
      prev_ok <= slot_ok;
      prev_en <= slot_en;
      prev_zero <= slot_zero;
      older_ok <= prev_ok;
      older_en <= prev_en;
      older_zero <= prev_zero;
      res_valid <= older_ok;
      res_live <= !older_zero;
      res_en <= older_en;
      scan_step <= step_next;
      scan_first <= first_next;
      scan_last <= last_next;
      scan_win <= win;
    end
  end

  // mark image fields used by other units
  logic unused_cfg;
  assign unused_cfg = ^{cfg_next.sram_wdata, cfg_next.sram_macro, cfg_next.sram_word, cfg_next.sram_write,
                        cfg_next.sram_go, cfg_next.triple, cfg_next.delta, cfg_next.g0, cfg_next.hyst,
                        cfg_next.mu, cfg_next.scan, cfg_next.adapt, cfg.sram_wdata, cfg.sram_macro,
                        cfg.sram_word, cfg.sram_write, cfg.sram_go, cfg.triple, cfg.delta, cfg.g0, cfg.hyst,
                        cfg.mu, cfg.scan, cfg.adapt};

endmodule
