// Estimate datapath
module pimc_datapath
  import pimc_pkg::*;
#(
  parameter int SCAN_LANES = 2
) (
  input  logic               clk_aon,
  input  logic               clk_dp,
  input  logic [5:0]         rst_core_n,
  input  logic               rst_port_n,
  input  logic               test_en,
  input  logic [REGIONS-1:0] stall,
  input  logic [3:0]         phase,
  input  logic [REGIONS-1:0] slot_start,
  input  logic [31:0]        slot_n,
  input  logic [3:0]         slot_en,
  input  logic               slot_zero,
  input  logic [6:0]         scan_step,
  input  logic               scan_first,
  input  logic               scan_last,
  input  logic [1:0]         scan_win,
  input  logic               unmute_clear,
  input  logic               clearing,
  input  logic               core_busy,
  input  logic [7:0]         clear_addr,
  input  logic [47:0]        triple,
  input  logic [47:0]        triple_next,
  input  logic               cfg_pending,
  input  logic               cfg_apply,

  input  logic [3:0]         tx_valid,
  output logic [3:0]         tx_ready,
  input  logic [47:0]        tx_i,
  input  logic [47:0]        tx_q,
  output logic [3:0]         tx_held,

  input  logic               est_strobe,
  output cplx16_t            est_value [4],

  output logic               tap_valid [2],
  output logic [1:0]         tap_branch [2],
  output logic [2:0]         tap_pos [2],
  output logic [31:0]        tap_index [2],
  output cplx8_t             tap_k8 [2],
  output cplx16_t            tap_coef [2],
  output logic [1:0]         tap_gen [2],

  output logic               scan_opnd_valid [SCAN_LANES],
  output cplx8_t             scan_opnd [SCAN_LANES][8],
  output logic [6:0]         scan_opnd_step [SCAN_LANES],
  output logic               scan_opnd_first [SCAN_LANES],
  output logic               scan_opnd_last [SCAN_LANES],
  output logic [1:0]         scan_opnd_win [SCAN_LANES],
  output logic               scan_opnd_live [SCAN_LANES],

  output logic [2:0]         act_k [4][2],
  output logic [3:0]         act_j [4][2],
  output logic [15:0]        act_q [4][2],
  output cplx16_t            hold_coef [4][4],
  input  logic               upd_valid,
  input  logic [1:0]         upd_branch,
  input  logic [1:0]         upd_gen,
  input  cplx16_t            upd_coef [8],
  input  logic [15:0]        upd_q [2],
  input  logic [3:0]         swap_valid,
  input  logic               swap_slot [4],
  input  logic [2:0]         swap_k [4],
  input  logic [3:0]         swap_j [4],
  input  cplx16_t            swap_coef [4][4],
  input  logic [15:0]        swap_q [4]
);

  logic [255:0] kernels;
  cplx16_t      read_coef [2];
  logic [1:0]   read_gen [2];

  logic [255:0] read_word [4];
  logic         read_tap [4];
  logic [2:0]   read_pos [4];
  logic [15:0]  read_pick [4];
  logic         read_scan [4];
  logic [11:0]  read_meta [4];

  cplx16_t      tap_kernel [2];

  // generate the kernels
  pimc_kgen u_kgen (
    .clk_aon    (clk_aon),
    .clk_dp     (clk_dp),
    .rst_n      (rst_core_n[RG_WEST]),
    .rst_port_n (rst_port_n),
    .test_en    (test_en),
    .stall      (stall[RG_WEST]),
    .phase      (phase),
    .slot_start (slot_start[RG_WEST]),
    .core_busy  (core_busy),
    .triple      (triple),
    .triple_next (triple_next),
    .cfg_pending (cfg_pending),
    .cfg_apply   (cfg_apply),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_i       (tx_i),
    .tx_q       (tx_q),
    .tx_held    (tx_held),
    .kernels    (kernels)
  );

  // keep the coefficients on the ungated clock for swaps and commits during mute
  pimc_coef u_coef (
    .clk        (clk_aon),
    .rst_n      (rst_core_n[RG_WEST_GAP]),
    .test_en    (test_en),
    .stall      (stall[RG_WEST_GAP]),
    .phase      (phase),
    .act_k      (act_k),
    .act_j      (act_j),
    .act_q      (act_q),
    .hold_coef  (hold_coef),
    .upd_valid  (upd_valid),
    .upd_branch (upd_branch),
    .upd_gen    (upd_gen),
    .upd_coef   (upd_coef),
    .upd_q      (upd_q),
    .swap_valid (swap_valid),
    .swap_slot  (swap_slot),
    .swap_k     (swap_k),
    .swap_j     (swap_j),
    .swap_coef  (swap_coef),
    .swap_q     (swap_q),
    .read_coef  (read_coef),
    .read_gen   (read_gen)
  );

  // store the history, SRAMs 0 and 1 in the west gap and 2 and 3 in the east gap
  pimc_hist #(.SCAN_LANES(SCAN_LANES)) u_hist (
    .clk          (clk_dp),
    .rst_n        ({rst_core_n[RG_EAST_GAP], rst_core_n[RG_EAST_GAP], rst_core_n[RG_WEST_GAP], rst_core_n[RG_WEST_GAP]}),
    .test_en      (test_en),
    .stall        ({stall[RG_EAST_GAP], stall[RG_EAST_GAP], stall[RG_WEST_GAP], stall[RG_WEST_GAP]}),
    .phase        (phase),
    .slot_start   ({slot_start[RG_EAST_GAP], slot_start[RG_EAST_GAP], slot_start[RG_WEST_GAP], slot_start[RG_WEST_GAP]}),
    .slot_index   (slot_n[5:0]),
    .slot_zero    (slot_zero),
    .unmute_clear (unmute_clear),
    .scan_step    (scan_step),
    .scan_first   (scan_first),
    .scan_last    (scan_last),
    .scan_win     (scan_win),
    .clearing     (clearing),
    .clear_addr   (clear_addr[5:0]),
    .act_k        (act_k),
    .act_j        (act_j),
    .kernels      (kernels),
    .read_word    (read_word),
    .read_tap     (read_tap),
    .read_pos     (read_pos),
    .read_pick    (read_pick),
    .read_scan    (read_scan),
    .read_meta    (read_meta)
  );

  // gather the kernels for the MAC lanes and the scanner lanes
  pimc_gather #(.SCAN_LANES(SCAN_LANES)) u_gather (
    .clk             (clk_dp),
    .rst_core_n      (rst_core_n),
    .test_en         (test_en),
    .stall           (stall),
    .phase           (phase),
    .slot_n          (slot_n),
    .slot_zero       (slot_zero),
    .unmute_clear    (unmute_clear),
    .kernels         (kernels),
    .read_word       (read_word),
    .read_tap        (read_tap),
    .read_pos        (read_pos),
    .read_pick       (read_pick),
    .read_scan       (read_scan),
    .read_meta       (read_meta),
    .read_coef       (read_coef),
    .read_gen        (read_gen),
    .tap_valid       (tap_valid),
    .tap_branch      (tap_branch),
    .tap_pos         (tap_pos),
    .tap_index       (tap_index),
    .tap_k8          (tap_k8),
    .tap_coef        (tap_coef),
    .tap_gen         (tap_gen),
    .tap_kernel      (tap_kernel),
    .scan_opnd_valid (scan_opnd_valid),
    .scan_opnd       (scan_opnd),
    .scan_opnd_step  (scan_opnd_step),
    .scan_opnd_first (scan_opnd_first),
    .scan_opnd_last  (scan_opnd_last),
    .scan_opnd_win   (scan_opnd_win),
    .scan_opnd_live  (scan_opnd_live)
  );

  // multiply and accumulate, lane l for branches 2l and 2l + 1
  for (genvar lane = 0; lane < 2; lane++) begin : g_mac
    pimc_mac_lane u_mac_lane (
      .clk          (clk_dp),
      .rst_n        (rst_core_n[RG_CHANNEL]),
      .test_en      (test_en),
      .stall        (stall[RG_CHANNEL]),
      .unmute_clear (unmute_clear),
      .tap_valid    (tap_valid[lane]),
      .tap_odd      (tap_branch[lane][0]),
      .tap_pos      (tap_pos[lane]),
      .tap_kernel   (tap_kernel[lane]),
      .tap_coef     (tap_coef[lane]),
      .est_even     (est_value[2*lane]),
      .est_odd      (est_value[2*lane + 1])
    );
  end

  // Every branch gets an estimate in every slot. The receive path decides which to keep.
  logic unused_inputs;
  assign unused_inputs = ^{slot_en, est_strobe, clear_addr[7:6], rst_core_n[RG_EAST], rst_core_n[5],
                           stall[RG_EAST]};

endmodule
