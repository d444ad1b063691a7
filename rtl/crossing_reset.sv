// ============================================================================
// crossing_reset.sv
// Crossing reset asserted and released on its clock
// ============================================================================

module crossing_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Both edges of the reset pass the two stages, so the logic behind them
  // sees the other domain's reset only at an edge of its own clock. The
  // stages therefore have no clear of their own.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_in;
    second_stage <= first_stage;
  end

  // Test mode hands the reset pins straight to the domain, so scan controls it.
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
