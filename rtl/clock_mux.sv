// ============================================================================
// clock_mux.sv
// Static clock select for test mode
// ============================================================================

module clock_mux (
  input  logic select,
  input  logic clock_0,
  input  logic clock_1,
  output logic clock_out
);

  // A kit cell by name, so that synthesis keeps exactly one mux on the clock.
  sg13g2_mux2_2 u_cell (
    .A0 (clock_0),
    .A1 (clock_1),
    .S  (select),
    .X  (clock_out)
  );

endmodule
