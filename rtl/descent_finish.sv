// ============================================================================
// descent_finish.sv
// Records, rewrite decision and disagreement of a quad
// ============================================================================

module descent_finish (
  input  logic                  first,
  input  logic                  forward,
  input  logic [8:0]            address,
  input  logic [3:0]            descending,
  input  logic [3:0]            plateau,
  input  logic [3:0][2:0]       target,
  input  logic [3:0][7:0]       equal,
  input  logic [3:0]            active,
  input  logic [3:0][15:0]      record,
  input  logic [3:0][12:0]      above,
  input  logic [1:0][12:0]      previous,
  input  logic [3:0][12:0]      state,
  output logic                  write,
  output logic [8:0]            quad,
  output logic [63:0]           data,
  output logic                  pointer,
  output logic                  again
);

  localparam int STATE_PENDING = 12;
  localparam int STATE_LABELED = 11;

  localparam logic [1:0] FLAGS_POINTER = 2'b00;
  localparam logic [1:0] FLAGS_PENDING = 2'b01;
  localparam logic [1:0] FLAGS_LABELED = 2'b10;
  localparam logic [1:0] FLAGS_MINIMUM = 2'b11;

  // ==========================================================================
  // Preceding neighbours by code
  // ==========================================================================

  logic [3:0][7:0][12:0] neighbour;

  always_comb begin
    neighbour       = '0;
    neighbour[0][0] = above[0];
    neighbour[0][1] = above[1];
    neighbour[0][2] = above[2];
    neighbour[0][3] = previous[0];
    neighbour[0][5] = previous[1];
    neighbour[1][0] = above[1];
    neighbour[1][1] = above[2];
    neighbour[1][2] = above[3];
    neighbour[1][3] = state[0];
    neighbour[2][0] = previous[0];
    neighbour[2][1] = state[0];
    neighbour[2][2] = state[1];
    neighbour[2][3] = previous[1];
    neighbour[3][0] = state[0];
    neighbour[3][1] = state[1];
    neighbour[3][3] = state[2];
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  // Codes are canonical here. A backward pass runs on the region turned by
  // half a turn, so its code c is 7 - c in the region and its lowest code
  // is the highest canonical one.
  logic [3:0][15:0] fresh;
  logic [3:0][15:0] result;
  logic [3:0]       disagree;
  logic [3:0]       changed;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      automatic logic        pending = state[p][STATE_PENDING];
      automatic logic        labeled = state[p][STATE_LABELED];
      automatic logic [10:0] value   = state[p][10:0];
      automatic logic        minimum = ~descending[p] & ~plateau[p];
      automatic logic [7:0]  open    = '0;
      automatic logic [2:0]  drain   = '0;
      automatic logic [2:0]  direction;
      automatic logic [1:0]  flags;

      for (int c = 0; c < 8; c++) begin
        open[c] = equal[p][c] & ~neighbour[p][c][STATE_PENDING];
      end
      if (forward) begin
        for (int c = 7; c >= 0; c--) begin
          if (open[c]) begin
            drain = 3'(c);
          end
        end
      end else begin
        for (int c = 0; c < 8; c++) begin
          if (open[c]) begin
            drain = 3'(7 - c);
          end
        end
      end

      if (first & descending[p]) begin
        direction = target[p];
      end else if (pending | minimum) begin
        direction = 3'd0;
      end else begin
        direction = drain;
      end

      if (first & minimum) begin
        flags = FLAGS_MINIMUM;
      end else if (pending) begin
        flags = FLAGS_PENDING;
      end else if (labeled) begin
        flags = FLAGS_LABELED;
      end else begin
        flags = FLAGS_POINTER;
      end

      fresh[p]  = {direction, flags, (pending | labeled) ? value : 11'd0};
      result[p] = (first | active[p]) ? fresh[p] : record[p];
      changed[p] = active[p] & (~pending | (value != record[p][10:0]));

      // Disagreement with a pending neighbour that precedes
      disagree[p] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (equal[p][c] & neighbour[p][c][STATE_PENDING] & (~pending | (value != neighbour[p][c][10:0]))) begin
          disagree[p] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Quad outputs
  // ==========================================================================

  always_comb begin
    write   = first | (|changed);
    again   = |disagree;
    pointer = 1'b0;
    for (int p = 0; p < 4; p++) begin
      pointer = pointer | (result[p][12:11] == FLAGS_POINTER);
    end
    quad = forward ? address : ~address;
    data = forward ? {result[3], result[2], result[1], result[0]} : {result[0], result[1], result[2], result[3]};
  end

endmodule
