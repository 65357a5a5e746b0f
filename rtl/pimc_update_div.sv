// Update lane reciprocal divider
module pimc_update_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        stall,
  input  logic        clear,
  input  logic        load,
  input  logic [19:0] divisor,
  input  logic        top_bit,
  input  logic [1:0]  load_set,
  output logic [24:0] quotient,
  output logic        done,
  output logic [1:0]  set
);

  logic        hold_clk;
  logic        step_clk;
  logic        busy;
  logic [4:0]  count;
  logic [19:0] denom;
  logic [19:0] remainder;
  logic [20:0] doubled;
  logic [20:0] trial;
  logic        fits;

  // divisor and set, taken at the load
  pimc_icg u_hold_gate (
    .clk     (clk),
    .en      (!stall & load),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    denom <= divisor;
    set <= load_set;
  end

  // one quotient bit per active cycle while busy
  pimc_icg u_step_gate (
    .clk     (clk),
    .en      (!rst_n | (!stall & (clear | load | busy))),
    .test_en (test_en),
    .gclk    (step_clk)
  );

  assign doubled = {remainder, 1'b0};
  assign trial = doubled - {1'b0, denom};
  assign fits = !trial[20];

  // The load settles quotient bit 24 itself: 2**32 leaves the remainder 256 above it, which meets only a
  // divisor of exactly 256.
  always_ff @(posedge step_clk) begin
    if (!rst_n | clear) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
      remainder <= '0;
      quotient <= '0;
    end else if (load) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= '0;
      remainder <= top_bit ? 20'd0 : 20'd256;
      quotient <= {24'd0, top_bit};
    end else begin
      busy <= count != 5'd23;
      done <= count == 5'd23;
      count <= count + 5'd1;
      remainder <= fits ? trial[19:0] : doubled[19:0];
      quotient <= {quotient[23:0], fits};
    end
  end

endmodule
