// ============================================================================
// descent_chain.sv
// Quad states from the previous quad's right column
// ============================================================================

module descent_chain (
  input  logic                  clk,
  input  logic                  step,
  input  logic                  first,
  input  logic [3:0][10:0]      value,
  input  logic [3:0]            fixed,
  input  logic [3:0]            fixed_labeled,
  input  logic [3:0]            dynamic,
  input  logic [3:0][4:0]       copy,
  input  logic [3:0][4:0]       link,
  input  logic [3:0]            through_top,
  input  logic [3:0]            through_bottom,
  output logic [3:0][12:0]      state,
  output logic [1:0][12:0]      previous
);

  // This is the one loop of the descent: TL, TR, BL and BR of a quad depend
  // on the TR and BR states of the quad before it, in the same cycle. Every
  // value is chosen one-hot from six registered sources, so the path is the
  // comparators, the select terms and one AND-OR multiplexer.

  localparam int STATE_PENDING = 12;
  localparam int STATE_LABELED = 11;

  localparam int FROM_TOP    = 0;
  localparam int FROM_BOTTOM = 1;
  localparam int FROM_TL     = 2;
  localparam int FROM_TR     = 3;
  localparam int FROM_BL     = 4;

  // Value sources: previous TR, previous BR, then the values of TL to BR
  localparam int SOURCE_TOP    = 0;
  localparam int SOURCE_BOTTOM = 1;

  logic        top_pending;
  logic        top_labeled;
  logic [10:0] top_value;
  logic        bottom_pending;
  logic        bottom_labeled;
  logic [10:0] bottom_value;

  assign top_pending    = state[1][STATE_PENDING];
  assign top_labeled    = state[1][STATE_LABELED];
  assign top_value      = state[1][10:0];
  assign bottom_pending = state[3][STATE_PENDING];
  assign bottom_labeled = state[3][STATE_LABELED];
  assign bottom_value   = state[3][10:0];

  // ==========================================================================
  // Merge with the previous quad
  // ==========================================================================

  logic [3:0] take_top;
  logic [3:0] take_bottom;
  logic       top_first;

  assign top_first = top_value <= bottom_value;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic top_below;
      logic bottom_below;

      top_below    = top_value < value[p];
      bottom_below = bottom_value < value[p];
      take_top[p]    = through_top[p] & top_below & (~through_bottom[p] | top_first);
      take_bottom[p] = through_bottom[p] & bottom_below & (~through_top[p] | ~top_first);
    end
  end

  // ==========================================================================
  // Pixels in pass order
  // ==========================================================================

  logic [3:0]      pending;
  logic [3:0]      labeled;
  logic [3:0][5:0] select;

  always_comb begin
    logic [4:0] open;
    logic [4:0] from;
    logic [4:0] source_labeled;
    logic [4:0][5:0] source_select;

    pending = '0;
    labeled = '0;
    select  = '0;

    for (int p = 0; p < 4; p++) begin
      // Sources that precede p and are not pending
      source_labeled = {labeled[2], labeled[1], labeled[0], bottom_labeled, top_labeled};
      source_select  = {select[2], select[1], select[0], 6'b00_0010, 6'b00_0001};
      open           = link[p] & ~{pending[2], pending[1], pending[0], bottom_pending, top_pending};

      // Drain to the open source of lowest code: TL takes top (L) before
      // bottom (DL), BL takes top (UL), TL, TR, bottom (L), BR takes TL, TR, BL.
      from = '0;
      case (p)
        0: begin
          from[FROM_TOP]    = open[FROM_TOP];
          from[FROM_BOTTOM] = ~open[FROM_TOP] & open[FROM_BOTTOM];
        end
        1: begin
          from[FROM_TL]     = open[FROM_TL];
        end
        2: begin
          from[FROM_TOP]    = open[FROM_TOP];
          from[FROM_TL]     = ~open[FROM_TOP] & open[FROM_TL];
          from[FROM_TR]     = ~open[FROM_TOP] & ~open[FROM_TL] & open[FROM_TR];
          from[FROM_BOTTOM] = ~open[FROM_TOP] & ~open[FROM_TL] & ~open[FROM_TR] & open[FROM_BOTTOM];
        end
        default: begin
          from[FROM_TL]     = open[FROM_TL];
          from[FROM_TR]     = ~open[FROM_TL] & open[FROM_TR];
          from[FROM_BL]     = ~open[FROM_TL] & ~open[FROM_TR] & open[FROM_BL];
        end
      endcase
      from = copy[p] | ({5{dynamic[p]}} & from);

      pending[p] = dynamic[p] & ~(|open);
      labeled[p] = (fixed[p] & fixed_labeled[p]) | (first & (|(from & source_labeled)));

      for (int s = 0; s < 5; s++) begin
        select[p] = select[p] | ({6{from[s]}} & source_select[s]);
      end
      select[p][SOURCE_TOP]    = select[p][SOURCE_TOP] | (pending[p] & take_top[p]);
      select[p][SOURCE_BOTTOM] = select[p][SOURCE_BOTTOM] | (pending[p] & take_bottom[p]);
      select[p][2 + p]         = select[p][2 + p] | fixed[p] | (pending[p] & ~take_top[p] & ~take_bottom[p]);
    end
  end

  // ==========================================================================
  // Values and registers
  // ==========================================================================

  logic [5:0][10:0] source_value;
  logic [3:0][12:0] state_next;

  assign source_value = {value[3], value[2], value[1], value[0], bottom_value, top_value};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [10:0] chosen;

      chosen = '0;
      for (int s = 0; s < 6; s++) begin
        chosen = chosen | ({11{select[p][s]}} & source_value[s]);
      end
      state_next[p] = {pending[p], labeled[p], chosen};
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      state    <= state_next;
      previous <= {state[3], state[1]};
    end
  end

endmodule
