// Core-side configuration unit
module pimc_cfg
  import pimc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        core_busy,
  input  logic        req_tgl,
  input  cfg_image_t  image,
  output logic        ack_tgl,
  output status_t     status,
  output logic        cfg_pending,
  output cfg_image_t  cfg_next,
  output cfg_image_t  cfg,
  output logic [47:0] triple,
  input  logic        cfg_apply,
  input  logic [31:0] cfg_index,
  output logic        host_req,
  output logic        host_write,
  output logic [2:0]  host_macro,
  output logic [7:0]  host_word,
  output logic [63:0] host_wdata,
  input  logic        host_done,
  input  logic [63:0] host_rdata
);

  // register reset values, in the field order of cfg_image_t
  localparam cfg_image_t RESET_IMAGE = {
    64'd0,
    3'd0,
    8'd0,
    1'b0,
    1'b0,
    48'h3FA9_504C_EE64,
    16'h0010,
    12'h100,
    2'd3,
    3'd2,
    4'd4,
    1'b1,
    1'b1,
    1'b0,
    4'hF
  };

  logic req_sync;
  logic req_taken;
  logic withdrawn;
  logic host_wait;
  logic ack_due;
  logic idle;
  logic capture;
  logic apply;
  logic host_end;
  logic read_end;
  logic capture_clk;
  logic apply_clk;
  logic status_clk;
  logic counting;

  pimc_sync u_req_sync (
    .clk (clk),
    .d   (req_tgl),
    .q   (req_sync)
  );

  assign idle = ~cfg_pending & ~host_wait & ~ack_due;
  assign capture = idle & (req_sync ^ ack_tgl) & ~core_busy;
  assign apply = cfg_pending & cfg_apply;
  assign host_end = host_wait & host_done;
  assign read_end = host_end & ~host_write;

  // capture the image
  pimc_icg u_capture_gate (
    .clk     (clk),
    .en      (!rst_n | capture),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      cfg_next <= RESET_IMAGE;
    end else begin
      cfg_next <= image;
    end
  end

  // put it in effect at the sequencer's apply
  pimc_icg u_apply_gate (
    .clk     (clk),
    .en      (!rst_n | apply),
    .test_en (test_en),
    .gclk    (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    if (!rst_n) begin
      cfg <= RESET_IMAGE;
    end else begin
      cfg <= cfg_next;
    end
  end

  // Copy the triple table for the kernel generator, under the same rule, so that the copy can be
  // placed beside the generator's operand selects.
  (* keep *) always_ff @(posedge apply_clk) begin
    if (!rst_n) begin
      triple <= RESET_IMAGE.triple;
    end else begin
      triple <= cfg_next.triple;
    end
  end

  // transfer control
  // The acknowledge returns the toggle value that was captured, not an
  // inverted copy, and is skipped when the request toggle moved during the
  // transfer, so a request that is withdrawn is neither acknowledged nor
  // taken a second time.
  always_ff @(posedge clk) begin
    if (!rst_n || core_busy) begin
      cfg_pending <= 1'b0;
      host_req <= 1'b0;
      host_wait <= 1'b0;
      ack_due <= 1'b0;
      withdrawn <= 1'b0;
      req_taken <= req_sync;
      ack_tgl <= req_sync;
    end else begin
      host_req <= 1'b0;

      // take a new request
      if (capture) begin
        cfg_pending <= 1'b1;
        req_taken <= req_sync;
        withdrawn <= 1'b0;
      end else if (!idle && req_sync != req_taken) begin
        withdrawn <= 1'b1;
      end

      // start the SRAM access, or acknowledge at once
      if (apply) begin
        cfg_pending <= 1'b0;
        host_req <= cfg_next.sram_go;
        host_wait <= cfg_next.sram_go;
        ack_due <= ~cfg_next.sram_go;
      end

      // wait for the selector
      if (host_end) begin
        host_wait <= 1'b0;
        ack_due <= 1'b1;
      end

      // toggle the acknowledge a cycle after the status settles
      if (ack_due) begin
        ack_due <= 1'b0;
        if (!withdrawn && req_sync == req_taken) begin
          ack_tgl <= req_taken;
        end
      end
    end
  end

  // host access fields, held in cfg until the next apply
  assign host_write = cfg.sram_write;
  assign host_macro = cfg.sram_macro;
  assign host_word = cfg.sram_word;
  assign host_wdata = cfg.sram_wdata;

  // note the first apply after a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else if (apply) begin
      counting <= 1'b1;
    end
  end

  // status returned with the acknowledge
  // A core reset leaves the status as it is. The register file can still take it for an
  // acknowledge that toggled just before the reset, so it must hold until the next apply.
  pimc_icg u_status_gate (
    .clk     (clk),
    .en      (apply | read_end),
    .test_en (test_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (apply) begin
      status.index <= cfg_index;
      status.count <= counting ? status.count + 16'd1 : 16'd1;
    end
    if (read_end) begin
      status.sram_rdata <= host_rdata;
    end
  end

endmodule
