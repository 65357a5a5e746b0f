// Update lane, proportionate NLMS
module pimc_update
  import pimc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        stall,
  input  logic [3:0]  phase,
  input  logic        slot_start,
  input  logic [31:0] slot_n,
  input  logic        unmute_clear,
  input  logic [3:0]  slot_en,
  input  logic        res_valid,
  input  logic        res_live,
  input  logic [3:0]  res_en,
  input  cplx16_t     res_r [4],
  input  logic        adapt,
  input  logic [3:0]  mu,
  input  logic [11:0] g0,
  input  logic [15:0] delta,
  input  logic        tap_valid [2],
  input  logic [1:0]  tap_branch [2],
  input  logic [2:0]  tap_pos [2],
  input  logic [31:0] tap_index [2],
  input  cplx8_t      tap_k8 [2],
  input  cplx16_t     tap_coef [2],
  input  logic [1:0]  tap_gen [2],
  output logic        upd_valid,
  output logic [1:0]  upd_branch,
  output logic [1:0]  upd_gen,
  output cplx16_t     upd_coef [8],
  output logic [15:0] upd_q [2]
);

  // Residual m = n - 3 is processed in slot n. Each block slot takes its taps one a cycle, tap 3 first,
  // through a pipeline that ends with q at the commit.
  localparam logic [3:0] R_PHASE = 4'd1;
  localparam logic [3:0] U_PHASE = 4'd2;
  localparam logic [3:0] X_PHASE = 4'd2;
  localparam logic [3:0] MAG_PHASE = 4'd3;
  localparam logic [3:0] ADD_PHASE = 4'd8;
  localparam logic [3:0] SUM_PHASE = 4'd10;
  localparam logic [3:0] DECIDE_PHASE = 4'(COMMIT_PHASE - 1);

  logic        pipe_clk;
  logic        slot_clk;
  logic        acc_clk;
  logic        ok_clk;
  logic        u_clk;

  // tap capture
  logic        hit [2];
  logic        pick;
  cplx8_t      in_x;
  cplx16_t     in_c;
  logic        tap_seen;
  logic [1:0]  tap_set;
  logic [31:0] tap_slot;

  logic        capture_valid;
  logic [1:0]  capture_set;
  logic [2:0]  capture_pos;
  cplx8_t      capture_x;
  cplx16_t     capture_c;
  logic [1:0]  capture_gen;
  logic [12:0] capture_mag_i;
  logic [12:0] capture_mag_q;
  logic [15:0] capture_power;

  // normalizer
  logic [1:0]  line_slot;
  logic [11:0] floor_gain [4];
  logic [15:0] reg_delta [2];
  logic [11:0] front_g0;
  logic        gain_valid;
  logic        gain_first;
  logic        gain_last;
  logic [1:0]  gain_set;
  logic [12:0] gain_g;
  logic [15:0] gain_power;
  logic        part_valid;
  logic        part_first;
  logic        part_last;
  logic [1:0]  part_set;
  logic [20:0] part_lo;
  logic [20:0] part_hi;
  logic [30:0] norm;
  logic        norm_done;
  logic [1:0]  norm_set;
  logic [15:0] norm_delta;
  logic [18:0] norm_round;
  logic [19:0] norm_reg;
  logic        norm_least;

  // reciprocal, one divider for each parity of m
  logic        div_load [2];
  logic [24:0] div_quotient [2];
  logic        div_done [2];
  logic [1:0]  div_set [2];

  // operand sets, one for each m mod 4 and block slot
  logic        chain_write [4][2];
  logic        x_read;
  logic        c_read;
  logic [1:0]  gain_tap;
  cplx8_t      tail_x [4][2];
  cplx16_t     tap_c [4][2][4];
  logic [3:0]  set_count [4];
  logic [1:0]  set_gen [4];

  // slot m + 3
  logic [1:0]  branch;
  cplx16_t     residual;
  logic [24:0] recip;
  logic signed [24:0] prod2_i;
  logic signed [24:0] prod1_i;
  logic signed [24:0] prod0_i;
  logic signed [24:0] prod2_q;
  logic signed [24:0] prod1_q;
  logic signed [24:0] prod0_q;
  logic signed [23:0] u_i;
  logic signed [23:0] u_q;
  logic        set_ok;
  logic [3:0]  step_mu;
  logic        update;

  pimc_icg u_pipe_gate (
    .clk     (clk),
    .en      (!rst_n | !stall),
    .test_en (test_en),
    .gclk    (pipe_clk)
  );

  // pick the lane that carries branch m mod 4
  for (genvar lane = 0; lane < 2; lane++) begin : g_hit
    assign hit[lane] = tap_valid[lane] & (tap_branch[lane] == tap_index[lane][1:0]);
  end

  assign pick = hit[1];
  assign in_x = pick ? tap_k8[1] : tap_k8[0];
  assign in_c = pick ? tap_coef[1] : tap_coef[0];
  assign tap_seen = hit[0] | hit[1];
  assign tap_set = pick ? tap_index[1][1:0] : tap_index[0][1:0];
  assign tap_slot = pick ? tap_index[1] : tap_index[0];

  // capture the tap with its magnitudes and |x|^2
  always_ff @(posedge pipe_clk) begin
    if (!rst_n | unmute_clear) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= tap_seen;
    end
  end

  always_ff @(posedge pipe_clk) begin
    capture_set <= tap_set;
    capture_pos <= pick ? tap_pos[1] : tap_pos[0];
    capture_x <= in_x;
    capture_c <= in_c;
    capture_gen <= pick ? tap_gen[1] : tap_gen[0];
    capture_mag_i <= mag8(in_c.i);
    capture_mag_q <= mag8(in_c.q);
    capture_power <= 16'(in_x.i) * 16'(in_x.i) + 16'(in_x.q) * 16'(in_x.q);
  end

  // G0 of the last four slots and DELTA of the last two
  pimc_icg u_slot_gate (
    .clk     (clk),
    .en      (!stall & slot_start),
    .test_en (test_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    line_slot <= slot_n[1:0];
    floor_gain[0] <= g0;
    reg_delta[0] <= delta;
    for (int k = 1; k < 4; k++) begin
      floor_gain[k] <= floor_gain[k - 1];
    end
    reg_delta[1] <= reg_delta[0];
  end

  // Taps of slot m reach the lane in slot m or m + 1, and take G0 of slot m. The lines shift at the end of
  // the slot_start cycle, so line_slot, not slot_n, names the slot of entry 0.
  assign front_g0 = (capture_set == line_slot) ? floor_gain[0] : floor_gain[1];

  // form the gain
  always_ff @(posedge pipe_clk) begin
    if (!rst_n | unmute_clear) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= capture_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    gain_first <= capture_pos == 3'd0;
    gain_last <= capture_pos == 3'd7;
    gain_set <= capture_set;
    gain_g <= gain(capture_mag_i, capture_mag_q, front_g0);
    gain_power <= capture_power;
  end

  // g * |x|^2 in two byte halves of |x|^2
  always_ff @(posedge pipe_clk) begin
    if (!rst_n | unmute_clear) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= gain_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    part_first <= gain_first;
    part_last <= gain_last;
    part_set <= gain_set;
    part_lo <= gain_g * gain_power[7:0];
    part_hi <= gain_g * gain_power[15:8];
  end

  // accumulate N, starting from 2**11 so that rne(N, 12) needs no further add
  pimc_icg u_acc_gate (
    .clk     (clk),
    .en      (!stall & part_valid),
    .test_en (test_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    norm <= (part_first ? 31'd2048 : norm) + 31'({part_hi, 8'd0}) + 31'(part_lo);
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n | unmute_clear) begin
      norm_done <= 1'b0;
    end else begin
      norm_done <= part_valid & part_last;
    end
  end

  always_ff @(posedge pipe_clk) begin
    norm_set <= part_set;
  end

  // N' = rne(N, 12) + DELTA + 256, with DELTA of slot m. Quotient bit 24 is set only for N' = 256.
  assign norm_delta = (norm_set == line_slot) ? reg_delta[0] : reg_delta[1];
  assign norm_round = {norm[30:13], norm[12] & (norm[11:0] != 12'd0)};
  assign norm_reg = 20'(norm_round) + 20'(norm_delta) + 20'd256;
  assign norm_least = (norm_round == 19'd0) & (norm_delta == 16'd0);

  for (genvar parity = 0; parity < 2; parity++) begin : g_div
    assign div_load[parity] = norm_done & (norm_set[0] == 1'(parity));

    pimc_update_div u_div (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_en  (test_en),
      .stall    (stall),
      .clear    (unmute_clear),
      .load     (div_load[parity]),
      .divisor  (norm_reg),
      .top_bit  (norm_least),
      .load_set (norm_set),
      .quotient (div_quotient[parity]),
      .done     (div_done[parity]),
      .set      (div_set[parity])
    );
  end

  // branch of the residual in this slot, (n - 3) mod 4
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      branch <= '0;
    end else begin
      branch <= slot_n[1:0] + 2'd1;
    end
  end

  assign x_read = (phase >= X_PHASE) & (phase <= X_PHASE + 4'd3);
  assign c_read = (phase >= ADD_PHASE) & (phase <= ADD_PHASE + 4'd3);
  assign gain_tap = 2'(MAG_PHASE + 4'd3 - phase);

  // Each block slot keeps its four taps in arrival order, tap 3 first, in one chain for x and one for c.
  // A chain shifts on every write and again when slot m + 3 takes its taps, so the tail holds the next
  // tap. The gain reads c in place, five cycles before the add shifts it out.
  for (genvar k = 0; k < 4; k++) begin : g_set
    logic       meta_clk;
    logic       restart;
    logic [3:0] count;
    logic [1:0] gen;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic    x_clk;
      logic    c_clk;
      cplx8_t  chain_x [4];
      cplx16_t chain_c [4];

      assign chain_write[k][s] = capture_valid & (capture_set == 2'(k)) & (capture_pos[0] == 1'(s));

      pimc_icg u_x_gate (
        .clk     (clk),
        .en      (!stall & (chain_write[k][s] | (x_read & (branch == 2'(k))))),
        .test_en (test_en),
        .gclk    (x_clk)
      );

      always_ff @(posedge x_clk) begin
        chain_x[0] <= capture_x;
        for (int e = 1; e < 4; e++) begin
          chain_x[e] <= chain_x[e - 1];
        end
      end

      pimc_icg u_c_gate (
        .clk     (clk),
        .en      (!stall & (chain_write[k][s] | (c_read & (branch == 2'(k))))),
        .test_en (test_en),
        .gclk    (c_clk)
      );

      always_ff @(posedge c_clk) begin
        chain_c[0] <= capture_c;
        for (int e = 1; e < 4; e++) begin
          chain_c[e] <= chain_c[e - 1];
        end
      end

      assign tail_x[k][s] = chain_x[3];
      for (genvar e = 0; e < 4; e++) begin : g_entry
        assign tap_c[k][s][e] = chain_c[e];
      end
    end

    // count the taps of the set, from zero at the start of its slot
    assign restart = unmute_clear | (slot_start & (slot_n[1:0] == 2'(k)));

    pimc_icg u_meta_gate (
      .clk     (clk),
      .en      (!rst_n | (!stall & (restart | (capture_valid & (capture_set == 2'(k)))))),
      .test_en (test_en),
      .gclk    (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      if (!rst_n | restart) begin
        count <= '0;
      end else begin
        count <= count + 4'd1;
      end
      gen <= capture_gen;
    end

    assign set_count[k] = count;
    assign set_gen[k] = gen;
  end

  // r * R in three pieces of R
  assign residual = res_r[branch];
  assign recip = div_quotient[branch[0]];

  always_ff @(posedge pipe_clk) begin
    prod2_i <= residual.i * $signed({1'b0, recip[24:16]});
    prod1_i <= residual.i * $signed({1'b0, recip[15:8]});
    prod0_i <= residual.i * $signed({1'b0, recip[7:0]});
    prod2_q <= residual.q * $signed({1'b0, recip[24:16]});
    prod1_q <= residual.q * $signed({1'b0, recip[15:8]});
    prod0_q <= residual.q * $signed({1'b0, recip[7:0]});
  end

  // check that the set is whole and its reciprocal is ready
  pimc_icg u_ok_gate (
    .clk     (clk),
    .en      (!rst_n | (!stall & (phase == R_PHASE))),
    .test_en (test_en),
    .gclk    (ok_clk)
  );

  always_ff @(posedge ok_clk) begin
    if (!rst_n) begin
      set_ok <= 1'b0;
    end else begin
      set_ok <= (set_count[branch] == 4'd8) & div_done[branch[0]] & (div_set[branch[0]] == branch);
    end
  end

  // u = sat(rne(r * R, 16), 24), held for the four taps of each block slot
  pimc_icg u_u_gate (
    .clk     (clk),
    .en      (!stall & (phase == U_PHASE)),
    .test_en (test_en),
    .gclk    (u_clk)
  );

  always_ff @(posedge u_clk) begin
    u_i <= error_step(prod2_i, prod1_i, prod0_i);
    u_q <= error_step(prod2_q, prod1_q, prod0_q);
  end

  // MU of this slot
  always_ff @(posedge pipe_clk) begin
    step_mu <= mu;
  end

  // two tap pipelines, one for each block slot
  for (genvar s = 0; s < 2; s++) begin : g_tap
    cplx16_t block_coef [4];

    pimc_update_tap u_tap (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .stall     (stall),
      .x         (tail_x[branch][s]),
      .coef_gain (tap_c[branch][s][gain_tap]),
      .coef_add  (tap_c[branch][s][3]),
      .g0        (floor_gain[3]),
      .u_i       (u_i),
      .u_q       (u_q),
      .mu        (step_mu),
      .sum_first (phase == SUM_PHASE),
      .shift_en  (c_read),
      .q_load    (phase == DECIDE_PHASE),
      .coef_out  (block_coef),
      .q_out     (upd_q[s])
    );

    for (genvar i = 0; i < 4; i++) begin : g_coef
      assign upd_coef[4*s + i] = block_coef[i];
    end
  end

  // commit at phase 14 when residual m is live, b is enabled at m and m + 3, and adaptation is on
  assign update = (phase == DECIDE_PHASE) & res_valid & res_live & res_en[branch] & slot_en[branch] & adapt & set_ok;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_branch <= '0;
      upd_gen <= '0;
    end else begin
      upd_valid <= update;
      upd_branch <= branch;
      upd_gen <= set_gen[branch];
    end
  end

  function automatic logic [12:0] mag8(input logic signed [15:0] value);
    logic [15:0] magnitude;
    magnitude = value[15] ? 16'(-value) : 16'(value);
    return 13'(magnitude >> 3);
  endfunction

  function automatic logic [12:0] gain(input logic [12:0] larger_i, input logic [12:0] larger_q, input logic [11:0] floor_value);
    logic [12:0] larger;
    logic [11:0] limited;
    larger = (larger_i > larger_q) ? larger_i : larger_q;
    limited = larger[12] ? 12'hfff : larger[11:0];
    return {1'b0, limited} + {1'b0, floor_value};
  endfunction

  // rne(r * R, 16) with ties to even, limited to 24 bits
  function automatic logic signed [23:0] error_step(input logic signed [24:0] high, input logic signed [24:0] middle,
                                                    input logic signed [24:0] low);
    logic signed [40:0] total;
    logic signed [24:0] rounded;
    total = $signed({high, 16'd0}) + $signed({{8{middle[24]}}, middle, 8'd0}) + 41'(low) + 41'sd32768;
    rounded = total[40:16];
    rounded[0] = rounded[0] & (total[15:0] != 16'd0);
    if (rounded > 25'sd8388607) begin
      return 24'sh7fffff;
    end
    if (rounded < -25'sd8388608) begin
      return -24'sh800000;
    end
    return rounded[23:0];
  endfunction

  // checks
  a_one_lane : assert property (@(posedge clk) disable iff (!rst_n) stall || !(hit[0] && hit[1]));
  a_tap_slot : assert property (@(posedge clk) disable iff (!rst_n) stall || !tap_seen || tap_slot == slot_n || tap_slot == slot_n - 32'd1);
  a_tap_order : assert property (@(posedge clk) disable iff (!rst_n) stall || !capture_valid || set_count[capture_set] == 4'(capture_pos));
  a_norm_slot : assert property (@(posedge clk) disable iff (!rst_n) stall || !norm_done || norm_set == line_slot || norm_set == line_slot - 2'd1);
  a_set_ready : assert property (@(posedge clk) disable iff (!rst_n)
    stall || phase != DECIDE_PHASE || !(res_valid && res_live && res_en[branch] && slot_en[branch] && adapt) || set_ok);

endmodule
