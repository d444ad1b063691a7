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
  input  logic [3:0][10:0]      candidate,
  input  logic [3:0][12:0]      above,
  input  logic [1:0][12:0]      previous,
  input  logic [3:0][12:0]      state,
  output logic                  write,
  output logic                  changed,
  output logic [3:0]            enable,
  output logic [8:0]            quad,
  output logic [63:0]           data,
  output logic                  start,
  output logic                  mark_row,
  output logic                  mark_above
);

  localparam int STATE_PENDING = 12;
  localparam int STATE_LABELED = 11;

  localparam logic [1:0] FLAGS_POINTER = 2'b00;
  localparam logic [1:0] FLAGS_PENDING = 2'b01;
  localparam logic [1:0] FLAGS_LABELED = 2'b10;
  localparam logic [1:0] FLAGS_MINIMUM = 2'b11;

  localparam logic [2:0] CODE_UR = 3'd2;
  localparam logic [2:0] CODE_R  = 3'd4;
  localparam logic [2:0] CODE_DL = 3'd5;
  localparam logic [2:0] CODE_DR = 3'd7;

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
  logic [3:0]       modified;
  logic [3:0]       walk_start;
  logic [3:0]       disagree_row;
  logic [3:0]       disagree_above;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic        pending;
      logic        labeled;
      logic [10:0] value;
      logic        minimum;
      int          lane;
      logic [7:0]  open;
      logic [2:0]  drain;
      logic [2:0]  direction;
      logic [1:0]  flags;
      logic        later;

      pending = state[p][STATE_PENDING];
      labeled = state[p][STATE_LABELED];
      value   = state[p][10:0];
      minimum = ~descending[p] & ~plateau[p];
      lane    = forward ? p : 3 - p;
      open    = '0;
      drain   = '0;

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

      fresh[p]    = {direction, flags, (pending | labeled) ? value : 11'd0};
      modified[p] = active[p] & (~pending | (value != candidate[p]));

      // Pointer into a later quad, a walker start
      case (lane)
        1       : later = (direction == CODE_R) | (direction == CODE_DR);
        2       : later = direction >= CODE_DL;
        3       : later = (direction >= CODE_R) | (direction == CODE_UR);
        default : later = 1'b0;
      endcase
      walk_start[p] = (first | modified[p]) & (flags == FLAGS_POINTER) & later;

      // Disagreement with a pending neighbour that precedes, in this quad
      // row or in the row above it
      disagree_row[p]   = 1'b0;
      disagree_above[p] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (equal[p][c] & neighbour[p][c][STATE_PENDING] & (~pending | (value != neighbour[p][c][10:0]))) begin
          if ((p < 2) && (c < 3)) begin
            disagree_above[p] = 1'b1;
          end else begin
            disagree_row[p] = 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Quad outputs
  // ==========================================================================

  // A later pass writes only the banks whose record changed, so a label
  // that a walker wrote meanwhile is kept.
  always_comb begin
    write      = first | (|modified);
    changed    = |modified;
    enable     = first ? 4'b1111 : (forward ? modified : {modified[0], modified[1], modified[2], modified[3]});
    start      = |walk_start;
    mark_row   = |disagree_row;
    mark_above = |disagree_above;
    quad       = forward ? address : ~address;
    data       = forward ? {fresh[3], fresh[2], fresh[1], fresh[0]} : {fresh[0], fresh[1], fresh[2], fresh[3]};
  end

endmodule
