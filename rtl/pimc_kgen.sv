// Transmit holding registers and kernel generator
module pimc_kgen (
  input  logic         clk_aon,
  input  logic         clk_dp,
  input  logic         rst_n,
  input  logic         rst_port_n,
  input  logic         test_en,
  input  logic         stall,
  input  logic [3:0]   phase,
  input  logic         slot_start,
  input  logic         core_busy,
  input  logic [47:0]  triple,
  input  logic [47:0]  triple_next,
  input  logic         cfg_pending,
  input  logic         cfg_apply,

  input  logic [3:0]   tx_valid,
  output logic [3:0]   tx_ready,
  input  logic [47:0]  tx_i,
  input  logic [47:0]  tx_q,
  output logic [3:0]   tx_held,

  output logic [255:0] kernels
);

  logic [3:0]         accept;
  logic [3:0]         held_next;
  logic [23:0]        held_sample [4];
  logic [23:0]        sample [4];

  logic               pipe_clk;
  logic               sample_clk;
  logic [2:0]         entry_phase;
  logic               decision;
  logic [47:0]        triple_decide;
  logic [5:0]         entry_next;
  logic [23:0]        source_next [4];
  logic [23:0]        a_sample;
  logic [23:0]        b_sample;
  logic [23:0]        c_sample;

  logic signed [11:0] a_i;
  logic signed [11:0] a_q;
  logic signed [11:0] b_i;
  logic signed [11:0] b_q;
  logic signed [6:0]  b_i_lo;
  logic signed [6:0]  b_q_lo;
  logic signed [5:0]  b_i_hi;
  logic signed [5:0]  b_q_hi;
  logic signed [17:0] ii_lo;
  logic signed [17:0] ii_hi;
  logic signed [17:0] qq_lo;
  logic signed [17:0] qq_hi;
  logic signed [17:0] iq_lo;
  logic signed [17:0] iq_hi;
  logic signed [17:0] qi_lo;
  logic signed [17:0] qi_hi;
  logic [23:0]        c1;

  logic signed [24:0] p_i;
  logic signed [24:0] p_q;
  logic [23:0]        c2_pi;
  logic [23:0]        c2_pq;

  logic signed [11:0] c_i;
  logic signed [11:0] c_q;
  logic signed [6:0]  c_i_lo;
  logic signed [6:0]  c_q_lo;
  logic signed [5:0]  c_i_hi;
  logic signed [5:0]  c_q_hi;
  logic signed [11:0] d_i;
  logic signed [11:0] d_q;
  logic signed [6:0]  d_i_lo;
  logic signed [6:0]  d_q_lo;
  logic signed [5:0]  d_i_hi;
  logic signed [5:0]  d_q_hi;
  logic signed [30:0] pi_ci_lo;
  logic signed [30:0] pi_ci_hi;
  logic signed [30:0] pq_cq_lo;
  logic signed [30:0] pq_cq_hi;
  logic signed [30:0] pq_ci_lo;
  logic signed [30:0] pq_ci_hi;
  logic signed [30:0] pi_cq_lo;
  logic signed [30:0] pi_cq_hi;

  logic signed [37:0] q_i;
  logic signed [37:0] q_q;
  logic [31:0]        kernel;

  // hold one transmit sample per branch
  // The holding registers accept in stall cycles too, because a waiting slot needs them. Their
  // flags and tx_ready take the core reset ahead of its registered copy, to close the port at the
  // edge that samples rst_n low, and core_busy keeps it closed until the clear ends.
  assign accept = tx_valid & tx_ready;
  assign held_next = slot_start ? 4'b0 : (tx_held | accept);

  always_ff @(posedge clk_aon) begin
    if (!rst_port_n) begin
      tx_held <= '0;
      tx_ready <= '0;
    end else begin
      tx_held <= held_next;
      tx_ready <= ~held_next & {4{!core_busy}};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_hold
    logic        hold_clk;
    logic [23:0] value;

    pimc_icg u_gate (
      .clk     (clk_aon),
      .en      (accept[b]),
      .test_en (test_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      value <= {tx_q[12*b +: 12], tx_i[12*b +: 12]};
    end

    assign held_sample[b] = value;
  end

  // take sample n at phase 0
  pimc_icg u_sample_gate (
    .clk     (clk_dp),
    .en      (!stall & slot_start),
    .test_en (test_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= held_sample;
  end

  pimc_icg u_pipe_gate (
    .clk     (clk_dp),
    .en      (!stall),
    .test_en (test_en),
    .gclk    (pipe_clk)
  );

  // select the operands of the next kernel a cycle ahead
  // A cycle that decides a slot (phase 15 or a stall) loads kernel 0 of that slot, from the holding
  // registers and the triple table that the decision puts in effect. Any other cycle loads kernel
  // phase + 1, from the holding registers in the slot's first cycle, when the sample register takes
  // them, and from the sample register after. The registers load in stall cycles too.
  assign decision = stall | (phase == 4'd15);
  assign triple_decide = (cfg_pending & cfg_apply) ? triple_next : triple;
  assign entry_phase = phase[2:0] + 3'd1;
  assign entry_next = decision ? triple_decide[5:0] : triple[6*entry_phase +: 6];

  for (genvar b = 0; b < 4; b++) begin : g_source
    assign source_next[b] = (decision | slot_start) ? held_sample[b] : sample[b];
  end

  always_ff @(posedge clk_dp) begin
    a_sample <= source_next[entry_next[1:0]];
    b_sample <= source_next[entry_next[3:2]];
    c_sample <= source_next[entry_next[5:4]];
  end

  // form x_a * x_b as eight 12 x 6 products, x_b split in halves
  assign a_i = a_sample[11:0];
  assign a_q = a_sample[23:12];
  assign b_i = b_sample[11:0];
  assign b_q = b_sample[23:12];
  assign b_i_lo = {1'b0, b_i[5:0]};
  assign b_q_lo = {1'b0, b_q[5:0]};
  assign b_i_hi = b_i[11:6];
  assign b_q_hi = b_q[11:6];

  always_ff @(posedge pipe_clk) begin
    ii_lo <= a_i * b_i_lo;
    ii_hi <= a_i * b_i_hi;
    qq_lo <= a_q * b_q_lo;
    qq_hi <= a_q * b_q_hi;
    iq_lo <= a_i * b_q_lo;
    iq_hi <= a_i * b_q_hi;
    qi_lo <= a_q * b_i_lo;
    qi_hi <= a_q * b_i_hi;
    c1 <= c_sample;
  end

  // add them into p
  always_ff @(posedge pipe_clk) begin
    p_i <= (25'(ii_hi) - 25'(qq_hi)) * 25'sd64 + 25'(ii_lo) - 25'(qq_lo);
    p_q <= (25'(iq_hi) + 25'(qi_hi)) * 25'sd64 + 25'(iq_lo) + 25'(qi_lo);
  end

  // Keep two copies of x_c, one for the products of p.i and one for those of p.q, because each bit
  // fans out to every row of four multipliers.
  (* keep *) always_ff @(posedge pipe_clk) begin
    c2_pi <= c1;
  end

  (* keep *) always_ff @(posedge pipe_clk) begin
    c2_pq <= c1;
  end

  // form p * conj(x_c) as eight 25 x 6 products, x_c split in halves
  assign c_i = c2_pi[11:0];
  assign c_q = c2_pi[23:12];
  assign c_i_lo = {1'b0, c_i[5:0]};
  assign c_q_lo = {1'b0, c_q[5:0]};
  assign c_i_hi = c_i[11:6];
  assign c_q_hi = c_q[11:6];
  assign d_i = c2_pq[11:0];
  assign d_q = c2_pq[23:12];
  assign d_i_lo = {1'b0, d_i[5:0]};
  assign d_q_lo = {1'b0, d_q[5:0]};
  assign d_i_hi = d_i[11:6];
  assign d_q_hi = d_q[11:6];

  always_ff @(posedge pipe_clk) begin
    pi_ci_lo <= p_i * c_i_lo;
    pi_ci_hi <= p_i * c_i_hi;
    pq_cq_lo <= p_q * d_q_lo;
    pq_cq_hi <= p_q * d_q_hi;
    pq_ci_lo <= p_q * d_i_lo;
    pq_ci_hi <= p_q * d_i_hi;
    pi_cq_lo <= p_i * c_q_lo;
    pi_cq_hi <= p_i * c_q_hi;
  end

  // add them into q
  always_ff @(posedge pipe_clk) begin
    q_i <= (38'(pi_ci_hi) + 38'(pq_cq_hi)) * 38'sd64 + 38'(pi_ci_lo) + 38'(pq_cq_lo);
    q_q <= (38'(pq_ci_hi) - 38'(pi_cq_hi)) * 38'sd64 + 38'(pq_ci_lo) - 38'(pi_cq_lo);
  end

  // round and saturate q into the kernel register
  assign kernel = {narrow(q_q), narrow(q_i)};

  // Kernel k is written at the end of phase k + 4, so it is held from phase k + 5. The register
  // resets to zero because it is the write data of the history clear.
  for (genvar k = 0; k < 8; k++) begin : g_kernel
    logic        kernel_clk;
    logic [31:0] value;

    pimc_icg u_gate (
      .clk     (clk_dp),
      .en      (!rst_n | (!stall & (phase == 4'(k + 4)))),
      .test_en (test_en),
      .gclk    (kernel_clk)
    );

    always_ff @(posedge kernel_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= kernel;
      end
    end

    assign kernels[32*k +: 32] = value;
  end

  // round to nearest, ties to even, and saturate to 16 bits
  function automatic logic [15:0] narrow(input logic signed [37:0] value);
    logic signed [17:0] whole;
    logic signed [18:0] rounded;
    logic               up;
    whole = value[37:20];
    up = value[19] & (value[20] | (|value[18:0]));
    rounded = 19'(whole) + 19'(up);
    if (rounded > 19'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

endmodule
