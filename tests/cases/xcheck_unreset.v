// Deliberately bad netlist for the reset check: tx_ready from a flop without reset
module pimc (
  input  clk, input rst_n, input hclk, input hresetn,
  input  [3:0] tx_valid, output [3:0] tx_ready, input [47:0] tx_i, input [47:0] tx_q,
  input  [3:0] rx_valid, output [3:0] rx_ready, input [63:0] rx_i, input [63:0] rx_q,
  output [3:0] cor_valid, input [3:0] cor_ready, output [63:0] cor_i, output [63:0] cor_q,
  input  ahb_hsel, input [11:0] ahb_haddr, input [1:0] ahb_htrans, input ahb_hwrite,
  input  [2:0] ahb_hsize, input [31:0] ahb_hwdata, input ahb_hready,
  output [31:0] ahb_hrdata, output ahb_hreadyout, output ahb_hresp,
  input  scan_en, input [7:0] scan_in, output [7:0] scan_out
);
  wire held;
  DFFHQNx1_ASAP7_75t_L u_held (.CLK(clk), .D(held), .QN(held));
  assign tx_ready = {4{held}};
  assign rx_ready = 4'b0;
  assign cor_valid = 4'b0;
  assign cor_i = 64'b0;
  assign cor_q = 64'b0;
  assign ahb_hrdata = 32'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign scan_out = 8'b0;
endmodule
