// Carry-save reduction of a bit matrix
module pimc_update_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter logic [ROWS*WIDTH-1:0] MASK = '1
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Only the bits that MASK marks enter the tree. Each level reduces a column only down to the Dadda
  // height of that level, which keeps half adders rare. Carries out of the top column are dropped, so
  // sum + carry equals the sum of the rows modulo 2**WIDTH.
  localparam int MAX_LEVELS = 8;
  localparam int FIELD = 6;
  localparam int ENTRY = 3 * FIELD;

  function automatic int start_height(input int column);
    int h;
    h = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (MASK[r*WIDTH + column]) begin
        h++;
      end
    end
    return h;
  endfunction

  // row of the k-th marked bit of a column
  function automatic int start_row(input int column, input int k);
    int h;
    h = 0;
    for (int r = 0; r < ROWS; r++) begin
      if (MASK[r*WIDTH + column]) begin
        if (h == k) begin
          return r;
        end
        h++;
      end
    end
    return 0;
  endfunction

  // Plan every level at once: for each level and column the height, full adders and half adders, and in
  // the last entry the number of levels.
  function automatic logic [(MAX_LEVELS*WIDTH + 1)*ENTRY-1:0] make_plan();
    logic [(MAX_LEVELS*WIDTH + 1)*ENTRY-1:0] result;
    int height [WIDTH];
    int fulls [WIDTH];
    int halves [WIDTH];
    int tallest;
    int goal;
    int next_goal;
    int excess;
    int f;
    int g;
    int levels;
    result = '0;
    levels = MAX_LEVELS;
    for (int c = 0; c < WIDTH; c++) begin
      height[c] = start_height(c);
    end
    for (int l = 0; l < MAX_LEVELS; l++) begin
      tallest = 0;
      for (int c = 0; c < WIDTH; c++) begin
        if (height[c] > tallest) begin
          tallest = height[c];
        end
      end
      if (tallest <= 2 && levels == MAX_LEVELS) begin
        levels = l;
      end
      goal = 2;
      next_goal = 3;
      while (next_goal < tallest) begin
        goal = next_goal;
        next_goal = next_goal + next_goal / 2;
      end
      for (int c = 0; c < WIDTH; c++) begin
        excess = height[c] + ((c > 0) ? fulls[c-1] + halves[c-1] : 0) - goal;
        f = 0;
        g = 0;
        if (excess > 0) begin
          f = excess / 2;
          g = excess % 2;
          while (3*f + 2*g > height[c]) begin
            if (g > 0) begin
              g = 0;
            end else begin
              f--;
              g = (3*f + 2 <= height[c]) ? 1 : 0;
            end
          end
        end
        fulls[c] = f;
        halves[c] = g;
        result[(l*WIDTH + c)*ENTRY +: ENTRY] = {FIELD'(g), FIELD'(f), FIELD'(height[c])};
      end
      for (int c = WIDTH - 1; c >= 0; c--) begin
        height[c] = height[c] - 2*fulls[c] - halves[c] + ((c > 0) ? fulls[c-1] + halves[c-1] : 0);
      end
    end
    result[MAX_LEVELS*WIDTH*ENTRY +: ENTRY] = ENTRY'(levels);
    return result;
  endfunction

  localparam logic [(MAX_LEVELS*WIDTH + 1)*ENTRY-1:0] PLAN = make_plan();
  localparam int LEVELS = int'(PLAN[MAX_LEVELS*WIDTH*ENTRY +: ENTRY]);

  // height of a column at a level, level LEVELS being the result
  function automatic int height_at(input int level, input int column);
    if (level == 0) begin
      return start_height(column);
    end
    return int'(PLAN[((level - 1)*WIDTH + column)*ENTRY +: FIELD])
           - 2*int'(PLAN[((level - 1)*WIDTH + column)*ENTRY + FIELD +: FIELD])
           - int'(PLAN[((level - 1)*WIDTH + column)*ENTRY + 2*FIELD +: FIELD])
           + ((column > 0) ? int'(PLAN[((level - 1)*WIDTH + column - 1)*ENTRY + FIELD +: FIELD])
                             + int'(PLAN[((level - 1)*WIDTH + column - 1)*ENTRY + 2*FIELD +: FIELD]) : 0);
  endfunction

  // A column of the next level holds the bits passed through, then the sums, then the carries from the
  // column below. The full adders of a column take its bits as three runs and the half adders as two, so
  // each level is a few vector operations.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    for (genvar c = 0; c < WIDTH; c++) begin : g_column
      localparam int SIZE = height_at(l, c);

      if (SIZE > 0) begin : g_bits
        logic [SIZE-1:0] bits;

        if (l == 0) begin : g_gather
          for (genvar k = 0; k < SIZE; k++) begin : g_bit
            localparam int R = start_row(c, k);
            assign bits[k] = rows[R][c];
          end
        end else begin : g_reduce
          localparam int F = int'(PLAN[((l - 1)*WIDTH + c)*ENTRY + FIELD +: FIELD]);
          localparam int G = int'(PLAN[((l - 1)*WIDTH + c)*ENTRY + 2*FIELD +: FIELD]);
          localparam int PASS = height_at(l - 1, c) - 3*F - 2*G;
          localparam int BF = (c > 0) ? int'(PLAN[((l - 1)*WIDTH + c - 1)*ENTRY + FIELD +: FIELD]) : 0;
          localparam int BG = (c > 0) ? int'(PLAN[((l - 1)*WIDTH + c - 1)*ENTRY + 2*FIELD +: FIELD]) : 0;

          if (PASS > 0) begin : g_pass
            assign bits[PASS-1:0] = g_level[l - 1].g_column[c].g_bits.bits[3*F + 2*G +: PASS];
          end
          if (F > 0) begin : g_full
            assign bits[PASS +: F] = g_level[l - 1].g_column[c].g_bits.bits[0 +: F]
                                     ^ g_level[l - 1].g_column[c].g_bits.bits[F +: F]
                                     ^ g_level[l - 1].g_column[c].g_bits.bits[2*F +: F];
          end
          if (G > 0) begin : g_half
            assign bits[PASS + F +: G] = g_level[l - 1].g_column[c].g_bits.bits[3*F +: G]
                                         ^ g_level[l - 1].g_column[c].g_bits.bits[3*F + G +: G];
          end

          // carries of the column below
          if (BF > 0) begin : g_full_carry
            logic [BF-1:0] a;
            logic [BF-1:0] b;
            logic [BF-1:0] d;
            assign a = g_level[l - 1].g_column[c - 1].g_bits.bits[0 +: BF];
            assign b = g_level[l - 1].g_column[c - 1].g_bits.bits[BF +: BF];
            assign d = g_level[l - 1].g_column[c - 1].g_bits.bits[2*BF +: BF];
            assign bits[PASS + F + G +: BF] = (a & b) | (a & d) | (b & d);
          end
          if (BG > 0) begin : g_half_carry
            assign bits[PASS + F + G + BF +: BG] = g_level[l - 1].g_column[c - 1].g_bits.bits[3*BF +: BG]
                                                   & g_level[l - 1].g_column[c - 1].g_bits.bits[3*BF + BG +: BG];
          end
        end
      end
    end
  end

  for (genvar c = 0; c < WIDTH; c++) begin : g_out
    localparam int SIZE = height_at(LEVELS, c);
    if (SIZE > 0) begin : g_sum
      assign sum[c] = g_level[LEVELS].g_column[c].g_bits.bits[0];
    end else begin : g_no_sum
      assign sum[c] = 1'b0;
    end
    if (SIZE > 1) begin : g_carry
      assign carry[c] = g_level[LEVELS].g_column[c].g_bits.bits[1];
    end else begin : g_no_carry
      assign carry[c] = 1'b0;
    end
  end

endmodule
