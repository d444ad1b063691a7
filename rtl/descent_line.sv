// ============================================================================
// descent_line.sv
// Line buffer of the states of the row above
// ============================================================================

module descent_line (
  input  logic             clk,
  input  logic             shift,
  input  logic [1:0][12:0] shift_state,
  input  logic [1:0]       ahead,
  output logic [3:0][12:0] above,
  output logic [3:0][12:0] oldest_above
);

  // Pair j holds columns 2j and 2j+1 of the row above the quad row. Every
  // processed quad leaves pair 0 and enters at pair 31 with its bottom row,
  // so pair 0 always belongs to the oldest quad not yet shifted.
  logic [31:0][1:0][12:0] pair;
  logic [12:0]            departed;

  always_ff @(posedge clk) begin
    if (shift) begin
      departed <= pair[0][1];
      pair     <= {shift_state, pair[31:1]};
    end
  end

  // ==========================================================================
  // Columns 2k-1 to 2k+2 of the quad entering the pipeline
  // ==========================================================================

  // The quads ahead have not shifted yet, so the entering quad's pair sits
  // at index ahead. Column 2k-1 comes from the pair before it, or from the
  // last departed pair when no quad is ahead (this is the one-quad delay of
  // the right column that keeps the old entry for the next quad).
  always_comb begin
    case (ahead)
      2'd0:    above = {pair[1][0], pair[0], departed};
      2'd1:    above = {pair[2][0], pair[1], pair[0][1]};
      2'd2:    above = {pair[3][0], pair[2], pair[1][1]};
      default: above = {pair[4][0], pair[3], pair[2][1]};
    endcase
  end

  // Oldest quad not yet shifted, the one at the finish
  assign oldest_above = {pair[1][0], pair[0], departed};

endmodule
