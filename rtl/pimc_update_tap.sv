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
  input  cplx16_t     residual [4],
  input  cplx16_t     error,
  input  logic [1:0]  slot_branch,
  input  logic [3:0]  mu,
  output cplx16_t     new_coef,
  output logic [15:0] q [2]
);

  // Tap t is read at phase t + 1, forms g at t + 1 and the digits of v at t + 2, multiplies at t + 3,
  // rounds and adds at t + 4 and squares at t + 5 and t + 6. Before the taps the same stages form u: the
  // digits of R at phase 0, r * R at phase 1 and u at phase 2.
  localparam int W = 46;
  localparam int PRODUCT_ROWS = 24;
  localparam int SQUARE_ROWS = 20;
  localparam int SQUARE_WIDTH = 34;
  localparam logic [PRODUCT_ROWS*W-1:0] PRODUCT_MASK = product_mask();
  localparam logic [SQUARE_ROWS*SQUARE_WIDTH-1:0] SQUARE_MASK = square_mask();
  localparam logic [W-1:0] OFFSET = offset();
  localparam int GAIN_WIDTH = 21;
  localparam logic [GAIN_WIDTH-1:0] GAIN_OFFSET = gain_offset();
  localparam logic [6*GAIN_WIDTH-1:0] GAIN_MASK = gain_mask();

  logic               pipe_clk;
  logic               step_clk;
  logic               coef_clk;
  logic               sum_clk [2];

  // phase flags, set a cycle ahead
  logic               error_digits;
  logic               value_tree;
  logic [3:0]         error_pick;
  logic [3:0]         high_pick;
  logic               error_round;
  logic [3:0]         shift;
  logic [14:0]        keep;
  logic [15:0]        half;
  logic               sum_first;
  logic               sum_block;

  // gain, and the radix-4 digits of x.i and -x.q
  logic [12:0]        gain;
  logic [2:0]         gain_digit [2][4];
  cplx16_t            gain_c;

  // radix-4 digits of v = rne(g * conj(x), 5), or of R
  cplx16_t            operand;
  logic [2:0]         digit_a [8];
  logic [2:0]         digit_b [8];
  logic [2:0]         digit_r [5];
  cplx16_t            operand_c;

  // error step u, kept before its limit
  cplx16_t            step;
  cplx16_t            step_raw;
  logic [1:0]         step_high;
  logic [1:0]         step_low;

  // carry-save product
  logic [W-1:0]       product_sum [2];
  logic [W-1:0]       product_carry [2];
  cplx16_t            product_c;

  // rounding stage, new values before their limit
  logic [20:0]        added [2];
  logic [20:0]        fresh [2];

  // squares and block sums
  logic [SQUARE_WIDTH-1:0] square_rows [SQUARE_ROWS];
  logic [SQUARE_WIDTH-1:0] square_tree_sum;
  logic [SQUARE_WIDTH-1:0] square_tree_carry;
  logic [SQUARE_WIDTH-1:0] square_sum;
  logic [SQUARE_WIDTH-1:0] square_carry;
  logic [33:0]        block_sum [2];
  logic [33:0]        block_next;
  logic               block_tie;

  pimc_icg u_pipe_gate (
    .clk     (clk),
    .en      (!rst_n | !stall),
    .test_en (test_en),
    .gclk    (pipe_clk)
  );

  // The first active cycle after a reset is phase 0.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      error_digits <= 1'b1;
      value_tree <= 1'b1;
      error_pick <= '0;
      high_pick <= '0;
      error_round <= 1'b0;
      shift <= '0;
      keep <= '0;
      half <= '0;
      sum_first <= 1'b0;
      sum_block <= 1'b0;
    end else begin
      error_digits <= phase == 4'd15;
      value_tree <= phase != 4'd0;
      for (int b = 0; b < 4; b++) begin
        error_pick[b] <= (phase == 4'd0) & (slot_branch == 2'(b));
        high_pick[b] <= slot_branch == 2'(b);
      end
      error_round <= phase == 4'd1;
      shift <= (phase == 4'd1) ? 4'd10 : mu;
      keep <= ~(15'h7fff << ((phase == 4'd1) ? 4'd10 : mu));
      half <= 16'd1 << ((phase == 4'd0) ? 4'd10 : mu);
      sum_first <= (phase == 4'd4) | (phase == 4'd5);
      sum_block <= phase[0];
    end
  end

  // Form the gain of the tap read this cycle. The digits of -x.q are those of x.q negated, and four digits
  // cover both, -(-128) included.
  always_ff @(posedge pipe_clk) begin
    gain <= proportionate_gain(coef, floor_gain);
    for (int j = 0; j < 4; j++) begin
      gain_digit[0][j] <= booth(16'(x.i), j);
      gain_digit[1][j] <= booth(16'(x.q), j) ^ 3'b100;
    end
    gain_c <= coef;
  end

  // Multiply by conj(x), round to 16 bits and take the digits, or at phase 0 those of R. c travels
  // inverted for one stage, which saves the inverters that plain copies need next to the kit's
  // inverting flops, and at phase 0 it is set so that c is zero for u.
  for (genvar part = 0; part < 2; part++) begin : g_operand
    logic [GAIN_WIDTH-1:0]   rows [6];
    logic [GAIN_WIDTH-1:0]   tree_sum;
    logic [GAIN_WIDTH-1:0]   tree_carry;
    logic [GAIN_WIDTH-1:0]   product;
    logic [15:0]             value;

    // g * y + 16, y being x.i or -x.q
    always_comb begin
      for (int r = 0; r < 6; r++) begin
        rows[r] = '0;
      end
      for (int j = 0; j < 4; j++) begin
        rows[j] = GAIN_WIDTH'(gain_row(gain, gain_digit[part][j])) << (2*j);
        rows[4][2*j] = gain_digit[part][j][2];
      end
      rows[5] = GAIN_OFFSET;
    end

    pimc_update_csa #(
      .ROWS  (6),
      .WIDTH (GAIN_WIDTH),
      .MASK  (GAIN_MASK)
    ) u_gain_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    // rne(g * y, 5), at most 32760 in size
    assign product = tree_sum + tree_carry;
    assign value = {product[20:6], product[5] & (product[4:0] != 5'd0)};

    if (part == 0) begin : g_real
      assign operand.i = value;
    end else begin : g_imag
      assign operand.q = value;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int j = 0; j < 8; j++) begin
      digit_a[j] <= error_digits ? booth_recip(recip, j) : booth(operand.i, j);
      digit_b[j] <= error_digits ? 3'd0 : booth(operand.q, j);
    end
    for (int j = 0; j < 5; j++) begin
      digit_r[j] <= error_digits ? booth_recip(recip, j + 8) : 3'd0;
    end
    operand_c <= error_digits ? '1 : ~gain_c;
  end

  // products in carry-save form, r * R at phase 1 and v * u after
  for (genvar part = 0; part < 2; part++) begin : g_product
    logic [15:0]  first_m;
    logic [15:0]  second_m;
    logic [15:0]  high_m;
    logic [W-1:0] rows [PRODUCT_ROWS];
    logic [W-1:0] tree_sum;
    logic [W-1:0] tree_carry;

    // The real part takes v.i * u.i and v.q * (-u.q), the imaginary part v.i * u.q and v.q * u.i. For
    // r * R both take the low digits of R in the first rows and the high ones, 16 bits up, in the last.
    // One-hot flags pick r of branch m mod 4, so that the multiplexers fold into one level. The
    // receive path latches that residual alone too, and the first rows take it from there.
    always_comb begin
      first_m = (part == 0) ? (step.i & {16{value_tree}}) : (step.q & {16{value_tree}});
      first_m = first_m | (((part == 0) ? error.i : error.q) & {16{|error_pick}});
      high_m = '0;
      for (int b = 0; b < 4; b++) begin
        high_m = high_m | (((part == 0) ? residual[b].i : residual[b].q) & {16{high_pick[b]}});
      end
    end

    assign second_m = (part == 0) ? step.q : step.i;

    always_comb begin
      for (int r = 0; r < PRODUCT_ROWS; r++) begin
        rows[r] = '0;
      end
      for (int j = 0; j < 8; j++) begin
        logic [2:0] second_digit;
        second_digit = digit_b[j];
        second_digit[2] = second_digit[2] ^ (part == 0);
        rows[j] = W'(booth_row(first_m, digit_a[j])) << (2*j);
        rows[8 + j] = W'(booth_row(second_m, second_digit)) << (2*j);
        rows[21][2*j] = digit_a[j][2];
        rows[22][2*j] = second_digit[2];
      end
      for (int j = 0; j < 5; j++) begin
        rows[16 + j] = W'(booth_row(high_m, digit_r[j])) << (2*j + 16);
        rows[22][2*j + 16] = digit_r[j][2];
      end
      rows[21] = rows[21] | (W'(half & 16'hffd5) << 9);
      rows[23] = OFFSET | (W'(half[1]) << 10) | (W'(half[3]) << 12) | (W'(half[5]) << 14);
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

  // c, back in true form
  always_ff @(posedge pipe_clk) begin
    product_c <= ~operand_c;
  end

  // Round at 10 + MU bits, or at 20 for u, and add c. The rounded step of a tap is at most 507404 in size
  // over every g, x and r, so c + d fits the 21 bits of the adder and only the sum is limited. u goes the
  // same way with c = 0.
  for (genvar part = 0; part < 2; part++) begin : g_round
    logic [20:0] c;
    logic        low_carry;
    logic        tie;
    logic [20:0] high_sum;
    logic [20:0] high_carry;
    logic        lowest;
    logic        rounded_low;
    logic        late_carry;
    logic [19:0] add_sum;
    logic [19:0] add_carry;
    logic [19:0] add_upper;

    assign c = 21'((part == 0) ? product_c.i : product_c.q);

    // carry into bit 10 + shift, and whether the bits below it are zero, from the carry-save form
    assign low_carry = below_carry(product_sum[part][24:0], product_carry[part][24:0], keep);
    assign tie = below_zero(product_sum[part][24:0], product_carry[part][24:0], keep);

    // the 21 bits from 10 + shift up
    assign high_sum = 21'(product_sum[part][W-1:10] >> shift);
    assign high_carry = 21'(product_carry[part][W-1:10] >> shift);

    // Bit 0 of the rounded value is cleared on a tie. c goes in with the rest in carry-save form. Of the
    // carries out of bit 0, the early one takes the free low bit of the carry row and the late one, from the
    // low bits or c, enters the adder last; at most one of them is set.
    assign lowest = high_sum[0] ^ high_carry[0] ^ low_carry;
    assign rounded_low = lowest & !tie;
    assign late_carry = ((high_sum[0] ^ high_carry[0]) & low_carry) | (c[0] & rounded_low);
    assign add_sum = c[20:1] ^ high_sum[20:1] ^ high_carry[20:1];
    assign add_carry = {(c[19:1] & high_sum[19:1]) | (c[19:1] & high_carry[19:1])
                        | (high_sum[19:1] & high_carry[19:1]), high_sum[0] & high_carry[0]};
    assign add_upper = late_add(add_sum, add_carry, late_carry);
    assign added[part] = {add_upper, c[0] ^ rounded_low};
  end

  // u at phase 2, its limit applied as the multiplier takes it
  pimc_icg u_step_gate (
    .clk     (clk),
    .en      (!stall & error_round),
    .test_en (test_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    for (int part = 0; part < 2; part++) begin
      step_high[part] <= !added[part][20] & (added[part][19:15] != 5'd0);
      step_low[part] <= added[part][20] & (added[part][19:15] != 5'h1f);
    end
    step_raw.i <= added[0][15:0];
    step_raw.q <= added[1][15:0];
  end

  assign step.i = limit(step_raw.i, step_high[0], step_low[0]);
  assign step.q = limit(step_raw.q, step_high[1], step_low[1]);

  // new values at phases 4 to 11
  pimc_icg u_coef_gate (
    .clk     (clk),
    .en      (!stall & (phase >= 4'd4) & (phase <= 4'd11)),
    .test_en (test_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    fresh[0] <= added[0];
    fresh[1] <= added[1];
  end

  assign new_coef.i = sat16(fresh[0]);
  assign new_coef.q = sat16(fresh[1]);

  // |c|^2 plus the block's sum so far, in carry-save form. Row 9s holds the squares of the bits, row 9s + 1
  // the terms with the sign bit, inverted, and rows 9s + 2 to 9s + 8 the other products of two bits, one a
  // column. The corrections of the inverted terms of both squares add up to 2**17, in row 18. Block slot s
  // takes the taps at phases 5 + s, 7 + s, 9 + s and 11 + s, and its first sum starts from 2**16, the
  // rounding offset of q.
  for (genvar part = 0; part < 2; part++) begin : g_square
    logic [15:0] y;

    assign y = (part == 0) ? new_coef.i : new_coef.q;

    for (genvar i = 0; i < 16; i++) begin : g_own
      assign square_rows[9*part][2*i] = y[i];
      assign square_rows[9*part][2*i + 1] = 1'b0;
    end
    assign square_rows[9*part][33:32] = 2'd0;

    assign square_rows[9*part + 1] = {3'd0, ~(y[14:0] & {15{y[15]}}), 16'd0};

    for (genvar k = 0; k < 7; k++) begin : g_row
      for (genvar c = 0; c < SQUARE_WIDTH; c++) begin : g_bit
        localparam int I = k + ((c > 15) ? c - 15 : 0);
        localparam int J = c - 1 - I;
        if (I < J && J <= 14) begin : g_term
          assign square_rows[9*part + 2 + k][c] = y[I] & y[J];
        end else begin : g_none
          assign square_rows[9*part + 2 + k][c] = 1'b0;
        end
      end
    end
  end

  assign square_rows[18] = SQUARE_WIDTH'(1) << 17;
  assign square_rows[19] = sum_first ? 34'd65536 : block_sum[sum_block];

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

  // add up, and round q at once, with the tie found from the carry-save form
  assign block_next = square_sum + square_carry;
  assign block_tie = sum_zero(square_sum[16:0], square_carry[16:0]);

  for (genvar s = 0; s < 2; s++) begin : g_block
    logic [33:0] total;
    logic [15:0] value;

    pimc_icg u_sum_gate (
      .clk     (clk),
      .en      (!rst_n | (!stall & (phase >= 4'd6) & (phase <= 4'd13) & (phase[0] == 1'(s)))),
      .test_en (test_en),
      .gclk    (sum_clk[s])
    );

    always_ff @(posedge sum_clk[s]) begin
      total <= block_next;
    end

    always_ff @(posedge sum_clk[s]) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= block_q(block_next[33:17], block_tie);
      end
    end

    assign block_sum[s] = total;
    assign q[s] = value;
  end

  // the digit times g, in the form of booth_row, 2**14 above
  function automatic logic [14:0] gain_row(input logic [12:0] g, input logic [2:0] digit);
    logic [14:0] chosen;
    logic [14:0] signed_row;
    chosen = digit[1] ? {2'b00, g} : digit[0] ? {1'b0, g, 1'b0} : 15'd0;
    signed_row = digit[2] ? ~chosen : chosen;
    return {~signed_row[14], signed_row[13:0]};
  endfunction

  // minus 2**14 for each row, plus the rounding offset 16
  function automatic logic [GAIN_WIDTH-1:0] gain_offset();
    logic [GAIN_WIDTH-1:0] total;
    total = GAIN_WIDTH'(16);
    for (int j = 0; j < 4; j++) begin
      total = total - (GAIN_WIDTH'(1) << (2*j + 14));
    end
    return total;
  endfunction

  function automatic logic [6*GAIN_WIDTH-1:0] gain_mask();
    logic [6*GAIN_WIDTH-1:0] mask;
    mask = '0;
    for (int j = 0; j < 4; j++) begin
      mask[j*GAIN_WIDTH + 2*j +: 15] = '1;
      mask[4*GAIN_WIDTH + 2*j] = 1'b1;
    end
    mask[5*GAIN_WIDTH +: GAIN_WIDTH] = gain_offset();
    return mask;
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

  // Offset row: minus 2**16 for each Booth row. The rounding offset, 2**19 for u or 2**(9 + MU), takes a
  // free bit of the first flag row, except 2**10, 2**12 and 2**14, which take clear bits of the offset row.
  function automatic logic [W-1:0] offset();
    logic [W-1:0] total;
    total = '0;
    for (int j = 0; j < 8; j++) begin
      total = total - (W'(2) << (2*j + 16));
    end
    for (int j = 0; j < 5; j++) begin
      total = total - (W'(1) << (2*j + 32));
    end
    return total;
  endfunction

  function automatic logic [PRODUCT_ROWS*W-1:0] product_mask();
    logic [PRODUCT_ROWS*W-1:0] mask;
    logic [W-1:0]              constant;
    mask = '0;
    for (int j = 0; j < 8; j++) begin
      mask[j*W + 2*j +: 17] = '1;
      mask[(8 + j)*W + 2*j +: 17] = '1;
      mask[21*W + 2*j] = 1'b1;
      mask[22*W + 2*j] = 1'b1;
    end
    for (int k = 0; k < 16; k++) begin
      mask[21*W + 9 + k] = 1'b1;
    end
    for (int j = 0; j < 5; j++) begin
      mask[(16 + j)*W + 2*j + 16 +: 17] = '1;
      mask[22*W + 2*j + 16] = 1'b1;
    end
    constant = offset() | (W'(1) << 10) | (W'(1) << 12) | (W'(1) << 14);
    mask[23*W +: W] = constant;
    return mask;
  endfunction

  function automatic logic [SQUARE_ROWS*SQUARE_WIDTH-1:0] square_mask();
    logic [SQUARE_ROWS*SQUARE_WIDTH-1:0] mask;
    int i;
    int j;
    mask = '0;
    for (int part = 0; part < 2; part++) begin
      for (int b = 0; b < 16; b++) begin
        mask[(9*part)*SQUARE_WIDTH + 2*b] = 1'b1;
      end
      for (int b = 0; b < 15; b++) begin
        mask[(9*part + 1)*SQUARE_WIDTH + b + 16] = 1'b1;
      end
      for (int k = 0; k < 7; k++) begin
        for (int c = 0; c < SQUARE_WIDTH; c++) begin
          i = k + ((c > 15) ? c - 15 : 0);
          j = c - 1 - i;
          if (i < j && j <= 14) begin
            mask[(9*part + 2 + k)*SQUARE_WIDTH + c] = 1'b1;
          end
        end
      end
    end
    mask[18*SQUARE_WIDTH + 17] = 1'b1;
    mask[19*SQUARE_WIDTH +: SQUARE_WIDTH] = '1;
    return mask;
  endfunction

  // Carry into bit 10 + shift of a + b, by a tree over the generate and propagate pairs. low marks the bits
  // from 10 to 24 that lie below that bit, and the bits above are made to propagate.
  function automatic logic below_carry(input logic [24:0] a, input logic [24:0] b, input logic [14:0] low);
    logic [24:0] mask;
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    mask = {low, 10'h3ff};
    generate_bits = {7'd0, a & b & mask};
    propagate_bits = {7'h7f, a | b | ~mask};
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i = i - 2*span) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return generate_bits[31];
  endfunction

  // whether a + b is zero in the bits below 10 + shift
  function automatic logic below_zero(input logic [24:0] a, input logic [24:0] b, input logic [14:0] low);
    logic [24:0] mask;
    logic [24:0] match;
    mask = {low, 10'h3ff};
    for (int i = 0; i < 25; i++) begin
      match[i] = ((a[i] ^ b[i]) == ((i == 0) ? 1'b0 : (a[i-1] | b[i-1]))) | !mask[i];
    end
    return &match;
  endfunction

  // first + second + late, with the carry-in at the end of a parallel-prefix carry tree
  function automatic logic [19:0] late_add(input logic [19:0] first, input logic [19:0] second, input logic late);
    logic [19:0] propagate;
    logic [19:0] group_g;
    logic [19:0] group_p;
    logic [19:0] result;
    propagate = first ^ second;
    group_g = first & second;
    group_p = propagate;
    for (int span = 1; span < 20; span = span * 2) begin
      for (int i = 19; i >= span; i--) begin
        group_g[i] = group_g[i] | (group_p[i] & group_g[i - span]);
        group_p[i] = group_p[i] & group_p[i - span];
      end
    end
    result[0] = propagate[0] ^ late;
    for (int i = 1; i < 20; i++) begin
      result[i] = propagate[i] ^ (group_g[i - 1] | (group_p[i - 1] & late));
    end
    return result;
  endfunction

  function automatic logic signed [15:0] sat16(input logic [20:0] value);
    if (value[20:15] != {6{value[20]}}) begin
      return value[20] ? -16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] limit(input logic [15:0] value, input logic high, input logic low);
    return (value & {16{!high & !low}}) | (high ? 16'sh7fff : 16'sh0000) | (low ? -16'sh8000 : 16'sh0000);
  endfunction

  // whether a + b is zero in 17 bits
  function automatic logic sum_zero(input logic [16:0] a, input logic [16:0] b);
    logic [16:0] match;
    for (int i = 0; i < 17; i++) begin
      match[i] = (a[i] ^ b[i]) == ((i == 0) ? 1'b0 : (a[i-1] | b[i-1]));
    end
    return &match;
  endfunction

  // q = min(65535, rne(sum, 17)), from a sum that already holds 2**16
  function automatic logic [15:0] block_q(input logic [16:0] upper, input logic tie);
    logic [16:0] rounded_q;
    rounded_q = {upper[16:1], upper[0] & !tie};
    return rounded_q[16] ? 16'hffff : rounded_q[15:0];
  endfunction

  // the latched error is the picked branch's residual
  for (genvar b = 0; b < 4; b++) begin : g_error_check
    a_error: assert property (@(posedge clk) disable iff (!rst_n) !error_pick[b] || error == residual[b]);
  end

endmodule
