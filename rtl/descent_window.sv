// ============================================================================
// descent_window.sv
// Row buffers and the 4x4 gradient window
// ============================================================================

module descent_window (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  arrive,
  input  logic [1:0]            arrive_row,
  input  logic [1:0]            arrive_column,
  input  logic                  arrive_shift,
  input  logic                  arrive_quad,
  input  logic [8:0]            arrive_address,
  input  logic [7:0][7:0]       arrive_data,
  output logic                  window_valid,
  output logic [8:0]            window_address,
  output logic [3:0][3:0][7:0]  window
);

  // Each window row r holds canonical row 2q-1+r. A row keeps the last pixel
  // of the word before, the word in use and the word after it.
  logic [3:0][7:0]       previous;
  logic [3:0][7:0][7:0]  current;
  logic [3:0][7:0][7:0]  upcoming;

  // ==========================================================================
  // Window columns 2k-1 to 2k+2
  // ==========================================================================

  logic [3:0][3:0][7:0] selected;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      case (arrive_column)
        2'd0:    selected[r] = {current[r][2], current[r][1], current[r][0], previous[r]};
        2'd1:    selected[r] = {current[r][4], current[r][3], current[r][2], current[r][1]};
        2'd2:    selected[r] = {current[r][6], current[r][5], current[r][4], current[r][3]};
        default: selected[r] = {upcoming[r][0], current[r][7], current[r][6], current[r][5]};
      endcase
    end
  end

  // ==========================================================================
  // Row buffers
  // ==========================================================================

  // A shift moves the upcoming words into use on the same edge that the word
  // of row 0 after them arrives.
  always_ff @(posedge clk) begin
    if (arrive) begin
      for (int r = 0; r < 4; r++) begin
        if (arrive_shift) begin
          previous[r] <= current[r][7];
          current[r]  <= upcoming[r];
        end
      end
      upcoming[arrive_row] <= arrive_data;
    end
  end

  // ==========================================================================
  // Window register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= arrive & arrive_quad & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive & arrive_quad) begin
      window_address <= arrive_address;
      window         <= selected;
    end
  end

endmodule
