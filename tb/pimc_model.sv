// Kamet-PIMC reference model
package pimc_model_pkg;

  import pimc_pkg::*;

  typedef struct packed {
    logic [31:0] index;
    cfg_image_t  image;
  } model_transfer_t;

  class pimc_model;

    // scanner geometry
    int lanes;
    int steps;

    // configuration in effect and transfers still to apply
    cfg_image_t cfg;
    model_transfer_t pending[$];
    logic [63:0] read_data[$];
    longint     zero_until;

    // inputs
    logic [47:0] tx_i_in[$];
    logic [47:0] tx_q_in[$];
    cplx16_t     rx_in[4][$];

    // per-slot records
    longint        next;
    logic [3:0]    en_log[$];
    logic [3:0]    en_recent[8];
    cplx16_t       est_recent[4][8];
    bit            zero_recent[8];
    cplx16_t       est_log[4][$];
    logic [1023:0] coef_log[$];
    logic [63:0]   set_log[$];

    // memories
    cplx16_t     hist[64][8];
    int          hist_xi[64][8];
    int          hist_xq[64][8];
    logic [63:0] park[4][256];
    logic [63:0] score[256];

    // coefficient file
    cplx16_t     coef[4][2][4];
    int          act_k[4][2];
    int          act_j[4][2];
    int unsigned act_q[4][2];
    int          gen[4];
    int          last_slot[4];
    cplx16_t     hold[4][4];
    int          hold_block[4];
    bit          park_due[4];
    longint      park_due_at[4];
    int          swap_count;

    // swaps decided and not yet in effect
    bit      swap_pending[4];
    longint  swap_at[4];
    int      swap_s[4];
    int      swap_k[4];
    int      swap_j[4];
    cplx16_t swap_c[4][4];

    // update operands of the last four estimates
    cplx16_t upd_c[4][8];
    int      upd_xi[4][8];
    int      upd_xq[4][8];
    int      upd_gen[4];
    longint  upd_g[4][8];
    longint  upd_recip[4];

    // scanner operands of the last four residual reads
    int scan_xi[4][4][8];
    int scan_xq[4][4][8];
    int scan_lag[4][4];
    int scan_base[4][4];
    bit scan_first[4];
    bit scan_last[4];
    bit scan_ok[4];
    int scan_w[4];
    int scan_at[4];
    longint scan_serial[4];

    // window state of the read side
    int scan_step;
    longint scan_opened;
    bit win_ok;
    int win_w;

    // window state of the processing side
    bit win_scan;
    longint counted_serial[128];

    // scanner accumulators
    longint corr_i[4][2][8];
    longint corr_q[4][2][8];
    longint power[4][8];

    // window results waiting for the selector
    bit          eow_pending;
    longint      eow_slot;
    longint      eow_last;
    int          eow_w;
    int          eow_step;
    longint      eow_serial;
    int          eow_lag[4];
    int          eow_base[4];
    int unsigned eow_score[4][2][8];
    int unsigned eow_p0[8];

    function new(int scan_lanes = 2);
      if (scan_lanes != 1 && scan_lanes != 2 && scan_lanes != 4) begin
        $error("pimc_model: SCAN_LANES must be 1, 2 or 4, not %0d", scan_lanes);
      end
      lanes = scan_lanes;
      steps = 128 / scan_lanes;
      reset();
    endfunction

    // arithmetic

    // add half an LSB, less one unless the quotient is odd, then floor
    static function longint rne(longint v, int s);
      if (s <= 0) begin
        return v;
      end
      return (v + (longint'(1) <<< (s - 1)) - 1 + ((v >>> s) & 1)) >>> s;
    endfunction

    static function longint sat(longint v, int w);
      longint low;
      longint high;
      low = -(longint'(1) <<< (w - 1));
      high = (longint'(1) <<< (w - 1)) - 1;
      if (v < low) begin
        return low;
      end
      if (v > high) begin
        return high;
      end
      return v;
    endfunction

    static function logic signed [7:0] k8(logic signed [15:0] v);
      return 8'(sat(rne(longint'(v), 4), 8));
    endfunction

    static function void cmul(input longint ai, input longint aq,
                              input longint bi, input longint bq,
                              output longint ri, output longint rq);
      ri = ai * bi - aq * bq;
      rq = ai * bq + aq * bi;
    endfunction

    static function longint abs64(longint v);
      return (v < 0) ? -v : v;
    endfunction

    // proportionate gains g and reciprocal R of the normalizer
    static function void gains(input cplx16_t c[8], input int xi[8], input int xq[8],
                               input longint g0, input longint delta,
                               output longint g[8], output longint recip);
      longint mag;
      longint norm;
      norm = 0;
      for (int t = 0; t < 8; t++) begin
        mag = abs64(longint'(c[t].i));
        if (abs64(longint'(c[t].q)) > mag) begin
          mag = abs64(longint'(c[t].q));
        end
        if (mag > 32767) begin
          mag = 32767;
        end
        g[t] = (mag >>> 3) + g0;
        norm += g[t] * (longint'(xi[t]) * longint'(xi[t]) + longint'(xq[t]) * longint'(xq[t]));
      end
      recip = (longint'(1) <<< 32) / (rne(norm, 12) + delta + 256);
    endfunction

    // one part of the scaled error u
    static function longint scaled_error(longint r, longint recip);
      return sat(rne(r * recip, 20), 16);
    endfunction

    // one part of the gain term v, with conj(x) applied by the caller
    static function longint gain_term(longint g, longint x);
      return sat(rne(g * x, 5), 16);
    endfunction

    // one part of the coefficient step d, never beyond 20 bits
    static function longint coef_step(longint w, int mu);
      return rne(w, 10 + mu);
    endfunction

    // new value of one tap
    static function cplx16_t adapt_tap(cplx16_t c, int xi, int xq, longint g,
                                       longint ui, longint uq, int mu);
      longint vi;
      longint vq;
      longint wi;
      longint wq;
      cplx16_t result;
      vi = gain_term(g, longint'(xi));
      vq = gain_term(g, -longint'(xq));
      cmul(vi, vq, ui, uq, wi, wq);
      result.i = 16'(sat(longint'(c.i) + coef_step(wi, mu), 16));
      result.q = 16'(sat(longint'(c.q) + coef_step(wq, mu), 16));
      return result;
    endfunction

    // rne(sum of |c|2, 17), saturated to the 16 bits of act_q
    static function int unsigned block_q(cplx16_t c[4]);
      longint sum;
      longint q;
      sum = 0;
      for (int i = 0; i < 4; i++) begin
        sum += longint'(c[i].i) * longint'(c[i].i) + longint'(c[i].q) * longint'(c[i].q);
      end
      q = rne(sum, 17);
      if (q > 65535) begin
        q = 65535;
      end
      return 32'(q);
    endfunction

    static function cfg_image_t default_image();
      cfg_image_t image;
      image = '0;
      image.en = 4'hF;
      image.mute = 1'b0;
      image.adapt = 1'b1;
      image.scan = 1'b1;
      image.mu = 4'd4;
      image.hyst = 3'd2;
      image.win = 2'd3;
      image.g0 = 12'h100;
      image.delta = 16'h0010;
      image.triple = {6'h0F, 6'h3A, 6'h25, 6'h10, 6'h13, 6'h0E, 6'h39, 6'h24};
      return image;
    endfunction

    // epoch control and inputs

    function void reset();
      cfg = default_image();
      pending.delete();
      read_data.delete();
      zero_until = 0;

      tx_i_in.delete();
      tx_q_in.delete();
      for (int b = 0; b < 4; b++) begin
        rx_in[b].delete();
        est_log[b].delete();
      end

      next = 0;
      en_log.delete();
      for (int r = 0; r < 8; r++) begin
        en_recent[r] = '0;
        for (int b = 0; b < 4; b++) begin
          est_recent[b][r] = '0;
        end
        zero_recent[r] = 0;
      end
      coef_log.delete();
      set_log.delete();

      for (int a = 0; a < 64; a++) begin
        for (int k = 0; k < 8; k++) begin
          hist[a][k] = '0;
          hist_xi[a][k] = 0;
          hist_xq[a][k] = 0;
        end
      end
      for (int w = 0; w < 256; w++) begin
        for (int b = 0; b < 4; b++) begin
          park[b][w] = '0;
        end
        score[w] = '0;
      end

      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 2; s++) begin
          act_k[b][s] = s;
          act_j[b][s] = 0;
          act_q[b][s] = 0;
          for (int i = 0; i < 4; i++) begin
            coef[b][s][i] = '0;
          end
        end
        for (int i = 0; i < 4; i++) begin
          hold[b][i] = '0;
          swap_c[b][i] = '0;
        end
        gen[b] = 0;
        last_slot[b] = 0;
        hold_block[b] = 0;
        park_due[b] = 0;
        park_due_at[b] = 0;
        swap_pending[b] = 0;
        swap_at[b] = 0;
        swap_s[b] = 0;
        swap_k[b] = 0;
        swap_j[b] = 0;
      end
      swap_count = 0;

      for (int r = 0; r < 4; r++) begin
        upd_gen[r] = 0;
        scan_first[r] = 0;
        scan_last[r] = 0;
        scan_ok[r] = 0;
        scan_w[r] = 7;
        scan_at[r] = 0;
        scan_serial[r] = 0;
        upd_recip[r] = 0;
        for (int t = 0; t < 8; t++) begin
          upd_c[r][t] = '0;
          upd_xi[r][t] = 0;
          upd_xq[r][t] = 0;
          upd_g[r][t] = 0;
        end
      end

      scan_step = 0;
      scan_opened = 0;
      win_ok = 0;
      win_w = 7;
      win_scan = 0;
      for (int s = 0; s < 128; s++) begin
        counted_serial[s] = -1000;
      end
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 8; k++) begin
          power[l][k] = 0;
          corr_i[l][0][k] = 0;
          corr_q[l][0][k] = 0;
          corr_i[l][1][k] = 0;
          corr_q[l][1][k] = 0;
        end
      end
      eow_pending = 0;
    endfunction

    function void configure(int unsigned index, cfg_image_t image);
      model_transfer_t transfer;
      if (longint'(index) < next) begin
        $error("pimc_model: transfer at index %0d arrived after slot %0d was processed", index, next - 1);
      end
      transfer.index = index;
      transfer.image = image;
      pending.push_back(transfer);
      apply_transfers();
    endfunction

    function void put_tx(logic [47:0] tx_i, logic [47:0] tx_q);
      tx_i_in.push_back(tx_i);
      tx_q_in.push_back(tx_q);
    endfunction

    function void put_rx(int branch, logic [15:0] rx_i, logic [15:0] rx_q);
      cplx16_t sample;
      sample.i = rx_i;
      sample.q = rx_q;
      rx_in[branch].push_back(sample);
    endfunction

    function void run();
      while (1) begin
        apply_transfers();
        if (!can_process()) begin
          break;
        end
        process_slot();
      end
    endfunction

    // queries

    function int unsigned slots_done();
      return 32'(next);
    endfunction

    function bit cor_ready(int branch, int unsigned n);
      return longint'(n) < next && n < rx_in[branch].size();
    endfunction

    function cplx16_t cor(int branch, int unsigned n);
      if (!cor_ready(branch, n)) begin
        $error("pimc_model: corrected sample %0d of branch %0d is not known yet", n, branch);
        return '0;
      end
      return cor_value(branch, longint'(n));
    endfunction

    function cplx16_t est(int branch, int unsigned n);
      if (longint'(n) >= next) begin
        $error("pimc_model: estimate %0d has not been formed yet", n);
        return '0;
      end
      return est_log[branch][n];
    endfunction

    // every slot is recorded, so a watch needs no action
    function void watch(int unsigned n);
    endfunction

    function cplx16_t coef_at(int unsigned n, int branch, int slot, int tap);
      if (longint'(n) >= next) begin
        $error("pimc_model: coefficients of slot %0d are not known yet", n);
        return '0;
      end
      return coef_log[n][32 * (8 * branch + 4 * slot + tap) +: 32];
    endfunction

    function int active_k_at(int unsigned n, int branch, int slot);
      logic [7:0] entry;
      if (longint'(n) >= next) begin
        $error("pimc_model: active set of slot %0d is not known yet", n);
        return 0;
      end
      entry = set_log[n][8 * (2 * branch + slot) +: 8];
      return int'(entry[6:4]);
    endfunction

    function int active_j_at(int unsigned n, int branch, int slot);
      logic [7:0] entry;
      if (longint'(n) >= next) begin
        $error("pimc_model: active set of slot %0d is not known yet", n);
        return 0;
      end
      entry = set_log[n][8 * (2 * branch + slot) +: 8];
      return int'(entry[3:0]);
    endfunction

    function int swaps();
      return swap_count;
    endfunction

    function logic [63:0] sram_read_data(int unsigned transfer);
      if (transfer >= read_data.size()) begin
        $error("pimc_model: SRAM read %0d has not been made yet", transfer);
        return '0;
      end
      return read_data[transfer];
    endfunction

    // configuration transfers

    function void apply_transfers();
      while (pending.size() > 0 && longint'(pending[0].index) <= next) begin
        apply_image(pending[0].image);
        void'(pending.pop_front());
      end
    endfunction

    function void apply_image(cfg_image_t image);
      int macro;
      int word;
      logic [63:0] data;

      // clearing MUTE starts the 64-slot refill
      if (cfg.mute && !image.mute) begin
        zero_until = next + 64;
      end
      cfg = image;

      if (!image.sram_go) begin
        return;
      end
      macro = int'(image.sram_macro);
      word = int'(image.sram_word);
      if (image.sram_write) begin
        if (macro < 4) begin
          park[macro][word] = image.sram_wdata;
        end else if (macro == 4) begin
          score[word] = image.sram_wdata;
        end
      end else begin
        data = '0;
        if (macro < 4) begin
          data = park[macro][word];
        end else if (macro == 4) begin
          data = score[word];
        end
        read_data.push_back(data);
      end
    endfunction

    // slot processing

    function bit can_process();
      longint m;
      if (longint'(tx_i_in.size()) <= next) begin
        return 0;
      end
      m = next - 3;
      if (m >= 0) begin
        for (int b = 0; b < 4; b++) begin
          if (en_recent[3'(m)][b] && cfg.en[b] && longint'(rx_in[b].size()) <= m) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function cplx16_t cor_value(int b, longint n);
      cplx16_t rx;
      cplx16_t e;
      cplx16_t result;
      rx = rx_in[b][n];
      if (!en_log[n][b]) begin
        return rx;
      end
      e = est_log[b][n];
      result.i = 16'(sat(longint'(rx.i) - longint'(e.i), 16));
      result.q = 16'(sat(longint'(rx.q) - longint'(e.q), 16));
      return result;
    endfunction

    function void process_slot();
      longint n;
      bit zero;
      logic [1023:0] coef_word;
      logic [63:0] set_word;
      cplx16_t kernel[8];

      n = next;

      // write parked blocks back
      for (int b = 0; b < 4; b++) begin
        if (park_due[b] && park_due_at[b] == n) begin
          for (int h = 0; h < 2; h++) begin
            park[b][2 * hold_block[b] + h] = {hold[b][2 * h + 1], hold[b][2 * h]};
          end
          park_due[b] = 0;
        end
      end

      // read incoming blocks two slots ahead
      for (int b = 0; b < 4; b++) begin
        if (swap_pending[b] && swap_at[b] - 2 == n) begin
          for (int h = 0; h < 2; h++) begin
            {swap_c[b][2 * h + 1], swap_c[b][2 * h]} = park[b][2 * (16 * swap_k[b] + swap_j[b]) + h];
          end
        end
      end

      // apply swaps due at this slot
      for (int b = 0; b < 4; b++) begin
        if (swap_pending[b] && swap_at[b] == n) begin
          apply_swap(b);
        end
      end

      // score the last window and decide swaps
      if (eow_pending && eow_slot == n) begin
        select();
        eow_pending = 0;
      end

      // record the slot state
      zero = cfg.mute || n < zero_until;
      en_log.push_back(cfg.en);
      en_recent[3'(n)] = cfg.en;
      zero_recent[3'(n)] = zero;
      set_word = '0;
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 2; s++) begin
          set_word[8 * (2 * b + s) +: 8] = {1'b0, 3'(act_k[b][s]), 4'(act_j[b][s])};
          for (int i = 0; i < 4; i++) begin
            coef_word[32 * (8 * b + 4 * s + i) +: 32] = coef[b][s][i];
          end
        end
      end
      coef_log.push_back(coef_word);
      set_log.push_back(set_word);

      // form the kernels and write the history word
      make_kernels(n, kernel);
      if (!cfg.mute) begin
        for (int k = 0; k < 8; k++) begin
          hist[6'(n)][k] = kernel[k];
          hist_xi[6'(n)][k] = int'(k8(kernel[k].i));
          hist_xq[6'(n)][k] = int'(k8(kernel[k].q));
        end
      end

      // estimates
      for (int b = 0; b < 4; b++) begin
        estimate(b, n, zero, kernel);
      end

      // scanner read of residual n
      scan_read(n, zero);

      // residual work
      if (n >= 3) begin
        residual(n - 3);
      end

      next = n + 1;
    endfunction

    function void make_kernels(longint n, output cplx16_t kernel[8]);
      logic [47:0] word_i;
      logic [47:0] word_q;
      logic [5:0] entry;
      longint xi[4];
      longint xq[4];
      longint pi;
      longint pq;
      longint qi;
      longint qq;
      int a;
      int b;
      int c;

      word_i = tx_i_in[n];
      word_q = tx_q_in[n];
      for (int br = 0; br < 4; br++) begin
        xi[br] = longint'($signed(word_i[12 * br +: 12]));
        xq[br] = longint'($signed(word_q[12 * br +: 12]));
      end

      for (int k = 0; k < 8; k++) begin
        entry = cfg.triple[6 * k +: 6];
        a = int'(entry[1:0]);
        b = int'(entry[3:2]);
        c = int'(entry[5:4]);
        pi = xi[a] * xi[b] - xq[a] * xq[b];
        pq = xi[a] * xq[b] + xq[a] * xi[b];
        qi = pi * xi[c] + pq * xq[c];
        qq = pq * xi[c] - pi * xq[c];
        kernel[k].i = 16'(sat(rne(qi, 20), 16));
        kernel[k].q = 16'(sat(rne(qq, 20), 16));
      end
    endfunction

    function void estimate(int b, longint n, bit zero, cplx16_t kernel[8]);
      longint acc_i;
      longint acc_q;
      int lag;
      int k;
      int ring;
      logic [5:0] address;
      cplx16_t h;
      cplx16_t c;
      cplx16_t result;

      ring = int'(n & 3);
      acc_i = 0;
      acc_q = 0;
      for (int s = 0; s < 2; s++) begin
        k = act_k[b][s];
        for (int i = 0; i < 4; i++) begin
          lag = 4 * act_j[b][s] + i;
          address = 6'(n - longint'(lag));
          h = (lag == 0) ? kernel[k] : hist[address][k];
          c = coef[b][s][i];
          acc_i += longint'(c.i) * longint'(h.i) - longint'(c.q) * longint'(h.q);
          acc_q += longint'(c.i) * longint'(h.q) + longint'(c.q) * longint'(h.i);

          // keep the operands of the branch that this estimate adapts
          if (b == ring) begin
            upd_c[ring][4 * s + i] = c;
            if (lag == 0) begin
              upd_xi[ring][4 * s + i] = int'(k8(h.i));
              upd_xq[ring][4 * s + i] = int'(k8(h.q));
            end else begin
              upd_xi[ring][4 * s + i] = hist_xi[address][k];
              upd_xq[ring][4 * s + i] = hist_xq[address][k];
            end
          end
        end
      end
      // form the gains with the G0 and DELTA of this slot
      if (b == ring) begin
        upd_gen[ring] = gen[b];
        gains(upd_c[ring], upd_xi[ring], upd_xq[ring], longint'(cfg.g0), longint'(cfg.delta),
              upd_g[ring], upd_recip[ring]);
      end

      result.i = 16'(sat(rne(acc_i, 13), 16));
      result.q = 16'(sat(rne(acc_q, 13), 16));
      if (zero) begin
        result = '0;
      end
      est_log[b].push_back(result);
      est_recent[b][3'(n)] = result;
    endfunction

    // scanner

    function void scan_read(longint n, bit zero);
      int w;
      longint size;
      bit first;
      bit last;
      int ring;
      int group;
      int lag;
      logic [5:0] address;

      w = 7 + int'(cfg.win);
      size = longint'(1) <<< w;
      first = (n & (size - 1)) == 0;
      last = ((n + 1) & (size - 1)) == 0;

      // advance the step at every live window start, counted or not
      if (first && !zero && n > 0) begin
        scan_step = (scan_step + 1) % steps;
        scan_opened++;
      end

      // track one WIN and liveness here, SCAN in the processing slot
      if (first) begin
        win_ok = !zero;
        win_w = w;
      end else if (w != win_w || zero) begin
        win_ok = 0;
      end

      ring = int'(n & 3);
      for (int l = 0; l < lanes; l++) begin
        group = scan_step * lanes + l;
        lag = group / 2;
        scan_lag[ring][l] = lag;
        scan_base[ring][l] = 2 * (group % 2);
        address = 6'(n - longint'(lag));
        for (int k = 0; k < 8; k++) begin
          scan_xi[ring][l][k] = hist_xi[address][k];
          scan_xq[ring][l][k] = hist_xq[address][k];
        end
      end
      scan_first[ring] = first;
      scan_last[ring] = last;
      scan_ok[ring] = win_ok;
      scan_w[ring] = w;
      scan_at[ring] = scan_step;
      scan_serial[ring] = scan_opened;
    endfunction

    function void scan_accumulate(longint m, bit used[4], cplx16_t r[4]);
      int ring;
      int b;
      longint ri;
      longint rq;
      longint xi;
      longint xq;

      ring = int'(m & 3);
      for (int l = 0; l < lanes; l++) begin
        if (scan_first[ring]) begin
          for (int k = 0; k < 8; k++) begin
            power[l][k] = 0;
            corr_i[l][0][k] = 0;
            corr_q[l][0][k] = 0;
            corr_i[l][1][k] = 0;
            corr_q[l][1][k] = 0;
          end
        end

        for (int k = 0; k < 8; k++) begin
          xi = longint'(scan_xi[ring][l][k]);
          xq = longint'(scan_xq[ring][l][k]);
          power[l][k] += xi * xi + xq * xq;
        end

        for (int bb = 0; bb < 2; bb++) begin
          b = scan_base[ring][l] + bb;
          if (used[b]) begin
            ri = longint'(r[b].i);
            rq = longint'(r[b].q);
            for (int k = 0; k < 8; k++) begin
              xi = longint'(scan_xi[ring][l][k]);
              xq = longint'(scan_xq[ring][l][k]);
              corr_i[l][bb][k] += ri * xi + rq * xq;
              corr_q[l][bb][k] += rq * xi - ri * xq;
            end
          end
        end
      end
    endfunction

    function void end_of_window(longint m);
      int ring;
      int w;
      longint ai;
      longint aq;
      longint p;
      longint s;

      ring = int'(m & 3);
      w = scan_w[ring];
      eow_pending = 1;
      eow_slot = m + 4;
      eow_last = m;
      eow_w = w;
      eow_step = scan_at[ring];
      eow_serial = scan_serial[ring];
      counted_serial[scan_at[ring]] = scan_serial[ring];
      for (int l = 0; l < lanes; l++) begin
        eow_lag[l] = scan_lag[ring][l];
        eow_base[l] = scan_base[ring][l];
        for (int k = 0; k < 8; k++) begin
          p = rne(power[l][k], w);
          if (l == 0) begin
            eow_p0[k] = 32'(p);
          end
          for (int bb = 0; bb < 2; bb++) begin
            ai = sat(rne(corr_i[l][bb][k], w + 4), 16);
            aq = sat(rne(corr_q[l][bb][k], w + 4), 16);
            if (p == 0) begin
              s = 0;
            end else begin
              s = (ai * ai + aq * aq) / (4 * p);
              if (s > 65535) begin
                s = 65535;
              end
            end
            eow_score[l][bb][k] = 32'(s);
          end
        end
      end
    endfunction

    // selector

    function int unsigned read_score(int beta);
      logic [63:0] word;
      word = score[beta / 4];
      return 32'(word[16 * (beta % 4) +: 16]);
    endfunction

    function void write_score(int beta, int unsigned value);
      score[beta / 4][16 * (beta % 4) +: 16] = 16'(value);
    endfunction

    function void select();
      int jb;
      int b;
      int beta;
      int best;
      int out_slot;
      int unsigned best_score;
      int unsigned value;
      longint energy[2];
      logic [63:0] eligible;

      // accumulate block scores, lane by lane
      for (int l = 0; l < lanes; l++) begin
        jb = eow_lag[l] / 4;
        for (int bb = 0; bb < 2; bb++) begin
          b = eow_base[l] + bb;
          for (int k = 0; k < 8; k++) begin
            beta = (4 * jb + b) * 8 + k;
            if (eow_lag[l] % 4 == 0) begin
              value = eow_score[l][bb][k];
            end else begin
              value = read_score(beta) + eow_score[l][bb][k];
              if (value > 65535) begin
                value = 65535;
              end
            end
            write_score(beta, value);
          end
        end
      end

      // decide every branch whose blocks are complete
      for (int l = 0; l < lanes; l++) begin
        if (eow_lag[l] % 4 != 3) begin
          continue;
        end
        jb = eow_lag[l] / 4;
        for (int bb = 0; bb < 2; bb++) begin
          b = eow_base[l] + bb;
          // skip a branch whose swap is still pending, which only a WIN change allows
          if (swap_pending[b]) begin
            continue;
          end
          if (!block_counted(jb, eow_base[l] / 2)) begin
            continue;
          end

          best = -1;
          best_score = 0;
          for (int k = 0; k < 8; k++) begin
            if ((act_k[b][0] == k && act_j[b][0] == jb) || (act_k[b][1] == k && act_j[b][1] == jb)) begin
              continue;
            end
            beta = (4 * jb + b) * 8 + k;
            eligible = score[128 + beta / 64];
            if (!eligible[beta % 64]) begin
              continue;
            end
            value = read_score(beta);
            if (best < 0 || value > best_score) begin
              best = k;
              best_score = value;
            end
          end
          if (best < 0) begin
            continue;
          end

          for (int s = 0; s < 2; s++) begin
            energy[s] = rne(longint'(act_q[b][s]) * longint'(eow_p0[act_k[b][s]]), 11);
            if (energy[s] > 65535) begin
              energy[s] = 65535;
            end
          end
          out_slot = (energy[1] < energy[0]) ? 1 : 0;

          if (longint'(best_score) > energy[out_slot] + (energy[out_slot] >>> int'(cfg.hyst))) begin
            swap_pending[b] = 1;
            swap_at[b] = eow_last + (longint'(1) <<< eow_w) + 4;
            swap_s[b] = out_slot;
            swap_k[b] = best;
            swap_j[b] = jb;
          end
        end
      end
    endfunction

    // The lags of a block come in consecutive steps of its branch pair, and the last window
    // on each of those steps must have counted in this scan.
    function bit block_counted(int jb, int pair);
      int step;
      for (int i = 0; i < 3; i++) begin
        step = (2 * (4 * jb + i) + pair) / lanes;
        if (counted_serial[step] != eow_serial - longint'(eow_step) + longint'(step)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void apply_swap(int b);
      int s;
      cplx16_t incoming[4];

      s = swap_s[b];
      for (int i = 0; i < 4; i++) begin
        hold[b][i] = coef[b][s][i];
        incoming[i] = swap_c[b][i];
        coef[b][s][i] = incoming[i];
      end
      hold_block[b] = 16 * act_k[b][s] + act_j[b][s];
      act_k[b][s] = swap_k[b];
      act_j[b][s] = swap_j[b];
      act_q[b][s] = block_q(incoming);
      gen[b] = gen[b] + 1;
      last_slot[b] = s;
      park_due[b] = 1;
      park_due_at[b] = swap_at[b] + 3;
      swap_pending[b] = 0;
      swap_count++;
    endfunction

    // residual work and update lane

    function void residual(longint m);
      int b;
      int ring;
      bit used[4];
      cplx16_t r[4];
      cplx16_t rx;
      cplx16_t e;

      b = int'(m & 3);
      ring = int'(m & 3);

      // take the residuals of the branches enabled at m and m + 3
      for (int br = 0; br < 4; br++) begin
        used[br] = en_recent[3'(m)][br] && cfg.en[br];
        r[br] = '0;
        if (used[br]) begin
          rx = rx_in[br][m];
          e = est_recent[br][3'(m)];
          r[br].i = 16'(sat(longint'(rx.i) - longint'(e.i), 16));
          r[br].q = 16'(sat(longint'(rx.q) - longint'(e.q), 16));
        end
      end

      // adapt branch m mod 4
      if (!zero_recent[3'(m)] && used[b] && cfg.adapt) begin
        update(b, m, r[b]);
      end

      // A window that starts muted keeps the step of the window before it and is discarded,
      // so the count of a step is dropped at every window start and set again only if it counts.
      if (scan_first[ring]) begin
        counted_serial[scan_at[ring]] = -1000;
      end

      // require SCAN in every slot that processes the window
      if (scan_first[ring]) begin
        win_scan = cfg.scan;
      end else if (!cfg.scan) begin
        win_scan = 0;
      end

      // correlate every lane
      scan_accumulate(m, used, r);
      if (scan_last[ring] && scan_ok[ring] && win_scan) begin
        end_of_window(m);
      end
    endfunction

    function void update(int b, longint m, cplx16_t r);
      int ring;
      cplx16_t values[8];
      longint ui;
      longint uq;

      ring = int'(m & 3);
      ui = scaled_error(longint'(r.i), upd_recip[ring]);
      uq = scaled_error(longint'(r.q), upd_recip[ring]);
      for (int t = 0; t < 8; t++) begin
        values[t] = adapt_tap(upd_c[ring][t], upd_xi[ring][t], upd_xq[ring][t], upd_g[ring][t],
                              ui, uq, int'(cfg.mu));
      end
      commit(b, upd_gen[ring], values);
    endfunction

    // an update for a parked block goes to its held copy
    function void commit(int b, int operand_gen, cplx16_t values[8]);
      cplx16_t block[4];
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 4; i++) begin
          block[i] = values[4 * s + i];
        end
        if (operand_gen == gen[b] || (operand_gen == gen[b] - 1 && s != last_slot[b])) begin
          for (int i = 0; i < 4; i++) begin
            coef[b][s][i] = block[i];
          end
          act_q[b][s] = block_q(block);
        end else if (operand_gen == gen[b] - 1) begin
          for (int i = 0; i < 4; i++) begin
            hold[b][i] = block[i];
          end
        end
      end
    endfunction

  endclass

endpackage
