// ============================================================================
// readout.sv
// Label stream master, one quad per beat
// ============================================================================

module readout
  import dormer_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           start,
  output logic                           busy,
  output logic                           done,

  output logic                           bank_request,
  output logic [QUAD_ADDRESS_WIDTH-1:0]  bank_address,
  input  logic                           bank_grant,
  input  logic [QUAD_WIDTH-1:0]          bank_read_data,

  output logic [QUAD_WIDTH-1:0]          m_axis_tdata,
  output logic                           m_axis_tvalid,
  output logic                           m_axis_tlast,
  input  logic                           m_axis_tready
);

  localparam int BUFFER_DEPTH = 3;

  // ==========================================================================
  // Quad reads
  // ==========================================================================

  logic                          reading;
  logic                          reading_next;
  logic [QUAD_ADDRESS_WIDTH-1:0] read_address;
  logic                          read_granted;
  logic                          read_stage_1;
  logic                          read_stage_2;
  logic [1:0]                    reads_in_flight;
  logic [1:0]                    reads_in_flight_next;
  logic [1:0]                    buffer_count;
  logic [1:0]                    buffer_count_next;
  logic                          read_room_next;

  // Every read in flight has a buffer entry kept for it, so a stalled stream
  // never loses a record. The request is a flip-flop, set from the room of
  // the next cycle, because the walker grants wait on it.
  assign read_granted         = bank_request & bank_grant;
  assign reads_in_flight_next = reads_in_flight + 2'(read_granted) - 2'(read_stage_2);
  assign read_room_next       = (3'(buffer_count_next) + 3'(reads_in_flight_next)) < 3'(BUFFER_DEPTH);
  assign bank_address         = read_address;

  always_comb begin
    reading_next = reading;
    if (start) begin
      reading_next = 1'b1;
    end else if (read_granted & (read_address == QUAD_ADDRESS_WIDTH'(QUADS - 1))) begin
      reading_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading         <= 1'b0;
      read_address    <= '0;
      bank_request    <= 1'b0;
      read_stage_1    <= 1'b0;
      read_stage_2    <= 1'b0;
      reads_in_flight <= '0;
    end else begin
      reading      <= reading_next;
      bank_request <= reading_next & read_room_next;
      if (start) begin
        read_address <= '0;
      end else if (read_granted) begin
        read_address <= read_address + 1'b1;
      end
      read_stage_1    <= read_granted;
      read_stage_2    <= read_stage_1;
      reads_in_flight <= reads_in_flight_next;
    end
  end

  // ==========================================================================
  // Label resolution
  // ==========================================================================

  // After the walk phase every pointer leads to a pixel earlier in quad
  // order, so its label is that pixel's, taken from the quad itself, the
  // quad before, or the row above. The row above is a shift register that
  // moves two columns a quad, which keeps the four entries a quad needs at
  // fixed places and never overwrites one still to be read. Each label
  // carries a known bit. A pointer left unresolved by a failed walk, and any
  // pointer that leads to it, is sent as stored.
  localparam int LINE_LENGTH = REGION_COLUMNS + 1;

  logic [LINE_LENGTH-1:0][11:0] line;
  logic [11:0]                  left_top;
  logic [BANKS-1:0][15:0]       record;
  logic [BANKS-1:0][11:0]       resolved;
  logic [BANKS-1:0][7:0][11:0]  source;
  logic [QUAD_WIDTH-1:0]        quad_out;

  assign record = bank_read_data;

  function automatic logic [11:0] resolve(
    input logic [15:0]       word,
    input logic [7:0][11:0]  neighbour
  );
    if (word[FLAGS_MSB:FLAGS_LSB] == FLAGS_POINTER) begin
      return neighbour[word[DIR_MSB:DIR_LSB]];
    end
    return {1'b1, word[LABEL_MSB:LABEL_LSB]};
  endfunction

  // Pixels resolve in quad order, each from the ones before it
  always_comb begin
    source = '0;

    source[0][NEIGHBOUR_UL] = line[0];
    source[0][NEIGHBOUR_U]  = line[1];
    source[0][NEIGHBOUR_UR] = line[2];
    source[0][NEIGHBOUR_L]  = left_top;
    source[0][NEIGHBOUR_DL] = line[LINE_LENGTH-1];
    resolved[0]             = resolve(record[0], source[0]);

    source[1][NEIGHBOUR_UL] = line[1];
    source[1][NEIGHBOUR_U]  = line[2];
    source[1][NEIGHBOUR_UR] = line[3];
    source[1][NEIGHBOUR_L]  = resolved[0];
    resolved[1]             = resolve(record[1], source[1]);

    source[2][NEIGHBOUR_UL] = left_top;
    source[2][NEIGHBOUR_U]  = resolved[0];
    source[2][NEIGHBOUR_UR] = resolved[1];
    source[2][NEIGHBOUR_L]  = line[LINE_LENGTH-1];
    resolved[2]             = resolve(record[2], source[2]);

    source[3][NEIGHBOUR_UL] = resolved[0];
    source[3][NEIGHBOUR_U]  = resolved[1];
    source[3][NEIGHBOUR_L]  = resolved[2];
    resolved[3]             = resolve(record[3], source[3]);
  end

  // A plateau without exit is one regional minimum carrying its candidate
  for (genvar b = 0; b < BANKS; b++) begin : g_record
    logic [1:0]  flags;
    logic [2:0]  dir;
    logic [11:0] label;

    assign flags = record[b][FLAGS_MSB:FLAGS_LSB];
    assign dir   = record[b][DIR_MSB:DIR_LSB];
    assign label = resolved[b];

    always_comb begin
      quad_out[RECORD_WIDTH*b +: RECORD_WIDTH] = record[b];
      if (flags == FLAGS_PENDING) begin
        quad_out[RECORD_WIDTH*b +: RECORD_WIDTH] = {3'b000, FLAGS_MINIMUM, label[10:0]};
      end else if ((flags == FLAGS_POINTER) & label[11]) begin
        quad_out[RECORD_WIDTH*b +: RECORD_WIDTH] = {dir, FLAGS_LABELED, label[10:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_2) begin
      line     <= {resolved[3], resolved[2], line[LINE_LENGTH-1:2]};
      left_top <= resolved[1];
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic                                         output_load;
  logic                                         from_buffer;
  logic [BUFFER_DEPTH-1:0][QUAD_WIDTH-1:0]      buffer;
  logic [BUFFER_DEPTH-1:0][QUAD_WIDTH-1:0]      buffer_next;

  // tready drives the load enable of the output register slice
  assign output_load = m_axis_tready | ~m_axis_tvalid;
  assign from_buffer = (buffer_count != 0);

  always_comb begin
    buffer_next       = buffer;
    buffer_count_next = buffer_count;

    // Head to the output register
    if (output_load & from_buffer) begin
      for (int i = 0; i < BUFFER_DEPTH - 1; i++) begin
        buffer_next[i] = buffer[i + 1];
      end
      buffer_count_next = buffer_count - 1'b1;
    end

    // Arriving quad, unless it goes straight to the output register
    if (read_stage_2 & ~(output_load & ~from_buffer)) begin
      buffer_next[buffer_count_next] = quad_out;
      buffer_count_next              = buffer_count_next + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    buffer <= buffer_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  // ==========================================================================
  // Output register slice
  // ==========================================================================

  logic [QUAD_ADDRESS_WIDTH-1:0] beat;
  logic                          beat_valid;
  logic                          last_accepted;

  assign beat_valid    = from_buffer | read_stage_2;
  assign last_accepted = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  always_ff @(posedge clk) begin
    if (output_load & beat_valid) begin
      m_axis_tdata <= from_buffer ? buffer[0] : quad_out;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      beat          <= '0;
      busy          <= 1'b0;
      done          <= 1'b0;
    end else begin
      if (output_load) begin
        m_axis_tvalid <= beat_valid;
        m_axis_tlast  <= beat_valid & (beat == QUAD_ADDRESS_WIDTH'(QUADS - 1));
        if (beat_valid) begin
          beat <= beat + 1'b1;
        end
      end

      if (start) begin
        busy <= 1'b1;
        beat <= '0;
      end else if (last_accepted) begin
        busy <= 1'b0;
      end

      done <= last_accepted;
    end
  end

endmodule
