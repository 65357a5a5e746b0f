// Root clock gates
module pimc_clkroot (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic gate_dp_en,
  input  logic gate_res_en,
  output logic clk_aon,
  output logic clk_dp,
  output logic clk_res
);

  logic aon_en;
  logic aon_open;
  logic dp_en;
  logic res_en;

  // Hold the always-on enable in a flop like the other two, because OpenSTA
  // passes no edge through a clock gate whose enable is tied high.
  DFFHQNx1_ASAP7_75t_L u_aon_enable (
    .CLK (clk),
    .D   (1'b0),
    .QN  (aon_en)
  );

  // Open the always-on gate while rst_n is low, so that a reset of one edge at power-on reaches
  // the core whatever the enable flop and the gate's latch powered up as. In function the enable
  // flop holds 1 from the first edge on, so rst_n changes the gate enable only before that edge,
  // and the functional constraints cut setup on the path from rst_n to this enable.
  assign aon_open = aon_en | ~rst_n;

  // open both gates during reset so that every register takes it
  always_ff @(posedge clk) begin
    dp_en <= gate_dp_en | ~rst_n;
    res_en <= gate_res_en | ~rst_n;
  end

  pimc_icg u_gate_aon (
    .clk     (clk),
    .en      (aon_open),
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

  // the enable flop holds the always-on gate open after the first edge
  a_aon_open: assert property (@(posedge clk) disable iff (!rst_n) aon_en);

endmodule
