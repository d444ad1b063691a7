// ============================================================================
// cdc_handshake.sv
// Held-word crossing with a toggle handshake
// ============================================================================

module cdc_handshake #(
  parameter int WIDTH = 1
)
(
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_valid
);

  logic [WIDTH-1:0] held_data;
  logic             request;
  logic             request_synchronized;
  logic             acknowledge;
  logic             acknowledge_synchronized;
  logic             primed;
  logic             send;

  // ==========================================================================
  // Source side
  // ==========================================================================

  // A word is sent once after reset and then on every change. The held word
  // stays still from the request toggle until the acknowledge returns, which
  // is what lets it cross without per-bit synchronizers.

  assign send = (request == acknowledge_synchronized) & (~primed | (source_data != held_data));

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
      primed  <= 1'b0;
    end else if (send) begin
      request <= ~request;
      primed  <= 1'b1;
    end
  end

  // The held word has no clear. The source half can enter reset while the
  // destination takes the word, which would then mix old and cleared bits.
  always_ff @(posedge source_clk) begin
    if (send) begin
      held_data <= source_data;
    end
  end

  synchronizer u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (source_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synchronized)
  );

  // ==========================================================================
  // Destination side
  // ==========================================================================

  synchronizer u_request_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data  <= '0;
      acknowledge       <= 1'b0;
      destination_valid <= 1'b0;
    end else if (request_synchronized != acknowledge) begin
      destination_data  <= held_data;
      acknowledge       <= ~acknowledge;
      destination_valid <= 1'b1;
    end
  end

endmodule
