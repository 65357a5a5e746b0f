// AHB-Lite register file
module pimc_ahb
  import pimc_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        req_tgl,
  output cfg_image_t  image,
  input  logic        ack_tgl,
  input  status_t     status,
  input  logic        core_busy
);

  // word addresses (haddr[6:2])
  localparam logic [4:0] A_ID = 5'd0;
  localparam logic [4:0] A_CTRL = 5'd1;
  localparam logic [4:0] A_STEP = 5'd2;
  localparam logic [4:0] A_GAIN = 5'd3;
  localparam logic [4:0] A_TRIPLE0 = 5'd4;
  localparam logic [4:0] A_TRIPLE1 = 5'd5;
  localparam logic [4:0] A_COMMIT = 5'd6;
  localparam logic [4:0] A_SRAM_ADDR = 5'd8;
  localparam logic [4:0] A_SRAM_WDATA0 = 5'd9;
  localparam logic [4:0] A_SRAM_WDATA1 = 5'd10;
  localparam logic [4:0] A_SRAM_CMD = 5'd11;
  localparam logic [4:0] A_SRAM_RDATA0 = 5'd12;
  localparam logic [4:0] A_SRAM_RDATA1 = 5'd13;
  localparam logic [4:0] A_CFG_INDEX = 5'd16;
  localparam logic [4:0] A_CFG_COUNT = 5'd17;
  localparam logic [4:0] A_STATUS = 5'd18;

  localparam logic [31:0] BLOCK_ID = 32'h504D_4331;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // synchronizers
  logic busy_sync;
  logic ack_sync;
  logic ack_seen;
  logic busy_prev;

  pimc_sync u_busy_sync (
    .clk (hclk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  pimc_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_tgl),
    .q   (ack_sync)
  );

  // Delay the acknowledge one stage behind the busy level. The core can move
  // its toggle just after it raises core_busy, and the extra stage makes sure
  // such an acknowledge is seen together with the busy level.
  always_ff @(posedge hclk) begin
    ack_seen <= ack_sync;
    busy_prev <= busy_sync;
  end

  // register file
  logic [6:0]  ctrl;
  logic [3:0]  mu;
  logic [2:0]  hyst;
  logic [1:0]  win;
  logic [11:0] g0;
  logic [15:0] delta;
  logic [47:0] triple;
  logic [7:0]  sram_word;
  logic [2:0]  sram_macro;
  logic [31:0] sram_wdata0;
  logic [31:0] sram_wdata1;
  logic [63:0] sram_rdata;
  logic [31:0] cfg_index;
  logic [15:0] cfg_count;
  logic        lists_lost;

  logic [6:0]  ctrl_d;
  logic [3:0]  mu_d;
  logic [2:0]  hyst_d;
  logic [1:0]  win_d;
  logic [11:0] g0_d;
  logic [15:0] delta_d;
  logic [47:0] triple_d;
  logic [7:0]  sram_word_d;
  logic [2:0]  sram_macro_d;
  logic [31:0] sram_wdata0_d;
  logic [31:0] sram_wdata1_d;
  logic [63:0] sram_rdata_d;
  logic [31:0] cfg_index_d;
  logic [15:0] cfg_count_d;
  logic        lists_lost_d;

  // transfer state
  logic [2:0] settle;
  logic [2:0] warm;
  logic       flight;
  logic       resend;
  logic       believe;
  logic       can_send;
  logic       send_cmd;
  logic       send;
  logic       busy_fall;

  // data phase state
  logic       dp_write;
  logic [4:0] dp_word;
  logic       dp_cmd;
  logic       dp_sram;
  logic       dp_wait;
  logic       err_first;

  // address phase decode
  logic        sample;
  logic [4:0]  word;
  logic        word_known;
  logic        addr_ok;
  logic        is_send;
  logic [31:0] read_data;

  assign sample = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ)) & ~err_first & ~dp_cmd & ~dp_wait;
  assign word = ahb_haddr[6:2];

  always_comb begin
    case (word)
      A_ID,
      A_CTRL,
      A_STEP,
      A_GAIN,
      A_TRIPLE0,
      A_TRIPLE1,
      A_COMMIT,
      A_SRAM_ADDR,
      A_SRAM_WDATA0,
      A_SRAM_WDATA1,
      A_SRAM_CMD,
      A_SRAM_RDATA0,
      A_SRAM_RDATA1,
      A_CFG_INDEX,
      A_CFG_COUNT,
      A_STATUS: word_known = 1'b1;
      default: word_known = 1'b0;
    endcase
  end

  assign addr_ok = word_known & (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[1:0] == 2'd0) & (ahb_hsize == 3'd2);
  assign is_send = (word == A_COMMIT) | (word == A_SRAM_CMD);

  // crossing handshake
  // A command that finds the image still to be sent again after a reset keeps waiting until that
  // image has been acknowledged, and then goes as a transfer of its own, so that CFG_COUNT counts
  // both and the reset image never carries an SRAM access.
  // No acknowledge is believed until the quiet time after hresetn has run out. At power-on,
  // flight and the synchronizers hold power-up values, and by then the core-unavailable level
  // that rst_n raises has crossed and cleared flight.
  assign believe = flight & (ack_seen == req_tgl) & ~busy_sync & (settle == '0);
  assign can_send = ~flight & (ack_seen == req_tgl) & ~busy_sync & (settle == '0);
  assign send_cmd = dp_cmd & can_send & ~resend;
  assign send = send_cmd | (resend & can_send);
  assign busy_fall = busy_prev & ~busy_sync;

  // next register values, also used for read data so that a read right after a write sees it
  always_comb begin
    ctrl_d = ctrl;
    mu_d = mu;
    hyst_d = hyst;
    win_d = win;
    g0_d = g0;
    delta_d = delta;
    triple_d = triple;
    sram_word_d = sram_word;
    sram_macro_d = sram_macro;
    sram_wdata0_d = sram_wdata0;
    sram_wdata1_d = sram_wdata1;
    sram_rdata_d = sram_rdata;
    cfg_index_d = cfg_index;
    cfg_count_d = cfg_count;
    lists_lost_d = lists_lost;

    // apply a register write
    if (dp_write) begin
      case (dp_word)
        A_CTRL: begin
          ctrl_d = ahb_hwdata[6:0];
        end
        A_STEP: begin
          mu_d = ahb_hwdata[3:0];
          hyst_d = ahb_hwdata[10:8];
          win_d = ahb_hwdata[17:16];
        end
        A_GAIN: begin
          g0_d = ahb_hwdata[11:0];
          delta_d = ahb_hwdata[31:16];
        end
        A_TRIPLE0: begin
          triple_d[23:0] = {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};
        end
        A_TRIPLE1: begin
          triple_d[47:24] = {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};
        end
        A_SRAM_ADDR: begin
          sram_word_d = ahb_hwdata[7:0];
          sram_macro_d = ahb_hwdata[10:8];
        end
        A_SRAM_WDATA0: begin
          sram_wdata0_d = ahb_hwdata;
        end
        A_SRAM_WDATA1: begin
          sram_wdata1_d = ahb_hwdata;
        end
        A_STATUS: begin
          if (ahb_hwdata[1]) begin
            lists_lost_d = 1'b0;
          end
        end
        default: begin
        end
      endcase
    end

    // capture the status of an acknowledged transfer
    if (believe) begin
      cfg_index_d = status.index;
      cfg_count_d = status.count;
      if (image.sram_go && !image.sram_write) begin
        sram_rdata_d = status.sram_rdata;
      end
    end

    // eligibility lists lost in a core reset
    if (busy_fall) begin
      lists_lost_d = 1'b1;
    end
  end

  // read data
  always_comb begin
    case (word)
      A_ID: read_data = BLOCK_ID;
      A_CTRL: read_data = {25'd0, ctrl_d};
      A_STEP: read_data = {14'd0, win_d, 5'd0, hyst_d, 4'd0, mu_d};
      A_GAIN: read_data = {delta_d, 4'd0, g0_d};
      A_TRIPLE0: read_data = {2'd0, triple_d[23:18], 2'd0, triple_d[17:12], 2'd0, triple_d[11:6], 2'd0, triple_d[5:0]};
      A_TRIPLE1: read_data = {2'd0, triple_d[47:42], 2'd0, triple_d[41:36], 2'd0, triple_d[35:30], 2'd0, triple_d[29:24]};
      A_SRAM_ADDR: read_data = {21'd0, sram_macro_d, sram_word_d};
      A_SRAM_WDATA0: read_data = sram_wdata0_d;
      A_SRAM_WDATA1: read_data = sram_wdata1_d;
      A_SRAM_RDATA0: read_data = sram_rdata_d[31:0];
      A_SRAM_RDATA1: read_data = sram_rdata_d[63:32];
      A_CFG_INDEX: read_data = cfg_index_d;
      A_CFG_COUNT: read_data = {16'd0, cfg_count_d};
      A_STATUS: read_data = {29'd0, flight | resend, lists_lost_d, ~busy_sync & (warm == '0)};
      default: read_data = 32'd0;
    endcase
  end

  // register file
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl <= 7'h6F;
      mu <= 4'd4;
      hyst <= 3'd2;
      win <= 2'd3;
      g0 <= 12'h100;
      delta <= 16'h0010;
      triple <= 48'h3FA9_504C_EE64;
      sram_word <= '0;
      sram_macro <= '0;
      sram_wdata0 <= '0;
      sram_wdata1 <= '0;
      sram_rdata <= '0;
      cfg_index <= '0;
      cfg_count <= '0;
      lists_lost <= 1'b1;
    end else begin
      ctrl <= ctrl_d;
      mu <= mu_d;
      hyst <= hyst_d;
      win <= win_d;
      g0 <= g0_d;
      delta <= delta_d;
      triple <= triple_d;
      sram_word <= sram_word_d;
      sram_macro <= sram_macro_d;
      sram_wdata0 <= sram_wdata0_d;
      sram_wdata1 <= sram_wdata1_d;
      sram_rdata <= sram_rdata_d;
      cfg_index <= cfg_index_d;
      cfg_count <= cfg_count_d;
      lists_lost <= lists_lost_d;
    end
  end

  // request toggle
  // A reset of this side leaves the toggle alone, so a transfer already sent
  // is applied and acknowledged exactly once. While the core is unavailable
  // the toggle returns to 0 and the core's acknowledge follows it, which also
  // aligns both at power-on.
  always_ff @(posedge hclk) begin
    if (busy_sync) begin
      req_tgl <= 1'b0;
    end else if (hresetn && send) begin
      req_tgl <= ~req_tgl;
    end
  end

  // transfer in flight
  // A transfer is abandoned when the core becomes unavailable, and the
  // image goes again once it is back, because a core reset drops the
  // captured image and its acknowledge cannot be trusted. A reset of this
  // side keeps a transfer that it sent in flight until its acknowledge has
  // crossed, so that the acknowledge is believed before the reset image is
  // sent. An acknowledge that differs from the request while no transfer is
  // in flight was never asked for, and the reset does not take it as one.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      flight <= flight & !busy_sync & (ack_seen != req_tgl);
      resend <= 1'b1;
    end else begin
      if (busy_sync) begin
        flight <= 1'b0;
      end else if (send) begin
        flight <= 1'b1;
      end else if (believe) begin
        flight <= 1'b0;
      end

      if (busy_sync) begin
        resend <= 1'b1;
      end else if (send) begin
        resend <= 1'b0;
      end
    end
  end

  // quiet time before a send
  // After a core reset abandons a transfer, the acknowledge can still be
  // moving toward the request. Wait until it has matched the request for
  // four cycles, longer than the synchronizer delay, before sending.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= 3'd4;
    end else if (!flight && ack_seen != req_tgl) begin
      settle <= 3'd4;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  // quiet time after hresetn
  // At power-on the busy synchronizer holds its power-up value until the core-unavailable
  // level that rst_n raises has crossed, which a one-edge hresetn does not wait for.
  // STATUS.READY reads 0 until four hclk edges after the last edge of hresetn, the same
  // quiet time after which an acknowledge is believed.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      warm <= 3'd4;
    end else if (warm != 3'd0) begin
      warm <= warm - 3'd1;
    end
  end

  // held image, loaded only when a transfer is sent
  cfg_image_t image_d;
  logic       image_clk;

  always_comb begin
    image_d.sram_wdata = {sram_wdata1, sram_wdata0};
    image_d.sram_macro = sram_macro;
    image_d.sram_word = sram_word;
    image_d.sram_write = send_cmd & dp_sram & ahb_hwdata[0];
    image_d.sram_go = send_cmd & dp_sram;
    image_d.triple = triple;
    image_d.delta = delta;
    image_d.g0 = g0;
    image_d.win = win;
    image_d.hyst = hyst;
    image_d.mu = mu;
    image_d.scan = ctrl[6];
    image_d.adapt = ctrl[5];
    image_d.mute = ctrl[4];
    image_d.en = ctrl[3:0];
  end

  pimc_icg u_image_gate (
    .clk     (hclk),
    .en      (send),
    .test_en (test_en),
    .gclk    (image_clk)
  );

  always_ff @(posedge image_clk) begin
    image <= image_d;
  end

  // AHB-Lite response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      dp_write <= 1'b0;
      dp_word <= '0;
      dp_cmd <= 1'b0;
      dp_sram <= 1'b0;
      dp_wait <= 1'b0;
      err_first <= 1'b0;
    end else begin
      dp_write <= 1'b0;

      if (err_first) begin
        // second cycle of ERROR
        ahb_hreadyout <= 1'b1;
        err_first <= 1'b0;
      end else if (dp_cmd || dp_wait) begin
        // wait states of COMMIT and SRAM_CMD
        if (busy_sync) begin
          dp_cmd <= 1'b0;
          dp_wait <= 1'b0;
          if (dp_sram) begin
            ahb_hresp <= 1'b1;
            err_first <= 1'b1;
          end else begin
            ahb_hreadyout <= 1'b1;
          end
        end else if (send_cmd) begin
          dp_cmd <= 1'b0;
          dp_wait <= 1'b1;
        end else if (dp_wait && believe) begin
          dp_wait <= 1'b0;
          ahb_hreadyout <= 1'b1;
        end
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;

        // decode a new transfer
        if (sample) begin
          if (!addr_ok) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
            err_first <= 1'b1;
          end else if (ahb_hwrite && is_send) begin
            if (!busy_sync) begin
              ahb_hreadyout <= 1'b0;
              dp_cmd <= 1'b1;
              dp_sram <= word == A_SRAM_CMD;
            end else if (word == A_SRAM_CMD) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
              err_first <= 1'b1;
            end
          end else if (ahb_hwrite) begin
            dp_write <= 1'b1;
            dp_word <= word;
          end else begin
            ahb_hrdata <= read_data;
          end
        end
      end
    end
  end

endmodule
