// Four-state reset check
`timescale 1ns/1ps
module reset_xcheck_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  integer cycle = 0;
  integer unknown = 0;

  wire [3:0]  tx_ready;
  wire [3:0]  rx_ready;
  wire [3:0]  cor_valid;
  wire [63:0] cor_i;
  wire [63:0] cor_q;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [7:0]  scan_out;

  always #0.5 clk = ~clk;
  always #2.1 hclk = ~hclk;

  pimc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tx_valid      (4'b0),
    .tx_ready      (tx_ready),
    .tx_i          (48'b0),
    .tx_q          (48'b0),
    .rx_valid      (4'b0),
    .rx_ready      (rx_ready),
    .rx_i          (64'b0),
    .rx_q          (64'b0),
    .cor_valid     (cor_valid),
    .cor_ready     (4'hf),
    .cor_i         (cor_i),
    .cor_q         (cor_q),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // check the control outputs from the eighth cycle of reset on
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle >= 8) begin
      if (^{tx_ready, rx_ready, cor_valid, ahb_hreadyout, ahb_hresp} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("XCHECK unknown at cycle %0d: tx_ready=%b rx_ready=%b cor_valid=%b hreadyout=%b hresp=%b",
                   cycle, tx_ready, rx_ready, cor_valid, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  initial begin
    $display("XCHECK resets low");
    #40;
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    $display("XCHECK resets released at %0t", $time);
    #600;
    $display("XCHECK %0d cycles checked, %0d with an unknown control output", cycle - 7, unknown);
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
