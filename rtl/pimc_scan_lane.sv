// Scanner lane
module pimc_scan_lane
  import pimc_pkg::*;
#(
  parameter int SCAN_LANES = 2,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        stall,
  input  logic [3:0]  phase,
  input  logic        slot_start,
  input  logic        unmute_clear,
  input  logic        scan_enable,
  input  cplx16_t     res_r [4],
  input  logic [3:0]  res_en,
  input  logic [3:0]  slot_en,
  input  logic        opnd_valid,
  input  cplx8_t      opnd [8],
  input  logic [6:0]  opnd_step,
  input  logic        opnd_first,
  input  logic        opnd_last,
  input  logic [1:0]  opnd_win,
  input  logic        opnd_live,
  output logic        win_done,
  output logic [6:0]  win_step,
  output logic        win_counted,
  output cplx16_t     win_corr [2][8],
  output logic [15:0] win_power [8]
);

  // group g = step * SCAN_LANES + LANE, branch pair g mod 2
  localparam logic LANE_ODD = (LANE % 2) == 1;
  localparam logic STEP_SETS_PAIR = (SCAN_LANES % 2) == 1;

  // win_done rises at phase DONE_PHASE + WIN, which is how the selector learns the window
  localparam logic [3:0] DONE_PHASE = 4'd8;

  typedef struct packed {
    cplx8_t [7:0] kern;
    logic [6:0]   step;
    logic         first;
    logic         last;
    logic [1:0]   win;
    logic         live;
  } opnd_set_t;

  typedef struct packed {
    logic [17:0] q;
    logic [17:0] i;
  } half_t;

  typedef struct packed {
    logic [24:0] floor;
    logic        up;
  } corr_round_t;

  typedef struct packed {
    logic [18:0] floor;
    logic        up;
  } power_round_t;

  // first half of rne(A, W + 4)
  function automatic corr_round_t round_corr(logic [35:0] value, logic [1:0] win);
    corr_round_t result;
    logic        guard;
    logic        sticky;
    case (win)
      2'd0: begin
        result.floor = 25'(signed'(value) >>> 11);
        guard = value[10];
        sticky = |value[9:0];
      end
      2'd1: begin
        result.floor = 25'(signed'(value) >>> 12);
        guard = value[11];
        sticky = |value[10:0];
      end
      2'd2: begin
        result.floor = 25'(signed'(value) >>> 13);
        guard = value[12];
        sticky = |value[11:0];
      end
      default: begin
        result.floor = 25'(signed'(value) >>> 14);
        guard = value[13];
        sticky = |value[12:0];
      end
    endcase
    result.up = guard & (sticky | result.floor[0]);
    return result;
  endfunction

  // first half of rne(P, W)
  function automatic power_round_t round_power(logic [25:0] value, logic [1:0] win);
    power_round_t result;
    logic         guard;
    logic         sticky;
    case (win)
      2'd0: begin
        result.floor = 19'(value >> 7);
        guard = value[6];
        sticky = |value[5:0];
      end
      2'd1: begin
        result.floor = 19'(value >> 8);
        guard = value[7];
        sticky = |value[6:0];
      end
      2'd2: begin
        result.floor = 19'(value >> 9);
        guard = value[8];
        sticky = |value[7:0];
      end
      default: begin
        result.floor = 19'(value >> 10);
        guard = value[9];
        sticky = |value[8:0];
      end
    endcase
    result.up = guard & (sticky | result.floor[0]);
    return result;
  endfunction

  // r * x for a kernel nibble, as a sum of shifted copies; the top nibble is signed
  function automatic logic [19:0] times_nibble(logic [15:0] r, logic [3:0] x, logic top);
    logic [19:0] term [4];
    logic [19:0] wide;
    wide = {{4{r[15]}}, r};
    for (int b = 0; b < 4; b++) begin
      term[b] = x[b] ? (wide << b) : 20'd0;
    end
    if (top) begin
      return term[0] + term[1] + term[2] - term[3];
    end else begin
      return term[0] + term[1] + term[2] + term[3];
    end
  endfunction

  function automatic logic [15:0] sat16(logic [25:0] value);
    logic [15:0] result;
    if (value[25] && !(&value[24:15])) begin
      result = 16'h8000;
    end else if (!value[25] && (|value[24:15])) begin
      result = 16'h7fff;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // clock gates
  logic clk_run;
  logic clk_capture;
  logic clk_shift;
  logic clk_latch;
  logic clk_corr_out;
  logic clk_power_out;
  logic clk_report;
  logic report;
  logic corr_round_valid;
  logic power_round_valid;

  pimc_icg u_gate_run (
    .clk     (clk),
    .en      (~stall),
    .test_en (test_en),
    .gclk    (clk_run)
  );

  pimc_icg u_gate_capture (
    .clk     (clk),
    .en      (~stall & opnd_valid),
    .test_en (test_en),
    .gclk    (clk_capture)
  );

  pimc_icg u_gate_shift (
    .clk     (clk),
    .en      (~stall & slot_start),
    .test_en (test_en),
    .gclk    (clk_shift)
  );

  pimc_icg u_gate_latch (
    .clk     (clk),
    .en      (~stall & (phase == 4'd1)),
    .test_en (test_en),
    .gclk    (clk_latch)
  );

  pimc_icg u_gate_report (
    .clk     (clk),
    .en      (~stall & report),
    .test_en (test_en),
    .gclk    (clk_report)
  );

  pimc_icg u_gate_corr_out (
    .clk     (clk),
    .en      (~stall & corr_round_valid),
    .test_en (test_en),
    .gclk    (clk_corr_out)
  );

  pimc_icg u_gate_power_out (
    .clk     (clk),
    .en      (~stall & power_round_valid),
    .test_en (test_en),
    .gclk    (clk_power_out)
  );

  // flush on unmute, and on a phase jump after the root gate was stopped mid-slot
  logic [3:0] phase_prev;
  logic       flush;

  assign flush = unmute_clear | (phase != phase_prev + 4'd1);

  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      phase_prev <= 4'd15;
    end else begin
      phase_prev <= phase;
    end
  end

  // capture operands of residual n - 1 in slot n
  opnd_set_t opnd_new;
  opnd_set_t line_in;
  opnd_set_t line_mid;
  opnd_set_t line_out;
  logic      valid_in;
  logic      valid_mid;
  logic      valid_out;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      opnd_new.kern[k] = opnd[k];
    end
    opnd_new.step = opnd_step;
    opnd_new.first = opnd_first;
    opnd_new.last = opnd_last;
    opnd_new.win = opnd_win;
    opnd_new.live = opnd_live;
  end

  always_ff @(posedge clk_capture) begin
    line_in <= opnd_new;
  end

  // advance the delay line, so residual n - 3 is in line_out from phase 1 of slot n
  always_ff @(posedge clk_shift) begin
    line_mid <= line_in;
    line_out <= line_mid;
  end

  always_ff @(posedge clk_run) begin
    if (!rst_n || flush) begin
      valid_in <= 1'b0;
      valid_mid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      if (slot_start) begin
        valid_mid <= valid_in;
        valid_out <= valid_mid;
      end
      if (opnd_valid) begin
        valid_in <= 1'b1;
      end else if (slot_start) begin
        valid_in <= 1'b0;
      end
    end
  end

  // latch r' of both branches at phase 1, zero unless enabled at slots m and m + 3
  logic       pair;
  logic [1:0] branch [2];
  cplx16_t    resid_next [2];
  cplx16_t    resid [2];

  assign pair = (STEP_SETS_PAIR & line_out.step[0]) ^ LANE_ODD;
  assign branch[0] = {pair, 1'b0};
  assign branch[1] = {pair, 1'b1};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (res_en[branch[h]] && slot_en[branch[h]]) begin
        resid_next[h] = res_r[branch[h]];
      end else begin
        resid_next[h] = '0;
      end
    end
  end

  always_ff @(posedge clk_latch) begin
    resid <= resid_next;
  end

  // track the window at phase 1
  logic       latch;
  logic       use_valid;
  logic       use_first;
  logic       use_last;
  logic       window_open;
  logic       window_ok;
  logic [1:0] window_win;
  logic       window_ok_next;
  logic [1:0] done_win;
  logic       arm_next;
  logic       arm_done;
  logic       fire;

  assign latch = phase == 4'd1;
  assign report = latch & valid_out & line_out.last & ~line_out.first;
  assign window_ok_next = window_ok & line_out.live & scan_enable & (line_out.win == window_win);
  assign fire = arm_done & (phase == DONE_PHASE - 4'd1 + {2'b00, done_win});

  always_ff @(posedge clk_run) begin
    if (!rst_n || flush) begin
      use_valid <= 1'b0;
      use_first <= 1'b0;
      use_last <= 1'b0;
      window_open <= 1'b0;
      window_ok <= 1'b0;
      arm_next <= 1'b0;
      arm_done <= 1'b0;
      win_done <= 1'b0;
    end else begin
      if (latch) begin
        use_valid <= valid_out;
        use_first <= valid_out & line_out.first;
        use_last <= valid_out & line_out.last;
        arm_next <= valid_out & line_out.last;
        arm_done <= arm_next;
        if (!valid_out) begin
          window_ok <= 1'b0;
        end else if (line_out.first) begin
          window_open <= 1'b1;
          window_ok <= line_out.live & scan_enable;
          window_win <= line_out.win;
        end else if (line_out.last) begin
          window_open <= 1'b0;
          window_ok <= 1'b0;
        end else begin
          window_ok <= window_ok_next;
        end
      end else if (fire) begin
        arm_done <= 1'b0;
      end
      win_done <= fire;
    end
  end

  // report step and count as soon as the last residual is latched
  always_ff @(posedge clk_report) begin
    win_step <= line_out.step;
    win_counted <= window_open & window_ok_next;
    done_win <= window_win;
  end

  // pick the operands one cycle ahead of the product; r' of branch 0 is not latched yet at phase 1
  logic [2:0] kern_next;
  logic       branch_next;
  cplx8_t     kern_sel;
  logic       branch_sel;
  cplx16_t    resid_sel;

  assign kern_next = 3'(phase - 4'd1);
  assign branch_next = (phase >= 4'd9) | (phase == 4'd0);

  always_ff @(posedge clk_run) begin
    kern_sel <= line_out.kern[kern_next];
    branch_sel <= branch_next;
    if (latch) begin
      resid_sel <= resid_next[0];
    end else begin
      resid_sel <= resid[branch_next];
    end
  end

  // split each 16x8 product at the kernel nibbles, product c = 8h + k at phase c + 2
  logic signed [19:0] part_ii [2];
  logic signed [19:0] part_qq [2];
  logic signed [19:0] part_qi [2];
  logic signed [19:0] part_iq [2];
  logic               prod_valid;
  logic               prod_first;
  logic               prod_last;
  logic [15:0]        square;
  logic               square_valid;
  logic               square_first;
  logic               square_last;
  logic signed [15:0] square_i;
  logic signed [15:0] square_q;

  assign square_i = kern_sel.i * kern_sel.i;
  assign square_q = kern_sel.q * kern_sel.q;

  always_ff @(posedge clk_run) begin
    part_ii[0] <= times_nibble(resid_sel.i, kern_sel.i[3:0], 1'b0);
    part_ii[1] <= times_nibble(resid_sel.i, kern_sel.i[7:4], 1'b1);
    part_qq[0] <= times_nibble(resid_sel.q, kern_sel.q[3:0], 1'b0);
    part_qq[1] <= times_nibble(resid_sel.q, kern_sel.q[7:4], 1'b1);
    part_qi[0] <= times_nibble(resid_sel.q, kern_sel.i[3:0], 1'b0);
    part_qi[1] <= times_nibble(resid_sel.q, kern_sel.i[7:4], 1'b1);
    part_iq[0] <= times_nibble(resid_sel.i, kern_sel.q[3:0], 1'b0);
    part_iq[1] <= times_nibble(resid_sel.i, kern_sel.q[7:4], 1'b1);
    square <= unsigned'(square_i) + unsigned'(square_q);
  end

  always_ff @(posedge clk_run) begin
    if (!rst_n || flush) begin
      prod_valid <= 1'b0;
      prod_first <= 1'b0;
      prod_last <= 1'b0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
    end else begin
      prod_valid <= use_valid;
      prod_first <= use_first;
      prod_last <= use_last;
      square_valid <= use_valid & ~branch_sel;
      square_first <= use_first & ~branch_sel;
      square_last <= use_last & ~branch_sel;
    end
  end

  // form the complex sum r' * conj(k8)
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic               sum_first;
  logic               sum_last;

  always_ff @(posedge clk_run) begin
    if (prod_valid) begin
      sum_i <= 25'(part_ii[0]) + 25'(part_qq[0]) + (25'(part_ii[1]) <<< 4) + (25'(part_qq[1]) <<< 4);
      sum_q <= 25'(part_qi[0]) - 25'(part_iq[0]) + (25'(part_qi[1]) <<< 4) - (25'(part_iq[1]) <<< 4);
    end else begin
      sum_i <= '0;
      sum_q <= '0;
    end
  end

  always_ff @(posedge clk_run) begin
    if (!rst_n || flush) begin
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_first <= prod_first;
      sum_last <= prod_last;
    end
  end

  // accumulate A in two halves; the rings rotate once a slot, so the head holds product c
  half_t       ring_lo [16];
  half_t       ring_hi [16];
  logic [18:0] lo_sum_i;
  logic [18:0] lo_sum_q;
  logic [17:0] lo_base_i;
  logic [17:0] lo_base_q;
  logic        carry_i;
  logic        carry_q;
  logic [6:0]  upper_i;
  logic [6:0]  upper_q;
  logic        lo_first;
  logic        lo_last;
  logic [17:0] hi_base_i;
  logic [17:0] hi_base_q;
  logic [17:0] hi_sum_i;
  logic [17:0] hi_sum_q;
  logic        hi_last;

  assign lo_base_i = sum_first ? 18'd0 : ring_lo[0].i;
  assign lo_base_q = sum_first ? 18'd0 : ring_lo[0].q;
  assign lo_sum_i = {1'b0, lo_base_i} + {1'b0, sum_i[17:0]};
  assign lo_sum_q = {1'b0, lo_base_q} + {1'b0, sum_q[17:0]};

  assign hi_base_i = lo_first ? 18'd0 : ring_hi[0].i;
  assign hi_base_q = lo_first ? 18'd0 : ring_hi[0].q;
  assign hi_sum_i = hi_base_i + {{11{upper_i[6]}}, upper_i} + {17'd0, carry_i};
  assign hi_sum_q = hi_base_q + {{11{upper_q[6]}}, upper_q} + {17'd0, carry_q};

  always_ff @(posedge clk_run) begin
    for (int e = 0; e < 15; e++) begin
      ring_lo[e] <= ring_lo[e + 1];
      ring_hi[e] <= ring_hi[e + 1];
    end
    ring_lo[15] <= {lo_sum_q[17:0], lo_sum_i[17:0]};
    ring_hi[15] <= {hi_sum_q, hi_sum_i};
    carry_i <= lo_sum_i[18];
    carry_q <= lo_sum_q[18];
    upper_i <= sum_i[24:18];
    upper_q <= sum_q[24:18];
  end

  always_ff @(posedge clk_run) begin
    if (!rst_n || flush) begin
      lo_first <= 1'b0;
      lo_last <= 1'b0;
      hi_last <= 1'b0;
    end else begin
      lo_first <= sum_first;
      lo_last <= sum_last;
      hi_last <= lo_last;
    end
  end

  // round the final A of each correlator as it leaves the ring
  corr_round_t corr_round_i;
  corr_round_t corr_round_q;
  corr_round_t corr_held_i;
  corr_round_t corr_held_q;
  logic [25:0] corr_value_i;
  logic [25:0] corr_value_q;
  cplx16_t     corr_chain [16];

  assign corr_round_i = round_corr({ring_hi[15].i, ring_lo[14].i}, done_win);
  assign corr_round_q = round_corr({ring_hi[15].q, ring_lo[14].q}, done_win);
  assign corr_value_i = {corr_held_i.floor[24], corr_held_i.floor} + {25'd0, corr_held_i.up};
  assign corr_value_q = {corr_held_q.floor[24], corr_held_q.floor} + {25'd0, corr_held_q.up};

  always_ff @(posedge clk_run) begin
    if (!rst_n || flush) begin
      corr_round_valid <= 1'b0;
    end else begin
      corr_round_valid <= hi_last;
    end
  end

  always_ff @(posedge clk_run) begin
    corr_held_i <= corr_round_i;
    corr_held_q <= corr_round_q;
  end

  always_ff @(posedge clk_corr_out) begin
    for (int c = 0; c < 15; c++) begin
      corr_chain[c] <= corr_chain[c + 1];
    end
    corr_chain[15].i <= sat16(corr_value_i);
    corr_chain[15].q <= sat16(corr_value_q);
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 8; k++) begin
        win_corr[h][k] = corr_chain[8 * h + k];
      end
    end
  end

  // accumulate P[k] in an eight-entry ring
  logic [25:0] ring_power [8];
  logic [25:0] power_base;
  logic [25:0] power_sum;
  logic        power_last;

  assign power_base = square_first ? 26'd0 : ring_power[0];
  assign power_sum = power_base + (square_valid ? {10'd0, square} : 26'd0);

  always_ff @(posedge clk_run) begin
    for (int e = 0; e < 7; e++) begin
      ring_power[e] <= ring_power[e + 1];
    end
    ring_power[7] <= power_sum;
  end

  always_ff @(posedge clk_run) begin
    if (!rst_n || flush) begin
      power_last <= 1'b0;
      power_round_valid <= 1'b0;
    end else begin
      power_last <= square_valid & square_last;
      power_round_valid <= power_last;
    end
  end

  // round P[k] as it leaves the ring
  power_round_t power_round;
  power_round_t power_held;
  logic [15:0]  power_chain [8];

  assign power_round = round_power(ring_power[7], done_win);

  always_ff @(posedge clk_run) begin
    power_held <= power_round;
  end

  always_ff @(posedge clk_power_out) begin
    for (int k = 0; k < 7; k++) begin
      power_chain[k] <= power_chain[k + 1];
    end
    power_chain[7] <= power_held.floor[15:0] + {15'd0, power_held.up};
  end

  assign win_power = power_chain;

endmodule
