// Kernel gather from the history SRAMs
module pimc_gather
  import pimc_pkg::*;
#(
  parameter int SCAN_LANES = 2
) (
  input  logic               clk,
  input  logic [5:0]         rst_core_n,
  input  logic               test_en,
  input  logic [REGIONS-1:0] stall,
  input  logic [3:0]         phase,
  input  logic [31:0]        slot_n,
  input  logic               slot_zero,
  input  logic               unmute_clear,
  input  logic [255:0]       kernels,

  input  logic [255:0]       read_word [4],
  input  logic               read_tap [4],
  input  logic [2:0]         read_pos [4],
  input  logic [15:0]        read_pick [4],
  input  logic               read_scan [4],
  input  logic [11:0]        read_meta [4],
  input  cplx16_t            read_coef [2],
  input  logic [1:0]         read_gen [2],

  output logic               tap_valid [2],
  output logic [1:0]         tap_branch [2],
  output logic [2:0]         tap_pos [2],
  output logic [31:0]        tap_index [2],
  output cplx8_t             tap_k8 [2],
  output cplx16_t            tap_coef [2],
  output logic [1:0]         tap_gen [2],
  output cplx16_t            tap_kernel [2],

  output logic               scan_opnd_valid [SCAN_LANES],
  output cplx8_t             scan_opnd [SCAN_LANES][8],
  output logic [6:0]         scan_opnd_step [SCAN_LANES],
  output logic               scan_opnd_first [SCAN_LANES],
  output logic               scan_opnd_last [SCAN_LANES],
  output logic [1:0]         scan_opnd_win [SCAN_LANES],
  output logic               scan_opnd_live [SCAN_LANES]
);

  logic               centre_clk;
  logic               index_clk;
  logic [31:0]        previous_index;
  logic               previous_zero;
  logic               tap_zero;

  logic               near_tap [4];
  logic [2:0]         near_pos [4];
  cplx16_t            near_kernel [4];
  cplx8_t             near_k8 [4];
  logic               near_scan [4];
  logic [11:0]        near_meta [4];
  cplx8_t             near_opnd [4][8];

  cplx16_t            lane_coef [2];
  logic [1:0]         lane_gen [2];

  logic               east_clk;
  logic [255:0]       kernels_east;

  // copy the kernel register beside the east macros
  // Lag-0 taps select the kernel register two cycles after their issue in phase 12 or later,
  // and the register holds K[n][k] from phase k + 5 to phase k + 4 of the next slot, so a
  // copy one active cycle late gives the same word without a path across the die.
  pimc_icg u_east_gate (
    .clk     (clk),
    .en      (!rst_core_n[RG_EAST_GAP] | !stall[RG_EAST_GAP]),
    .test_en (test_en),
    .gclk    (east_clk)
  );

  always_ff @(posedge east_clk) begin
    if (!rst_core_n[RG_EAST_GAP]) begin
      kernels_east <= '0;
    end else begin
      kernels_east <= kernels;
    end
  end

  // select and round the kernel beside each macro
  for (genvar b = 0; b < 4; b++) begin : g_near
    localparam int REGION = b < 2 ? RG_WEST_GAP : RG_EAST_GAP;

    logic        pipe_clk;
    logic        tap;
    logic        scan;
    logic [2:0]  pos;
    cplx16_t     kernel;
    cplx8_t      kernel_k8;
    logic [11:0] meta;
    cplx8_t      opnd [8];
    cplx16_t     chosen;
    logic [255:0] lag0_word;

    pimc_icg u_pipe_gate (
      .clk     (clk),
      .en      (!rst_core_n[REGION] | !stall[REGION]),
      .test_en (test_en),
      .gclk    (pipe_clk)
    );

    // A tap at lag 0 takes K[n][k] from the kernel register. The pick is one-hot, the SRAM word's
    // kernels in its low half and the kernel register's in its high half.
    assign lag0_word = b < 2 ? kernels : kernels_east;

    always_comb begin
      chosen = '0;
      for (int k = 0; k < 8; k++) begin
        chosen = chosen | (read_word[b][32*k +: 32] & {32{read_pick[b][k]}});
        chosen = chosen | (lag0_word[32*k +: 32] & {32{read_pick[b][8 + k]}});
      end
    end

    always_ff @(posedge pipe_clk) begin
      if (!rst_core_n[REGION]) begin
        tap <= 1'b0;
        scan <= 1'b0;
      end else begin
        tap <= read_tap[b] & !unmute_clear;
        scan <= read_scan[b] & !unmute_clear;
      end
    end

    always_ff @(posedge pipe_clk) begin
      pos <= read_pos[b];
      kernel <= chosen;
      kernel_k8.i <= k8(chosen.i);
      kernel_k8.q <= k8(chosen.q);
    end

    // round all eight kernels for the scanner lane of this macro
    if (b < SCAN_LANES) begin : g_scan
      logic scan_clk;

      pimc_icg u_scan_gate (
        .clk     (clk),
        .en      (!stall[REGION] & read_scan[b]),
        .test_en (test_en),
        .gclk    (scan_clk)
      );

      always_ff @(posedge scan_clk) begin
        meta <= read_meta[b];
        for (int k = 0; k < 8; k++) begin
          opnd[k].i <= k8(read_word[b][32*k +: 16]);
          opnd[k].q <= k8(read_word[b][32*k + 16 +: 16]);
        end
      end
    end else begin : g_idle
      assign meta = '0;
      assign opnd = '{default: '0};
    end

    assign near_tap[b] = tap;
    assign near_pos[b] = pos;
    assign near_kernel[b] = kernel;
    assign near_k8[b] = kernel_k8;
    assign near_scan[b] = scan;
    assign near_meta[b] = meta;
    assign near_opnd[b] = opnd;
  end

  // delay the coefficients to meet their kernels
  for (genvar lane = 0; lane < 2; lane++) begin : g_coef
    localparam int REGION = lane == 0 ? RG_WEST_GAP : RG_EAST_GAP;

    logic       pipe_clk;
    cplx16_t    coef [3];
    logic [1:0] gen [3];

    pimc_icg u_pipe_gate (
      .clk     (clk),
      .en      (!stall[REGION]),
      .test_en (test_en),
      .gclk    (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
      coef[0] <= read_coef[lane];
      gen[0] <= read_gen[lane];
      coef[1] <= coef[0];
      gen[1] <= gen[0];
      coef[2] <= coef[1];
      gen[2] <= gen[1];
    end

    assign lane_coef[lane] = coef[2];
    assign lane_gen[lane] = gen[2];
  end

  // select the lane at the centre
  pimc_icg u_centre_gate (
    .clk     (clk),
    .en      (!rst_core_n[RG_CHANNEL] | !stall[RG_CHANNEL]),
    .test_en (test_en),
    .gclk    (centre_clk)
  );

  pimc_icg u_index_gate (
    .clk     (clk),
    .en      (!rst_core_n[RG_CHANNEL] | (!stall[RG_CHANNEL] & (phase == 4'd15))),
    .test_en (test_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_core_n[RG_CHANNEL]) begin
      previous_index <= '0;
      previous_zero <= 1'b0;
    end else begin
      previous_index <= slot_n;
      previous_zero <= slot_zero;
    end
  end

  // Taps read at phases 13 to 15 reach this stage in the next slot.
  assign tap_zero = (phase < 4'd3) ? previous_zero : slot_zero;

  // Slots of a muted span send no taps, because nothing uses them. The tap register therefore
  // holds no tap while the datapath clock is stopped.
  always_ff @(posedge centre_clk) begin
    if (!rst_core_n[RG_CHANNEL]) begin
      tap_valid <= '{default: 1'b0};
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        tap_valid[lane] <= (near_tap[2*lane] | near_tap[2*lane + 1]) & !tap_zero & !unmute_clear;
      end
    end
  end

  always_ff @(posedge centre_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      tap_branch[lane] <= {1'(lane), near_tap[2*lane + 1]};
      tap_pos[lane] <= near_tap[2*lane + 1] ? near_pos[2*lane + 1] : near_pos[2*lane];
      tap_kernel[lane] <= near_tap[2*lane + 1] ? near_kernel[2*lane + 1] : near_kernel[2*lane];
      tap_k8[lane] <= near_tap[2*lane + 1] ? near_k8[2*lane + 1] : near_k8[2*lane];
      tap_coef[lane] <= lane_coef[lane];
      tap_gen[lane] <= lane_gen[lane];
      tap_index[lane] <= (phase < 4'd3) ? previous_index : slot_n;
    end
  end

  // pass the scanner operands
  for (genvar j = 0; j < SCAN_LANES; j++) begin : g_scan
    logic        opnd_clk;
    logic        valid;
    cplx8_t      opnd [8];
    logic [11:0] meta;

    pimc_icg u_opnd_gate (
      .clk     (clk),
      .en      (!stall[RG_CHANNEL] & near_scan[j]),
      .test_en (test_en),
      .gclk    (opnd_clk)
    );

    always_ff @(posedge opnd_clk) begin
      opnd <= near_opnd[j];
      meta <= near_meta[j];
    end

    always_ff @(posedge centre_clk) begin
      if (!rst_core_n[RG_CHANNEL]) begin
        valid <= 1'b0;
      end else begin
        valid <= near_scan[j] & !unmute_clear;
      end
    end

    assign scan_opnd_valid[j] = valid;
    assign scan_opnd[j] = opnd;
    assign scan_opnd_step[j] = meta[6:0];
    assign scan_opnd_first[j] = meta[7];
    assign scan_opnd_last[j] = meta[8];
    assign scan_opnd_win[j] = meta[10:9];
    assign scan_opnd_live[j] = meta[11];
  end

  // round to nearest, ties to even, and saturate to 8 bits
  function automatic logic [7:0] k8(input logic [15:0] value);
    logic        up;
    logic [12:0] rounded;
    up = value[3] & (value[4] | (|value[2:0]));
    rounded = {value[15], value[15:4]} + {12'd0, up};
    if (!rounded[12] & (rounded[11:7] != 5'h00)) begin
      return 8'h7f;
    end
    if (rounded[12] & (rounded[11:7] != 5'h1f)) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

endmodule
