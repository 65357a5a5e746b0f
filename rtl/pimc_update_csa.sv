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
  localparam int MAX_LEVELS = 12;
  localparam int MAX_HEIGHT = ROWS + 2;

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

  function automatic int dadda(input int index);
    int d;
    d = 2;
    for (int i = 0; i < index; i++) begin
      d = d + d / 2;
    end
    return d;
  endfunction

  // Plan the levels up to `level` and return the full adders (what 0), half adders (1) or height (2) of
  // one column there, or (what 3) the number of levels needed.
  function automatic int plan(input int level, input int column, input int what);
    int height [WIDTH];
    int fulls [WIDTH];
    int halves [WIDTH];
    int tallest;
    int steps;
    int goal;
    int excess;
    int f;
    int g;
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
      if (what == 3 && tallest <= 2) begin
        return l;
      end
      steps = 0;
      while (dadda(steps) < tallest) begin
        steps++;
      end
      goal = (steps == 0) ? 2 : dadda(steps - 1);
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
      end
      if (what != 3 && l == level) begin
        if (what == 0) begin
          return fulls[column];
        end
        if (what == 1) begin
          return halves[column];
        end
        return height[column];
      end
      for (int c = WIDTH - 1; c >= 0; c--) begin
        height[c] = height[c] - 2*fulls[c] - halves[c] + ((c > 0) ? fulls[c-1] + halves[c-1] : 0);
      end
    end
    return (what == 3) ? MAX_LEVELS : 0;
  endfunction

  localparam int LEVELS = plan(0, 0, 3);

  logic [MAX_HEIGHT-1:0] bits [LEVELS + 1][WIDTH];
  logic [MAX_HEIGHT-1:0] carries [LEVELS + 1][WIDTH];

  // gather the marked bits of each column
  for (genvar c = 0; c < WIDTH; c++) begin : g_gather
    localparam int H = start_height(c);
    for (genvar k = 0; k < MAX_HEIGHT; k++) begin : g_bit
      if (k < H) begin : g_used
        assign bits[0][c][k] = rows[start_row(c, k)][c];
      end else begin : g_free
        assign bits[0][c][k] = 1'b0;
      end
    end
  end

  // A column of the next level holds the bits passed through, then the sums, then the carries from the
  // column below.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar c = 0; c < WIDTH; c++) begin : g_column
      localparam int H = plan(l, c, 2);
      localparam int F = plan(l, c, 0);
      localparam int G = plan(l, c, 1);
      localparam int PASS = H - 3*F - 2*G;
      localparam int FROM_BELOW = (c > 0) ? plan(l, c - 1, 0) + plan(l, c - 1, 1) : 0;
      localparam int NEXT = PASS + F + G + FROM_BELOW;

      for (genvar k = 0; k < PASS; k++) begin : g_pass
        assign bits[l + 1][c][k] = bits[l][c][3*F + 2*G + k];
      end

      for (genvar f = 0; f < F; f++) begin : g_full
        logic a;
        logic b;
        logic d;
        assign a = bits[l][c][3*f];
        assign b = bits[l][c][3*f + 1];
        assign d = bits[l][c][3*f + 2];
        assign bits[l + 1][c][PASS + f] = a ^ b ^ d;
        assign carries[l][c][f] = (a & b) | (a & d) | (b & d);
      end

      for (genvar g = 0; g < G; g++) begin : g_half
        logic a;
        logic b;
        assign a = bits[l][c][3*F + 2*g];
        assign b = bits[l][c][3*F + 2*g + 1];
        assign bits[l + 1][c][PASS + F + g] = a ^ b;
        assign carries[l][c][F + g] = a & b;
      end

      for (genvar k = F + G; k < MAX_HEIGHT; k++) begin : g_no_carry
        assign carries[l][c][k] = 1'b0;
      end

      for (genvar k = 0; k < FROM_BELOW; k++) begin : g_below
        assign bits[l + 1][c][PASS + F + G + k] = carries[l][c - 1][k];
      end

      for (genvar k = NEXT; k < MAX_HEIGHT; k++) begin : g_free
        assign bits[l + 1][c][k] = 1'b0;
      end
    end
  end

  for (genvar c = 0; c < WIDTH; c++) begin : g_out
    assign carries[LEVELS][c] = '0;
    assign sum[c] = bits[LEVELS][c][0];
    assign carry[c] = bits[LEVELS][c][1];
  end

endmodule
