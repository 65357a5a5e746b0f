// Kamet-PIMC top-level testbench
module pimc_tb;

  // the design's default number of scanner lanes, which the model must match
  localparam int SCAN_LANES = 1;

  // slots by which a scan of the restricted blocks is complete
  localparam int SWAP_SETTLED = SCAN_LANES == 1 ? 4200 : 3000;

  // slots at which branches 2 and 3 swap in a block j = 0 and a block j = 2, with one scanner
  // lane and 128-sample windows from the start (the decisions end windows 7 and 23)
  localparam int SWAP_FIRST = 8 * 128 - 1 + 128 + 4;
  localparam int SWAP_LAST = 24 * 128 - 1 + 128 + 4;

  // slot at which branch 3 swaps in a block j = 3 (the decision ends window 31)
  localparam int SWAP_ENERGY = 32 * 128 - 1 + 128 + 4;

  // ends of the transmit range, RMS of each part as a fraction of full scale
  localparam real LEVEL_LOW = 0.15;
  localparam real LEVEL_HIGH = 0.35;


  import pimc_pkg::*;
  import pimc_model_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_GAIN = 12'h00C;
  localparam logic [11:0] ADDR_TRIPLE0 = 12'h010;
  localparam logic [11:0] ADDR_TRIPLE1 = 12'h014;
  localparam logic [11:0] ADDR_COMMIT = 12'h018;
  localparam logic [11:0] ADDR_SRAM_ADDR = 12'h020;
  localparam logic [11:0] ADDR_SRAM_WDATA0 = 12'h024;
  localparam logic [11:0] ADDR_SRAM_WDATA1 = 12'h028;
  localparam logic [11:0] ADDR_SRAM_CMD = 12'h02C;
  localparam logic [11:0] ADDR_SRAM_RDATA0 = 12'h030;
  localparam logic [11:0] ADDR_SRAM_RDATA1 = 12'h034;
  localparam logic [11:0] ADDR_CFG_INDEX = 12'h040;
  localparam logic [11:0] ADDR_CFG_COUNT = 12'h044;
  localparam logic [11:0] ADDR_STATUS = 12'h048;

  // reset values and field masks
  localparam logic [31:0] ID_VALUE = 32'h504D_4331;
  localparam logic [31:0] CTRL_RESET = 32'h0000_006F;
  localparam logic [31:0] STEP_RESET = 32'h0003_0204;
  localparam logic [31:0] GAIN_RESET = 32'h0010_0100;
  localparam logic [31:0] TRIPLE0_RESET = 32'h130E_3924;
  localparam logic [31:0] TRIPLE1_RESET = 32'h0F3A_2510;
  localparam logic [31:0] CTRL_MASK = 32'h0000_007F;
  localparam logic [31:0] STEP_MASK = 32'h0003_070F;
  localparam logic [31:0] GAIN_MASK = 32'hFFFF_0FFF;
  localparam logic [31:0] TRIPLE_MASK = 32'h3F3F_3F3F;
  localparam logic [31:0] SRAM_ADDR_MASK = 32'h0000_07FF;
  localparam int STATUS_READY = 0;
  localparam int STATUS_LISTS_LOST = 1;
  localparam int STATUS_BUSY = 2;
  localparam int SCORE_MACRO = 4;
  localparam int LIST_WORD = 128;

  // timing figures from the documents
  localparam real LINE_PERIOD = 1000.0 / 61.44;
  localparam longint SLOT_CYCLES = 16;
  localparam longint CLEAR_CYCLES = 256;
  localparam int MAX_LATENCY = 6;
  localparam int MAX_TX_LEAD = 4;
  localparam longint RESET_SETTLE = 4;
  localparam int AHB_TIMEOUT = 4000;
  localparam int HREADYOUT_LIMIT = 64;

  // clocks
  real period_ns = 1.0;
  real hclk_period_ns = 4.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  // ports
  logic rst_n = 1'b1;
  logic hresetn = 1'b0;
  logic [3:0] tx_valid = '0;
  logic [3:0] tx_ready;
  logic [47:0] tx_i = '0;
  logic [47:0] tx_q = '0;
  logic [3:0] rx_valid = '0;
  logic [3:0] rx_ready;
  logic [63:0] rx_i = '0;
  logic [63:0] rx_q = '0;
  logic [3:0] cor_valid;
  logic [3:0] cor_ready = 4'hF;
  logic [63:0] cor_i;
  logic [63:0] cor_q;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pimc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_i          (tx_i),
    .tx_q          (tx_q),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_i          (rx_i),
    .rx_q          (rx_q),
    .cor_valid     (cor_valid),
    .cor_ready     (cor_ready),
    .cor_i         (cor_i),
    .cor_q         (cor_q),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // single slave, so the bus returns its own ready
  assign ahb_hready = ahb_hreadyout;

  // run settings
  string test_name = "workload";
  int seed = 1;
  bit keep_going = 1'b0;
  int errors = 0;
  longint watchdog_cycles = 250000;
  bit power_window = 1'b0;
  pimc_model model;

  // random streams
  localparam int DATA = 0;
  localparam int CONTROL = 1;
  localparam int FLOW = 2;
  longint unsigned random_state [3] = '{64'h9E37_79B9_7F4A_7C15, 64'hD1B5_4A32_D192_ED03, 64'h8CB9_2BA7_2F3D_8DD7};
  longint unsigned sample_key = 64'h6A09_E667_F3BC_C908;

  // stimulus scene
  typedef struct {
    int a;
    int b;
    int c;
    int lag;
    real gain_i [4];
    real gain_q [4];
  } path_t;

  path_t paths[$];
  real tx_amplitude = 1400.0;
  real noise_amplitude = 100.0;
  real directed_rx_amplitude = 20000.0;
  int directed_samples = 0;
  bit gaussian = 1'b0;
  int level_kernel [2] = '{0, 0};
  real tx_rms = 0.0;
  real noise_rms = 0.0;

  // source and sink behaviour
  typedef enum int {TX_ALWAYS, TX_LINE, TX_RANDOM} tx_mode_t;
  typedef enum int {RX_ALWAYS, RX_LEAD, RX_LINE, RX_RANDOM} rx_mode_t;

  tx_mode_t tx_mode = TX_ALWAYS;
  rx_mode_t rx_mode = RX_ALWAYS;
  int rx_lead = 2;
  real line_start = 0.0;
  int tx_rise_percent = 30;
  int rx_rise_percent = 50;
  int cor_ready_percent = 100;
  bit cor_bursts = 1'b0;
  int burst_left [4] = '{0, 0, 0, 0};
  bit burst_ready [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic [3:0] rx_stopped = '0;
  bit sources_held = 1'b1;
  int sample_limit = 32'h7FFF_FFFF;
  bit check_latency = 1'b1;
  bit check_tx_lead = 1'b1;

  // core reset requests, served by the clk process
  int reset_request = 0;
  int reset_left = 0;
  longint reset_fall = 0;
  longint reset_rise = -1000;
  bit started = 1'b0;
  bit pulse_armed = 1'b0;
  int pulse_branch = 0;
  int tx_hold_at = 32'h7FFF_FFFF;

  // epoch records
  logic [47:0] tx_data_i[$];
  logic [47:0] tx_data_q[$];
  cplx16_t rx_data[4][$];
  int tx_taken[4] = '{default: 0};
  int rx_taken[4] = '{default: 0};
  bit tx_pending[4] = '{default: 1'b0};
  bit rx_pending[4] = '{default: 1'b0};
  longint tx_offer_cycle[4] = '{default: 0};
  longint rx_offer_cycle[4] = '{default: 0};
  longint tx_time[$];
  cplx16_t rx_record[4][$];
  longint rx_time[4][$];
  cplx16_t cor_record[4][$];
  bit cor_seen[4] = '{default: 1'b0};
  longint cor_first[4] = '{default: 0};
  bit cor_waiting[4] = '{default: 1'b0};
  cplx16_t cor_held[4] = '{default: '0};

  typedef struct {
    int unsigned index;
    cfg_image_t image;
  } transfer_t;

  typedef struct {
    int number;
    logic [63:0] data;
    string what;
  } sram_read_t;

  transfer_t transfers[$];
  sram_read_t sram_reads[$];
  int unsigned watch_list[$];
  int transfer_count = 0;
  int epoch = 0;

  // statistics of the current phase
  int max_latency = 0;
  longint max_tx_wait = 0;
  longint max_rx_wait = 0;
  longint rx_wait_low [4] = '{default: 0};
  longint rx_wait_high [4] = '{default: 0};
  int max_tx_lead = 0;

  // register shadow, as the register file holds it
  logic [31:0] shadow_ctrl = CTRL_RESET;
  logic [31:0] shadow_step = STEP_RESET;
  logic [31:0] shadow_gain = GAIN_RESET;
  logic [31:0] shadow_triple0 = TRIPLE0_RESET;
  logic [31:0] shadow_triple1 = TRIPLE1_RESET;
  logic [31:0] shadow_sram_addr = '0;
  logic [31:0] shadow_wdata0 = '0;
  logic [31:0] shadow_wdata1 = '0;
  logic [511:0] lists = '0;

  // ------------------------------------------------------------------
  // reporting

  function automatic void note(string message);
    $display("%9d  %s: %s", cycle, test_name, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%9d  BENCH FAIL %s: %s", cycle, test_name, message);
    if (!keep_going) begin
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // random numbers (xorshift64*, own streams so that runs repeat on any simulator)

  function automatic int unsigned next_random(int stream);
    longint unsigned state;
    longint unsigned mixed;
    state = random_state[stream];
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    random_state[stream] = state;
    mixed = state * 64'h2545_F491_4F6C_DD1D;
    return mixed[63:32];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    int unsigned span;
    int unsigned draw;
    span = int'(high - low + 1);
    draw = next_random(stream);
    return low + int'(draw % span);
  endfunction

  function automatic real random_unit(int stream);
    int unsigned draw;
    draw = next_random(stream);
    return real'(draw) / 4294967296.0;
  endfunction

  // sample values hash their index, so that the stimulus does not depend on the core's timing
  function automatic real sample_unit(int kind, int branch, int n);
    longint unsigned x;
    x = sample_key ^ (longint'(epoch) << 48) ^ (longint'(kind) << 40) ^ (longint'(branch) << 36) ^ longint'(n);
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return real'(x[63:32]) / 4294967296.0;
  endfunction

  function automatic bit chance(int stream, int percent);
    int draw;
    if (percent >= 100) begin
      return 1'b1;
    end
    draw = random_range(stream, 0, 99);
    return draw < percent;
  endfunction

  // ------------------------------------------------------------------
  // stimulus

  function automatic int saturate16(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 32767) begin
      return 32767;
    end
    if (rounded < -32768) begin
      return -32768;
    end
    return rounded;
  endfunction

  function automatic path_t make_path(int a, int b, int c, int lag, real gain);
    path_t path;
    real angle;
    path.a = a;
    path.b = b;
    path.c = c;
    path.lag = lag;
    for (int branch = 0; branch < 4; branch++) begin
      angle = 6.283185307 * random_unit(DATA);
      path.gain_i[branch] = gain * $cos(angle);
      path.gain_q[branch] = gain * $sin(angle);
    end
    return path;
  endfunction

  // directed samples for the 8-bit narrowing, x0 to x3 on the real axis: kernel 0 of the
  // default table comes out at 0x000C, 0x0008, 0x0018 and their negatives (0x0008 and 0x0018
  // are rounding ties), then at -8192 and about -16384, where the narrowing saturates. A 12-bit
  // sample cannot make a kernel beyond 0x4000.
  function automatic void directed_tx(int n, output logic [47:0] value_i, output logic [47:0] value_q);
    int pattern [8][4] = '{
      '{1536, 1024, 8, 1536},
      '{1024, 1024, 8, 1024},
      '{1024, 1024, 24, 1024},
      '{1536, 1024, -8, 1536},
      '{1024, 1024, -24, 1024},
      '{-2048, -2048, -2048, -2048},
      '{-2048, -2048, -2048, 2047},
      '{2047, 2047, 2047, -2048}
    };
    value_i = '0;
    value_q = '0;
    if (n % 8 != 0) begin
      return;
    end
    for (int branch = 0; branch < 4; branch++) begin
      value_i[12 * branch +: 12] = 12'(pattern[(n / 8) % 8][branch]);
    end

    // x0 = -2048-2048j and x1 = -2048+2047j give kernel 0 at -16380
    if ((n / 8) % 8 == 6) begin
      value_q[11:0] = 12'(-2048);
      value_q[23:12] = 12'(2048 - 1);
    end
  endfunction

  // complex Gaussian pair from two hashed uniforms (Box-Muller), unit RMS in each part
  function automatic void gaussian_of(int kind, int branch, int n, output real value_i, output real value_q);
    real radius;
    real angle;
    radius = $sqrt(-2.0 * $ln(1.0 - sample_unit(kind, branch, n)));
    angle = 6.283185307 * sample_unit(kind + 1, branch, n);
    value_i = radius * $cos(angle);
    value_q = radius * $sin(angle);
  endfunction

  function automatic int saturate12(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 2047) begin
      return 2047;
    end
    if (rounded < -2048) begin
      return -2048;
    end
    return rounded;
  endfunction

  function automatic void make_tx(int n);
    logic [47:0] value_i;
    logic [47:0] value_q;
    real part_i;
    real part_q;
    int m;
    while (tx_data_i.size() <= n) begin
      m = tx_data_i.size();
      if (m < directed_samples) begin
        directed_tx(m, value_i, value_q);
      end else if (gaussian) begin
        for (int branch = 0; branch < 4; branch++) begin
          gaussian_of(0, branch, m, part_i, part_q);
          value_i[12 * branch +: 12] = 12'(saturate12(part_i * tx_rms));
          value_q[12 * branch +: 12] = 12'(saturate12(part_q * tx_rms));
        end
      end else begin
        for (int branch = 0; branch < 4; branch++) begin
          value_i[12 * branch +: 12] = 12'(int'((2.0 * sample_unit(0, branch, m) - 1.0) * tx_amplitude));
          value_q[12 * branch +: 12] = 12'(int'((2.0 * sample_unit(1, branch, m) - 1.0) * tx_amplitude));
        end
      end
      tx_data_i.push_back(value_i);
      tx_data_q.push_back(value_q);
    end
  endfunction

  function automatic void kernel_of(int n, path_t path, output real kernel_i, output real kernel_q);
    real ai;
    real aq;
    real bi;
    real bq;
    real ci;
    real cq;
    real pi;
    real pq;
    ai = real'(signed'(tx_data_i[n][12 * path.a +: 12]));
    aq = real'(signed'(tx_data_q[n][12 * path.a +: 12]));
    bi = real'(signed'(tx_data_i[n][12 * path.b +: 12]));
    bq = real'(signed'(tx_data_q[n][12 * path.b +: 12]));
    ci = real'(signed'(tx_data_i[n][12 * path.c +: 12]));
    cq = real'(signed'(tx_data_q[n][12 * path.c +: 12]));
    pi = ai * bi - aq * bq;
    pq = ai * bq + aq * bi;
    kernel_i = (pi * ci + pq * cq) / 1048576.0;
    kernel_q = (pq * ci - pi * cq) / 1048576.0;
  endfunction

  // receive sample: paths in Q1.15 for a Q3.13 kernel (gain g adds 4 g K LSB) plus noise
  function automatic void make_rx(int branch, int n);
    cplx16_t sample;
    real value_i;
    real value_q;
    real kernel_i;
    real kernel_q;
    real noise;
    int m;
    make_tx(n);
    while (rx_data[branch].size() <= n) begin
      m = rx_data[branch].size();
      noise = (m < directed_samples) ? directed_rx_amplitude : noise_amplitude;
      if (gaussian) begin
        gaussian_of(2, branch, m, value_i, value_q);
        value_i *= noise_rms;
        value_q *= noise_rms;
      end else begin
        value_i = (2.0 * sample_unit(2, branch, m) - 1.0) * noise;
        value_q = (2.0 * sample_unit(3, branch, m) - 1.0) * noise;
      end
      foreach (paths[p]) begin
        if (m >= paths[p].lag) begin
          kernel_of(m - paths[p].lag, paths[p], kernel_i, kernel_q);
          value_i += 4.0 * (paths[p].gain_i[branch] * kernel_i - paths[p].gain_q[branch] * kernel_q);
          value_q += 4.0 * (paths[p].gain_i[branch] * kernel_q + paths[p].gain_q[branch] * kernel_i);
        end
      end
      sample.i = 16'(saturate16(value_i));
      sample.q = 16'(saturate16(value_q));
      rx_data[branch].push_back(sample);
    end
  endfunction

  // ------------------------------------------------------------------
  // epoch bookkeeping

  function automatic int slots_now();
    int low;
    low = tx_taken[0];
    for (int b = 1; b < 4; b++) begin
      if (tx_taken[b] < low) begin
        low = tx_taken[b];
      end
    end
    return low;
  endfunction

  function automatic int tx_high();
    int high;
    high = tx_taken[0];
    for (int b = 1; b < 4; b++) begin
      if (tx_taken[b] > high) begin
        high = tx_taken[b];
      end
    end
    return high;
  endfunction

  function automatic void start_epoch();
    epoch++;
    tx_data_i.delete();
    tx_data_q.delete();
    tx_time.delete();
    for (int b = 0; b < 4; b++) begin
      rx_data[b].delete();
      rx_record[b].delete();
      rx_time[b].delete();
      cor_record[b].delete();
      tx_taken[b] = 0;
      rx_taken[b] = 0;
      tx_pending[b] = 1'b0;
      rx_pending[b] = 1'b0;
      cor_seen[b] = 1'b0;
      cor_waiting[b] = 1'b0;
    end
    transfers.delete();
    sram_reads.delete();
    watch_list.delete();
    transfer_count = 0;
    sample_limit = 32'h7FFF_FFFF;
  endfunction

  function automatic void reset_statistics();
    max_latency = 0;
    max_tx_wait = 0;
    max_rx_wait = 0;
    max_tx_lead = 0;
    for (int b = 0; b < 4; b++) begin
      rx_wait_low[b] = 1000000;
      rx_wait_high[b] = 0;
    end
  endfunction

  function automatic string show(cplx16_t value);
    return $sformatf("(%0d,%0d)", value.i, value.q);
  endfunction

  // ------------------------------------------------------------------
  // clk process: drives sources and sink at the falling edge, and books each
  // handshake of the next rising edge, so nothing races the gated core clocks

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    drive_cycle();
  end

  function automatic void drive_cycle();
    bit offer;
    int n;
    int lead;
    int low;
    cplx16_t value;

    if (cycle > watchdog_cycles) begin
      keep_going = 1'b0;
      fail("watchdog: the run did not finish");
    end

    // serve a core reset request
    if (rst_n && reset_request > 0) begin
      rst_n = 1'b0;
      reset_left = reset_request;
      reset_request = 0;
      reset_fall = cycle;
      sources_held = 1'b1;
    end else if (!rst_n) begin
      reset_left--;
      if (reset_left <= 0) begin
        rst_n = 1'b1;
        reset_rise = cycle;
      end
    end

    // judge nothing until the first reset has acted
    if (!rst_n && cycle >= reset_fall + RESET_SETTLE) begin
      started = 1'b1;
    end
    if (!started) begin
      tx_valid = '0;
      rx_valid = '0;
      cor_ready = 4'hF;
      return;
    end

    // offer transmit samples
    low = slots_now();
    for (int b = 0; b < 4; b++) begin
      n = tx_taken[b];
      if (sources_held) begin
        offer = 1'b0;
      end else if (tx_pending[b]) begin
        offer = 1'b1;
      end else if (n >= sample_limit || n >= tx_hold_at) begin
        offer = 1'b0;
      end else begin
        case (tx_mode)
          TX_LINE: offer = real'(cycle) >= line_start + real'(n) * LINE_PERIOD;
          TX_RANDOM: offer = chance(FLOW, tx_rise_percent);
          default: offer = 1'b1;
        endcase
      end
      if (offer) begin
        make_tx(n);
        tx_i[12 * b +: 12] = tx_data_i[n][12 * b +: 12];
        tx_q[12 * b +: 12] = tx_data_q[n][12 * b +: 12];
        if (!tx_pending[b]) begin
          tx_offer_cycle[b] = cycle;
        end
      end
      tx_pending[b] = offer;
      tx_valid[b] = offer;
    end

    // offer receive samples
    for (int b = 0; b < 4; b++) begin
      n = rx_taken[b];
      if (sources_held) begin
        offer = 1'b0;
      end else if (rx_pending[b]) begin
        offer = 1'b1;
      end else if (rx_stopped[b] || n >= sample_limit - 1) begin
        offer = 1'b0;
      end else begin
        case (rx_mode)
          RX_LEAD: offer = low >= n + rx_lead + 1;
          RX_LINE: offer = real'(cycle) >= line_start + real'(n + rx_lead) * LINE_PERIOD;
          RX_RANDOM: offer = chance(FLOW, rx_rise_percent);
          default: offer = 1'b1;
        endcase
      end
      if (offer) begin
        make_rx(b, n);
        rx_i[16 * b +: 16] = rx_data[b][n].i;
        rx_q[16 * b +: 16] = rx_data[b][n].q;
        if (!rx_pending[b]) begin
          rx_offer_cycle[b] = cycle;
        end
      end
      rx_pending[b] = offer;
      rx_valid[b] = offer;
    end

    // corrected-output sink, either random per cycle or stopped for stretches longer than a slot
    for (int b = 0; b < 4; b++) begin
      if (cor_bursts) begin
        if (burst_left[b] <= 0) begin
          burst_ready[b] = !burst_ready[b];
          burst_left[b] = burst_ready[b] ? random_range(FLOW, 1, 24) : random_range(FLOW, 16, 72);
        end
        burst_left[b]--;
        cor_ready[b] = burst_ready[b];
      end else begin
        cor_ready[b] = chance(FLOW, cor_ready_percent);
      end
    end

    // ports are closed from the edge that samples rst_n low until the clear has ended, so no
    // transfer is taken at the next edge
    if (cycle > reset_fall && (!rst_n || cycle < reset_rise + CLEAR_CYCLES)) begin
      if (tx_ready !== 4'h0 || rx_ready !== 4'h0 || cor_valid !== 4'h0) begin
        fail($sformatf("ports open %0d cycles after the edge that sampled rst_n low: tx_ready %b rx_ready %b cor_valid %b",
                       cycle - reset_fall - 1, tx_ready, rx_ready, cor_valid));
      end
    end

    // corrected samples leave at the next edge; a held sample must not change
    for (int b = 0; b < 4; b++) begin
      value.i = cor_i[16 * b +: 16];
      value.q = cor_q[16 * b +: 16];
      if (cor_waiting[b] && rst_n && (cor_valid[b] !== 1'b1 || value !== cor_held[b])) begin
        fail($sformatf("branch %0d dropped or changed a corrected sample before its transfer", b));
      end
      cor_waiting[b] = 1'b0;
      if (cor_valid[b] === 1'b1 && !cor_seen[b]) begin
        cor_seen[b] = 1'b1;
        cor_first[b] = cycle;
      end
      if (cor_valid[b] === 1'b1 && cor_ready[b]) begin
        n = cor_record[b].size();
        if (n >= rx_record[b].size()) begin
          fail($sformatf("branch %0d gave a corrected sample with no receive sample", b));
        end else begin
          lead = int'(cor_first[b] - rx_time[b][n]);
          if (lead > max_latency) begin
            max_latency = lead;
          end
          if (check_latency && lead > MAX_LATENCY) begin
            fail($sformatf("branch %0d sample %0d: cor_valid %0d cycles after the receive transfer", b, n, lead));
          end
        end
        cor_record[b].push_back(value);
        cor_seen[b] = 1'b0;
      end else if (cor_valid[b] === 1'b1) begin
        cor_waiting[b] = 1'b1;
        cor_held[b] = value;
      end
    end

    // receive transfers at the next edge
    for (int b = 0; b < 4; b++) begin
      if (rx_valid[b] && rx_ready[b] === 1'b1) begin
        if (pulse_armed && b == pulse_branch && rst_n) begin
          pulse_reset_now();
        end
        value.i = rx_i[16 * b +: 16];
        value.q = rx_q[16 * b +: 16];
        rx_record[b].push_back(value);
        rx_time[b].push_back(cycle + 1);
        if (cycle + 1 - rx_offer_cycle[b] > max_rx_wait) begin
          max_rx_wait = cycle + 1 - rx_offer_cycle[b];
        end
        if (cycle + 1 - rx_offer_cycle[b] > rx_wait_high[b]) begin
          rx_wait_high[b] = cycle + 1 - rx_offer_cycle[b];
        end
        if (cycle + 1 - rx_offer_cycle[b] < rx_wait_low[b]) begin
          rx_wait_low[b] = cycle + 1 - rx_offer_cycle[b];
        end
        rx_taken[b]++;
        rx_pending[b] = 1'b0;
      end
    end

    // transmit transfers at the next edge
    for (int b = 0; b < 4; b++) begin
      if (tx_valid[b] && tx_ready[b] === 1'b1) begin
        if (b == 0) begin
          tx_time.push_back(cycle + 1);
        end
        if (cycle + 1 - tx_offer_cycle[b] > max_tx_wait) begin
          max_tx_wait = cycle + 1 - tx_offer_cycle[b];
        end
        tx_taken[b]++;
        tx_pending[b] = 1'b0;
      end
    end

    // transmit runs at most four samples ahead of the slowest receive branch
    if (check_tx_lead && rst_n) begin
      low = rx_taken[0];
      for (int b = 1; b < 4; b++) begin
        if (rx_taken[b] < low) begin
          low = rx_taken[b];
        end
      end
      lead = tx_high() - low;
      if (lead > max_tx_lead) begin
        max_tx_lead = lead;
      end
      if (lead > MAX_TX_LEAD) begin
        fail($sformatf("transmit taken %0d samples ahead of receive", lead));
      end
    end
  endfunction

  // one-cycle rst_n at the edge of a receive transfer; the sources stop from the next cycle
  function automatic void pulse_reset_now();
    pulse_armed = 1'b0;
    rst_n = 1'b0;
    reset_left = 1;
    reset_fall = cycle;
    sources_held = 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // AHB-Lite master: one transfer at a time, driven and sampled at the falling hclk edge.
  // Tests post a request and wait, so that the protocol code exists once.

  typedef enum int {AHB_IDLE, AHB_ADDRESS, AHB_DATA} ahb_state_t;

  ahb_state_t ahb_state = AHB_IDLE;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [2:0] request_size = 3'd2;
  logic [1:0] request_trans = 2'b00;
  int requests_posted = 0;
  int requests_done = 0;
  logic [31:0] result_data = '0;
  bit result_error = 1'b0;
  int result_waits = 0;
  bit first_error = 1'b0;
  bit data_start = 1'b0;
  int ahb_guard = 0;
  int hreset_request = 0;
  int hreset_left = 0;
  bit hreadyout_watch = 1'b0;
  int hreadyout_low = 0;

  always @(negedge hclk) begin
    ahb_step();
  end

  // wait states beyond any transfer's own are a hang
  always @(negedge hclk) begin
    if (hreadyout_watch && ahb_hreadyout !== 1'b1) begin
      hreadyout_low++;
      if (hreadyout_low == HREADYOUT_LIMIT) begin
        fail($sformatf("ahb_hreadyout low for %0d hclk cycles", HREADYOUT_LIMIT));
      end
    end else begin
      hreadyout_low = 0;
    end
  end

  function automatic void ahb_step();

    // fabric reset; a posted transfer starts in the first cycle after it
    if (hreset_request > 0) begin
      hresetn = 1'b0;
      hreset_left = hreset_request;
      hreset_request = 0;
      return;
    end
    if (hreset_left > 0) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("AHB outputs not idle during hresetn");
      end
      hreset_left--;
      if (hreset_left > 0) begin
        return;
      end
      hresetn = 1'b1;
    end

    case (ahb_state)
      AHB_IDLE: begin
        if (requests_posted == requests_done) begin
          return;
        end
        ahb_hsel = 1'b1;
        ahb_haddr = request_address;
        ahb_htrans = request_trans;
        ahb_hwrite = request_write;
        ahb_hsize = request_size;
        ahb_guard = 0;
        ahb_state = AHB_ADDRESS;
      end
      AHB_ADDRESS: begin
        ahb_guard++;
      end
      default: begin
        if (data_start) begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
          ahb_hwdata = request_data;
          data_start = 1'b0;
        end else begin
          result_waits++;
        end
      end
    endcase

    // the address phase ends at the next edge if HREADY is high
    if (ahb_state == AHB_ADDRESS) begin
      if (ahb_hreadyout === 1'b1) begin
        ahb_state = AHB_DATA;
        data_start = 1'b1;
        result_waits = 0;
        first_error = 1'b0;
      end else if (ahb_guard > AHB_TIMEOUT) begin
        keep_going = 1'b0;
        fail($sformatf("AHB address phase at %h never accepted", request_address));
      end
      return;
    end

    // data phase: an ERROR response is HRESP high for two cycles, HREADY low in the first
    if (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1) begin
        first_error = 1'b1;
      end else if (first_error) begin
        fail("ERROR response dropped HRESP before its second cycle");
      end
      if (result_waits > AHB_TIMEOUT) begin
        keep_going = 1'b0;
        fail($sformatf("AHB data phase at %h never completed", request_address));
      end
      return;
    end

    // the transfer ends at the next edge
    result_data = ahb_hrdata;
    result_error = ahb_hresp === 1'b1;
    if (result_error && !first_error) begin
      fail($sformatf("one-cycle ERROR response at %h", request_address));
    end
    if (first_error && !result_error) begin
      fail($sformatf("ERROR response at %h ended with OKAY", request_address));
    end
    ahb_state = AHB_IDLE;
    requests_done++;
  endfunction

  // ------------------------------------------------------------------
  // run sequences, as class methods so that each is built once

  class bench_run;

    // hand the epoch to the model and compare every corrected sample
    function automatic void finalize_epoch(bit drained);
      int slots;
      int compared;
      int mismatches;
      int required;
      cplx16_t expected;
      cplx16_t model_est;

      model.reset();
      foreach (transfers[t]) begin
        model.configure(transfers[t].index, transfers[t].image);
      end
      slots = slots_now();
      for (int n = 0; n < slots; n++) begin
        model.put_tx(tx_data_i[n], tx_data_q[n]);
      end
      for (int b = 0; b < 4; b++) begin
        foreach (rx_record[b][n]) begin
          model.put_rx(b, rx_record[b][n].i, rx_record[b][n].q);
        end
      end
      foreach (watch_list[w]) begin
        model.watch(watch_list[w]);
      end
      model.run();

      // one corrected sample for every receive sample
      for (int b = 0; b < 4; b++) begin
        if (cor_record[b].size() > rx_record[b].size()) begin
          fail($sformatf("branch %0d gave %0d corrected samples for %0d receive samples", b,
                         cor_record[b].size(), rx_record[b].size()));
        end
        if (drained && cor_record[b].size() != rx_record[b].size()) begin
          fail($sformatf("branch %0d gave %0d corrected samples for %0d receive samples after draining", b,
                         cor_record[b].size(), rx_record[b].size()));
        end
        if (!drained) begin
          required = 0;
          foreach (rx_time[b][n]) begin
            if (rx_time[b][n] < reset_fall - 8) begin
              required++;
            end
          end
          if (cor_record[b].size() < required) begin
            fail($sformatf("branch %0d lost corrected samples before the reset: %0d of %0d", b,
                           cor_record[b].size(), required));
          end
        end
      end

      // bit-exact comparison
      compared = 0;
      mismatches = 0;
      for (int b = 0; b < 4; b++) begin
        foreach (cor_record[b][n]) begin
          if (!model.cor_ready(b, n)) begin
            mismatches++;
            if (mismatches <= 8) begin
              $display("           branch %0d sample %0d: the model has no corrected sample", b, n);
            end
            continue;
          end
          expected = model.cor(b, n);
          compared++;
          if (expected !== cor_record[b][n]) begin
            mismatches++;
            if (mismatches <= 8) begin
              model_est = model.est(b, n);
              $display("           branch %0d sample %0d: cor %s, model %s (rx %s, est %s)", b, n,
                       show(cor_record[b][n]), show(expected), show(rx_record[b][n]), show(model_est));
            end
          end
        end
      end

      // indirect SRAM reads
      foreach (sram_reads[r]) begin
        if (model.sram_read_data(sram_reads[r].number) !== sram_reads[r].data) begin
          mismatches++;
          $display("           SRAM read %0d (%s): %h, model %h", sram_reads[r].number, sram_reads[r].what,
                   sram_reads[r].data, model.sram_read_data(sram_reads[r].number));
        end
      end

      note($sformatf("epoch %0d: %0d slots, %0d transfers, %0d SRAM reads, %0d corrected samples compared, model made %0d swaps",
                     epoch, slots, transfers.size(), sram_reads.size(), compared, model.swaps()));
      if (mismatches > 0) begin
        fail($sformatf("epoch %0d: %0d mismatches against the model", epoch, mismatches));
      end
    endfunction

    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [2:0] size, input logic [1:0] trans,
                                output logic [31:0] read_data, output bit error, output int waits);
      request_write = write;
      request_address = address;
      request_data = data;
      request_size = size;
      request_trans = trans;
      requests_posted++;
      wait (requests_done == requests_posted);
      read_data = result_data;
      error = result_error;
      waits = result_waits;
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      int waits;
      ahb_transfer(1'b0, address, '0, 3'd2, 2'b10, data, error, waits);
      if (error) begin
        fail($sformatf("read of %h got ERROR", address));
      end
    endtask

    function automatic void shadow_reset();
      shadow_ctrl = CTRL_RESET;
      shadow_step = STEP_RESET;
      shadow_gain = GAIN_RESET;
      shadow_triple0 = TRIPLE0_RESET;
      shadow_triple1 = TRIPLE1_RESET;
      shadow_sram_addr = '0;
      shadow_wdata0 = '0;
      shadow_wdata1 = '0;
    endfunction

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      bit error;
      int waits;
      logic [31:0] unused;
      ahb_transfer(1'b1, address, data, 3'd2, 2'b10, unused, error, waits);
      if (error) begin
        fail($sformatf("write of %h to %h got ERROR", data, address));
      end
      case (address)
        ADDR_CTRL: shadow_ctrl = data & CTRL_MASK;
        ADDR_STEP: shadow_step = data & STEP_MASK;
        ADDR_GAIN: shadow_gain = data & GAIN_MASK;
        ADDR_TRIPLE0: shadow_triple0 = data & TRIPLE_MASK;
        ADDR_TRIPLE1: shadow_triple1 = data & TRIPLE_MASK;
        ADDR_SRAM_ADDR: shadow_sram_addr = data & SRAM_ADDR_MASK;
        ADDR_SRAM_WDATA0: shadow_wdata0 = data;
        ADDR_SRAM_WDATA1: shadow_wdata1 = data;
        default: ;
      endcase
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("register %h reads %h, expected %h", address, value & mask, expected & mask));
      end
    endtask

    task automatic check_reset_values();
      check_register(ADDR_CTRL, CTRL_MASK, CTRL_RESET);
      check_register(ADDR_STEP, STEP_MASK, STEP_RESET);
      check_register(ADDR_GAIN, GAIN_MASK, GAIN_RESET);
      check_register(ADDR_TRIPLE0, TRIPLE_MASK, TRIPLE0_RESET);
      check_register(ADDR_TRIPLE1, TRIPLE_MASK, TRIPLE1_RESET);
      check_register(ADDR_SRAM_ADDR, SRAM_ADDR_MASK, '0);
      check_register(ADDR_SRAM_WDATA1, '1, '0);
    endtask

    // expect a two-cycle ERROR response
    task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string why);
      bit error;
      int waits;
      logic [31:0] unused;
      ahb_transfer(write, address, 32'h0000_0001, size, 2'b10, unused, error, waits);
      if (!error) begin
        fail($sformatf("%s: expected an ERROR response at %h", why, address));
      end
      if (waits != 1) begin
        fail($sformatf("%s: ERROR response took %0d wait states, not one", why, waits));
      end
    endtask

    function automatic cfg_image_t shadow_image(bit go, bit write);
      cfg_image_t image;
      image = '0;
      image.en = shadow_ctrl[3:0];
      image.mute = shadow_ctrl[4];
      image.adapt = shadow_ctrl[5];
      image.scan = shadow_ctrl[6];
      image.mu = shadow_step[3:0];
      image.hyst = shadow_step[10:8];
      image.win = shadow_step[17:16];
      image.g0 = shadow_gain[11:0];
      image.delta = shadow_gain[31:16];
      for (int k = 0; k < 4; k++) begin
        image.triple[6 * k +: 6] = shadow_triple0[8 * k +: 6];
        image.triple[6 * (k + 4) +: 6] = shadow_triple1[8 * k +: 6];
      end
      image.sram_go = go;
      image.sram_write = write;
      image.sram_word = shadow_sram_addr[7:0];
      image.sram_macro = shadow_sram_addr[10:8];
      image.sram_wdata = {shadow_wdata1, shadow_wdata0};
      return image;
    endfunction

    // read back the index of a transfer that has been acknowledged, and keep it for the model
    task automatic record_transfer(input cfg_image_t image, input int slots_before, output int unsigned index);
      logic [31:0] count;
      logic [31:0] value;
      reg_read(ADDR_CFG_COUNT, count);
      reg_read(ADDR_CFG_INDEX, value);
      index = value;
      if (count[15:0] != 16'(transfer_count + 1)) begin
        fail($sformatf("CFG_COUNT reads %0d after transfer %0d", count[15:0], transfer_count + 1));
      end
      if (transfers.size() > 0 && index < transfers[transfers.size() - 1].index) begin
        fail($sformatf("CFG_INDEX went back from %0d to %0d", transfers[transfers.size() - 1].index, index));
      end
      if (int'(index) < slots_before - 1 || int'(index) > slots_now()) begin
        fail($sformatf("CFG_INDEX %0d outside slots %0d to %0d", index, slots_before - 1, slots_now()));
      end
      transfer_count++;
      transfers.push_back('{index: index, image: image});
    endtask

    task automatic commit(input string what, output int unsigned index);
      cfg_image_t image;
      int slots_before;
      image = shadow_image(1'b0, 1'b0);
      slots_before = slots_now();
      reg_write(ADDR_COMMIT, 32'h0000_0001);
      record_transfer(image, slots_before, index);
      if (what != "") begin
        note($sformatf("%s at index %0d", what, index));
      end
    endtask

    task automatic sram_write(input int macro, input int word, input logic [63:0] data);
      cfg_image_t image;
      int slots_before;
      int unsigned index;
      reg_write(ADDR_SRAM_ADDR, 32'(macro * 256 + word));
      reg_write(ADDR_SRAM_WDATA0, data[31:0]);
      reg_write(ADDR_SRAM_WDATA1, data[63:32]);
      image = shadow_image(1'b1, 1'b1);
      slots_before = slots_now();
      reg_write(ADDR_SRAM_CMD, 32'h0000_0001);
      record_transfer(image, slots_before, index);
    endtask

    task automatic sram_read(input int macro, input int word, input string what);
      cfg_image_t image;
      int slots_before;
      int unsigned index;
      logic [31:0] low;
      logic [31:0] high;
      reg_write(ADDR_SRAM_ADDR, 32'(macro * 256 + word));
      image = shadow_image(1'b1, 1'b0);
      slots_before = slots_now();
      reg_write(ADDR_SRAM_CMD, 32'h0000_0000);
      record_transfer(image, slots_before, index);
      reg_read(ADDR_SRAM_RDATA0, low);
      reg_read(ADDR_SRAM_RDATA1, high);
      sram_reads.push_back('{number: sram_reads.size(), data: {high, low}, what: what});
    endtask

    // a COMMIT makes no SRAM access, so the read data of the last read stays
    task automatic check_rdata_kept();
      int unsigned index;
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] last;
      last = sram_reads[sram_reads.size() - 1].data;
      reg_write(ADDR_SRAM_ADDR, 32'(SCORE_MACRO * 256 + LIST_WORD + random_range(CONTROL, 0, 7)));
      commit("", index);
      reg_read(ADDR_SRAM_RDATA0, low);
      reg_read(ADDR_SRAM_RDATA1, high);
      if ({high, low} !== last) begin
        fail($sformatf("SRAM_RDATA reads %h after a COMMIT, the last read gave %h", {high, low}, last));
      end
    endtask

    // eligibility bit of block (b, k, j)
    function automatic int score_number(int b, int k, int j);
      return (4 * j + b) * 8 + k;
    endfunction

    task automatic load_lists(input logic [511:0] eligible);
      lists = eligible;
      for (int w = 0; w < 8; w++) begin
        sram_write(SCORE_MACRO, LIST_WORD + w, eligible[64 * w +: 64]);
      end
    endtask

    task automatic read_status(output logic [31:0] status);
      reg_read(ADDR_STATUS, status);
    endtask

    task automatic wait_ready();
      logic [31:0] status;
      int guard;
      guard = 0;
      read_status(status);
      while (status[STATUS_READY] !== 1'b1) begin
        repeat (4) @(negedge hclk);
        read_status(status);
        guard++;
        if (guard > 500) begin
          keep_going = 1'b0;
          fail("STATUS.READY never rose");
        end
      end
    endtask

    // the register file sends its image by itself after a reset: wait for it and record it.
    // CFG_COUNT reads 0 after hresetn until the acknowledge of that transfer.
    task automatic await_resend(input cfg_image_t image, input string what);
      logic [31:0] count;
      logic [31:0] status;
      logic [31:0] value;
      int guard;
      guard = 0;
      reg_read(ADDR_CFG_COUNT, count);
      while (count[15:0] == 16'(transfer_count) || count[15:0] == 16'd0) begin
        repeat (4) @(negedge hclk);
        reg_read(ADDR_CFG_COUNT, count);
        guard++;
        if (guard > 500) begin
          keep_going = 1'b0;
          fail($sformatf("%s: the image was not sent again", what));
        end
      end
      read_status(status);
      while (status[STATUS_BUSY] !== 1'b0) begin
        read_status(status);
      end
      reg_read(ADDR_CFG_COUNT, count);
      if (count[15:0] != 16'(transfer_count + 1)) begin
        fail($sformatf("%s: CFG_COUNT reads %0d, expected %0d", what, count[15:0], transfer_count + 1));
      end
      reg_read(ADDR_CFG_INDEX, value);
      if (transfers.size() > 0 && value < transfers[transfers.size() - 1].index) begin
        fail($sformatf("%s: CFG_INDEX went back from %0d to %0d", what, transfers[transfers.size() - 1].index, value));
      end
      if (int'(value) > slots_now()) begin
        fail($sformatf("%s: CFG_INDEX %0d ahead of slot %0d", what, value, slots_now()));
      end
      transfer_count++;
      transfers.push_back('{index: value, image: image});
      note($sformatf("%s: image sent again, in effect at index %0d", what, value));
    endtask

    // ------------------------------------------------------------------
    // traffic control

    task automatic run_slots(input int count);
      int target;
      longint limit;
      target = slots_now() + count;
      limit = cycle + longint'(count) * 80 + 20000;
      while (slots_now() < target) begin
        @(negedge clk);
        if (cycle > limit) begin
          keep_going = 1'b0;
          fail($sformatf("traffic stopped at slot %0d, waiting for %0d", slots_now(), target));
        end
      end
    endtask

    task automatic run_until(input int target);
      if (slots_now() < target) begin
        run_slots(target - slots_now());
      end
    endtask

    task automatic random_delay(input int low, input int high);
      repeat (random_range(CONTROL, low, high)) @(negedge hclk);
    endtask

    // stop new samples, let every receive sample leave, and compare the epoch; the last
    // transmit sample has no receive sample, because its estimate needs the next slot
    task automatic drain_and_check();
      longint limit;
      bit done;
      sample_limit = tx_high() + 1;
      limit = cycle + 40000;
      done = 1'b0;
      while (!done) begin
        @(negedge clk);
        done = 1'b1;
        for (int b = 0; b < 4; b++) begin
          if (tx_taken[b] < sample_limit || rx_taken[b] < sample_limit - 1 ||
              cor_record[b].size() < rx_record[b].size()) begin
            done = 1'b0;
          end
        end
        if (cycle > limit) begin
          keep_going = 1'b0;
          fail($sformatf("draining stalled: tx %0d/%0d/%0d/%0d rx %0d/%0d/%0d/%0d of %0d", tx_taken[0], tx_taken[1],
                         tx_taken[2], tx_taken[3], rx_taken[0], rx_taken[1], rx_taken[2], rx_taken[3], sample_limit));
        end
      end
      repeat (20) @(negedge clk);
      note($sformatf("drained at %0d samples", sample_limit));
      finalize_epoch(1'b1);
    endtask

    // ------------------------------------------------------------------
    // resets

    task automatic bring_up(input bit one_edge = 1'b0);
      logic [31:0] value;
      logic [31:0] status;
      start_epoch();
      shadow_reset();

      // Power up with rst_n low for the first clk edge alone, and hresetn low for the first
      // hclk edge alone, released before the core-unavailable level has crossed into hclk.
      // This must be called at time 0. The sources offer sample 0 from the first cycle, so
      // that a port left open after that edge takes it.
      if (one_edge) begin
        rst_n = 1'b0;
        reset_left = 1;
        reset_fall = 0;
        started = 1'b1;
        sources_held = 1'b0;
        note("rst_n low for the first clk edge only, hresetn for the first hclk edge only");
        @(negedge hclk);
        hresetn = 1'b1;
      end else begin

        // rst_n starts high for a few cycles, so that the root gates see it fall
        hreset_request = 6;
        repeat (3) @(negedge clk);
        reset_request = 40;
      end

      // first transfer right after hresetn: STATUS reads its reset value, whatever the
      // register file powered up with
      if (one_edge) begin
        read_status(status);
        if (status !== 32'h0000_0006) begin
          fail($sformatf("STATUS reads %h in the first cycle after hresetn at power-on", status));
        end
      end
      reg_read(ADDR_ID, value);
      if (value !== ID_VALUE) begin
        fail($sformatf("ID reads %h", value));
      end
      read_status(status);
      if (status[STATUS_READY] !== 1'b0) begin
        fail("STATUS.READY high while the core is in reset");
      end
      expect_error(1'b1, ADDR_SRAM_CMD, 3'd2, "SRAM_CMD while the core is unavailable");

      // No transfer has been acknowledged yet, whatever the power-up state.
      check_register(ADDR_CFG_INDEX, 32'hFFFF_FFFF, 32'd0);
      check_register(ADDR_CFG_COUNT, 32'hFFFF_FFFF, 32'd0);
      check_register(ADDR_SRAM_RDATA0, 32'hFFFF_FFFF, 32'd0);
      check_register(ADDR_SRAM_RDATA1, 32'hFFFF_FFFF, 32'd0);
      sources_held = 1'b0;
      wait (rst_n == 1'b1);
      wait_ready();
      note($sformatf("core available %0d cycles after rst_n", cycle - reset_rise));
      if (cycle - reset_rise < CLEAR_CYCLES) begin
        fail("core available before the SRAM clear could have ended");
      end
      await_resend(shadow_image(1'b0, 1'b0), "bring-up");

      // The image carried no SRAM read, so SRAM_RDATA still reads its reset value.
      check_register(ADDR_SRAM_RDATA0, 32'hFFFF_FFFF, 32'd0);
      check_register(ADDR_SRAM_RDATA1, 32'hFFFF_FFFF, 32'd0);
    endtask

    task automatic clear_lists_lost();
      logic [31:0] status;
      read_status(status);
      if (status[STATUS_LISTS_LOST] !== 1'b1) begin
        fail("STATUS.LISTS_LOST not set after a reset");
      end
      reg_write(ADDR_STATUS, 32'h0000_0002);
      read_status(status);
      if (status[STATUS_LISTS_LOST] !== 1'b0 || status[STATUS_READY] !== 1'b1) begin
        fail($sformatf("STATUS reads %h after clearing LISTS_LOST", status));
      end
    endtask

    // close the epoch at the edge that samples rst_n low, so that every source offers its
    // sample 0 in the first cycle after that edge
    task automatic restart_sources();
      wait (rst_n == 1'b0);
      @(posedge clk);
      finalize_epoch(1'b0);
      start_epoch();
      sources_held = 1'b0;
    endtask

    // let every source finish its offer, then keep them idle, so that the holding registers are empty
    task automatic quiet_sources(input int cycles);
      longint limit;
      sample_limit = tx_high() + 1;
      limit = cycle + 2000;
      while (slots_now() < sample_limit || rx_pending[0] || rx_pending[1] || rx_pending[2] || rx_pending[3]) begin
        @(negedge clk);
        if (cycle > limit) begin
          keep_going = 1'b0;
          fail("sources did not go idle");
        end
      end
      repeat (cycles) @(negedge clk);
    endtask

    // rst_n alone in mid-traffic; first_access 0 reads STATUS, 1 writes COMMIT in the first hclk cycle after it
    task automatic core_reset(input int length, input int first_access);
      logic [31:0] status;
      bit error;
      int waits;
      logic [31:0] unused;
      note($sformatf("rst_n low for %0d cycles at slot %0d", length, slots_now()));
      reset_request = length;
      restart_sources();
      wait (rst_n == 1'b1);
      if (first_access == 0) begin
        read_status(status);
        if (status[STATUS_READY] !== 1'b0) begin
          fail("STATUS.READY high in the first hclk cycle after rst_n");
        end
      end else begin
        ahb_transfer(1'b1, ADDR_COMMIT, 32'h0000_0001, 3'd2, 2'b10, unused, error, waits);
        if (error || waits > 2) begin
          fail($sformatf("COMMIT while the core is unavailable: error %0d after %0d wait states", error, waits));
        end
      end
      expect_error(1'b1, ADDR_SRAM_CMD, 3'd2, "SRAM_CMD while the core is unavailable");
      wait_ready();
      await_resend(shadow_image(1'b0, 1'b0), "after rst_n");
      clear_lists_lost();
      if (lists != '0) begin
        load_lists(lists);
        note("eligibility lists loaded again");
      end
    endtask

    // a one-cycle rst_n lands before the register file has seen the core go away, so wait for
    // READY to fall before polling for the resent image
    task automatic wait_unavailable();
      logic [31:0] status;
      int guard;
      guard = 0;
      read_status(status);
      while (status[STATUS_READY] !== 1'b0) begin
        read_status(status);
        guard++;
        if (guard > 200) begin
          keep_going = 1'b0;
          fail("STATUS.READY never fell after a one-cycle rst_n");
        end
      end
    endtask

    // rst_n low for a single cycle, at the edge of a receive transfer of one branch
    task automatic pulse_reset(input int branch);
      note($sformatf("rst_n low for one cycle with a receive transfer of branch %0d, from slot %0d", branch,
                     slots_now()));
      pulse_branch = branch;
      pulse_armed = 1'b1;
      restart_sources();
      wait_unavailable();
      wait_ready();
      await_resend(shadow_image(1'b0, 1'b0), "after a one-cycle rst_n");
      clear_lists_lost();
      if (lists != '0) begin
        load_lists(lists);
        note("eligibility lists loaded again");
      end
    endtask

    // rst_n alone after the sources have gone idle, with every source offering sample 0 in the
    // first cycle after the edge that samples it
    task automatic quiet_reset(input int length);
      quiet_sources(40);
      note($sformatf("rst_n low for %0d cycles at slot %0d, sources idle for 40 cycles before", length, slots_now()));
      reset_request = length;
      restart_sources();
      wait_unavailable();
      wait_ready();
      await_resend(shadow_image(1'b0, 1'b0), "after rst_n with idle sources");
      clear_lists_lost();
      if (lists != '0) begin
        load_lists(lists);
        note("eligibility lists loaded again");
      end
    endtask

    // hresetn alone in mid-traffic; first_access 0 reads STATUS, 1 writes SRAM_WDATA0 in the first hclk cycle after it
    task automatic fabric_reset(input int length, input int first_access);
      int first;
      logic [31:0] value;
      logic [31:0] pattern;
      cfg_image_t image;
      note($sformatf("hresetn low for %0d hclk cycles at slot %0d", length, slots_now()));
      first = tx_time.size();
      hreset_request = length;
      shadow_reset();
      image = shadow_image(1'b0, 1'b0);
      if (first_access == 0) begin
        read_status(value);
        if (value !== 32'h0000_0006) begin
          fail($sformatf("STATUS reads %h in the first cycle after hresetn", value));
        end
      end else begin
        pattern = next_random(CONTROL);
        reg_write(ADDR_SRAM_WDATA0, pattern);
        reg_read(ADDR_SRAM_WDATA0, value);
        if (value !== pattern) begin
          fail($sformatf("write in the first cycle after hresetn lost: SRAM_WDATA0 reads %h, written %h", value, pattern));
        end
      end
      await_resend(image, "after hresetn");

      // the core kept its traffic, one slot every 16 cycles
      for (int n = first; n + 1 < tx_time.size(); n++) begin
        if (tx_time[n + 1] - tx_time[n] != SLOT_CYCLES) begin
          fail($sformatf("slot %0d stalled during hresetn", n));
          break;
        end
      end

      // every register back at its reset value
      check_reset_values();
      clear_lists_lost();
    endtask

    // ------------------------------------------------------------------
    // checks on the recorded samples

    function automatic void check_pass_through(int b, int first, int last, string what);
      int checked;
      checked = 0;
      for (int n = first; n < last && n < cor_record[b].size(); n++) begin
        if (cor_record[b][n] !== rx_record[b][n]) begin
          fail($sformatf("%s: branch %0d sample %0d not passed through: cor %s rx %s", what, b, n,
                         show(cor_record[b][n]), show(rx_record[b][n])));
          return;
        end
        checked++;
      end
      if (checked < last - first) begin
        fail($sformatf("%s: only %0d of %0d samples of branch %0d to check", what, checked, last - first, b));
      end
    endfunction

    function automatic real mean_power(int b, int first, int last, bit corrected);
      real sum;
      cplx16_t value;
      sum = 0.0;
      for (int n = first; n < last; n++) begin
        value = corrected ? cor_record[b][n] : rx_record[b][n];
        sum += real'(value.i) * real'(value.i) + real'(value.q) * real'(value.q);
      end
      return sum / real'(last - first);
    endfunction

    function automatic void check_k8();
      logic signed [15:0] inputs [10] = '{16'h000C, 16'h07F8, 16'h0008, 16'h0018, 16'hFFF4, 16'hFFF8,
                                          16'hFFE8, 16'h8000, 16'h7FFF, 16'hFC00};
      logic signed [7:0] outputs [10] = '{8'sd1, 8'sd127, 8'sd0, 8'sd2, -8'sd1, 8'sd0, -8'sd2, -8'sd128, 8'sd127, -8'sd64};
      logic signed [7:0] results [10];
      for (int v = 0; v < 10; v++) begin
        results[v] = pimc_model::k8(inputs[v]);
        if (results[v] !== outputs[v]) begin
          fail($sformatf("k8(%h) gives %0d, expected %0d", inputs[v], results[v], outputs[v]));
        end
      end
      note($sformatf("k8 of %h %h %h %h %h %h %h %h %h %h: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", inputs[0],
                     inputs[1], inputs[2], inputs[3], inputs[4], inputs[5], inputs[6], inputs[7], inputs[8], inputs[9],
                     results[0], results[1], results[2], results[3], results[4], results[5], results[6], results[7],
                     results[8], results[9]));
    endfunction

    // ------------------------------------------------------------------
    // scenes

    function automatic void scene_two_paths(real strong_gain, real weak_gain);
      paths.delete();

      // kernel 0 at lag 2 lies in the initial active set, kernel 5 at lag 13 outside it
      paths.push_back(make_path(0, 1, 2, 2, strong_gain));
      paths.push_back(make_path(1, 1, 2, 13, weak_gain));
    endfunction

    function automatic logic [511:0] all_eligible();
      return '1;
    endfunction

    // ------------------------------------------------------------------
    // runs

    task automatic test_workload();
      longint span;
      real received;
      real residual;
      scene_two_paths(0.5, 0.25);
      bring_up();
      load_lists(all_eligible());
      note("eligibility lists loaded, inputs always offered");
      run_until(800);
      reset_statistics();
      note("steady state from slot 800");
      if (power_window) begin
        $display("FIGURE load_start_ns %0d", $time);
      end
      run_until(2600);
      if (power_window) begin
        $display("FIGURE load_end_ns %0d", $time);
      end
      span = tx_time[2000] - tx_time[1000];
      $display("FIGURE cycles_per_ksample %0d", span);
      if (span != 1000 * SLOT_CYCLES) begin
        fail($sformatf("1,000 slots took %0d cycles with inputs always offered", span));
      end
      drain_and_check();
      $display("FIGURE rx_latency_cycles %0d", max_latency);
      received = 0.0;
      residual = 0.0;
      for (int b = 0; b < 4; b++) begin
        received += mean_power(b, 1500, 2500, 1'b0);
        residual += mean_power(b, 1500, 2500, 1'b1);
      end
      note($sformatf("receive power %0.0f, residual power %0.0f over samples 1500 to 2499", received / 4.0,
                     residual / 4.0));
    endtask

    // Mute the carrier at slot 800 of the workload's scene and hold it muted for 512 slots,
    // with inputs always offered. The window opens eight slots after M, once the update lane
    // has taken residual M - 1 and the root gates have stopped.
    task automatic test_idle();
      int unsigned mute_index;
      int unsigned unmute_index;
      scene_two_paths(0.5, 0.25);
      bring_up();
      load_lists(all_eligible());
      note("eligibility lists loaded, inputs always offered");
      run_until(800);
      reg_write(ADDR_CTRL, shadow_ctrl | 32'h10);
      commit("mute", mute_index);
      run_until(mute_index + 8);
      $display("FIGURE idle_start_ns %0d", $time);
      run_slots(512);
      $display("FIGURE idle_end_ns %0d", $time);
      reg_write(ADDR_CTRL, shadow_ctrl & ~32'h10);
      commit("unmute", unmute_index);
      run_slots(200);
      drain_and_check();
      for (int b = 0; b < 4; b++) begin
        check_pass_through(b, mute_index, unmute_index + 64, "muted span");
      end
    endtask

    task automatic test_resets();
      int unsigned index;
      scene_two_paths(0.5, 0.25);
      bring_up(1'b1);
      load_lists(all_eligible());
      run_until(600);

      // rst_n alone with idle sources, one edge and longer
      quiet_reset(1);
      run_until(300);
      quiet_reset(random_range(CONTROL, 2, 40));
      run_until(600);

      // rst_n alone, read first
      random_delay(0, 40);
      core_reset(random_range(CONTROL, 6, 40), 0);
      run_until(700);

      // hresetn alone, after a non-default image, write first
      reg_write(ADDR_STEP, 32'h0003_0306);
      reg_write(ADDR_GAIN, 32'h0020_0180);
      commit("STEP and GAIN changed", index);
      run_until(1200);
      random_delay(0, 40);
      fabric_reset(random_range(CONTROL, 1, 8), 1);
      run_until(1800);

      // rst_n alone, COMMIT first
      reg_write(ADDR_CTRL, 32'h0000_006F);
      reg_write(ADDR_STEP, 32'h0003_0205);
      commit("STEP changed", index);
      run_until(2200);
      random_delay(0, 40);
      core_reset(random_range(CONTROL, 6, 40), 1);
      run_until(500);

      // hresetn alone, read first
      reg_write(ADDR_TRIPLE1, 32'h0F3A_2511);
      commit("TRIPLE1 changed", index);
      run_until(900);
      random_delay(0, 40);
      fabric_reset(random_range(CONTROL, 1, 8), 0);
      run_until(1500);

      // one-cycle rst_n while the root gates are stopped by a mute, with MUTE already cleared
      // in the register file so that the resent image unmutes
      reg_write(ADDR_CTRL, shadow_ctrl | 32'h10);
      commit("mute", index);
      run_slots(random_range(CONTROL, 12, 40));
      reg_write(ADDR_CTRL, shadow_ctrl & ~32'h10);
      pulse_reset(1);

      // Stop the outputs for stretches longer than a slot after the pulse, so that results wait
      // in the residual buffer and must leave it in order from sample 0.
      check_latency = 1'b0;
      cor_bursts = 1'b1;
      note("cor_ready low for stretches of 16 to 72 cycles after the one-cycle rst_n");
      run_until(400);
      cor_bursts = 1'b0;
      drain_and_check();
    endtask

    task automatic test_mute();
      int unsigned mute_index [4];
      int unsigned unmute_index [4];
      int span [4];
      int gap [4];
      int unsigned settled;
      int unsigned refilled;
      int first;
      int nonzero;
      scene_two_paths(0.5, 0.25);

      // both paths inside the initial active set: kernel 0 at lag 2, kernel 1 at lag 3
      paths[1] = make_path(1, 2, 3, 3, 0.25);
      bring_up();
      run_until(700);

      // spans of a few slots to several hundred, the last one muted again during the refill
      span[0] = random_range(CONTROL, 2, 30);
      span[1] = random_range(CONTROL, 60, 200);
      span[2] = random_range(CONTROL, 200, 500);
      span[3] = random_range(CONTROL, 10, 80);
      gap[0] = random_range(CONTROL, 100, 300);
      gap[1] = random_range(CONTROL, 100, 300);
      gap[2] = random_range(CONTROL, 10, 40);
      gap[3] = random_range(CONTROL, 150, 300);
      for (int cycle_number = 0; cycle_number < 4; cycle_number++) begin
        random_delay(0, 60);
        reg_write(ADDR_CTRL, shadow_ctrl | 32'h10);
        commit("mute", mute_index[cycle_number]);
        run_slots(span[cycle_number]);
        random_delay(0, 60);
        reg_write(ADDR_CTRL, shadow_ctrl & ~32'h10);
        commit("unmute", unmute_index[cycle_number]);
        run_slots(gap[cycle_number]);
      end
      short_mutes();
      run_slots(300);
      for (int m = 0; m < 4; m++) begin
        watch_list.push_back(mute_index[m]);
        watch_list.push_back(mute_index[m] + 3);
        watch_list.push_back(unmute_index[m] + 64);
      end
      drain_and_check();

      // muted spans pass through
      for (int m = 0; m < 4; m++) begin
        for (int b = 0; b < 4; b++) begin
          check_pass_through(b, mute_index[m], unmute_index[m] + 64, "muted span");
        end
      end

      // coefficients after the last live update before M (at M + 3) equal those at U + 64;
      // a mute inside the refill of the one before extends that span
      nonzero = 0;
      first = 0;
      for (int m = 0; m < 4; m++) begin
        if (m < 3 && mute_index[m + 1] < unmute_index[m] + 64) begin
          continue;
        end
        settled = mute_index[first] + 3;
        refilled = unmute_index[m] + 64;
        first = m + 1;
        for (int b = 0; b < 4; b++) begin
          for (int s = 0; s < 2; s++) begin
            if (model.active_k_at(settled, b, s) != model.active_k_at(refilled, b, s) ||
                model.active_j_at(settled, b, s) != model.active_j_at(refilled, b, s)) begin
              fail($sformatf("active set of branch %0d slot %0d changed between %0d and %0d", b, s, settled, refilled));
            end
            for (int t = 0; t < 4; t++) begin
              if (model.coef_at(settled, b, s, t) !== model.coef_at(refilled, b, s, t)) begin
                fail($sformatf("coefficient %0d/%0d/%0d: %s at %0d, %s at %0d", b, s, t,
                               show(model.coef_at(settled, b, s, t)), settled, show(model.coef_at(refilled, b, s, t)), refilled));
              end
              if (model.coef_at(refilled, b, s, t) != '0) begin
                nonzero++;
              end
            end
          end
        end
        note($sformatf("coefficients at %0d and %0d agree", settled, refilled));
      end
      if (nonzero == 0) begin
        fail("every coefficient is zero, so the mute check proves nothing");
      end

      // Mute from the first index of window 2. That window keeps step 1 (lag 0 of branches 2
      // and 3) and is discarded, so block j = 0 of those branches is not decided in window 8.
      begin
        int unsigned index;
        int unsigned muted;
        int unsigned unmuted;
        scene_two_paths(0.5, 0.25);

        // Hold the sources until the reset has started, because after a drain the core is ready
        // for a sample and would take sample 0 before the reset clears it.
        sources_held = 1'b1;
        bring_up();
        load_lists(all_eligible());
        reg_write(ADDR_STEP, 32'h0000_0204);
        commit("128-sample windows", index);

        // stop the sources at window 2, so that the mute takes effect at its first index
        sample_limit = 2 * 128;
        run_until(2 * 128);
        repeat (200) @(negedge clk);
        reg_write(ADDR_CTRL, shadow_ctrl | 32'h10);
        commit("mute at a window start", muted);
        sample_limit = 32'h7FFF_FFFF;
        if (muted != 2 * 128) begin
          fail($sformatf("the mute took effect at %0d, not at the start of window 2", muted));
        end
        run_slots(20);
        reg_write(ADDR_CTRL, shadow_ctrl & ~32'h10);
        commit("unmute", unmuted);

        // run past the slot where a swap decided in window 8 would take effect
        run_until(SWAP_FIRST + 128 + 64);
        drain_and_check();
        if (model.swaps() != 0) begin
          fail($sformatf("%0d swaps, although lag 0 was last scanned by a discarded window", model.swaps()));
        end
      end
    endtask

    // hold transmit sample target back and wait until the sequencer waits for it
    task automatic hold_transmit(input int target);
      longint limit;
      tx_hold_at = target;
      limit = cycle + 4000;
      while (slots_now() < target) begin
        @(negedge clk);
        if (cycle > limit) begin
          keep_going = 1'b0;
          fail($sformatf("transmit did not reach sample %0d", target));
        end
      end
      repeat (3 * SLOT_CYCLES) @(negedge clk);
    endtask

    // MUTE set at M and cleared at U = M + 1, M + 2 and M + 3, each while the sequencer waits,
    // so that the indices are exact
    task automatic short_mutes();
      int unsigned mute_index;
      int unsigned unmute_index;
      int target;
      for (int length = 1; length <= 3; length++) begin
        target = slots_now() + random_range(CONTROL, 2, 8);
        hold_transmit(target);
        reg_write(ADDR_CTRL, shadow_ctrl | 32'h10);
        commit("mute while the sequencer waits", mute_index);
        if (mute_index != target) begin
          fail($sformatf("MUTE took effect at %0d while the sequencer waited at %0d", mute_index, target));
        end
        hold_transmit(target + length);
        reg_write(ADDR_CTRL, shadow_ctrl & ~32'h10);
        commit($sformatf("unmute %0d slots after the mute", length), unmute_index);
        if (unmute_index != target + length) begin
          fail($sformatf("unmute took effect at %0d while the sequencer waited at %0d", unmute_index, target + length));
        end
        tx_hold_at = 32'h7FFF_FFFF;
        run_slots(random_range(CONTROL, 100, 200));
      end
    endtask

    task automatic test_config();
      int unsigned index;
      logic [31:0] data;
      bit error;
      int waits;
      int operation;
      scene_two_paths(0.5, 0.25);
      directed_samples = 512;
      bring_up();

      // register file behaviour
      check_reset_values();
      reg_read(ADDR_CFG_INDEX, data);
      reg_write(ADDR_ID, 32'h1234_5678);
      reg_write(ADDR_CFG_INDEX, ~data);
      reg_write(ADDR_CFG_COUNT, 32'hFFFF_FFFF);
      check_register(ADDR_ID, '1, ID_VALUE);
      check_register(ADDR_CFG_INDEX, '1, data);
      check_register(ADDR_CFG_COUNT, 32'h0000_FFFF, 32'(transfer_count));
      expect_error(1'b0, 12'h01C, 3'd2, "unmapped address");
      expect_error(1'b1, 12'h04C, 3'd2, "unmapped address");
      expect_error(1'b0, 12'h800, 3'd2, "unmapped address");
      expect_error(1'b0, ADDR_CTRL, 3'd1, "halfword transfer");
      expect_error(1'b1, ADDR_CTRL, 3'd0, "byte transfer");
      for (int trans = 0; trans < 2; trans++) begin
        ahb_transfer(1'b1, ADDR_CTRL, '0, 3'd2, 2'(trans), data, error, waits);
        if (error || waits != 0) begin
          fail($sformatf("HTRANS %0d not answered with a zero-wait OKAY", trans));
        end
      end
      check_register(ADDR_CTRL, CTRL_MASK, CTRL_RESET);
      note("register map checked");

      // large steps make the 8-bit operands of the directed samples visible in the corrected output
      reg_write(ADDR_STEP, 32'h0003_0201);
      commit("directed 8-bit kernels with MU 1", index);
      load_lists(all_eligible());
      run_until(directed_samples + 64);
      note("directed kernels done");

      // random writes at random phases
      for (int step = 0; step < 30; step++) begin
        random_delay(0, 50);
        operation = random_range(CONTROL, 0, 5);
        case (operation)
          0: begin
            reg_write(ADDR_TRIPLE0, next_random(CONTROL));
            reg_write(ADDR_TRIPLE1, next_random(CONTROL));
            check_register(ADDR_TRIPLE0, TRIPLE_MASK, shadow_triple0);
            check_register(ADDR_TRIPLE1, TRIPLE_MASK, shadow_triple1);
            commit("", index);
            note($sformatf("triple table %h %h at index %0d", shadow_triple1, shadow_triple0, index));
          end
          1: begin
            reg_write(ADDR_STEP, (shadow_step & ~32'hF) | 32'(random_range(CONTROL, 0, 15)));
            commit("", index);
            note($sformatf("MU %0d at index %0d", shadow_step[3:0], index));
          end
          2: begin
            reg_write(ADDR_GAIN, next_random(CONTROL));
            check_register(ADDR_GAIN, GAIN_MASK, shadow_gain);
            commit("", index);
            note($sformatf("GAIN %h at index %0d", shadow_gain, index));
          end
          3: begin
            reg_write(ADDR_STEP, next_random(CONTROL));
            check_register(ADDR_STEP, STEP_MASK, shadow_step);
            commit("", index);
            note($sformatf("STEP %h (WIN %0d) at index %0d", shadow_step, shadow_step[17:16], index));
          end
          4: begin
            reg_write(ADDR_CTRL, next_random(CONTROL) & ~32'h10);
            check_register(ADDR_CTRL, CTRL_MASK, shadow_ctrl);
            commit("", index);
            note($sformatf("CTRL %h at index %0d", shadow_ctrl, index));
          end
          default: begin
            sram_read(SCORE_MACRO, random_range(CONTROL, 0, 127), "score word");
            sram_read(random_range(CONTROL, 0, 3), random_range(CONTROL, 0, 255), "park word");
            note("score and park words read");
            check_rdata_kept();
          end
        endcase
        run_slots(random_range(CONTROL, 20, 150));
      end
      reg_write(ADDR_CTRL, CTRL_RESET);
      commit("all branches enabled", index);
      run_slots(200);
      drain_and_check();
      read_reset_sweep();
    endtask

    // An indirect read of park SRAM 1 word 78, cut by rst_n low for three clk edges from delay clk
    // cycles into the data phase of its SRAM_CMD. The streams are stopped, so the sequencer
    // waits and applies the image at once. The read must end with ERROR, or with OKAY and the
    // word written just before it.
    task automatic read_reset_trial(input int delay, output bit refused);
      logic [63:0] word;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] status;
      logic [31:0] unused;
      bit error;
      int waits;

      // write the word
      word = {next_random(CONTROL), next_random(CONTROL)};
      reg_write(ADDR_SRAM_ADDR, 32'(256 + 78));
      reg_write(ADDR_SRAM_WDATA0, word[31:0]);
      reg_write(ADDR_SRAM_WDATA1, word[63:32]);
      reg_write(ADDR_SRAM_CMD, 32'h0000_0001);

      // read it back with the reset in flight
      reg_write(ADDR_SRAM_ADDR, 32'(256 + 78));
      random_delay(0, 3);
      fork
        ahb_transfer(1'b1, ADDR_SRAM_CMD, 32'h0000_0000, 3'd2, 2'b10, unused, error, waits);
        begin
          wait (ahb_state == AHB_DATA);
          repeat (delay) @(negedge clk);
          reset_request = 3;
        end
      join
      refused = error;
      if (!error) begin
        reg_read(ADDR_SRAM_RDATA0, low);
        reg_read(ADDR_SRAM_RDATA1, high);
        if ({high, low} !== word) begin
          fail($sformatf("read cut by rst_n %0d clk cycles into its data phase ended OKAY with %h, %h was written",
                         delay, {high, low}, word));
        end
      end

      // the core comes back with its SRAMs cleared and takes the image again
      wait (reset_request == 0);
      wait (rst_n == 1'b1);
      start_epoch();
      wait_unavailable();
      wait_ready();
      read_status(status);
      while (status[STATUS_BUSY] !== 1'b0) begin
        read_status(status);
      end
    endtask

    task automatic read_reset_sweep();
      bit refused;
      int errors_seen;
      int okay_seen;
      errors_seen = 0;
      okay_seen = 0;
      note("indirect reads cut by a three-cycle rst_n, 0 to 40 clk cycles into the data phase");
      for (int delay = 0; delay <= 40; delay++) begin
        read_reset_trial(delay, refused);
        if (refused) begin
          errors_seen++;
        end else begin
          okay_seen++;
        end
      end
      note($sformatf("%0d reads ended with ERROR and %0d with OKAY", errors_seen, okay_seen));
      if (errors_seen == 0 || okay_seen == 0) begin
        fail("the resets did not fall on both sides of the acknowledge");
      end
    endtask

    task automatic test_swaps();
      int unsigned index;
      logic [511:0] eligible;
      int found;
      int own;
      int unsigned scan_off;
      int unsigned scan_on;
      int parked [5] = '{16 * 0 + 0, 16 * 1 + 0, 16 * 2 + 0, 16 * 5 + 0, 16 * 3 + 1};
      paths.delete();

      // paths in blocks (3,1) and, strongest, (6,2) of every branch; block (2,0) has a path in
      // branches 0 and 2 only and block (5,0) in branches 1 and 3 only, so that the two
      // branches of a scanner pair score differently
      paths.push_back(make_path(2, 3, 0, 1, 0.3));
      paths.push_back(make_path(1, 1, 2, 2, 0.3));
      paths.push_back(make_path(3, 0, 1, 6, 0.4));
      paths.push_back(make_path(2, 2, 3, 9, 0.6));
      for (int b = 0; b < 4; b++) begin
        paths[1 - b % 2].gain_i[b] = 0.0;
        paths[1 - b % 2].gain_q[b] = 0.0;
      end
      bring_up();
      eligible = '0;
      for (int b = 0; b < 4; b++) begin
        eligible[score_number(b, 2, 0)] = 1'b1;
        eligible[score_number(b, 5, 0)] = 1'b1;
        eligible[score_number(b, 3, 1)] = 1'b1;
        eligible[score_number(b, 6, 2)] = 1'b1;
        eligible[score_number(b, 7, 5)] = 1'b1;
      end
      load_lists(eligible);

      // transmit at line rate, so that the sequencer stalls between slots with taps beyond lag 3
      tx_mode = TX_LINE;
      line_start = real'(cycle) - real'(tx_taken[0]) * LINE_PERIOD;
      note("transmit at 61.44 Msps");

      // a warm start for block (6,2) of branch 0 through its park words
      sram_write(0, 2 * (16 * 6 + 2), 64'h0040_0100_FF80_0200);
      sram_write(0, 2 * (16 * 6 + 2) + 1, 64'h0000_0000_0010_FFF0);
      reg_write(ADDR_STEP, 32'h0000_0204);
      commit("128-sample windows", index);
      note("restricted eligibility, swaps expected from window 3");

      // Stop the scanner for a few slots inside window 12, which scans lag 6 for branches 0 and 1.
      // The window is discarded although its last residual is scanned, so blocks j = 1 of those
      // branches are not decided in this scan.
      run_until(12 * 128 + 24);
      reg_write(ADDR_CTRL, CTRL_RESET & ~32'h40);
      commit("scanner stopped", scan_off);
      run_slots(16);
      reg_write(ADDR_CTRL, CTRL_RESET);
      commit("scanner running", scan_on);
      if (scan_off < 12 * 128 + 4 || scan_on > 13 * 128 - 16) begin
        fail("the scanner was not stopped inside window 12");
      end
      run_until(1800);
      for (int b = 0; b < 4; b++) begin
        sram_read(b, 2 * (16 * 2 + 0), "park word of block (2,0)");
        sram_read(b, 2 * (16 * 2 + 0) + 1, "park word of block (2,0)");
      end
      sram_read(SCORE_MACRO, 3, "score word");

      // every outgoing block has been parked by now, with the update that was in flight for it
      run_until(SWAP_LAST + 16);
      for (int b = 0; b < 4; b++) begin
        foreach (parked[p]) begin
          for (int h = 0; h < 2; h++) begin
            sram_read(b, 2 * parked[p] + h, $sformatf("park word of block (%0d,%0d)", parked[p] / 16, parked[p] % 16));
          end
        end
      end
      note("park words of the blocks that may have left read");
      run_until(SWAP_SETTLED + 200);
      drain_and_check();
      if (model.swaps() < 6) begin
        fail($sformatf("only %0d swaps, at least six expected", model.swaps()));
      end

      // branches 2 and 3 took the j = 0 block of their own path first; the first window after the
      // reset runs under the reset value of WIN, so branches 0 and 1 decide no j = 0 block in this run
      for (int b = 2; b < 4; b++) begin
        own = 0;
        for (int s = 0; s < 2; s++) begin
          if (model.active_k_at(SWAP_FIRST, b, s) == (b % 2 == 0 ? 2 : 5) && model.active_j_at(SWAP_FIRST, b, s) == 0) begin
            own++;
          end
        end
        if (own != 1) begin
          fail($sformatf("branch %0d did not take block (%0d,0) first", b, b % 2 == 0 ? 2 : 5));
        end
      end
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 2; s++) begin
          if (model.active_k_at(SWAP_SETTLED, b, s) == 3 && model.active_j_at(SWAP_SETTLED, b, s) == 1) begin
            fail($sformatf("branch %0d took block (3,1) although a window of it was discarded", b));
          end
        end
      end
      found = 0;
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 2; s++) begin
          if (model.active_k_at(SWAP_SETTLED, b, s) == 6 && model.active_j_at(SWAP_SETTLED, b, s) == 2) begin
            found++;
          end
        end
        note($sformatf("branch %0d active at %0d: (%0d,%0d) (%0d,%0d)", b, SWAP_SETTLED, model.active_k_at(SWAP_SETTLED, b, 0),
                       model.active_j_at(SWAP_SETTLED, b, 0), model.active_k_at(SWAP_SETTLED, b, 1), model.active_j_at(SWAP_SETTLED, b, 1)));
      end
      if (found != 4) begin
        fail("block (6,2) is not active in every branch");
      end

      // cancellation at both ends of the transmit range
      tx_mode = TX_ALWAYS;
      level_trial(LEVEL_LOW);
      level_trial(LEVEL_HIGH);
    endtask

    // Every branch takes PIM from one block j = 1 and one block j = 2 of two random kernels, four
    // taps each, with coefficients of 0.1 to 0.37 of full scale. The initial active set (j = 0)
    // holds none of it, so the scanner must find both blocks. The lags 4 to 11 are decided by the
    // windows of steps 14, 15, 22 and 23; lag 0 is avoided because its first window runs under
    // the reset value of WIN and is not counted.
    function automatic void scene_levels();
      int triples [8][3] = '{'{0, 1, 2}, '{1, 2, 3}, '{2, 3, 0}, '{3, 0, 1}, '{0, 0, 1}, '{1, 1, 2}, '{2, 2, 3}, '{3, 3, 0}};
      path_t path;
      real magnitude;
      real angle;
      paths.delete();
      level_kernel[0] = random_range(DATA, 0, 7);
      level_kernel[1] = (level_kernel[0] + random_range(DATA, 1, 7)) % 8;
      for (int block = 0; block < 2; block++) begin
        for (int tap = 0; tap < 4; tap++) begin
          path = make_path(triples[level_kernel[block]][0], triples[level_kernel[block]][1], triples[level_kernel[block]][2],
                           4 * (block + 1) + tap, 0.0);
          for (int b = 0; b < 4; b++) begin
            magnitude = 0.1 + 0.27 * random_unit(DATA);
            angle = 6.283185307 * random_unit(DATA);
            path.gain_i[b] = magnitude * $cos(angle);
            path.gain_q[b] = magnitude * $sin(angle);
          end
          paths.push_back(path);
        end
      end
      note($sformatf("PIM in blocks (%0d,1) and (%0d,2) of every branch", level_kernel[0], level_kernel[1]));
    endfunction

    // power of the generated receive noise over samples first to last - 1 of branch b
    function automatic real noise_power(int b, int first, int last);
      real sum;
      real value_i;
      real value_q;
      sum = 0.0;
      for (int n = first; n < last; n++) begin
        gaussian_of(2, b, n, value_i, value_q);
        sum += (value_i * value_i + value_q * value_q) * noise_rms * noise_rms;
      end
      return sum / real'(last - first);
    endfunction

    // complex Gaussian transmit at a level per part, 2 LSB of receive noise, every block eligible
    function automatic void gaussian_transmit(input real level);
      gaussian = 1'b1;
      tx_rms = level * 2048.0;
      noise_rms = 2.0;
      note($sformatf("complex Gaussian transmit at %0.3f of full scale in each part (%0.1f dBFS)", level,
                     20.0 * $log10(level * 1.41421356)));
      lists = all_eligible();
    endfunction

    // Cancellation with complex Gaussian transmit at level (RMS of each part, as a fraction of
    // full scale). The noise is taken off both powers, because at the low end of the range the
    // received PIM is only a few times the noise. The limit of a tenth of the received PIM leaves
    // a decade on each side: PIM left uncancelled gives 1, and two thousand samples after the
    // second block comes in the residual is below a hundredth.
    task automatic level_trial(input real level);
      localparam int MEASURE_FIRST = 5120;
      localparam int MEASURE_LAST = 5632;
      int unsigned index;
      real received;
      real residual;
      real noise;
      real ratio;
      int found;

      // restart the core on the new scene
      sources_held = 1'b1;
      start_epoch();
      scene_levels();
      gaussian_transmit(level);
      watchdog_cycles = cycle + 120000;
      core_reset(random_range(CONTROL, 6, 20), 0);

      // 128-sample windows, G0 1024, DELTA 0, MU 2, HYST 1
      reg_write(ADDR_STEP, 32'h0000_0102);
      reg_write(ADDR_GAIN, 32'h0000_0400);
      commit("scan and update settings", index);
      run_until(MEASURE_LAST + 1);
      drain_and_check();

      // both blocks active in every branch
      for (int b = 0; b < 4; b++) begin
        found = 0;
        for (int s = 0; s < 2; s++) begin
          for (int block = 0; block < 2; block++) begin
            if (model.active_j_at(MEASURE_FIRST, b, s) == block + 1 &&
                model.active_k_at(MEASURE_FIRST, b, s) == level_kernel[block]) begin
              found++;
            end
          end
        end
        received = mean_power(b, MEASURE_FIRST, MEASURE_LAST, 1'b0);
        residual = mean_power(b, MEASURE_FIRST, MEASURE_LAST, 1'b1);
        noise = noise_power(b, MEASURE_FIRST, MEASURE_LAST);
        ratio = (residual - noise) / (received - noise);
        note($sformatf("branch %0d: received %0.0f, residual %0.0f, noise %0.1f, residual PIM %0.4f of the received PIM, %0d of 2 blocks active",
                       b, received, residual, noise, ratio, found));
        if (found != 2) begin
          fail($sformatf("branch %0d at %0.3f of full scale: the PIM blocks are not both active", b, level));
        end
        if (ratio > 0.1) begin
          fail($sformatf("branch %0d at %0.3f of full scale: residual PIM %0.3f of the received PIM", b, level, ratio));
        end
      end
      gaussian = 1'b0;
    endtask

    task automatic test_swaps_rescan();
      int unsigned index;
      real converged [4];
      real received [4];
      real level;
      bit kept;
      localparam int RESCAN = 128 / SCAN_LANES * 128;
      scene_two_paths(0.5, 0.3);
      watchdog_cycles = 40 * RESCAN + 50000;
      bring_up();
      load_lists(all_eligible());
      reg_write(ADDR_STEP, 32'h0000_0204);
      commit("128-sample windows", index);
      run_until(RESCAN);
      note("first rescan done");
      run_until(2 * RESCAN + 512);
      note("second rescan done");
      for (int n = 4096; n < 2 * RESCAN; n += 256) begin
        watch_list.push_back(n);
      end
      drain_and_check();

      for (int b = 0; b < 4; b++) begin
        converged[b] = mean_power(b, RESCAN - 2048, RESCAN, 1'b1);
        received[b] = mean_power(b, RESCAN - 2048, RESCAN, 1'b0);
        note($sformatf("branch %0d: receive power %0.0f, converged residual %0.0f", b, received[b], converged[b]));
        if (converged[b] > 0.5 * received[b]) begin
          fail($sformatf("branch %0d did not converge", b));
        end
        for (int n = RESCAN; n + 1024 <= 2 * RESCAN; n += 1024) begin
          level = mean_power(b, n, n + 1024, 1'b1);
          if (level > 1.5 * converged[b]) begin
            fail($sformatf("branch %0d residual %0.0f at %0d above the converged %0.0f", b, level, n, converged[b]));
          end
        end
      end

      // the strong block keeps its slot
      foreach (watch_list[w]) begin
        for (int b = 0; b < 4; b++) begin
          kept = 1'b0;
          for (int s = 0; s < 2; s++) begin
            if (model.active_k_at(watch_list[w], b, s) == 0 && model.active_j_at(watch_list[w], b, s) == 0) begin
              kept = 1'b1;
            end
          end
          if (!kept) begin
            fail($sformatf("strong block (0,0) of branch %0d not active at %0d", b, watch_list[w]));
            break;
          end
        end
      end
      note($sformatf("strong block active at %0d checkpoints, model made %0d swaps", watch_list.size(), model.swaps()));
    endtask

    task automatic test_flow();
      int start;
      scene_two_paths(0.5, 0.25);
      bring_up();
      load_lists(all_eligible());

      // corrected-output backpressure
      check_latency = 1'b0;
      cor_ready_percent = 60;
      note("random cor_ready");
      run_slots(800);

      // stops longer than a slot make the residual buffer hold several samples
      cor_bursts = 1'b1;
      note("cor_ready low for stretches of 16 to 72 cycles");
      run_slots(300);
      cor_bursts = 1'b0;
      cor_ready_percent = 100;
      run_slots(20);

      // transmit exactly two slots ahead
      check_latency = 1'b1;
      rx_mode = RX_LEAD;
      rx_lead = 2;
      note("receive sample n offered once transmit sample n + 2 is taken");
      run_slots(200);
      reset_statistics();
      start = tx_time.size();
      run_slots(600);
      for (int n = start; n + 1 < tx_time.size(); n++) begin
        if (tx_time[n + 1] - tx_time[n] != SLOT_CYCLES) begin
          fail($sformatf("slot stalled at sample %0d with transmit two slots ahead (%0d cycles)", n,
                         tx_time[n + 1] - tx_time[n]));
          break;
        end
      end
      note($sformatf("receive waits %0d-%0d, %0d-%0d, %0d-%0d, %0d-%0d cycles", rx_wait_low[0], rx_wait_high[0],
                     rx_wait_low[1], rx_wait_high[1], rx_wait_low[2], rx_wait_high[2], rx_wait_low[3], rx_wait_high[3]));

      // each estimate exists at a fixed phase of the next slot, so every wait is the same
      for (int b = 0; b < 4; b++) begin
        if (rx_wait_high[b] >= SLOT_CYCLES || rx_wait_high[b] - rx_wait_low[b] > 1) begin
          fail($sformatf("branch %0d receive samples waited %0d to %0d cycles", b, rx_wait_low[b], rx_wait_high[b]));
        end
      end

      // transmit far ahead: receive at line rate, transmit always offered
      rx_mode = RX_LINE;
      rx_lead = 0;
      line_start = real'(cycle) + 400.0 - real'(rx_taken[0]) * LINE_PERIOD;
      note("receive at line rate with transmit far ahead");
      reset_statistics();
      run_slots(600);
      if (max_tx_lead != MAX_TX_LEAD) begin
        fail($sformatf("transmit ran %0d samples ahead, four expected while the sequencer waits", max_tx_lead));
      end

      // skewed transmit valids
      rx_mode = RX_RANDOM;
      tx_mode = TX_RANDOM;
      note("randomly skewed tx_valid and rx_valid");
      run_slots(600);
      tx_mode = TX_ALWAYS;
      rx_mode = RX_ALWAYS;
      run_slots(50);
      drain_and_check();
    endtask

    task automatic test_branches();
      int unsigned disable_one;
      int unsigned enable_one;
      int unsigned disable_two;
      int unsigned enable_two;
      int stopped_at;
      int held_tx [4];
      int held_rx [4];
      scene_two_paths(0.5, 0.25);
      bring_up();
      run_until(500);

      // branch 1 disabled for a while
      random_delay(0, 40);
      reg_write(ADDR_CTRL, 32'h0000_006D);
      commit("branch 1 disabled", disable_one);
      run_slots(400);
      random_delay(0, 40);
      reg_write(ADDR_CTRL, 32'h0000_006F);
      commit("branch 1 enabled", enable_one);
      run_slots(300);

      // branch 2 receive stream stopped: every branch holds
      rx_stopped[2] = 1'b1;
      wait (rx_pending[2] == 1'b0);
      stopped_at = rx_taken[2];
      note($sformatf("branch 2 receive stream stopped after %0d samples", stopped_at));
      repeat (400) @(negedge clk);
      for (int b = 0; b < 4; b++) begin
        held_tx[b] = tx_taken[b];
        held_rx[b] = rx_taken[b];
      end
      repeat (300) @(negedge clk);
      for (int b = 0; b < 4; b++) begin
        if (tx_taken[b] != held_tx[b] || rx_taken[b] != held_rx[b]) begin
          fail($sformatf("branch %0d kept moving while branch 2 was stopped", b));
        end
        if (tx_taken[b] != stopped_at + 4) begin
          fail($sformatf("branch %0d transmit holds at %0d, expected %0d", b, tx_taken[b], stopped_at + 4));
        end
        if (b != 2 && (rx_taken[b] < stopped_at + 2 || rx_taken[b] > stopped_at + 3)) begin
          fail($sformatf("branch %0d receive holds at %0d", b, rx_taken[b]));
        end
      end
      note($sformatf("all branches hold: transmit at %0d, receive at %0d/%0d/%0d/%0d", tx_taken[0], rx_taken[0],
                     rx_taken[1], rx_taken[2], rx_taken[3]));

      // disabling it releases the others, with the waiting slot's index
      check_tx_lead = 1'b0;
      reg_write(ADDR_CTRL, 32'h0000_006B);
      commit("branch 2 disabled", disable_two);
      if (disable_two != stopped_at + 3) begin
        fail($sformatf("transfer during the hold took effect at %0d, not at the waiting slot %0d", disable_two,
                       stopped_at + 3));
      end
      run_slots(300);
      rx_stopped[2] = 1'b0;
      note("branch 2 receive stream resumed");
      run_slots(200);
      random_delay(0, 40);
      reg_write(ADDR_CTRL, 32'h0000_006F);
      commit("branch 2 enabled", enable_two);
      run_slots(400);
      check_tx_lead = 1'b1;
      drain_and_check();
      check_pass_through(1, disable_one, enable_one, "disabled branch 1");
      check_pass_through(2, disable_two, enable_two, "disabled branch 2");
    endtask

    // a coefficient within 256 LSB of its warm start in both parts
    function automatic bit near_warm_start(logic [31:0] coef, logic [31:0] start);
      int diff_i;
      int diff_q;
      diff_i = int'($signed(coef[15:0])) - int'($signed(start[15:0]));
      diff_q = int'($signed(coef[31:16])) - int'($signed(start[31:16]));
      return diff_i >= -256 && diff_i <= 256 && diff_q >= -256 && diff_q <= 256;
    endfunction

    task automatic test_linerate();
      longint span;
      int stalls;
      int first;
      int unsigned index;
      logic [511:0] eligible;
      int kept;
      scene_two_paths(0.5, 0.25);

      // branch 3 has no path in its initial blocks, weak ones in blocks (4,0) and (4,1) and
      // strong ones in blocks (6,2) and (7,3), the only blocks that it may take
      paths[0].gain_i[3] = 0.0;
      paths[0].gain_q[3] = 0.0;
      paths.push_back(make_path(0, 0, 1, 1, 0.1));
      paths.push_back(make_path(0, 0, 1, 5, 0.1));
      paths.push_back(make_path(2, 2, 3, 9, 0.7));
      paths.push_back(make_path(3, 3, 0, 14, 0.5));
      for (int p = 2; p < 6; p++) begin
        for (int b = 0; b < 3; b++) begin
          paths[p].gain_i[b] = 0.0;
          paths[p].gain_q[b] = 0.0;
        end
      end

      // branches 0 to 2 also have a path in block (0,1), which they may not take, so that the
      // scanner's kernel 0 operands give a large score there
      paths.push_back(make_path(0, 1, 2, 6, 0.25));
      paths[6].gain_i[3] = 0.0;
      paths[6].gain_q[3] = 0.0;
      bring_up();

      // Warm starts: block (4,0) with taps 0 and 1 at -4200 and -9500 (q = 823), block (4,1)
      // with tap 0 at 10000 (q = 763). Adaptation stops before the first of them is restored,
      // so the q of each comes from its restore, and block (6,2) must then replace block (4,1),
      // the one with the lower E. Bit 12 of the magnitude 4200 alone keeps (4,0) above it.
      sram_write(3, 2 * (16 * 4 + 0), 64'h0000_DAE4_0000_EF98);
      sram_write(3, 2 * (16 * 4 + 1), 64'h0000_0000_0000_2710);

      // Block (6,2) comes in with tap 1 at 15400 (q = 1809).
      sram_write(3, 2 * (16 * 6 + 2), 64'h0000_3C28_0000_0000);

      // Block (7,3) comes in with tap 0 at 10000. It takes slot 1, whose tap 0 is the read of
      // history SRAM 3 in phase 15, and at line rate a stall follows that read in about one slot
      // of four, so the estimate depends on the SRAM repeating it through the stall.
      sram_write(3, 2 * (16 * 7 + 3), 64'h0000_0000_0000_2710);
      reg_write(ADDR_STEP, 32'h0000_0204);
      commit("128-sample windows", index);
      eligible = '0;
      eligible[score_number(3, 4, 0)] = 1'b1;
      eligible[score_number(3, 4, 1)] = 1'b1;
      eligible[score_number(3, 6, 2)] = 1'b1;
      eligible[score_number(3, 7, 3)] = 1'b1;
      load_lists(eligible);
      tx_mode = TX_LINE;
      rx_mode = RX_LINE;
      rx_lead = 3;
      line_start = real'(cycle);
      note("transmit and receive at 61.44 Msps, receive three samples behind");
      run_until(300);
      reset_statistics();
      first = tx_time.size();
      run_until(SWAP_FIRST - 60);
      reg_write(ADDR_CTRL, CTRL_RESET & ~32'h20);
      commit("adaptation off", index);
      if (index >= SWAP_FIRST) begin
        fail("adaptation still on at the first restore");
      end
      run_until(2300);

      // read back the scores of block (0,1), complete since the windows of lag 7 ended
      for (int b = 0; b < 3; b++) begin
        sram_read(SCORE_MACRO, score_number(b, 0, 1) / 4, $sformatf("score word of block (0,1) in branch %0d", b));
        note($sformatf("branch %0d: score of block (0,1) %0d", b, sram_reads[sram_reads.size() - 1].data[15:0]));
      end
      span = tx_time[first + 1000] - tx_time[first];
      stalls = 0;
      for (int n = first; n < first + 1000; n++) begin
        if (tx_time[n + 1] - tx_time[n] > SLOT_CYCLES) begin
          stalls++;
        end
      end
      note($sformatf("1,000 slots in %0d cycles, %0d of them after a stall; longest waits: transmit %0d, receive %0d",
                     span, stalls, max_tx_wait, max_rx_wait));
      if (span < 16270 || span > 16282) begin
        fail("the core did not keep the line rate");
      end
      if (stalls < 150 || stalls > 400) begin
        fail("stalls between slots not seen at the expected rate");
      end
      if (max_tx_wait > SLOT_CYCLES || max_rx_wait > 3) begin
        fail("samples waited at line rate");
      end

      // Turn adaptation on again with MU at 15, the smallest step (a few LSB here), so that the
      // update lane recomputes q of (4,0) and (6,2) from about their warm starts. The tap at -9500
      // sets the carries in the upper columns of the squarer. Block (7,3) must then replace
      // (4,0), the block with the lower E.
      run_until(SWAP_LAST + 100);
      reg_write(ADDR_STEP, 32'h0000_020F);
      reg_write(ADDR_CTRL, CTRL_RESET);
      commit("adaptation on with MU 15", index);
      run_until(SWAP_ENERGY + 100);
      drain_and_check();

      // the scene did what it was built for: (4,0) and (4,1) restored, then (6,2) in place of (4,1)
      note($sformatf("branch 3 active at %0d: (%0d,%0d) (%0d,%0d)", SWAP_FIRST, model.active_k_at(SWAP_FIRST, 3, 0),
                     model.active_j_at(SWAP_FIRST, 3, 0), model.active_k_at(SWAP_FIRST, 3, 1),
                     model.active_j_at(SWAP_FIRST, 3, 1)));
      note($sformatf("branch 3 active at %0d: (%0d,%0d) (%0d,%0d)", SWAP_LAST, model.active_k_at(SWAP_LAST, 3, 0),
                     model.active_j_at(SWAP_LAST, 3, 0), model.active_k_at(SWAP_LAST, 3, 1),
                     model.active_j_at(SWAP_LAST, 3, 1)));
      kept = 0;
      for (int s = 0; s < 2; s++) begin
        if (model.active_k_at(SWAP_LAST, 3, s) == 4 && model.active_j_at(SWAP_LAST, 3, s) == 0) begin
          kept++;
        end
        if (model.active_k_at(SWAP_LAST, 3, s) == 6 && model.active_j_at(SWAP_LAST, 3, s) == 2) begin
          kept++;
        end
      end
      if (kept != 2) begin
        fail("branch 3 does not hold blocks (4,0) and (6,2) after three swaps");
      end

      // then (7,3) in place of (4,0), and the coefficients still at their warm starts
      note($sformatf("branch 3 active at %0d: (%0d,%0d) (%0d,%0d)", SWAP_ENERGY, model.active_k_at(SWAP_ENERGY, 3, 0),
                     model.active_j_at(SWAP_ENERGY, 3, 0), model.active_k_at(SWAP_ENERGY, 3, 1),
                     model.active_j_at(SWAP_ENERGY, 3, 1)));
      kept = 0;
      for (int s = 0; s < 2; s++) begin
        if (model.active_k_at(SWAP_ENERGY, 3, s) == 6 && model.active_j_at(SWAP_ENERGY, 3, s) == 2 &&
            near_warm_start(model.coef_at(SWAP_ENERGY, 3, s, 1), 32'h0000_3C28)) begin
          kept++;
        end
        if (model.active_k_at(SWAP_ENERGY, 3, s) == 7 && model.active_j_at(SWAP_ENERGY, 3, s) == 3) begin
          kept++;
        end
      end
      if (kept != 2 || model.swaps() != 4) begin
        fail($sformatf("branch 3 does not hold blocks (6,2) and (7,3) after four swaps (model made %0d)", model.swaps()));
      end
    endtask

    // One COMMIT of an image with every branch disabled, cut by hresetn low for length hclk cycles
    // from delay clk cycles after its address phase. The transfer may take effect once or not at
    // all, and the count returned with the default image's acknowledge tells which.
    task automatic hreset_trial(input int length, input int delay, output int applied);
      cfg_image_t disabled;
      cfg_image_t restored;
      int count_before;
      int lowest;
      int first_slot;
      int fall_slot;
      int first;
      int resent;
      int guard;
      int offset;
      longint address_cycle;
      longint low_edge;
      longint limit;
      logic [31:0] count;
      logic [31:0] value;
      logic [31:0] unused;
      bit error;
      bit through;
      int waits;
      string place;

      // image with every branch disabled
      reg_write(ADDR_CTRL, CTRL_RESET & ~32'hF);
      disabled = shadow_image(1'b0, 1'b0);
      count_before = transfer_count;
      lowest = slots_now() - 1;
      first_slot = tx_time.size();

      // COMMIT and the pulse
      fork
        begin
          ahb_transfer(1'b1, ADDR_COMMIT, 32'h0000_0001, 3'd2, 2'b10, unused, error, waits);
          if (error) begin
            fail("COMMIT cut by hresetn ended with ERROR");
          end
        end
        begin
          wait (ahb_state == AHB_DATA);
          address_cycle = cycle;
          repeat (delay) @(negedge clk);
          hreset_request = length;
          wait (hresetn == 1'b0);
          fall_slot = slots_now();
          @(posedge hclk);
          low_edge = cycle;
          wait (hresetn == 1'b1);
        end
      join
      shadow_reset();
      restored = shadow_image(1'b0, 1'b0);

      // the default image goes by itself, and STATUS.BUSY stays high until its acknowledge
      guard = 0;
      read_status(value);
      while (value[STATUS_BUSY] !== 1'b0) begin
        repeat (4) @(negedge hclk);
        read_status(value);
        guard++;
        if (guard > 500) begin
          keep_going = 1'b0;
          fail("the default image was not acknowledged after hresetn");
        end
      end
      reg_read(ADDR_CFG_COUNT, count);
      if (count[15:0] == 16'd0) begin
        fail("STATUS.BUSY fell after hresetn with CFG_COUNT still 0");
      end
      reg_read(ADDR_CFG_INDEX, value);
      resent = int'(value);
      applied = int'(count[15:0]) - count_before - 1;
      if (resent < lowest || resent > slots_now()) begin
        fail($sformatf("CFG_INDEX %0d outside slots %0d to %0d", resent, lowest, slots_now()));
      end

      // wait for the corrected samples up to the default image
      limit = cycle + 4000;
      for (int b = 0; b < 4; b++) begin
        while (cor_record[b].size() <= resent) begin
          @(negedge clk);
          if (cycle > limit) begin
            keep_going = 1'b0;
            fail($sformatf("branch %0d gave no corrected sample %0d", b, resent));
          end
        end
      end

      // No register records the index of an interrupted transfer, so it is taken as the first
      // sample of the pass-through span that ends at the default image's index. By then every
      // branch carries an estimate of a few thousand LSB, so no sample outside the span passes
      // through unchanged.
      first = resent;
      for (int n = resent - 1; n >= lowest; n--) begin
        through = 1'b1;
        for (int b = 0; b < 4; b++) begin
          if (cor_record[b][n] !== rx_record[b][n]) begin
            through = 1'b0;
          end
        end
        if (!through) begin
          break;
        end
        first = n;
      end

      // Report the place of the pulse by its first low hclk edge. The core applies a transfer in
      // the decision cycle before slot n, two cycles before transmit sample n + 1 is taken.
      place = $sformatf("hresetn low for %0d hclk cycles from %0d clk cycles after the COMMIT address phase, in slot %0d",
                        length, low_edge - address_cycle, fall_slot - 1);
      if (first < resent) begin
        offset = int'(low_edge - (tx_time[first + 1] - 2));
        place = {place, $sformatf(", first low hclk edge between clk edges %0d and %0d from the apply at index %0d", offset,
                                  offset + 1, first)};
      end
      note($sformatf("delay %0d: %s; applied %0d times, default image at index %0d", delay, place, applied, resent));

      // every transfer takes effect at most once
      if (applied > 1) begin
        fail($sformatf("the interrupted transfer took effect %0d times (CFG_COUNT %0d before the COMMIT, %0d after the default image): %s",
                       applied, count_before, count[15:0], place));
      end
      if (applied < 0) begin
        fail($sformatf("CFG_COUNT reads %0d after the default image, %0d before the COMMIT", count[15:0], count_before));
      end
      // Both transfers can take effect at one index while the sequencer waits between slots, and
      // the interrupted image then governs no sample.
      if (applied > 0 && first == resent) begin
        note($sformatf("the interrupted image took effect at index %0d with the default image, so no sample passed through", resent));
      end
      if (applied == 0 && first < resent) begin
        fail($sformatf("samples %0d to %0d passed through, but CFG_COUNT shows that the image never took effect", first, resent - 1));
      end

      // the core kept its traffic, with at most the stall cycle of a transfer between slots
      for (int n = first_slot; n + 1 < tx_time.size(); n++) begin
        if (tx_time[n + 1] - tx_time[n] > SLOT_CYCLES + 1) begin
          fail($sformatf("slot %0d stalled around hresetn", n));
          break;
        end
      end

      // hand both images to the model
      if (first < resent) begin
        transfers.push_back('{index: first, image: disabled});
      end
      transfers.push_back('{index: resent, image: restored});
      transfer_count = int'(count[15:0]);
    endtask

    task automatic test_hreset_pulse();
      int applied;
      int tally [3];
      scene_two_paths(0.5, 0.25);
      bring_up();
      run_until(600);
      note("hresetn pulses of 1 to 3 hclk cycles across the acknowledge of a COMMIT");

      // sweep the pulse in clk cycles; the phase of hclk against the slots drifts between trials
      hreadyout_watch = 1'b1;
      tally = '{0, 0, 0};
      for (int length = 1; length <= 3; length++) begin
        for (int delay = 0; delay < 48; delay++) begin
          run_slots(random_range(CONTROL, 2, 6));
          random_delay(0, 3);
          hreset_trial(length, delay, applied);
          tally[applied > 1 ? 2 : applied < 0 ? 0 : applied]++;
        end
      end
      hreadyout_watch = 1'b0;
      note($sformatf("%0d pulses: the image took effect never after %0d, once after %0d, more than once after %0d",
                     tally[0] + tally[1] + tally[2], tally[0], tally[1], tally[2]));
      if (tally[0] == 0 || tally[1] == 0) begin
        fail("the pulses did not fall on both sides of the apply");
      end

      // COMMIT and SRAM_CMD in the first five hclk cycles after a pulse with nothing in flight
      note("COMMIT and SRAM_CMD in the first five hclk cycles after hresetn pulses of 1 to 3 hclk cycles");
      for (int length = 1; length <= 3; length++) begin
        for (int gap = 0; gap < 5; gap++) begin
          for (int sram = 0; sram < 2; sram++) begin
            run_slots(random_range(CONTROL, 2, 6));
            command_after_hreset(length, gap, sram == 1);
          end
        end
      end
      run_slots(100);
      drain_and_check();
    endtask

    // A COMMIT (or an SRAM_CMD read) whose address phase is gap hclk cycles after the first cycle
    // with hresetn high again. The image of reset values goes first and the command after it,
    // so CFG_COUNT has risen by two when the command completes.
    task automatic command_after_hreset(input int length, input int gap, input bit sram);
      cfg_image_t image;
      logic [31:0] status;
      logic [31:0] count;
      logic [31:0] value;
      logic [31:0] low;
      logic [31:0] high;
      logic [31:0] unused;
      int count_before;
      bit error;
      int waits;
      string what;
      what = sram ? "SRAM_CMD" : "COMMIT";
      what = $sformatf("%s in hclk cycle %0d after hresetn low for %0d cycles", what, gap + 1, length);

      // nothing in flight
      read_status(status);
      while (status[STATUS_BUSY] !== 1'b0) begin
        read_status(status);
      end
      reg_read(ADDR_CFG_COUNT, count);
      count_before = int'(count[15:0]);
      shadow_reset();
      image = shadow_image(sram, 1'b0);

      // the pulse, then the command
      hreset_request = length;
      wait (hresetn == 1'b0);
      if (gap > 0) begin
        wait (hresetn == 1'b1);
        repeat (gap) @(posedge hclk);
      end
      ahb_transfer(1'b1, sram ? ADDR_SRAM_CMD : ADDR_COMMIT, 32'h0000_0000, 3'd2, 2'b10, unused, error, waits);
      if (error) begin
        fail($sformatf("%s ended with ERROR", what));
      end
      reg_read(ADDR_CFG_COUNT, count);
      reg_read(ADDR_CFG_INDEX, value);
      note($sformatf("%s: CFG_COUNT %0d, %0d before, index %0d", what, count[15:0], count_before, value));
      if (int'(count[15:0]) != count_before + 2) begin
        fail($sformatf("%s: CFG_COUNT reads %0d, %0d before the pulse, so the reset image and the command were not two transfers",
                       what, count[15:0], count_before));
      end
      if (sram) begin
        reg_read(ADDR_SRAM_RDATA0, low);
        reg_read(ADDR_SRAM_RDATA1, high);
        sram_reads.push_back('{number: sram_reads.size(), data: {high, low}, what: "park word read after hresetn"});
      end

      // The configuration before the pulse is the reset image, so the index at which that image
      // took effect does not change the samples.
      transfers.push_back('{index: value, image: shadow_image(1'b0, 1'b0)});
      transfers.push_back('{index: value, image: image});
      transfer_count = int'(count[15:0]);
    endtask

    // Three blocks of kernel 0 in every branch, (0,1) and (0,2) at 0.37 of full scale per tap and
    // (0,3) at 0.31, so the two slots should settle on (0,1) and (0,2) within the first rescan and
    // keep them. HYST is 2. The level is the RMS of each transmit part, LEVEL_HIGH unless +level
    // gives another.
    task automatic test_thrash();
      localparam int RESCAN = 128 / SCAN_LANES * 128;
      real gains [3] = '{0.37, 0.37, 0.31};
      real level;
      int unsigned index;
      int changes;
      level = LEVEL_HIGH;
      void'($value$plusargs("level=%f", level));
      bring_up();

      // restart the core on the three-block scene
      sources_held = 1'b1;
      start_epoch();
      paths.delete();
      for (int block = 0; block < 3; block++) begin
        for (int tap = 0; tap < 4; tap++) begin
          paths.push_back(make_path(0, 1, 2, 4 * (block + 1) + tap, gains[block]));
        end
      end
      gaussian_transmit(level);
      watchdog_cycles = cycle + 3 * RESCAN * SLOT_CYCLES + 100000;
      core_reset(10, 0);

      // 128-sample windows, G0 1024, DELTA 0, MU 2, HYST 2
      reg_write(ADDR_STEP, 32'h0000_0202);
      reg_write(ADDR_GAIN, 32'h0000_0400);
      commit("scan and update settings", index);
      run_until(3 * RESCAN + 256);
      drain_and_check();
      note($sformatf("model made %0d swaps", model.swaps()));

      // count slot changes in each rescan, sampled every 64 slots
      for (int r = 1; r <= 3; r++) begin
        changes = 0;
        for (int n = (r - 1) * RESCAN + 128; n < r * RESCAN; n += 64) begin
          for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 2; s++) begin
              if (model.active_j_at(n, b, s) != model.active_j_at(n - 64, b, s)) begin
                changes++;
              end
            end
          end
        end
        note($sformatf("rescan %0d: %0d slot changes", r, changes));
        for (int b = 0; b < 4; b++) begin
          note($sformatf("branch %0d active at %0d: (%0d,%0d) (%0d,%0d)", b, r * RESCAN - 1,
                         model.active_k_at(r * RESCAN - 1, b, 0), model.active_j_at(r * RESCAN - 1, b, 0),
                         model.active_k_at(r * RESCAN - 1, b, 1), model.active_j_at(r * RESCAN - 1, b, 1)));
        end
        if (r > 1 && changes != 0) begin
          fail($sformatf("rescan %0d: %0d slot changes after the two strongest blocks were found", r, changes));
        end
      end
    endtask

    task automatic run_test();
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "resets": test_resets();
        "mute": test_mute();
        "config": test_config();
        "swaps": test_swaps();
        "swaps_rescan": test_swaps_rescan();
        "flow": test_flow();
        "branches": test_branches();
        "linerate": test_linerate();
        "hreset_pulse": test_hreset_pulse();
        "thrash": test_thrash();
        default: begin
          keep_going = 1'b0;
          fail($sformatf("unknown test %s", test_name));
        end
      endcase
    endtask

  endclass

  // ------------------------------------------------------------------
  // clocks and main sequence

  bench_run bench;

  // Registers may start from random values, and the design's assertions then fire before
  // any reset, so they are held off until the first core reset has ended.
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    $asserton;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end

    // hclk a little off 4 ns, so that its phase against clk drifts through every value
    hclk_period_ns = 4.0 * period_ns * (1.0 + 1.0 / 256.0);
    fork
      forever #(period_ns * 0.5 * 1ns) clk = ~clk;
      begin
        #(period_ns * 0.37 * 1ns);
        forever #(hclk_period_ns * 0.5 * 1ns) hclk = ~hclk;
      end
    join_none
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    power_window = $test$plusargs("power_window");
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] ^= longint'(seed) * 64'h0000_0100_0000_01B3 + longint'(stream);
      repeat (4) void'(next_random(stream));
    end
    sample_key ^= longint'(seed) << 20;
    model = new(SCAN_LANES);
    note($sformatf("seed %0d", seed));
    bench = new();
    bench.check_k8();
    bench.run_test();
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
