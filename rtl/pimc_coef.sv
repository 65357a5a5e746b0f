// Coefficient file
module pimc_coef
  import pimc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        stall,
  input  logic [3:0]  phase,

  output logic [2:0]  act_k [4][2],
  output logic [3:0]  act_j [4][2],
  output logic [15:0] act_q [4][2],
  output cplx16_t     hold_coef [4][4],

  input  logic        upd_valid,
  input  logic [1:0]  upd_branch,
  input  logic [1:0]  upd_gen,
  input  cplx16_t     upd_coef [8],
  input  logic [15:0] upd_q [2],

  input  logic [3:0]  swap_valid,
  input  logic        swap_slot [4],
  input  logic [2:0]  swap_k [4],
  input  logic [3:0]  swap_j [4],
  input  cplx16_t     swap_coef [4][4],
  input  logic [15:0] swap_q [4],

  output cplx16_t     read_coef [2],
  output logic [1:0]  read_gen [2]
);

  cplx16_t    coef [4][2][4];
  logic [1:0] generation [4];
  logic       read_clk;
  logic [3:0] read_phase;
  logic [2:0] read_pos;
  logic       read_slot;
  logic [1:0] read_tap;

  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic       hit;
    logic       same;
    logic       previous;
    logic       park;
    logic       park_clk;
    logic       set_clk;
    logic [1:0] gen;
    logic       last;
    cplx16_t    hold [4];
    cplx16_t    merged [2][4];

    // match a commit to the generation count
    // A commit of the previous generation reaches the slot that was not swapped, and the
    // outgoing block's copy for the slot that was.
    assign hit = upd_valid & (upd_branch == 2'(b));
    assign same = upd_gen == gen;
    assign previous = upd_gen == gen - 2'd1;
    assign park = hit & previous;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic        take;
      logic        swap_here;
      logic        value_clk;
      logic        block_clk;
      cplx16_t     value [4];
      logic [15:0] q;
      logic [2:0]  k;
      logic [3:0]  j;

      assign take = hit & (same | (previous & (last != 1'(s))));
      assign swap_here = swap_valid[b] & (swap_slot[b] == 1'(s));

      // load coefficients and q from a commit or a restore
      pimc_icg u_value_gate (
        .clk     (clk),
        .en      (!rst_n | (!stall & (take | swap_here))),
        .test_en (test_en),
        .gclk    (value_clk)
      );

      always_ff @(posedge value_clk) begin
        if (!rst_n) begin
          value <= '{default: '0};
          q <= '0;
        end else begin
          for (int i = 0; i < 4; i++) begin
            value[i] <= swap_here ? swap_coef[b][i] : upd_coef[4*s + i];
          end
          q <= swap_here ? swap_q[b] : upd_q[s];
        end
      end

      // load the active block on a swap
      pimc_icg u_block_gate (
        .clk     (clk),
        .en      (!rst_n | (!stall & swap_here)),
        .test_en (test_en),
        .gclk    (block_clk)
      );

      always_ff @(posedge block_clk) begin
        if (!rst_n) begin
          k <= 3'(s);
          j <= '0;
        end else begin
          k <= swap_k[b];
          j <= swap_j[b];
        end
      end

      // A commit in the swap cycle lands before the outgoing values are copied.
      for (genvar i = 0; i < 4; i++) begin : g_tap
        assign merged[s][i] = take ? upd_coef[4*s + i] : value[i];
      end

      assign coef[b][s] = value;
      assign act_k[b][s] = k;
      assign act_j[b][s] = j;
      assign act_q[b][s] = q;
    end

    // keep the outgoing block of the last swap
    pimc_icg u_park_gate (
      .clk     (clk),
      .en      (!rst_n | (!stall & (park | swap_valid[b]))),
      .test_en (test_en),
      .gclk    (park_clk)
    );

    always_ff @(posedge park_clk) begin
      if (!rst_n) begin
        hold <= '{default: '0};
      end else begin
        for (int i = 0; i < 4; i++) begin
          hold[i] <= swap_valid[b] ? merged[swap_slot[b]][i] : upd_coef[4*last + i];
        end
      end
    end

    // count swaps and record the slot
    pimc_icg u_set_gate (
      .clk     (clk),
      .en      (!rst_n | (!stall & swap_valid[b])),
      .test_en (test_en),
      .gclk    (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        gen <= '0;
        last <= 1'b0;
      end else begin
        gen <= gen + 2'd1;
        last <= swap_slot[b];
      end
    end

    assign generation[b] = gen;
    assign hold_coef[b] = hold;
  end

  // read the tap of each MAC lane in the decode cycle
  assign read_phase = phase + 4'd1;
  assign read_pos = read_phase[3:1];
  assign read_slot = read_pos[0];
  assign read_tap = ~read_pos[2:1];

  pimc_icg u_read_gate (
    .clk     (clk),
    .en      (!rst_n | !stall),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_coef <= '{default: '0};
      read_gen <= '{default: '0};
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        read_coef[lane] <= coef[{1'(lane), read_phase[0]}][read_slot][read_tap];
        read_gen[lane] <= generation[{1'(lane), read_phase[0]}];
      end
    end
  end

endmodule
