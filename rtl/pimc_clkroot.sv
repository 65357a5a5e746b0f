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

  logic [2:0] rst_hist;
  logic       aon_en;
  logic       dp_en;
  logic       res_en;

  // stop the whole core three cycles into a reset, once every register has taken it
  always_ff @(posedge clk) begin
    rst_hist <= {rst_hist[1:0], rst_n};
    aon_en <= rst_n | ~&(~rst_hist);
    dp_en <= (rst_n | ~&(~rst_hist)) & (gate_dp_en | ~rst_n);
    res_en <= (rst_n | ~&(~rst_hist)) & (gate_res_en | ~rst_n);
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
