// Root clock gates
module pimc_clkroot (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic gate_dp_en,
  input  logic gate_res_en,
  output logic rst_stretch_n,
  output logic clk_aon,
  output logic clk_dp,
  output logic clk_res
);

  logic aon_en;
  logic dp_en;
  logic res_en;
  logic rst_last_n;

  // Hold the always-on enable in a flop like the other two, because OpenSTA
  // passes no edge through a clock gate whose enable is tied high.
  DFFHQNx1_ASAP7_75t_L u_aon_enable (
    .CLK (clk),
    .D   (1'b0),
    .QN  (aon_en)
  );

  // Stretch the core reset over one more edge. At power-on the always-on gate can miss the first
  // edge, because its enable flop is valid only once clocked, and every root gate passes the second.
  always_ff @(posedge clk) begin
    rst_last_n <= rst_n;
  end

  assign rst_stretch_n = rst_n & rst_last_n;

  // open both gates during reset so that every register takes it
  always_ff @(posedge clk) begin
    dp_en <= gate_dp_en | ~rst_stretch_n;
    res_en <= gate_res_en | ~rst_stretch_n;
  end

  pimc_icg u_gate_aon (
    .clk     (clk),
    .en      (aon_en),
    .test_en (test_en),
    .gclk    (clk_aon)
  );

  pimc_icg u_gate_dp (
    .clk     (clk),
    .en      (dp_en),
    .test_en (test_en),
    .gclk    (clk_dp)
  );

  pimc_icg u_gate_res (
    .clk     (clk),
    .en      (res_en),
    .test_en (test_en),
    .gclk    (clk_res)
  );

endmodule
