// Update lane tap pipeline
module pimc_update_tap
  import pimc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        stall,
  input  logic [3:0]  phase,
  input  cplx8_t      x,
  input  cplx16_t     coef,
  input  logic [11:0] floor_gain,
  input  logic [24:0] recip,
  input  cplx16_t     residual,
  input  logic [3:0]  mu,
  output cplx16_t     new_coef,
  output logic [15:0] q [2]
);

  // Tap t is read at phase t + 1, forms g at t + 1 and v at t + 2, multiplies at t + 3, rounds and adds at
  // t + 4 and squares at t + 5 and t + 6. The multiplier and the rounding stage first form u from r and R
  // at phases 1 and 2.
  localparam int W = 50;
  localparam int PRODUCT_ROWS = 19;
  localparam int SQUARE_ROWS = 19;
  localparam int SQUARE_WIDTH = 32;
  localparam logic [PRODUCT_ROWS*W-1:0] PRODUCT_MASK = product_mask();
  localparam logic [SQUARE_ROWS*SQUARE_WIDTH-1:0] SQUARE_MASK = square_mask();

  logic               pipe_clk;
  logic               digit_clk;
  logic               coef_clk;
  logic               sum_clk [2];

  // phase flags, one cycle ahead
  logic               error_tree;
  logic               error_round;

  // gain and operand
  logic [12:0]        gain;
  logic signed [7:0]  gain_x;
  logic signed [8:0]  gain_y;
  cplx16_t            gain_c;

  // v = rne(g * conj(x), 5)
  cplx16_t            operand;
  cplx16_t            operand_c;

  // multiplier digits, of u or of R
  logic [2:0]         digit_i [8];
  logic [2:0]         digit_q [8];
  logic [2:0]         next_digit_i [8];
  logic [2:0]         next_digit_q [8];
  logic [3:0]         step_mu;

  // carry-save product
  logic [W-1:0]       product_sum [2];
  logic [W-1:0]       product_carry [2];
  cplx16_t            product_c;

  // rounding stage
  cplx16_t            rounded;
  cplx16_t            updated;
  cplx16_t            step_c;

  // squares and block sums
  logic [SQUARE_WIDTH-1:0] square_rows [SQUARE_ROWS];
  logic [SQUARE_WIDTH-1:0] square_tree_sum;
  logic [SQUARE_WIDTH-1:0] square_tree_carry;
  logic [SQUARE_WIDTH-1:0] square_sum;
  logic [SQUARE_WIDTH-1:0] square_carry;
  logic [33:0]        block_sum [2];
  logic [33:0]        block_next;
  logic               block_first;

  pimc_icg u_pipe_gate (
    .clk     (clk),
    .en      (!rst_n | !stall),
    .test_en (test_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      error_tree <= 1'b0;
      error_round <= 1'b0;
    end else begin
      error_tree <= phase == 4'd0;
      error_round <= phase == 4'd1;
    end
  end

  // form the gain of the tap read this cycle
  always_ff @(posedge pipe_clk) begin
    gain <= tap_gain(coef, floor_gain);
    gain_x <= x.i;
    gain_y <= -9'(x.q);
    gain_c <= coef;
  end

  // multiply by conj(x) and round to 16 bits
  always_ff @(posedge pipe_clk) begin
    operand.i <= gain_term(gain, 9'(gain_x));
    operand.q <= gain_term(gain, gain_y);
    operand_c <= gain_c;
  end

  // load the digits of R at phase 0 and those of u at phase 2
  pimc_icg u_digit_gate (
    .clk     (clk),
    .en      (!stall & ((phase == 4'd0) | (phase == 4'd2))),
    .test_en (test_en),
    .gclk    (digit_clk)
  );

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (error_round) begin
        next_digit_i[j] = booth(rounded.i, j);
        next_digit_q[j] = booth(rounded.q, j);
      end else begin
        next_digit_i[j] = booth_recip(recip, j);
        next_digit_q[j] = (j < 3) ? 3'd0 : booth_recip(recip, j + 5);
      end
    end
  end

  always_ff @(posedge digit_clk) begin
    digit_i <= next_digit_i;
    digit_q <= next_digit_q;
    step_mu <= mu;
  end

  // products in carry-save form, r * R at phase 1 and v * u after
  for (genvar part = 0; part < 2; part++) begin : g_product
    logic [15:0]  first_m;
    logic [15:0]  second_m;
    logic [W-1:0] rows [PRODUCT_ROWS];
    logic [W-1:0] tree_sum;
    logic [W-1:0] tree_carry;

    // The real part takes v.i * u.i and v.q * (-u.q), the imaginary part v.q * u.i and v.i * u.q. For
    // r * R both take the low digits of R in the first group and the high ones, 16 bits up, in the second.
    if (part == 0) begin : g_real
      assign first_m = error_tree ? residual.i : operand.i;
      assign second_m = error_tree ? residual.i : operand.q;
    end else begin : g_imag
      assign first_m = error_tree ? residual.q : operand.q;
      assign second_m = error_tree ? residual.q : operand.i;
    end

    always_comb begin
      rows = '{default: '0};
      for (int j = 0; j < 8; j++) begin
        logic [2:0]  second_digit;
        logic [16:0] first_row;
        logic [16:0] second_row;
        second_digit = digit_q[j];
        if (part == 0 && !error_tree) begin
          second_digit[2] = !second_digit[2];
        end
        first_row = booth_row(first_m, digit_i[j]);
        second_row = booth_row(second_m, second_digit);
        rows[j] = W'(first_row) << (2*j);
        rows[16][2*j] = digit_i[j][2];
        if (error_tree && j >= 3) begin
          rows[8 + j] = W'(second_row) << (2*j + 10);
          rows[17][2*j + 10] = second_digit[2];
        end else begin
          rows[8 + j] = W'(second_row) << (2*j);
          rows[17][2*j] = second_digit[2];
        end
      end
      rows[18] = offset(error_tree, step_mu);
    end

    pimc_update_csa #(
      .ROWS  (PRODUCT_ROWS),
      .WIDTH (W),
      .MASK  (PRODUCT_MASK)
    ) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge pipe_clk) begin
      product_sum[part] <= tree_sum;
      product_carry[part] <= tree_carry;
    end
  end

  always_ff @(posedge pipe_clk) begin
    product_c <= operand_c;
  end

  // round at 14 + MU bits (20 for u), then add to the coefficient
  for (genvar part = 0; part < 2; part++) begin : g_round
    logic signed [15:0] c;
    logic [3:0]         shift;
    logic               low_carry;
    logic               tie;
    logic [20:0]        high_sum;
    logic [20:0]        high_carry;
    logic [20:0]        whole;
    logic               above;
    logic               below;
    logic               lowest;
    logic               lowest_carry;
    logic [15:0]        add_sum;
    logic [15:0]        add_carry;
    logic [15:0]        add_upper;
    logic [16:0]        added;
    logic signed [15:0] step;
    logic signed [15:0] result;

    assign c = (part == 0) ? step_c.i : step_c.q;
    assign shift = error_round ? 4'd6 : step_mu;

    // carry into bit 14 + shift and exact ties, both from the carry-save form
    assign low_carry = below_carry(product_sum[part], product_carry[part], shift);
    assign tie = below_zero(product_sum[part], product_carry[part], shift);

    // the 21 bits from 14 + shift up
    assign high_sum = 21'(product_sum[part][W-1:14] >> shift);
    assign high_carry = 21'(product_carry[part][W-1:14] >> shift);
    assign whole = high_sum + high_carry + 21'(low_carry);
    assign above = !whole[20] & (whole[19:15] != 5'd0);
    assign below = whole[20] & (whole[19:15] != 5'h1f);

    // Bit 0 of the rounded value is cleared on a tie. The add to c takes the rest in carry-save form, with
    // the carry out of bit 0 in the free low bit of the carry row.
    assign lowest = high_sum[0] ^ high_carry[0] ^ low_carry;
    assign lowest_carry = (high_sum[0] & high_carry[0]) | (high_sum[0] & low_carry) | (high_carry[0] & low_carry);
    assign add_sum = {c[15], c[15:1]} ^ high_sum[16:1] ^ high_carry[16:1];
    assign add_carry = {(c[15:1] & high_sum[15:1]) | (c[15:1] & high_carry[15:1]) | (high_sum[15:1] & high_carry[15:1]),
                        lowest_carry};
    assign add_upper = add_sum + add_carry + 16'(c[0] & lowest & !tie);
    assign added = {add_upper, c[0] ^ (lowest & !tie)};

    assign step = above ? 16'sh7fff : below ? -16'sh8000 : {whole[15:1], lowest & !tie};
    assign result = above ? limit_high(c) : below ? limit_low(c) : sat16(added);

    if (part == 0) begin : g_real
      assign rounded.i = step;
      assign updated.i = result;
    end else begin : g_imag
      assign rounded.q = step;
      assign updated.q = result;
    end
  end

  always_ff @(posedge pipe_clk) begin
    step_c <= product_c;
  end

  // new values at phases 4 to 11, held to the commit
  pimc_icg u_coef_gate (
    .clk     (clk),
    .en      (!stall & (phase >= 4'd4) & (phase <= 4'd11)),
    .test_en (test_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    new_coef <= updated;
  end

  // |c|^2 in carry-save form, with the signed corrections of both squares folded into 2**17
  always_comb begin
    square_rows = '{default: '0};
    for (int part = 0; part < 2; part++) begin
      logic [15:0] y;
      y = (part == 0) ? new_coef.i : new_coef.q;
      for (int i = 0; i < 16; i++) begin
        square_rows[9*part][2*i] = y[i];
      end
      for (int i = 0; i < 15; i++) begin
        square_rows[9*part + 1][i + 16] = !(y[i] & y[15]);
      end
      for (int i = 0; i < 14; i++) begin
        for (int j = i + 1; j < 15; j++) begin
          square_rows[9*part + square_row(i, j)][i + j + 1] = y[i] & y[j];
        end
      end
    end
    square_rows[18][17] = 1'b1;
  end

  pimc_update_csa #(
    .ROWS  (SQUARE_ROWS),
    .WIDTH (SQUARE_WIDTH),
    .MASK  (SQUARE_MASK)
  ) u_square (
    .rows  (square_rows),
    .sum   (square_tree_sum),
    .carry (square_tree_carry)
  );

  always_ff @(posedge pipe_clk) begin
    square_sum <= square_tree_sum;
    square_carry <= square_tree_carry;
  end

  // Block slot s sums at phases 6 + s, 8 + s, 10 + s and 12 + s. The first sum starts from 2**16, the
  // rounding offset of q.
  assign block_first = phase <= 4'd7;
  assign block_next = (block_first ? 34'd65536 : block_sum[phase[0]]) + 34'(square_sum) + 34'(square_carry);

  for (genvar s = 0; s < 2; s++) begin : g_block
    pimc_icg u_sum_gate (
      .clk     (clk),
      .en      (!rst_n | (!stall & (phase >= 4'd6) & (phase <= 4'd13) & (phase[0] == 1'(s)))),
      .test_en (test_en),
      .gclk    (sum_clk[s])
    );

    always_ff @(posedge sum_clk[s]) begin
      block_sum[s] <= block_next;
    end

    always_ff @(posedge sum_clk[s]) begin
      if (!rst_n) begin
        q[s] <= '0;
      end else begin
        q[s] <= block_q(block_next);
      end
    end
  end

  // g = (min(32767, max(|c.i|, |c.q|)) >> 3) + G0
  function automatic logic [12:0] tap_gain(input cplx16_t value, input logic [11:0] floor_value);
    logic [12:0] larger_i;
    logic [12:0] larger_q;
    logic [12:0] larger;
    larger_i = magnitude8(value.i);
    larger_q = magnitude8(value.q);
    larger = (larger_i > larger_q) ? larger_i : larger_q;
    return {1'b0, larger[12] ? 12'hfff : larger[11:0]} + {1'b0, floor_value};
  endfunction

  // |v| >> 3, from 0 to 4096
  function automatic logic [12:0] magnitude8(input logic signed [15:0] value);
    logic [15:0] folded;
    folded = value ^ {16{value[15]}};
    return folded[15:3] + 13'(value[15] & (value[2:0] == 3'd0));
  endfunction

  // rne(g * x, 5), at most 32760 in size
  function automatic logic [15:0] gain_term(input logic [12:0] g, input logic signed [8:0] x);
    logic signed [23:0] product;
    product = $signed({1'b0, g}) * x + 24'sd16;
    return {product[20:6], product[5] & (product[4:0] != 5'd0)};
  endfunction

  // radix-4 digit j of a 16-bit value: {negative, once, twice}
  function automatic logic [2:0] booth(input logic [15:0] value, input int j);
    logic [2:0] bits;
    bits = {value[2*j + 1], value[2*j], (j == 0) ? 1'b0 : value[2*j - 1]};
    return {bits[2], bits[1] ^ bits[0], (bits == 3'b100) | (bits == 3'b011)};
  endfunction

  // radix-4 digit j of R, read as a positive 26-bit value
  function automatic logic [2:0] booth_recip(input logic [24:0] value, input int j);
    logic [25:0] wide;
    logic [2:0]  bits;
    wide = {1'b0, value};
    bits = {wide[2*j + 1], wide[2*j], (j == 0) ? 1'b0 : wide[2*j - 1]};
    return {bits[2], bits[1] ^ bits[0], (bits == 3'b100) | (bits == 3'b011)};
  endfunction

  // Each row is the digit times m in one's complement with its sign bit inverted. The row's value is
  // then 2**16 above the digit times m, less the negative flag, and the offset row takes both back.
  function automatic logic [16:0] booth_row(input logic [15:0] m, input logic [2:0] digit);
    logic [16:0] chosen;
    logic [16:0] signed_row;
    chosen = digit[1] ? {m[15], m} : digit[0] ? {m, 1'b0} : 17'd0;
    signed_row = digit[2] ? ~chosen : chosen;
    return {~signed_row[16], signed_row[15:0]};
  endfunction

  // constant row: minus 2**16 for each Booth row, plus the rounding offset 2**(13 + shift)
  function automatic logic [W-1:0] offset(input logic error, input logic [3:0] shift);
    logic [W-1:0] total;
    total = '0;
    for (int j = 0; j < 8; j++) begin
      total = total - (W'(1) << (2*j + 16));
      if (error && j >= 3) begin
        total = total - (W'(1) << (2*j + 26));
      end else begin
        total = total - (W'(1) << (2*j + 16));
      end
    end
    return total + (error ? (W'(1) << 19) : (W'(1) << (13 + shift)));
  endfunction

  function automatic logic [PRODUCT_ROWS*W-1:0] product_mask();
    logic [PRODUCT_ROWS*W-1:0] mask;
    logic [W-1:0]              constant;
    mask = '0;
    for (int j = 0; j < 8; j++) begin
      for (int b = 0; b < 17; b++) begin
        mask[j*W + 2*j + b] = 1'b1;
        mask[(8 + j)*W + 2*j + b] = 1'b1;
        if (j >= 3) begin
          mask[(8 + j)*W + 2*j + 10 + b] = 1'b1;
        end
      end
      mask[16*W + 2*j] = 1'b1;
      mask[17*W + 2*j] = 1'b1;
      if (j >= 3) begin
        mask[17*W + 2*j + 10] = 1'b1;
      end
    end
    constant = offset(1'b1, 4'd0);
    for (int s = 0; s < 16; s++) begin
      constant = constant | offset(1'b0, 4'(s));
    end
    mask[18*W +: W] = constant;
    return mask;
  endfunction


  // Cross terms of a square go to rows 2 to 8, one a column.
  function automatic int square_row(input int i, input int j);
    return 2 + i - ((i + j > 14) ? i + j - 14 : 0);
  endfunction

  function automatic logic [SQUARE_ROWS*SQUARE_WIDTH-1:0] square_mask();
    logic [SQUARE_ROWS*SQUARE_WIDTH-1:0] mask;
    mask = '0;
    for (int part = 0; part < 2; part++) begin
      for (int i = 0; i < 16; i++) begin
        mask[(9*part)*SQUARE_WIDTH + 2*i] = 1'b1;
      end
      for (int i = 0; i < 15; i++) begin
        mask[(9*part + 1)*SQUARE_WIDTH + i + 16] = 1'b1;
      end
      for (int i = 0; i < 14; i++) begin
        for (int j = i + 1; j < 15; j++) begin
          mask[(9*part + square_row(i, j))*SQUARE_WIDTH + i + j + 1] = 1'b1;
        end
      end
    end
    mask[18*SQUARE_WIDTH + 17] = 1'b1;
    return mask;
  endfunction


  // carry into bit 14 + shift of a + b: the bits above are made to propagate
  function automatic logic below_carry(input logic [W-1:0] a, input logic [W-1:0] b, input logic [3:0] shift);
    logic [28:0] keep;
    logic [29:0] total;
    for (int i = 0; i < 29; i++) begin
      keep[i] = i < 14 + int'(shift);
    end
    total = {1'b0, a[28:0] | ~keep} + {1'b0, b[28:0] & keep};
    return total[29];
  endfunction

  // whether a + b is zero in the bits below 14 + shift
  function automatic logic below_zero(input logic [W-1:0] a, input logic [W-1:0] b, input logic [3:0] shift);
    logic [28:0] match;
    for (int i = 0; i < 29; i++) begin
      match[i] = ((a[i] ^ b[i]) == ((i == 0) ? 1'b0 : (a[i-1] | b[i-1]))) | (i >= 14 + int'(shift));
    end
    return &match;
  endfunction

  function automatic logic signed [15:0] sat16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? -16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  // sat(c + 32767, 16) and sat(c - 32768, 16)
  function automatic logic signed [15:0] limit_high(input logic signed [15:0] c);
    return c[15] ? c + 16'sh7fff : 16'sh7fff;
  endfunction

  function automatic logic signed [15:0] limit_low(input logic signed [15:0] c);
    return c[15] ? -16'sh8000 : {1'b1, c[14:0]};
  endfunction

  // q = min(65535, rne(sum, 17)), from a sum that already holds 2**16
  function automatic logic [15:0] block_q(input logic [33:0] total);
    logic [16:0] rounded_q;
    rounded_q = total[33:17];
    rounded_q[0] = rounded_q[0] & (total[16:0] != 17'd0);
    return rounded_q[16] ? 16'hffff : rounded_q[15:0];
  endfunction

endmodule
