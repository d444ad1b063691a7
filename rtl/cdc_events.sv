// ============================================================================
// cdc_events.sv
// Event pulses carried across as toggles
// ============================================================================

module cdc_events #(
  parameter int EVENTS = 1
)
(
  input  logic              source_clk,
  input  logic              source_rst_n,
  input  logic [EVENTS-1:0] source_event,

  input  logic              destination_clk,
  input  logic              destination_rst_n,
  output logic [EVENTS-1:0] destination_event
);

  logic [EVENTS-1:0] toggle;
  logic [EVENTS-1:0] waiting;
  logic [EVENTS-1:0] send;
  logic [EVENTS-1:0] toggle_synchronized;
  logic [EVENTS-1:0] toggle_seen;
  logic [EVENTS-1:0] acknowledge_synchronized;

  // ==========================================================================
  // Source toggles
  // ==========================================================================

  // A toggle waits until the destination has acknowledged the previous one.
  // Events that arrive meanwhile are merged into the next toggle, so a burst
  // of events is never lost, only counted as one.

  assign send = (source_event | waiting) & ~(toggle ^ acknowledge_synchronized);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      toggle  <= '0;
      waiting <= '0;
    end else begin
      toggle  <= toggle ^ send;
      waiting <= (waiting | source_event) & ~send;
    end
  end

  // ==========================================================================
  // Destination edge detect
  // ==========================================================================

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      toggle_seen <= '0;
    end else begin
      toggle_seen <= toggle_synchronized;
    end
  end

  assign destination_event = toggle_synchronized ^ toggle_seen;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  for (genvar i = 0; i < EVENTS; i++) begin : g_event
    synchronizer u_toggle_sync (
      .clk      (destination_clk),
      .rst_n    (destination_rst_n),
      .data_in  (toggle[i]),
      .data_out (toggle_synchronized[i])
    );

    synchronizer u_acknowledge_sync (
      .clk      (source_clk),
      .rst_n    (source_rst_n),
      .data_in  (toggle_seen[i]),
      .data_out (acknowledge_synchronized[i])
    );
  end

endmodule
