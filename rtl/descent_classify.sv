// ============================================================================
// descent_classify.sv
// Neighbour relations, classes and pointers of a quad
// ============================================================================

module descent_classify (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  window_valid,
  input  logic [8:0]            window_address,
  input  logic [3:0][3:0][7:0]  window,
  output logic                  quad_valid,
  output logic [8:0]            quad_address,
  output logic [3:0]            descending,
  output logic [3:0]            plateau,
  output logic [3:0][2:0]       target,
  output logic [3:0][7:0]       equal
);

  // Codes of the neighbours that precede each pixel of the quad in a
  // forward pass: TL, TR, BL, BR
  localparam logic [31:0] PRECEDING = {8'b0000_1011, 8'b0000_1111, 8'b0000_1111, 8'b0010_1111};

  // Row and column steps of a neighbour code
  function automatic int row_step(input int code);
    return (code < 3) ? -1 : ((code < 5) ? 0 : 1);
  endfunction

  function automatic int column_step(input int code);
    case (code)
      0, 3, 5: return -1;
      1, 6:    return 0;
      default: return 1;
    endcase
  endfunction

  typedef struct packed {
    logic       found;
    logic [7:0] gradient;
    logic [2:0] code;
  } lowest_t;

  // The lower of two candidates, the first one on a tie, so the lowest code wins
  function automatic lowest_t lower_of(input lowest_t left, input lowest_t right);
    if (left.found & (~right.found | (left.gradient <= right.gradient))) begin
      return left;
    end
    return right;
  endfunction

  // ==========================================================================
  // Stage 1: relations
  // ==========================================================================

  // A neighbour is lower when the 9-bit difference exceeds the threshold,
  // which is zero here. Revision B drives it from delta in this stage.
  logic signed [8:0] threshold;
  logic [3:0]        exists_row;
  logic [3:0]        exists_column;

  assign threshold     = '0;
  assign exists_row    = {window_address[8:5] != 4'd15, 2'b11, window_address[8:5] != 4'd0};
  assign exists_column = {window_address[4:0] != 5'd31, 2'b11, window_address[4:0] != 5'd0};

  logic [3:0][7:0] lower_next;
  logic [3:0][7:0] equal_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 8; c++) begin
        int                row;
        int                column;
        logic signed [8:0] difference;
        logic              exists;

        row    = 1 + p / 2 + row_step(c);
        column = 1 + p % 2 + column_step(c);

        difference       = $signed({1'b0, window[1 + p / 2][1 + p % 2]}) - $signed({1'b0, window[row][column]});
        exists           = exists_row[row] & exists_column[column];
        lower_next[p][c] = exists & (difference > threshold);
        equal_next[p][c] = exists & (difference == 9'sd0);
      end
    end
  end

  logic                 relation_valid;
  logic [8:0]           relation_address;
  logic [3:0][7:0]      relation_lower;
  logic [3:0][7:0]      relation_equal;
  logic [3:0][3:0][7:0] relation_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relation_valid <= 1'b0;
    end else begin
      relation_valid <= window_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    relation_address <= window_address;
    relation_lower   <= lower_next;
    relation_equal   <= equal_next;
    relation_window  <= window;
  end

  // ==========================================================================
  // Stage 2: lowest neighbour of codes 0 to 3 and of codes 4 to 7
  // ==========================================================================

  lowest_t [3:0][1:0] half_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lowest_t candidate [8];
      for (int c = 0; c < 8; c++) begin
        candidate[c].found    = relation_lower[p][c];
        candidate[c].gradient = relation_window[1 + p / 2 + row_step(c)][1 + p % 2 + column_step(c)];
        candidate[c].code     = 3'(c);
      end
      half_next[p][0] = lower_of(lower_of(candidate[0], candidate[1]), lower_of(candidate[2], candidate[3]));
      half_next[p][1] = lower_of(lower_of(candidate[4], candidate[5]), lower_of(candidate[6], candidate[7]));
    end
  end

  logic               half_valid;
  logic [8:0]         half_address;
  lowest_t [3:0][1:0] half;
  logic [3:0][7:0]    half_equal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= relation_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    half_address <= relation_address;
    half         <= half_next;
    half_equal   <= relation_equal;
  end

  // ==========================================================================
  // Stage 3: pointer and class, written into the quad FIFO
  // ==========================================================================

  assign quad_valid   = half_valid;
  assign quad_address = half_address;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lowest_t lowest;

      lowest = lower_of(half[p][0], half[p][1]);
      descending[p] = lowest.found;
      plateau[p]    = ~lowest.found & (|half_equal[p]);
      target[p]     = lowest.code;
      equal[p]      = half_equal[p] & PRECEDING[8 * p +: 8];
    end
  end

endmodule
