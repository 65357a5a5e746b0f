// MAC lane
module pimc_mac_lane
  import pimc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_en,
  input  logic       stall,
  input  logic       unmute_clear,

  input  logic       tap_valid,
  input  logic       tap_odd,
  input  logic [2:0] tap_pos,
  input  cplx16_t    tap_kernel,
  input  cplx16_t    tap_coef,

  output cplx16_t    est_even,
  output cplx16_t    est_odd
);

  logic               pipe_clk;
  logic               even_clk;
  logic               odd_clk;
  logic               est_even_clk;
  logic               est_odd_clk;

  logic signed [15:0] c_i;
  logic signed [15:0] c_q;
  logic signed [8:0]  k_i_lo;
  logic signed [8:0]  k_q_lo;
  logic signed [7:0]  k_i_hi;
  logic signed [7:0]  k_q_hi;

  logic               valid_1;
  logic               odd_1;
  logic               first_1;
  logic               last_1;
  logic signed [23:0] ii_lo;
  logic signed [23:0] ii_hi;
  logic signed [23:0] qq_lo;
  logic signed [23:0] qq_hi;
  logic signed [23:0] iq_lo;
  logic signed [23:0] iq_hi;
  logic signed [23:0] qi_lo;
  logic signed [23:0] qi_hi;

  logic               valid_2;
  logic               odd_2;
  logic               first_2;
  logic               last_2;
  logic signed [24:0] re_lo;
  logic signed [24:0] re_hi;
  logic signed [24:0] im_lo;
  logic signed [24:0] im_hi;

  logic               valid_3;
  logic               odd_3;
  logic               first_3;
  logic               last_3;
  logic signed [32:0] re;
  logic signed [32:0] im;

  logic               done_4;
  logic               odd_4;
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic signed [35:0] acc_even_i;
  logic signed [35:0] acc_even_q;
  logic signed [35:0] acc_odd_i;
  logic signed [35:0] acc_odd_q;

  pimc_icg u_pipe_gate (
    .clk     (clk),
    .en      (!rst_n | !stall),
    .test_en (test_en),
    .gclk    (pipe_clk)
  );

  // form eight 16 x 8 products, the kernel split in halves
  assign c_i = tap_coef.i;
  assign c_q = tap_coef.q;
  assign k_i_lo = {1'b0, tap_kernel.i[7:0]};
  assign k_q_lo = {1'b0, tap_kernel.q[7:0]};
  assign k_i_hi = tap_kernel.i[15:8];
  assign k_q_hi = tap_kernel.q[15:8];

  always_ff @(posedge pipe_clk) begin
    ii_lo <= c_i * k_i_lo;
    ii_hi <= c_i * k_i_hi;
    qq_lo <= c_q * k_q_lo;
    qq_hi <= c_q * k_q_hi;
    iq_lo <= c_i * k_q_lo;
    iq_hi <= c_i * k_q_hi;
    qi_lo <= c_q * k_i_lo;
    qi_hi <= c_q * k_i_hi;
  end

  // add the real and imaginary halves
  always_ff @(posedge pipe_clk) begin
    re_lo <= 25'(ii_lo) - 25'(qq_lo);
    re_hi <= 25'(ii_hi) - 25'(qq_hi);
    im_lo <= 25'(iq_lo) + 25'(qi_lo);
    im_hi <= 25'(iq_hi) + 25'(qi_hi);
  end

  // join the halves into c * K
  always_ff @(posedge pipe_clk) begin
    re <= 33'(re_hi) * 33'sd256 + 33'(re_lo);
    im <= 33'(im_hi) * 33'sd256 + 33'(im_lo);
  end

  // carry the tap tags
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      done_4 <= 1'b0;
    end else begin
      valid_1 <= tap_valid & !unmute_clear;
      valid_2 <= valid_1 & !unmute_clear;
      valid_3 <= valid_2 & !unmute_clear;
      done_4 <= valid_3 & last_3 & !unmute_clear;
    end
  end

  always_ff @(posedge pipe_clk) begin
    odd_1 <= tap_odd;
    first_1 <= tap_pos == 3'd0;
    last_1 <= tap_pos == 3'd7;
    odd_2 <= odd_1;
    first_2 <= first_1;
    last_2 <= last_1;
    odd_3 <= odd_2;
    first_3 <= first_2;
    last_3 <= last_2;
    odd_4 <= odd_3;
  end

  // accumulate per branch, restarting at tap position 0
  assign sum_i = (first_3 ? 36'sd0 : odd_3 ? acc_odd_i : acc_even_i) + 36'(re);
  assign sum_q = (first_3 ? 36'sd0 : odd_3 ? acc_odd_q : acc_even_q) + 36'(im);

  pimc_icg u_even_gate (
    .clk     (clk),
    .en      (!stall & valid_3 & !odd_3),
    .test_en (test_en),
    .gclk    (even_clk)
  );

  pimc_icg u_odd_gate (
    .clk     (clk),
    .en      (!stall & valid_3 & odd_3),
    .test_en (test_en),
    .gclk    (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    acc_even_i <= sum_i;
    acc_even_q <= sum_q;
  end

  always_ff @(posedge odd_clk) begin
    acc_odd_i <= sum_i;
    acc_odd_q <= sum_q;
  end

  // round the estimate, sat(rne(acc, 13), 16)
  pimc_icg u_est_even_gate (
    .clk     (clk),
    .en      (!rst_n | (!stall & done_4 & !odd_4)),
    .test_en (test_en),
    .gclk    (est_even_clk)
  );

  pimc_icg u_est_odd_gate (
    .clk     (clk),
    .en      (!rst_n | (!stall & done_4 & odd_4)),
    .test_en (test_en),
    .gclk    (est_odd_clk)
  );

  always_ff @(posedge est_even_clk) begin
    if (!rst_n) begin
      est_even <= '0;
    end else begin
      est_even.i <= narrow(acc_even_i);
      est_even.q <= narrow(acc_even_q);
    end
  end

  always_ff @(posedge est_odd_clk) begin
    if (!rst_n) begin
      est_odd <= '0;
    end else begin
      est_odd.i <= narrow(acc_odd_i);
      est_odd.q <= narrow(acc_odd_q);
    end
  end

  // round to nearest, ties to even, and saturate to 16 bits
  function automatic logic [15:0] narrow(input logic signed [35:0] value);
    logic signed [22:0] whole;
    logic signed [23:0] rounded;
    logic               up;
    whole = value[35:13];
    up = value[12] & (value[13] | (|value[11:0]));
    rounded = 24'(whole) + 24'(up);
    if (rounded > 24'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -24'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

endmodule
