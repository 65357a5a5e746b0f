// Receive path
module pimc_rx
  import pimc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic        test_en,
  input  logic        core_busy,
  input  logic [3:0]  phase,
  input  logic        slot_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] slot_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        est_strobe,
  input  logic [31:0] est_index,
  input  logic [3:0]  est_push,
  input  logic        est_zero,
  input  cplx16_t     est_value [4],
  input  logic [3:0]  rx_valid,
  output logic [3:0]  rx_ready,
  input  logic [63:0] rx_i,
  input  logic [63:0] rx_q,
  output logic [3:0]  cor_valid,
  input  logic [3:0]  cor_ready,
  output logic [63:0] cor_i,
  output logic [63:0] cor_q,
  output logic [31:0] rx_count [4],
  output cplx16_t     res_r [4],
  output cplx16_t     res_m
);

  // Samples accepted and not yet sent on. Four is enough for one sample a
  // cycle, because the handshake is registered and rx_ready is decided a
  // cycle ahead.
  localparam int unsigned HELD_MAX = 4;

  logic [31:0] est_last;
  logic [31:0] est_before;
  logic        est_any;
  logic        est_many;
  logic [1:0]  slot_count;
  cplx16_t     res_next [4];
  logic        est_clk;
  logic        latch_clk;

  // last two estimate indices resolved
  // Estimates are resolved in index order, one a slot, so the index before
  // the last is the previous one. Keeping it makes the test two samples
  // ahead a plain compare.
  pimc_icg u_est_gate (
    .clk     (clk),
    .en      (!rst_n | est_strobe),
    .test_en (test_en),
    .gclk    (est_clk)
  );

  always_ff @(posedge est_clk) begin
    if (!rst_n) begin
      est_last <= '0;
      est_before <= '0;
      est_any <= 1'b0;
      est_many <= 1'b0;
    end else begin
      est_last <= est_index;
      est_before <= est_last;
      est_any <= 1'b1;
      est_many <= est_any;
    end
  end

  // slots started, modulo 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (slot_start) begin
      slot_count <= slot_count + 2'd1;
    end
  end

  // latch the residuals as a slot starts
  pimc_icg u_latch_gate (
    .clk     (clk),
    .en      (!rst_n | slot_start),
    .test_en (test_en),
    .gclk    (latch_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic [31:0] fifo_index [4];
    cplx16_t     fifo_value [4];
    logic [31:0] head_index;
    logic [1:0]  fifo_wr;
    logic [1:0]  fifo_rd;
    logic [2:0]  fifo_used;
    logic        push;
    logic        match;
    logic        pop;

    logic        accept;
    logic        taken;
    logic [31:0] count;
    logic        resolved_next;
    logic        resolved_second;
    logic        resolved_third;
    logic        room_taking;
    logic        room_idle;
    logic        ready_taking;
    logic        ready_idle;
    logic        ready_next;

    cplx16_t     in_rx;
    logic        sub_valid;
    cplx16_t     sub_rx;
    cplx16_t     sub_est;
    logic [1:0]  sub_slot;
    logic signed [16:0] diff_i;
    logic signed [16:0] diff_q;
    cplx16_t     result;

    cplx16_t     out_value;
    logic [1:0]  waiting;
    logic [1:0]  send_slot;
    logic        leave;
    logic        out_free;
    logic        take_buffer;
    logic        take_result;
    logic [2:0]  held;
    logic [2:0]  held_next;

    cplx16_t     residual [4];

    logic        in_clk;
    logic        count_clk;
    logic        sub_clk;

    // input registers
    // The handshake and the sample go straight into registers, and the
    // index, the FIFO and the counters follow a cycle later, to keep the
    // receive inputs off the 32-bit count logic.
    assign accept = rx_valid[b] & rx_ready[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken <= 1'b0;
      end else begin
        taken <= accept;
      end
    end

    // Open the sample gate on the registered rx_ready rather than on accept,
    // to keep rx_valid off the gate enable. A load without rx_valid is never
    // read, because in_rx is used only in the cycle after an accept.
    pimc_icg u_in_gate (
      .clk     (clk),
      .en      (rx_ready[b]),
      .test_en (test_en),
      .gclk    (in_clk)
    );

    always_ff @(posedge in_clk) begin
      in_rx.i <= rx_i[16*b +: 16];
      in_rx.q <= rx_q[16*b +: 16];
    end

    // estimate FIFO
    assign push = est_strobe & est_push[b] & (fifo_used != 3'd4);
    assign head_index = fifo_index[fifo_rd];
    assign match = (fifo_used != 3'd0) & (head_index == count);
    assign pop = taken & match;

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic        entry_clk;
      logic [31:0] index;
      cplx16_t     value;

      pimc_icg u_gate (
        .clk     (clk),
        .en      (push & (fifo_wr == 2'(e))),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        index <= est_index;
        value <= est_zero ? '0 : est_value[b];
      end

      assign fifo_index[e] = index;
      assign fifo_value[e] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_wr <= '0;
        fifo_rd <= '0;
        fifo_used <= '0;
      end else begin
        if (push) begin
          fifo_wr <= fifo_wr + 2'd1;
        end
        if (pop) begin
          fifo_rd <= fifo_rd + 2'd1;
        end
        if (push && !pop) begin
          fifo_used <= fifo_used + 3'd1;
        end else if (!push && pop) begin
          fifo_used <= fifo_used - 3'd1;
        end
      end
    end

    // sample index and acceptance
    // count is the index of the sample in the input register when taken is
    // high. The next sample offered has index count + taken + accept, and it
    // is ready once its estimate is resolved and the held samples leave room.
    pimc_icg u_count_gate (
      .clk     (clk),
      .en      (!rst_n | taken),
      .test_en (test_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign rx_count[b] = count;
    assign resolved_next = est_any & (count <= est_last);
    assign resolved_second = est_any & (count < est_last);
    assign resolved_third = est_many & (count < est_before);

    // room after this cycle, for either outcome of the handshakes
    assign leave = cor_valid[b] & cor_ready[b];
    assign room_taking = leave ? (held < 3'(HELD_MAX)) : (held < 3'(HELD_MAX - 1));
    assign room_idle = leave | (held < 3'(HELD_MAX));

    // choose by the receive handshake last, to keep rx_valid close to the registers
    assign ready_taking = (taken ? resolved_third : resolved_second) & room_taking & ~core_busy;
    assign ready_idle = (taken ? resolved_second : resolved_next) & room_idle & ~core_busy;
    assign ready_next = accept ? ready_taking : ready_idle;

    always_comb begin
      if (accept && !leave) begin
        held_next = held + 3'd1;
      end else if (!accept && leave) begin
        held_next = held - 3'd1;
      end else begin
        held_next = held;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= held_next;
      end
    end

    // Reset rx_ready and cor_valid from the core reset ahead of its registered copy, to close the
    // ports at the edge that samples rst_n low. core_busy keeps them closed after that edge, while
    // the registers behind them may still hold values from before their own reset.
    always_ff @(posedge clk) begin
      if (!rst_port_n) begin
        rx_ready[b] <= 1'b0;
      end else begin
        rx_ready[b] <= ready_next;
      end
    end

    // pick the estimate from the FIFO head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sub_valid <= 1'b0;
      end else begin
        sub_valid <= taken;
      end
    end

    pimc_icg u_sub_gate (
      .clk     (clk),
      .en      (taken),
      .test_en (test_en),
      .gclk    (sub_clk)
    );

    always_ff @(posedge sub_clk) begin
      sub_rx <= in_rx;
      sub_est <= match ? fifo_value[fifo_rd] : '0;
      sub_slot <= count[1:0];
    end

    // subtract and saturate
    assign diff_i = 17'(sub_rx.i) - 17'(sub_est.i);
    assign diff_q = 17'(sub_rx.q) - 17'(sub_est.q);

    always_comb begin
      if (diff_i[16] != diff_i[15]) begin
        result.i = diff_i[16] ? 16'sh8000 : 16'sh7FFF;
      end else begin
        result.i = diff_i[15:0];
      end
      if (diff_q[16] != diff_q[15]) begin
        result.q = diff_q[16] ? 16'sh8000 : 16'sh7FFF;
      end else begin
        result.q = diff_q[15:0];
      end
    end

    // residual buffer, by index modulo 4
    for (genvar s = 0; s < 4; s++) begin : g_residual
      logic    residual_clk;
      cplx16_t value;

      pimc_icg u_gate (
        .clk     (clk),
        .en      (sub_valid & (sub_slot == 2'(s))),
        .test_en (test_en),
        .gclk    (residual_clk)
      );

      always_ff @(posedge residual_clk) begin
        value <= result;
      end

      assign residual[s] = value;
    end

    // residual of slot n - 3, latched as slot n starts
    always_ff @(posedge latch_clk) begin
      if (!rst_n) begin
        res_r[b] <= '0;
      end else begin
        res_r[b] <= residual[slot_count + 2'd1];
      end
    end

    assign res_next[b] = residual[slot_count + 2'd1];

    // output register
    // Results that find the output register busy wait in the residual
    // buffer, which already keeps them in order. At most four samples are
    // held, one of them in the output register or the pipeline, so none is
    // overwritten before it has been sent.
    assign out_free = ~cor_valid[b] | cor_ready[b];
    assign take_buffer = out_free & (waiting != 2'd0);
    assign take_result = out_free & (waiting == 2'd0) & sub_valid;

    // output handshake
    always_ff @(posedge clk) begin
      if (!rst_port_n) begin
        cor_valid[b] <= 1'b0;
      end else if (out_free) begin
        cor_valid[b] <= (take_buffer | take_result) & ~core_busy;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= '0;
        send_slot <= '0;
      end else begin
        if (sub_valid && !take_result && !take_buffer) begin
          waiting <= waiting + 2'd1;
        end else if (take_buffer && !sub_valid) begin
          waiting <= waiting - 2'd1;
        end
        if (take_buffer || take_result) begin
          send_slot <= send_slot + 2'd1;
        end
      end
    end

    // Hold the output register by its multiplexer, not by a clock gate,
    // because its load follows cor_ready in the same cycle and the early
    // clock of a gate leaves that port too little time.
    always_ff @(posedge clk) begin
      if (take_buffer) begin
        out_value <= residual[send_slot];
      end else if (take_result) begin
        out_value <= result;
      end
    end

    assign cor_i[16*b +: 16] = out_value.i;
    assign cor_q[16*b +: 16] = out_value.q;

    // checks
    a_fifo_room: assert property (@(posedge clk) disable iff (!rst_n) !(est_strobe && est_push[b]) || fifo_used != 3'd4);
    a_fifo_order: assert property (@(posedge clk) disable iff (!rst_n) fifo_used == 3'd0 || head_index >= count);
    a_held: assert property (@(posedge clk) disable iff (!rst_n) held < 3'(HELD_MAX) || !accept);
  end

  // sequencer timing as this unit assumes it
  a_est_order: assert property (@(posedge clk) disable iff (!rst_n) !est_strobe || est_index == (est_any ? est_last + 32'd1 : 32'd0));
  a_est_phase: assert property (@(posedge clk) disable iff (!rst_n) !est_strobe || phase == 4'(EST_PHASE));
  // residual of the branch that the update lane adapts in slot n, m = n - 3, latched with the others
  always_ff @(posedge latch_clk) begin
    if (!rst_n) begin
      res_m <= '0;
    end else begin
      res_m <= res_next[slot_count + 2'd1];
    end
  end

  a_slot_index: assert property (@(posedge clk) disable iff (!rst_n) phase != 4'd1 || slot_n[1:0] + 2'd1 == slot_count);

endmodule
