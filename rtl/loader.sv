// ============================================================================
// loader.sv
// Gradient stream slave and store buffer filling
// ============================================================================

module loader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic        store_write,
  output logic        store_buffer,
  output logic [7:0]  store_address,
  output logic [63:0] store_data,

  output logic        buffer_loaded,
  output logic        buffer_loaded_id,
  input  logic        buffer_free,
  input  logic        buffer_free_id,

  output logic        busy,
  output logic        tlast_error
);

  logic [63:0] head_data;
  logic        head_last;
  logic        head_valid;
  logic        ready;
  logic        ready_next;
  logic        accept;
  logic        drain;

  logic [7:0]  beat;
  logic        last_beat;
  logic        fill_buffer;
  logic        fill_buffer_next;
  logic [1:0]  loaded;
  logic [1:0]  loaded_next;

  // ==========================================================================
  // Input register
  // ==========================================================================

  assign accept = s_axis_tvalid & ready;
  assign drain  = head_valid & ~loaded[fill_buffer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= accept | (head_valid & ~drain);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      head_data <= s_axis_tdata;
      head_last <= s_axis_tlast;
    end
  end

  // ==========================================================================
  // Registered tready
  // ==========================================================================

  // tready is raised only for a cycle in which the buffer being filled is
  // free, and the head always drains in such a cycle. One entry therefore
  // absorbs the beat accepted while the last beat of a region drains into
  // the only free buffer, and tvalid never reaches the tready flip-flop.

  assign fill_buffer_next = fill_buffer ^ (drain & last_beat);
  assign ready_next       = enable & ~loaded_next[fill_buffer_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  assign s_axis_tready = ready;

  // ==========================================================================
  // Store write
  // ==========================================================================

  assign last_beat     = beat == 8'd255;
  assign store_write   = drain;
  assign store_buffer  = fill_buffer;
  assign store_address = beat;
  assign store_data    = head_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat        <= 8'd0;
      fill_buffer <= 1'b0;
    end else if (drain) begin
      beat <= beat + 8'd1;
      if (last_beat) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  // ==========================================================================
  // Buffer ownership
  // ==========================================================================

  always_comb begin
    loaded_next = loaded;
    if (buffer_free) begin
      loaded_next[buffer_free_id] = 1'b0;
    end
    if (drain & last_beat) begin
      loaded_next[fill_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 2'b00;
    end else begin
      loaded <= loaded_next;
    end
  end

  assign buffer_loaded    = drain & last_beat;
  assign buffer_loaded_id = fill_buffer;

  // ==========================================================================
  // Region framing
  // ==========================================================================

  // The count of beats alone places the data. A tlast on the wrong beat, or
  // missing on beat 256, is reported and otherwise ignored.

  assign tlast_error = drain & (head_last != last_beat);

  // ==========================================================================
  // Clock gate request
  // ==========================================================================

  assign busy = drain | (ready != ready_next) | buffer_free;

endmodule
