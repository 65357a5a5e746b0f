// Kamet-PIMC top level
module pimc
  import pimc_pkg::*;
#(
  parameter int SCAN_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [3:0]   tx_valid,
  output logic [3:0]   tx_ready,
  input  logic [47:0]  tx_i,
  input  logic [47:0]  tx_q,

  input  logic [3:0]   rx_valid,
  output logic [3:0]   rx_ready,
  input  logic [63:0]  rx_i,
  input  logic [63:0]  rx_q,

  output logic [3:0]   cor_valid,
  input  logic [3:0]   cor_ready,
  output logic [63:0]  cor_i,
  output logic [63:0]  cor_q,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // clock root
  logic clk_aon;
  logic clk_dp;
  logic clk_res;
  logic gate_dp_en;
  logic gate_res_en;

  pimc_clkroot u_clkroot (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (scan_en),
    .gate_dp_en  (gate_dp_en),
    .gate_res_en (gate_res_en),
    .clk_aon     (clk_aon),
    .clk_dp      (clk_dp),
    .clk_res     (clk_res)
  );

  // sequencer outputs
  logic [5:0]     rst_core_n;
  logic           clearing;
  logic [7:0]     clear_addr;
  logic           core_busy;
  logic [REGIONS-1:0] stall;
  logic [3:0]     phase;
  logic [REGIONS-1:0] slot_start;
  logic [31:0]    slot_n;
  logic [3:0]     slot_en;
  logic           slot_zero;
  logic           res_valid;
  logic           res_live;
  logic [3:0]     res_en;
  logic [6:0]     scan_step;
  logic           scan_first;
  logic           scan_last;
  logic [1:0]     scan_win;
  logic           cfg_apply;
  logic [31:0]    cfg_index;
  logic           unmute_clear;
  logic           unmute_clear_res;

  // configuration
  cfg_image_t     cfg;
  cfg_image_t     cfg_next;
  logic           cfg_pending;
  cfg_image_t     cfg_image;
  logic           cfg_req_tgl;
  logic           cfg_ack_tgl;
  status_t        cfg_status;

  // host SRAM access
  logic           host_req;
  logic           host_write;
  logic [2:0]     host_macro;
  logic [7:0]     host_word;
  logic [63:0]    host_wdata;
  logic           host_done;
  logic [63:0]    host_rdata;

  // transmit and receive
  logic [3:0]     tx_held;
  logic [31:0]    rx_count [4];
  cplx16_t        res_r [4];
  cplx16_t        res_m;
  logic [47:0]    cfg_triple;

  // estimates
  logic           est_strobe;
  logic [31:0]    est_index;
  logic [3:0]     est_push;
  logic           est_zero;
  cplx16_t        est_value [4];

  // tap stream at the centre
  logic           tap_valid [2];
  logic [1:0]     tap_branch [2];
  logic [2:0]     tap_pos [2];
  logic [31:0]    tap_index [2];
  cplx8_t         tap_k8 [2];
  cplx16_t        tap_coef [2];
  logic [1:0]     tap_gen [2];

  // scanner operands
  logic           scan_opnd_valid [SCAN_LANES];
  cplx8_t         scan_opnd [SCAN_LANES][8];
  logic [6:0]     scan_opnd_step [SCAN_LANES];
  logic           scan_opnd_first [SCAN_LANES];
  logic           scan_opnd_last [SCAN_LANES];
  logic [1:0]     scan_opnd_win [SCAN_LANES];
  logic           scan_opnd_live [SCAN_LANES];

  // coefficient file access
  logic [2:0]     act_k [4][2];
  logic [3:0]     act_j [4][2];
  logic [15:0]    act_q [4][2];
  cplx16_t        hold_coef [4][4];
  logic           upd_valid;
  logic [1:0]     upd_branch;
  logic [1:0]     upd_gen;
  cplx16_t        upd_coef [8];
  logic [15:0]    upd_q [2];
  logic [3:0]     swap_valid;
  logic           swap_slot [4];
  logic [2:0]     swap_k [4];
  logic [3:0]     swap_j [4];
  cplx16_t        swap_coef [4][4];
  logic [15:0]    swap_q [4];

  // scanner results to the selector
  logic           win_done [SCAN_LANES];
  logic [6:0]     win_step [SCAN_LANES];
  logic           win_counted [SCAN_LANES];
  cplx16_t        win_corr [SCAN_LANES][2][8];
  logic [15:0]    win_power [SCAN_LANES][8];

  pimc_seq #(.SCAN_LANES(SCAN_LANES)) u_seq (
    .clk          (clk_aon),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .tx_held      (tx_held),
    .rx_count     (rx_count),
    .cfg_pending  (cfg_pending),
    .cfg_next     (cfg_next),
    .cfg          (cfg),
    .rst_core_n   (rst_core_n),
    .clearing     (clearing),
    .clear_addr   (clear_addr),
    .core_busy    (core_busy),
    .stall        (stall),
    .phase        (phase),
    .slot_start   (slot_start),
    .slot_n       (slot_n),
    .slot_en      (slot_en),
    .slot_zero    (slot_zero),
    .res_valid    (res_valid),
    .res_live     (res_live),
    .res_en       (res_en),
    .scan_step    (scan_step),
    .scan_first   (scan_first),
    .scan_last    (scan_last),
    .scan_win     (scan_win),
    .cfg_apply    (cfg_apply),
    .cfg_index    (cfg_index),
    .gate_dp_en   (gate_dp_en),
    .gate_res_en  (gate_res_en),
    .unmute_clear (unmute_clear),
    .unmute_clear_res (unmute_clear_res),
    .est_strobe   (est_strobe),
    .est_index    (est_index),
    .est_push     (est_push),
    .est_zero     (est_zero)
  );

  pimc_datapath #(.SCAN_LANES(SCAN_LANES)) u_datapath (
    .clk_aon         (clk_aon),
    .clk_dp          (clk_dp),
    .rst_core_n      (rst_core_n),
    .rst_port_n      (rst_n),
    .test_en         (scan_en),
    .stall           (stall),
    .phase           (phase),
    .slot_start      (slot_start),
    .slot_n          (slot_n),
    .slot_en         (slot_en),
    .slot_zero       (slot_zero),
    .scan_step       (scan_step),
    .scan_first      (scan_first),
    .scan_last       (scan_last),
    .scan_win        (scan_win),
    .unmute_clear    (unmute_clear),
    .clearing        (clearing),
    .core_busy       (core_busy),
    .clear_addr      (clear_addr),
    .triple          (cfg_triple),
    .triple_next     (cfg_next.triple),
    .cfg_pending     (cfg_pending),
    .cfg_apply       (cfg_apply),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_i            (tx_i),
    .tx_q            (tx_q),
    .tx_held         (tx_held),
    .est_strobe      (est_strobe),
    .est_value       (est_value),
    .tap_valid       (tap_valid),
    .tap_branch      (tap_branch),
    .tap_pos         (tap_pos),
    .tap_index       (tap_index),
    .tap_k8          (tap_k8),
    .tap_coef        (tap_coef),
    .tap_gen         (tap_gen),
    .scan_opnd_valid (scan_opnd_valid),
    .scan_opnd       (scan_opnd),
    .scan_opnd_step  (scan_opnd_step),
    .scan_opnd_first (scan_opnd_first),
    .scan_opnd_last  (scan_opnd_last),
    .scan_opnd_win   (scan_opnd_win),
    .scan_opnd_live  (scan_opnd_live),
    .act_k           (act_k),
    .act_j           (act_j),
    .act_q           (act_q),
    .hold_coef       (hold_coef),
    .upd_valid       (upd_valid),
    .upd_branch      (upd_branch),
    .upd_gen         (upd_gen),
    .upd_coef        (upd_coef),
    .upd_q           (upd_q),
    .swap_valid      (swap_valid),
    .swap_slot       (swap_slot),
    .swap_k          (swap_k),
    .swap_j          (swap_j),
    .swap_coef       (swap_coef),
    .swap_q          (swap_q)
  );

  pimc_rx u_rx (
    .clk         (clk_aon),
    .rst_n       (rst_core_n[5]),
    .rst_port_n  (rst_n),
    .test_en     (scan_en),
    .core_busy   (core_busy),
    .phase       (phase),
    .slot_start  (slot_start[RG_CHANNEL]),
    .slot_n      (slot_n),
    .est_strobe  (est_strobe),
    .est_index   (est_index),
    .est_push    (est_push),
    .est_zero    (est_zero),
    .est_value   (est_value),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .cor_valid   (cor_valid),
    .cor_ready   (cor_ready),
    .cor_i       (cor_i),
    .cor_q       (cor_q),
    .rx_count    (rx_count),
    .res_r       (res_r),
    .res_m       (res_m)
  );

  for (genvar lane = 0; lane < SCAN_LANES; lane++) begin : g_scan
    pimc_scan_lane #(.SCAN_LANES(SCAN_LANES), .LANE(lane)) u_scan_lane (
      .clk          (clk_res),
      .rst_n        (rst_core_n[RG_EAST]),
      .test_en      (scan_en),
      .stall        (stall[RG_EAST]),
      .phase        (phase),
      .slot_start   (slot_start[RG_EAST]),
      .unmute_clear (unmute_clear_res),
      .scan_enable  (cfg.scan),
      .res_r        (res_r),
      .res_en       (res_en),
      .slot_en      (slot_en),
      .opnd_valid   (scan_opnd_valid[lane]),
      .opnd         (scan_opnd[lane]),
      .opnd_step    (scan_opnd_step[lane]),
      .opnd_first   (scan_opnd_first[lane]),
      .opnd_last    (scan_opnd_last[lane]),
      .opnd_win     (scan_opnd_win[lane]),
      .opnd_live    (scan_opnd_live[lane]),
      .win_done     (win_done[lane]),
      .win_step     (win_step[lane]),
      .win_counted  (win_counted[lane]),
      .win_corr     (win_corr[lane]),
      .win_power    (win_power[lane])
    );
  end

  pimc_select #(.SCAN_LANES(SCAN_LANES)) u_select (
    .clk         (clk_aon),
    .rst_n       (rst_core_n[RG_EAST]),
    .test_en     (scan_en),
    .stall       (stall[RG_EAST]),
    .phase       (phase),
    .slot_start  (slot_start[RG_EAST]),
    .slot_n      (slot_n),
    .clearing    (clearing),
    .clear_addr  (clear_addr),
    .hyst        (cfg.hyst),
    .win_done    (win_done),
    .win_step    (win_step),
    .win_counted (win_counted),
    .win_corr    (win_corr),
    .win_power   (win_power),
    .act_k       (act_k),
    .act_j       (act_j),
    .act_q       (act_q),
    .hold_coef   (hold_coef),
    .swap_valid  (swap_valid),
    .swap_slot   (swap_slot),
    .swap_k      (swap_k),
    .swap_j      (swap_j),
    .swap_coef   (swap_coef),
    .swap_q      (swap_q),
    .host_req    (host_req),
    .host_write  (host_write),
    .host_macro  (host_macro),
    .host_word   (host_word),
    .host_wdata  (host_wdata),
    .host_done   (host_done),
    .host_rdata  (host_rdata)
  );

  pimc_update u_update (
    .clk          (clk_res),
    .rst_n        (rst_core_n[RG_EAST_GAP]),
    .test_en      (scan_en),
    .stall        (stall[RG_EAST_GAP]),
    .phase        (phase),
    .slot_start   (slot_start[RG_EAST_GAP]),
    .slot_n       (slot_n),
    .unmute_clear (unmute_clear_res),
    .slot_en      (slot_en),
    .res_valid    (res_valid),
    .res_live     (res_live),
    .res_en       (res_en),
    .res_r        (res_r),
    .res_m        (res_m),
    .adapt        (cfg.adapt),
    .mu           (cfg.mu),
    .g0           (cfg.g0),
    .delta        (cfg.delta),
    .tap_valid    (tap_valid),
    .tap_branch   (tap_branch),
    .tap_pos      (tap_pos),
    .tap_index    (tap_index),
    .tap_k8       (tap_k8),
    .tap_coef     (tap_coef),
    .tap_gen      (tap_gen),
    .upd_valid    (upd_valid),
    .upd_branch   (upd_branch),
    .upd_gen      (upd_gen),
    .upd_coef     (upd_coef),
    .upd_q        (upd_q)
  );

  pimc_cfg u_cfg (
    .clk         (clk_aon),
    .rst_n       (rst_core_n[5]),
    .test_en     (scan_en),
    .core_busy   (core_busy),
    .req_tgl     (cfg_req_tgl),
    .image       (cfg_image),
    .ack_tgl     (cfg_ack_tgl),
    .status      (cfg_status),
    .cfg_pending (cfg_pending),
    .cfg_next    (cfg_next),
    .cfg         (cfg),
    .triple      (cfg_triple),
    .cfg_apply   (cfg_apply),
    .cfg_index   (cfg_index),
    .host_req    (host_req),
    .host_write  (host_write),
    .host_macro  (host_macro),
    .host_word   (host_word),
    .host_wdata  (host_wdata),
    .host_done   (host_done),
    .host_rdata  (host_rdata)
  );

  pimc_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req_tgl       (cfg_req_tgl),
    .image         (cfg_image),
    .ack_tgl       (cfg_ack_tgl),
    .status        (cfg_status),
    .core_busy     (core_busy)
  );

endmodule
