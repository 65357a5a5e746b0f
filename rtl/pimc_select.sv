// Block selector
module pimc_select
  import pimc_pkg::*;
#(
  parameter int SCAN_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        stall,
  input  logic [3:0]  phase,
  input  logic        slot_start,
  input  logic [31:0] slot_n,
  input  logic        clearing,
  input  logic [7:0]  clear_addr,
  input  logic [2:0]  hyst,
  input  logic        win_done [SCAN_LANES],
  input  logic [6:0]  win_step [SCAN_LANES],
  input  logic        win_counted [SCAN_LANES],
  input  cplx16_t     win_corr [SCAN_LANES][2][8],
  input  logic [15:0] win_power [SCAN_LANES][8],
  input  logic [2:0]  act_k [4][2],
  input  logic [3:0]  act_j [4][2],
  input  logic [15:0] act_q [4][2],
  input  cplx16_t     hold_coef [4][4],
  output logic [3:0]  swap_valid,
  output logic        swap_slot [4],
  output logic [2:0]  swap_k [4],
  output logic [3:0]  swap_j [4],
  output cplx16_t     swap_coef [4][4],
  output logic [15:0] swap_q [4],
  input  logic        host_req,
  input  logic        host_write,
  input  logic [2:0]  host_macro,
  input  logic [7:0]  host_word,
  input  logic [63:0] host_wdata,
  output logic        host_done,
  output logic [63:0] host_rdata
);

  localparam logic [2:0] SCORE_MACRO = 3'd4;

  typedef enum logic [4:0] {
    J_IDLE,
    J_ELIG,
    J_ELIG_CAPTURE,
    J_ELIG_EXTRACT,
    J_LANE,
    J_NEXT,
    J_DIVIDE,
    J_RMW_READ,
    J_RMW_CAPTURE,
    J_RMW_MERGE,
    J_RMW_WRITE,
    J_TRACK,
    J_ENERGY,
    J_ENERGY_WAIT,
    J_THRESHOLD,
    J_DECIDE
  } job_state_t;

  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT,
    P_RESTORE,
    P_SWAP
  } pend_state_t;

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_COUNT,
    WB_WRITE
  } wb_state_t;

  function automatic logic [15:0] magnitude(logic [15:0] value);
    logic [15:0] result;
    if (value[15]) begin
      result = ~value + 16'd1;
    end else begin
      result = value;
    end
    return result;
  endfunction

  // x * y for a nibble of y, as a sum of shifted copies
  function automatic logic [19:0] times_nibble(logic [15:0] x, logic [3:0] y);
    logic [19:0] sum;
    sum = '0;
    for (int b = 0; b < 4; b++) begin
      sum = sum + (y[b] ? ({4'd0, x} << b) : 20'd0);
    end
    return sum;
  endfunction

  function automatic logic [15:0] add_sat(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  logic active;
  assign active = ~stall;

  // clock gates
  logic       clk_run;
  logic       clk_snap;
  logic       clk_host_cmd;
  logic       clk_host_ret;
  logic       clk_score_rd;
  logic       clk_park_rd [4];
  logic       clk_coef_lo [4];
  logic       clk_coef_hi [4];
  logic       clk_q [4];
  logic       job_idle;
  logic       host_access;
  logic       host_capture;
  logic       host_return;
  logic [2:0] host_cmd_macro;
  logic       score_capture_sel;
  logic       coef_capture_lo;
  logic       coef_capture_hi;
  logic       q_round_valid;
  logic [1:0] q_round_branch;
  logic [3:0] restoring;
  logic [3:0] result_mask;

  pimc_icg u_gate_run (
    .clk     (clk),
    .en      (active),
    .test_en (test_en),
    .gclk    (clk_run)
  );

  pimc_icg u_gate_snap (
    .clk     (clk),
    .en      (active & slot_start & job_idle),
    .test_en (test_en),
    .gclk    (clk_snap)
  );

  pimc_icg u_gate_host_cmd (
    .clk     (clk),
    .en      (host_req),
    .test_en (test_en),
    .gclk    (clk_host_cmd)
  );

  pimc_icg u_gate_host_ret (
    .clk     (clk),
    .en      (host_return),
    .test_en (test_en),
    .gclk    (clk_host_ret)
  );

  pimc_icg u_gate_score_rd (
    .clk     (clk),
    .en      (score_capture_sel | (host_capture & (host_cmd_macro == SCORE_MACRO))),
    .test_en (test_en),
    .gclk    (clk_score_rd)
  );

  for (genvar b = 0; b < 4; b++) begin : g_gate
    pimc_icg u_gate_park_rd (
      .clk     (clk),
      .en      (host_capture & (host_cmd_macro == 3'(b))),
      .test_en (test_en),
      .gclk    (clk_park_rd[b])
    );

    pimc_icg u_gate_coef_lo (
      .clk     (clk),
      .en      (active & coef_capture_lo & restoring[b]),
      .test_en (test_en),
      .gclk    (clk_coef_lo[b])
    );

    pimc_icg u_gate_coef_hi (
      .clk     (clk),
      .en      (active & coef_capture_hi & restoring[b]),
      .test_en (test_en),
      .gclk    (clk_coef_hi[b])
    );

    pimc_icg u_gate_q (
      .clk     (clk),
      .en      (active & q_round_valid & (q_round_branch == 2'(b)) & result_mask[b]),
      .test_en (test_en),
      .gclk    (clk_q[b])
    );
  end

  // SRAM ports
  logic        park_ce [4];
  logic        park_we [4];
  logic [7:0]  park_addr [4];
  logic [63:0] park_wdata [4];
  logic [63:0] park_rdata [4];
  logic        score_ce;
  logic        score_we;
  logic [7:0]  score_addr;
  logic [63:0] score_wdata;
  logic [63:0] score_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_park
    pimc_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (park_ce[b]),
      .we    (park_we[b]),
      .addr  (park_addr[b]),
      .wdata (park_wdata[b]),
      .rdata (park_rdata[b])
    );
  end

  pimc_sram_256x64 u_score (
    .clk   (clk),
    .ce    (score_ce),
    .we    (score_we),
    .addr  (score_addr),
    .wdata (score_wdata),
    .rdata (score_rdata)
  );

  // take the host command; the access follows one cycle later, never stalled
  logic        host_cmd_write;
  logic [7:0]  host_cmd_word;
  logic [63:0] host_cmd_wdata;
  logic [63:0] park_rd [4];
  logic [63:0] score_rd;

  always_ff @(posedge clk_host_cmd) begin
    host_cmd_write <= host_write;
    host_cmd_macro <= host_macro;
    host_cmd_word <= host_word;
    host_cmd_wdata <= host_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_access <= 1'b0;
      host_capture <= 1'b0;
      host_return <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_access <= host_req;
      host_capture <= host_access;
      host_return <= host_capture;
      host_done <= host_return;
    end
  end

  // register read data at each macro
  for (genvar b = 0; b < 4; b++) begin : g_park_rd
    logic [63:0] word;

    always_ff @(posedge clk_park_rd[b]) begin
      word <= park_rdata[b];
    end

    assign park_rd[b] = word;
  end

  always_ff @(posedge clk_score_rd) begin
    score_rd <= score_rdata;
  end

  always_ff @(posedge clk_host_ret) begin
    case (host_cmd_macro)
      3'd0: host_rdata <= park_rd[0];
      3'd1: host_rdata <= park_rd[1];
      3'd2: host_rdata <= park_rd[2];
      3'd3: host_rdata <= park_rd[3];
      SCORE_MACRO: host_rdata <= score_rd;
      default: host_rdata <= '0;
    endcase
  end

  // snapshot the active set at every slot start while no window is being scored
  logic [2:0]  snap_k [4][2];
  logic [3:0]  snap_j [4][2];
  logic [15:0] snap_q [4][2];
  logic [2:0]  snap_hyst;

  always_ff @(posedge clk_snap) begin
    snap_k <= act_k;
    snap_j <= act_j;
    snap_q <= act_q;
    snap_hyst <= hyst;
  end

  // spot a window end; its phase carries WIN
  logic                  done_prev [SCAN_LANES];
  logic [SCAN_LANES-1:0] done_rise;
  logic                  window_event;
  logic [7:0]            group [SCAN_LANES];
  logic [5:0]            lane_lag [SCAN_LANES];
  logic                  lane_pair [SCAN_LANES];
  logic                  elig_need_next;
  logic [3:0]            elig_col_next;

  always_comb begin
    for (int l = 0; l < SCAN_LANES; l++) begin
      done_rise[l] = win_done[l] & ~done_prev[l];
      group[l] = 8'(int'(win_step[l]) * SCAN_LANES + l);
      lane_lag[l] = group[l][6:1];
      lane_pair[l] = group[l][0];
    end
  end

  assign window_event = active & job_idle & (|done_rise) & (phase[3:2] == 2'b10);

  always_comb begin
    elig_need_next = 1'b0;
    elig_col_next = '0;
    for (int l = SCAN_LANES - 1; l >= 0; l--) begin
      if (done_rise[l] && win_counted[l] && lane_lag[l][1:0] == 2'd3) begin
        elig_need_next = 1'b1;
        elig_col_next = lane_lag[l][5:2];
      end
    end
  end

  always_ff @(posedge clk_run) begin
    for (int l = 0; l < SCAN_LANES; l++) begin
      if (!rst_n) begin
        done_prev[l] <= 1'b0;
      end else begin
        done_prev[l] <= win_done[l];
      end
    end
  end

  // multiply-add unit: x1 * y1 + x2 * y2, unsigned, added to the previous result on request
  logic        mac_issue;
  logic        mac_owner;
  logic        mac_accumulate;
  logic [15:0] mac_x1;
  logic [15:0] mac_y1;
  logic [15:0] mac_x2;
  logic [15:0] mac_y2;
  logic [15:0] op_x1;
  logic [15:0] op_y1;
  logic [15:0] op_x2;
  logic [15:0] op_y2;
  logic [19:0] nibble1 [4];
  logic [19:0] nibble2 [4];
  logic [23:0] pair1 [2];
  logic [23:0] pair2 [2];
  logic [31:0] prod1;
  logic [31:0] prod2;
  logic [15:0] low_sum;
  logic [1:0]  low_carry;
  logic [15:0] high1;
  logic [15:0] high2;
  logic [15:0] low_out;
  logic [17:0] high_sum;
  logic [33:0] mac_result;
  logic [5:0]  mac_valid;
  logic [5:0]  mac_tag;
  logic [4:0]  mac_chain;
  logic [17:0] low_next;

  assign low_next = {2'b00, prod1[15:0]} + {2'b00, prod2[15:0]}
                  + (mac_chain[3] ? {2'b00, low_sum} : 18'd0);

  always_ff @(posedge clk_run) begin
    op_x1 <= mac_x1;
    op_y1 <= mac_y1;
    op_x2 <= mac_x2;
    op_y2 <= mac_y2;
    for (int n = 0; n < 4; n++) begin
      nibble1[n] <= times_nibble(op_x1, op_y1[4 * n +: 4]);
      nibble2[n] <= times_nibble(op_x2, op_y2[4 * n +: 4]);
    end
    for (int n = 0; n < 2; n++) begin
      pair1[n] <= {4'd0, nibble1[2 * n]} + {nibble1[2 * n + 1], 4'd0};
      pair2[n] <= {4'd0, nibble2[2 * n]} + {nibble2[2 * n + 1], 4'd0};
    end
    prod1 <= {8'd0, pair1[0]} + {pair1[1], 8'd0};
    prod2 <= {8'd0, pair2[0]} + {pair2[1], 8'd0};
    low_sum <= low_next[15:0];
    low_carry <= low_next[17:16];
    high1 <= prod1[31:16];
    high2 <= prod2[31:16];
    low_out <= low_sum;
    high_sum <= {2'b00, high1} + {2'b00, high2} + {16'd0, low_carry}
              + (mac_chain[4] ? high_sum : 18'd0);
  end

  assign mac_result = {high_sum, low_out};

  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      mac_valid <= '0;
      mac_tag <= '0;
      mac_chain <= '0;
    end else begin
      mac_valid <= {mac_valid[4:0], mac_issue};
      mac_tag <= {mac_tag[4:0], mac_owner};
      mac_chain <= {mac_chain[3:0], mac_accumulate};
    end
  end

  logic job_result;
  logic restore_result;

  assign job_result = mac_valid[5] & ~mac_tag[5];
  assign restore_result = mac_valid[5] & mac_tag[5];

  // job state
  job_state_t  job_state;
  logic [2:0]  job_lane;
  logic [SCAN_LANES-1:0] job_mask;
  logic [31:0] job_restore_slot;
  logic [3:0]  job_blocked;
  logic        elig_need;
  logic [3:0]  elig_col;
  logic [7:0]  elig_bits [4];
  logic        blk_valid [2];
  logic [5:0]  last_lag [2];
  logic        job_pair;
  logic [3:0]  job_col;
  logic        job_restart;
  logic        job_decide;
  logic [3:0]  job_cand;
  logic [4:0]  issue_cand;
  logic        in_flight;
  logic        mag_ready;
  logic [29:0] mag_scaled;
  logic        mag_issue;
  logic [1:0]  job_field;
  logic [1:0]  job_energy;
  logic [15:0] score_buf [4];
  logic [63:0] score_word;
  logic        best_valid [2];
  logic [15:0] best_score [2];
  logic [2:0]  best_k [2];
  logic [15:0] energy [2];
  logic [16:0] threshold;
  logic        energy_slot;
  logic        restore_carry;
  logic        job_late;
  logic        late;

  assign job_idle = job_state == J_IDLE;

  // pick the lane result the job is working on
  logic        lane_counted;
  logic [5:0]  lane_lag_sel;
  logic        lane_pair_sel;
  logic        lane_present;
  cplx16_t     corr_sel;
  logic [15:0] power_sel;
  logic [15:0] power0_sel;
  logic        restart_next;
  logic        valid_next;

  always_comb begin
    lane_counted = 1'b0;
    lane_lag_sel = '0;
    lane_pair_sel = 1'b0;
    lane_present = 1'b0;
    corr_sel = '0;
    power_sel = '0;
    for (int l = 0; l < SCAN_LANES; l++) begin
      if (job_lane == 3'(l)) begin
        lane_present = job_mask[l];
        lane_counted = win_counted[l];
        lane_lag_sel = lane_lag[l];
        lane_pair_sel = lane_pair[l];
        corr_sel = win_corr[l][issue_cand[3]][issue_cand[2:0]];
        power_sel = win_power[l][job_cand[2:0]];
      end
    end
    power0_sel = win_power[0][snap_k[{job_pair, job_energy[1]}][job_energy[0]]];
    restart_next = lane_lag_sel[1:0] == 2'd0;
    valid_next = restart_next
               | (blk_valid[lane_pair_sel] & (last_lag[lane_pair_sel] + 6'd1 == lane_lag_sel));
  end

  // divider for S = floor(|a|2 / (4 p))
  logic [15:0] div_rem;
  logic [15:0] div_num;
  logic [15:0] div_quot;
  logic [15:0] div_p;
  logic [4:0]  div_count;
  logic [16:0] div_trial;

  assign div_trial = {div_rem, div_num[15]} - {1'b0, div_p};

  // E = min(65535, rne(q * p0, 11))
  logic [20:0] energy_round;
  logic [15:0] energy_value;
  logic [15:0] energy_pick;

  assign energy_round = {1'b0, mac_result[30:11]}
                      + {20'd0, mac_result[10] & ((|mac_result[9:0]) | mac_result[11])};
  assign energy_value = (|energy_round[20:16]) ? 16'hffff : energy_round[15:0];
  assign energy_pick = (energy[1] < energy[0]) ? energy[1] : energy[0];

  // merge the new S values into the old word
  logic [63:0] merged;
  logic [15:0] field_value;
  logic [1:0]  track_branch;
  logic [2:0]  track_k;
  logic        track_active;
  logic        track_take;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      if (job_restart) begin
        merged[16 * f +: 16] = score_buf[f];
      end else begin
        merged[16 * f +: 16] = add_sat(score_rd[16 * f +: 16], score_buf[f]);
      end
    end
    field_value = score_word[16 * job_field +: 16];
    track_branch = {job_pair, job_cand[3]};
    track_k = {job_cand[2], job_field};
    track_active = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (snap_k[track_branch][s] == track_k && snap_j[track_branch][s] == job_col) begin
        track_active = 1'b1;
      end
    end
    track_take = elig_bits[track_branch][track_k] & ~track_active
               & (~best_valid[job_cand[3]] | (field_value > best_score[job_cand[3]]));
  end

  // score SRAM use by the job
  logic score_read_elig;
  logic score_read_rmw;
  logic score_write_rmw;
  logic in_access_window;
  logic in_read_window;
  logic mac_job_grant;
  logic restore_issue;

  assign in_access_window = active & (phase >= 4'd2) & (phase <= 4'd13);
  assign in_read_window = active & (phase >= 4'd4) & (phase <= 4'd12);
  assign score_read_elig = active & (job_state == J_ELIG) & elig_need & (phase == 4'd12);
  assign score_read_rmw = in_read_window & (job_state == J_RMW_READ);
  assign score_write_rmw = in_access_window & (job_state == J_RMW_WRITE);
  assign mac_job_grant = ~restore_issue;
  assign mag_issue = mac_job_grant & (issue_cand != 5'd16) & ~in_flight & ~mag_ready
                   & (job_state != J_IDLE) & (job_state != J_LANE);

  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      score_capture_sel <= 1'b0;
    end else begin
      score_capture_sel <= score_read_elig | score_read_rmw;
    end
  end

  // pending swap and write-back state of each branch
  pend_state_t pend_state [4];
  logic [10:0] pend_wait [4];
  wb_state_t   wb_state [4];
  logic [1:0]  wb_count [4];
  logic [2:0]  wb_k [4];
  logic [3:0]  wb_j [4];
  logic [4:0]  restore_op;
  logic [3:0]  restore_index;
  logic [3:0]  restore_done;
  logic [3:0]  run_mask;
  logic        run_start;
  logic        run_early;
  logic        restore_sel;
  logic        restore_next;
  logic [1:0]  decide_branch;
  logic [10:0] decide_wait;
  logic        schedule;

  // slots left before the restore slot; the true distance is below 2048
  assign decide_branch = {job_pair, job_energy[1]};
  assign decide_wait = job_restore_slot[10:0] - slot_n[10:0];

  // a decision is too late once the restore slot n_s - 2 has begun
  assign late = job_late | ((slot_n == job_restore_slot) & (phase != 4'd0));

  assign schedule = (job_state == J_DECIDE) & ~job_blocked[decide_branch] & ~late
                  & best_valid[job_energy[1]] & ({1'b0, best_score[job_energy[1]]} > threshold);

  // p = 0 gives 0, and a quotient of 2**16 or more is held at 65535
  logic        div_short;
  logic [16:0] restore_low;

  assign div_short = (power_sel == 16'd0) | ({2'd0, mag_scaled[29:16]} >= power_sel);
  assign restore_low = {1'b0, slot_n[15:0]} + ((17'd128 << phase[1:0]) - 17'd2);

  // clock gates of the job's data banks
  localparam int BANK_RESTORE = 0;
  localparam int BANK_ELIG = 1;
  localparam int BANK_MAG = 2;
  localparam int BANK_DIVIDER = 3;
  localparam int BANK_SCORES = 4;
  localparam int BANK_WORD = 5;
  localparam int BANK_BEST0 = 6;
  localparam int BANK_BEST1 = 7;
  localparam int BANK_ENERGY = 8;
  localparam int BANKS = 9;

  logic [BANKS-1:0] bank_en;
  logic             bank_clk [BANKS];

  assign bank_en[BANK_RESTORE] = window_event | ((job_state == J_ELIG) & restore_carry);
  assign bank_en[BANK_ELIG] = job_state == J_ELIG_EXTRACT;
  assign bank_en[BANK_MAG] = job_result & in_flight;
  assign bank_en[BANK_DIVIDER] = ((job_state == J_NEXT) & mag_ready) | ((job_state == J_DIVIDE) & (div_count != 5'd0));
  assign bank_en[BANK_SCORES] = (job_state == J_DIVIDE) & (div_count == 5'd0);
  assign bank_en[BANK_WORD] = job_state == J_RMW_MERGE;
  assign bank_en[BANK_BEST0] = (job_state == J_TRACK) & job_decide & track_take & ~job_cand[3];
  assign bank_en[BANK_BEST1] = (job_state == J_TRACK) & job_decide & track_take & job_cand[3];
  assign bank_en[BANK_ENERGY] = (job_state == J_ENERGY_WAIT) & job_result;

  for (genvar g = 0; g < BANKS; g++) begin : g_bank
    pimc_icg u_gate (
      .clk     (clk),
      .en      (active & bank_en[g]),
      .test_en (test_en),
      .gclk    (bank_clk[g])
    );
  end

  // n_s - 2 = m_last + 2**W + 2, the high half one cycle later
  always_ff @(posedge bank_clk[BANK_RESTORE]) begin
    if (job_state == J_IDLE) begin
      job_restore_slot[15:0] <= restore_low[15:0];
      job_restore_slot[31:16] <= slot_n[31:16];
    end else begin
      job_restore_slot[31:16] <= job_restore_slot[31:16] + 16'd1;
    end
  end

  always_ff @(posedge bank_clk[BANK_ELIG]) begin
    for (int b = 0; b < 4; b++) begin
      elig_bits[b] <= score_rd[8 * (4 * int'(elig_col[0]) + b) +: 8];
    end
  end

  always_ff @(posedge bank_clk[BANK_MAG]) begin
    mag_scaled <= mac_result[31:2];
  end

  // divide one quotient bit a cycle
  always_ff @(posedge bank_clk[BANK_DIVIDER]) begin
    if (job_state == J_NEXT) begin
      div_p <= power_sel;
      div_num <= mag_scaled[15:0];
      div_rem <= {2'd0, mag_scaled[29:16]};
      div_quot <= (power_sel == 16'd0) ? 16'd0 : 16'hffff;
    end else begin
      if (!div_trial[16]) begin
        div_rem <= div_trial[15:0];
      end else begin
        div_rem <= {div_rem[14:0], div_num[15]};
      end
      div_num <= {div_num[14:0], 1'b0};
      div_quot <= {div_quot[14:0], ~div_trial[16]};
    end
  end

  // collect the four S of one score word, kernel 4w first
  always_ff @(posedge bank_clk[BANK_SCORES]) begin
    for (int f = 0; f < 3; f++) begin
      score_buf[f] <= score_buf[f + 1];
    end
    score_buf[3] <= div_quot;
  end

  always_ff @(posedge bank_clk[BANK_WORD]) begin
    score_word <= merged;
  end

  // keep the best candidate of each branch of the pair
  for (genvar h = 0; h < 2; h++) begin : g_best
    logic [15:0] score;
    logic [2:0]  k;

    always_ff @(posedge bank_clk[BANK_BEST0 + h]) begin
      score <= field_value;
      k <= track_k;
    end

    assign best_score[h] = score;
    assign best_k[h] = k;
  end

  // E of slot 0 arrives first
  always_ff @(posedge bank_clk[BANK_ENERGY]) begin
    energy[0] <= energy[1];
    energy[1] <= energy_value;
  end

  // run the scoring job
  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      job_state <= J_IDLE;
      job_lane <= '0;
      job_mask <= '0;
      job_blocked <= '0;
      elig_need <= 1'b0;
      blk_valid[0] <= 1'b0;
      blk_valid[1] <= 1'b0;
      last_lag[0] <= '0;
      last_lag[1] <= '0;
      job_decide <= 1'b0;
      best_valid[0] <= 1'b0;
      best_valid[1] <= 1'b0;
      div_count <= '0;
      issue_cand <= 5'd16;
      in_flight <= 1'b0;
      mag_ready <= 1'b0;
      job_late <= 1'b0;
      restore_carry <= 1'b0;
    end else begin
      if (job_state == J_IDLE || job_state == J_ELIG) begin
        job_late <= 1'b0;
      end else begin
        job_late <= late;
      end
      case (job_state)
        J_IDLE: begin
          if (window_event) begin
            job_mask <= done_rise;
            job_lane <= '0;
            restore_carry <= restore_low[16];
            for (int b = 0; b < 4; b++) begin
              job_blocked[b] <= pend_state[b] != P_IDLE;
            end
            elig_need <= elig_need_next;
            elig_col <= elig_col_next;
            job_state <= J_ELIG;
          end
        end

        J_ELIG: begin
          restore_carry <= 1'b0;
          if (!elig_need) begin
            job_state <= J_LANE;
          end else if (score_read_elig) begin
            job_state <= J_ELIG_CAPTURE;
          end
        end

        J_ELIG_CAPTURE: begin
          job_state <= J_ELIG_EXTRACT;
        end

        J_ELIG_EXTRACT: begin
          job_state <= J_LANE;
        end

        J_LANE: begin
          if (job_lane == 3'(SCAN_LANES)) begin
            job_state <= J_IDLE;
          end else if (!lane_present) begin
            job_lane <= job_lane + 3'd1;
          end else if (!lane_counted) begin
            blk_valid[lane_pair_sel] <= 1'b0;
            job_lane <= job_lane + 3'd1;
          end else begin
            blk_valid[lane_pair_sel] <= valid_next;
            last_lag[lane_pair_sel] <= lane_lag_sel;
            job_decide <= valid_next & (lane_lag_sel[1:0] == 2'd3);
            job_restart <= restart_next;
            job_pair <= lane_pair_sel;
            job_col <= lane_lag_sel[5:2];
            job_cand <= '0;
            issue_cand <= '0;
            best_valid[0] <= 1'b0;
            best_valid[1] <= 1'b0;
            job_state <= J_NEXT;
          end
        end

        J_NEXT: begin
          if (mag_ready) begin
            div_count <= div_short ? 5'd0 : 5'd16;
            job_state <= J_DIVIDE;
          end
        end

        J_DIVIDE: begin
          if (div_count != 5'd0) begin
            div_count <= div_count - 5'd1;
          end else begin
            if (job_cand[1:0] == 2'd3) begin
              job_state <= J_RMW_READ;
            end else begin
              job_cand <= job_cand + 4'd1;
              job_state <= J_NEXT;
            end
          end
        end

        J_RMW_READ: begin
          if (score_read_rmw) begin
            job_state <= J_RMW_CAPTURE;
          end
        end

        J_RMW_CAPTURE: begin
          job_state <= J_RMW_MERGE;
        end

        J_RMW_MERGE: begin
          job_state <= J_RMW_WRITE;
        end

        J_RMW_WRITE: begin
          if (score_write_rmw) begin
            job_field <= '0;
            job_state <= J_TRACK;
          end
        end

        J_TRACK: begin
          if (job_decide && track_take) begin
            best_valid[job_cand[3]] <= 1'b1;
          end
          if (job_decide && job_field != 2'd3) begin
            job_field <= job_field + 2'd1;
          end else if (job_cand != 4'd15) begin
            job_cand <= job_cand + 4'd1;
            job_state <= J_NEXT;
          end else if (job_decide) begin
            job_energy <= 2'd0;
            job_state <= J_ENERGY;
          end else begin
            job_lane <= job_lane + 3'd1;
            job_state <= J_LANE;
          end
        end

        J_ENERGY: begin
          if (mac_job_grant) begin
            job_state <= J_ENERGY_WAIT;
          end
        end

        J_ENERGY_WAIT: begin
          if (job_result) begin
            if (job_energy[0]) begin
              job_state <= J_THRESHOLD;
            end else begin
              job_energy <= job_energy + 2'd1;
              job_state <= J_ENERGY;
            end
          end
        end

        J_THRESHOLD: begin
          job_state <= J_DECIDE;
        end

        J_DECIDE: begin
          if (job_energy[1]) begin
            job_lane <= job_lane + 3'd1;
            job_state <= J_LANE;
          end else begin
            job_energy <= 2'd2;
            job_state <= J_ENERGY;
          end
        end

        default: begin
          job_state <= J_IDLE;
        end
      endcase

      // fetch |a|2 of the next candidate while the divider works on this one
      if (mag_issue) begin
        issue_cand <= issue_cand + 5'd1;
        in_flight <= 1'b1;
      end
      if (job_result && in_flight) begin
        mag_ready <= 1'b1;
        in_flight <= 1'b0;
      end
      if (job_state == J_NEXT && mag_ready) begin
        mag_ready <= 1'b0;
      end
    end
  end

  // form E + (E >> HYST) of the weaker active slot in J_THRESHOLD
  always_ff @(posedge clk_run) begin
    energy_slot <= energy[1] < energy[0];
    threshold <= {1'b0, energy_pick} + {1'b0, energy_pick >> snap_hyst};
  end

  // MAC requests
  always_comb begin
    mac_issue = 1'b0;
    mac_owner = 1'b0;
    mac_accumulate = 1'b0;
    if (restore_issue) begin
      mac_issue = 1'b1;
      mac_owner = 1'b1;
      mac_accumulate = restore_index[1:0] != 2'd0;
    end else if (mag_issue) begin
      mac_issue = 1'b1;
    end else if (job_state == J_ENERGY) begin
      mac_issue = 1'b1;
    end
  end

  // MAC operands
  // The operand registers load only in active cycles, so the restore choice here leaves out the
  // stall, which reaches the selector late. In an active cycle it equals restore_issue.
  assign restore_sel = run_early | (restore_op != 5'd16);

  always_comb begin
    mac_x1 = '0;
    mac_y1 = '0;
    mac_x2 = '0;
    mac_y2 = '0;
    if (restore_sel) begin
      mac_x1 = magnitude(swap_coef[restore_index[3:2]][restore_index[1:0]].i);
      mac_y1 = mac_x1;
      mac_x2 = magnitude(swap_coef[restore_index[3:2]][restore_index[1:0]].q);
      mac_y2 = mac_x2;
    end else if (mag_issue) begin
      mac_x1 = magnitude(corr_sel.i);
      mac_y1 = mac_x1;
      mac_x2 = magnitude(corr_sel.q);
      mac_y2 = mac_x2;
    end else if (job_state == J_ENERGY) begin
      mac_x1 = snap_q[{job_pair, job_energy[1]}][job_energy[0]];
      mac_y1 = power0_sel;
    end
  end

  // carry out scheduled swaps: restore in slot n_s - 2, swap at phase 14 of n_s - 1, write back in n_s + 3
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      restoring[b] = pend_state[b] == P_RESTORE;
    end
  end

  // form |c|2 of all sixteen taps from phase 5 of a restore slot, one tap a cycle
  // Decide the start of a run in phase 4, from the restore states that phase 5 will see, so that the
  // operand multiplexers take a register. Slots never stall inside, so phase 5 follows phase 4 and is
  // active.
  assign restore_next = (|restoring) | (schedule & (decide_wait == 11'd0) & (pend_state[decide_branch] == P_IDLE));

  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      run_early <= 1'b0;
    end else begin
      run_early <= (phase == 4'd4) & restore_next;
    end
  end

  assign run_start = run_early;
  assign restore_issue = run_start | (active & (restore_op != 5'd16));
  assign restore_index = run_start ? 4'd0 : restore_op[3:0];

  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      swap_valid <= '0;
      restore_op <= 5'd16;
      restore_done <= '0;
      run_mask <= '0;
      result_mask <= '0;
      coef_capture_lo <= 1'b0;
      coef_capture_hi <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        pend_state[b] <= P_IDLE;
        wb_state[b] <= WB_IDLE;
      end
    end else begin
      coef_capture_lo <= phase == 4'd2;
      coef_capture_hi <= phase == 4'd3;

      if (run_start) begin
        restore_op <= 5'd1;
        run_mask <= restoring;
      end else if (restore_issue) begin
        restore_op <= restore_op + 5'd1;
      end
      if (restore_result) begin
        restore_done <= restore_done + 4'd1;
        if (restore_done == 4'd0) begin
          result_mask <= run_mask;
        end
      end

      for (int b = 0; b < 4; b++) begin
        swap_valid[b] <= 1'b0;

        case (pend_state[b])
          P_IDLE: begin
            if (schedule && decide_branch == 2'(b)) begin
              pend_wait[b] <= decide_wait;
              pend_state[b] <= (decide_wait == 11'd0) ? P_RESTORE : P_WAIT;
            end
          end

          P_WAIT: begin
            if (slot_start) begin
              pend_wait[b] <= pend_wait[b] - 11'd1;
              if (pend_wait[b] == 11'd1) begin
                pend_state[b] <= P_RESTORE;
              end
            end
          end

          P_RESTORE: begin
            if (slot_start) begin
              pend_state[b] <= P_SWAP;
            end
          end

          default: begin
            if (phase == 4'd13) begin
              swap_valid[b] <= 1'b1;
            end
            if (phase == 4'd14) begin
              pend_state[b] <= P_IDLE;
              wb_count[b] <= '0;
              wb_state[b] <= WB_COUNT;
            end
          end
        endcase

        case (wb_state[b])
          WB_COUNT: begin
            if (slot_start) begin
              wb_count[b] <= wb_count[b] + 2'd1;
              if (wb_count[b] == 2'd3) begin
                wb_state[b] <= WB_WRITE;
              end
            end
          end

          WB_WRITE: begin
            if (phase == 4'd5) begin
              wb_state[b] <= WB_IDLE;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // hold the swap target and the outgoing block of each decided branch, and the block to park
  for (genvar b = 0; b < 4; b++) begin : g_target
    logic clk_target;
    logic clk_park;

    pimc_icg u_gate_target (
      .clk     (clk),
      .en      (schedule & (decide_branch == 2'(b))),
      .test_en (test_en),
      .gclk    (clk_target)
    );

    pimc_icg u_gate_park (
      .clk     (clk),
      .en      (active & (pend_state[b] == P_SWAP) & (phase == 4'd14)),
      .test_en (test_en),
      .gclk    (clk_park)
    );

    logic       target_slot;
    logic [2:0] target_k;
    logic [3:0] target_j;
    logic [2:0] leave_k;
    logic [3:0] leave_j;
    logic [2:0] park_k;
    logic [3:0] park_j;

    always_ff @(posedge clk_target) begin
      target_slot <= energy_slot;
      target_k <= best_k[job_energy[1]];
      target_j <= job_col;
      leave_k <= snap_k[b][energy_slot];
      leave_j <= snap_j[b][energy_slot];
    end

    always_ff @(posedge clk_park) begin
      park_k <= leave_k;
      park_j <= leave_j;
    end

    assign swap_slot[b] = target_slot;
    assign swap_k[b] = target_k;
    assign swap_j[b] = target_j;
    assign wb_k[b] = park_k;
    assign wb_j[b] = park_j;
  end

  // restored coefficients straight from the park SRAM
  for (genvar b = 0; b < 4; b++) begin : g_coef
    logic [63:0] taps_lo;
    logic [63:0] taps_hi;

    always_ff @(posedge clk_coef_lo[b]) begin
      taps_lo <= park_rdata[b];
    end

    always_ff @(posedge clk_coef_hi[b]) begin
      taps_hi <= park_rdata[b];
    end

    assign swap_coef[b][0] = taps_lo[31:0];
    assign swap_coef[b][1] = taps_lo[63:32];
    assign swap_coef[b][2] = taps_hi[31:0];
    assign swap_coef[b][3] = taps_hi[63:32];
  end

  // q = rne(sum |c|2, 17), held at 65535
  logic [17:0] q_round;

  assign q_round_valid = restore_result & (restore_done[1:0] == 2'd3);
  assign q_round_branch = restore_done[3:2];
  assign q_round = {1'b0, mac_result[33:17]}
                 + {17'd0, mac_result[16] & ((|mac_result[15:0]) | mac_result[17])};

  for (genvar b = 0; b < 4; b++) begin : g_q
    logic [15:0] q_value;

    always_ff @(posedge clk_q[b]) begin
      q_value <= (|q_round[17:16]) ? 16'hffff : q_round[15:0];
    end

    assign swap_q[b] = q_value;
  end

  // drive the SRAMs: clear first, then the host, then the own accesses
  logic host_score;

  assign host_score = host_access & (host_cmd_macro == SCORE_MACRO);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic host_park;
      logic read_lo;
      logic read_hi;
      logic write_lo;
      logic write_hi;
      host_park = host_access & (host_cmd_macro == 3'(b));
      read_lo = active & restoring[b] & (phase == 4'd2);
      read_hi = active & restoring[b] & (phase == 4'd3);
      write_lo = active & (wb_state[b] == WB_WRITE) & (phase == 4'd4);
      write_hi = active & (wb_state[b] == WB_WRITE) & (phase == 4'd5);
      park_ce[b] = 1'b0;
      park_we[b] = 1'b0;
      park_addr[b] = '0;
      park_wdata[b] = '0;
      if (clearing) begin
        park_ce[b] = 1'b1;
        park_we[b] = 1'b1;
        park_addr[b] = clear_addr;
      end else if (host_park) begin
        park_ce[b] = 1'b1;
        park_we[b] = host_cmd_write;
        park_addr[b] = host_cmd_word;
        park_wdata[b] = host_cmd_wdata;
      end else if (read_lo || read_hi) begin
        park_ce[b] = 1'b1;
        park_addr[b] = {swap_k[b], swap_j[b], read_hi};
      end else if (write_lo || write_hi) begin
        park_ce[b] = 1'b1;
        park_we[b] = 1'b1;
        park_addr[b] = {wb_k[b], wb_j[b], write_hi};
        if (write_hi) begin
          park_wdata[b] = {hold_coef[b][3], hold_coef[b][2]};
        end else begin
          park_wdata[b] = {hold_coef[b][1], hold_coef[b][0]};
        end
      end
    end

    score_ce = 1'b0;
    score_we = 1'b0;
    score_addr = '0;
    score_wdata = '0;
    if (clearing) begin
      score_ce = 1'b1;
      score_we = 1'b1;
      score_addr = clear_addr;
    end else if (host_score) begin
      score_ce = 1'b1;
      score_we = host_cmd_write;
      score_addr = host_cmd_word;
      score_wdata = host_cmd_wdata;
    end else if (score_read_elig) begin
      score_ce = 1'b1;
      score_addr = {5'b10000, elig_col[3:1]};
    end else if (score_read_rmw || score_write_rmw) begin
      score_ce = 1'b1;
      score_we = score_write_rmw;
      score_addr = {1'b0, job_col, job_pair, job_cand[3], job_cand[2]};
      score_wdata = score_word;
    end
  end

  // the host and the own accesses never meet, and own accesses stay inside phases 2 to 13
  logic own_access;
  logic wb_busy_at_swap;

  always_comb begin
    own_access = score_read_elig | score_read_rmw | score_write_rmw;
    wb_busy_at_swap = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (active && restoring[b] && (phase == 4'd2 || phase == 4'd3)) begin
        own_access = 1'b1;
      end
      if (active && wb_state[b] == WB_WRITE && (phase == 4'd4 || phase == 4'd5)) begin
        own_access = 1'b1;
      end
      if (active && pend_state[b] == P_SWAP && phase == 4'd14 && wb_state[b] != WB_IDLE) begin
        wb_busy_at_swap = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(host_access && own_access));
  assert property (@(posedge clk) disable iff (!rst_n) !(own_access && (phase < 4'd2 || phase > 4'd13)));
  assert property (@(posedge clk) disable iff (!rst_n) !wb_busy_at_swap);

  // the early run decision equals the decision in phase 5
  a_run_start: assert property (@(posedge clk) disable iff (!rst_n) run_start == (active & (phase == 4'd5) & (|restoring)));

  // the operand choice equals the request in every active cycle
  a_restore_sel: assert property (@(posedge clk) disable iff (!rst_n) !active || restore_sel == restore_issue);

endmodule
