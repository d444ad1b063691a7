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

  localparam int BUFFER_DEPTH = 4;

  // ==========================================================================
  // Quad reads
  // ==========================================================================

  logic                          reading;
  logic                          reading_next;
  logic [QUAD_ADDRESS_WIDTH-1:0] read_address;
  logic                          read_granted;
  logic                          read_stage_1;
  logic                          read_stage_2;
  logic                          read_stage_3;
  logic [1:0]                    reads_in_flight;
  logic [1:0]                    reads_in_flight_next;
  logic [2:0]                    buffer_count;
  logic [2:0]                    buffer_count_next;
  logic                          read_room_next;

  // Every read in flight has a buffer entry kept for it, so a stalled stream
  // never loses a record. The request is a flip-flop, set from the room of
  // the next cycle, because the walker grants wait on it.
  assign read_granted         = bank_request & bank_grant;
  assign reads_in_flight_next = reads_in_flight + 2'(read_granted) - 2'(read_stage_3);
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
      read_stage_3    <= 1'b0;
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
      read_stage_3    <= read_stage_2;
      reads_in_flight <= reads_in_flight_next;
    end
  end

  // ==========================================================================
  // Label resolution
  // ==========================================================================

  // After the walk phase every pointer leads into an earlier quad or into
  // its own quad, so its label comes from the row above, the quad before or
  // the quad itself. The first stage follows the pointers inside the quad to
  // the pixel where each chain leaves it, at most three steps since they
  // form no cycle, and picks that pixel's label source. The second stage
  // takes the labels from the sources.
  //
  // The row above is a shift register that moves two columns a quad, which
  // keeps the four entries a quad needs at fixed places and never overwrites
  // one still to be read. Each label carries a known bit. A pointer left
  // unresolved by a failed walk, and any pointer that leads to it, is sent
  // as stored.
  localparam int LINE_LENGTH = REGION_COLUMNS + 1;
  localparam int SOURCES     = 6;

  localparam int SOURCE_LINE_0      = 0;
  localparam int SOURCE_LINE_1      = 1;
  localparam int SOURCE_LINE_2      = 2;
  localparam int SOURCE_LINE_3      = 3;
  localparam int SOURCE_LEFT_TOP    = 4;
  localparam int SOURCE_LEFT_BOTTOM = 5;

  // Quad position of a target inside the quad, bit 2 set when it lies outside
  function automatic logic [2:0] inner_target(input logic [1:0] position, input logic [2:0] code);
    logic [2:0] target;
    target = 3'b100;
    case (position)
      2'd0 : begin
        if (code == NEIGHBOUR_R)  target = 3'd1;
        if (code == NEIGHBOUR_D)  target = 3'd2;
        if (code == NEIGHBOUR_DR) target = 3'd3;
      end
      2'd1 : begin
        if (code == NEIGHBOUR_L)  target = 3'd0;
        if (code == NEIGHBOUR_DL) target = 3'd2;
        if (code == NEIGHBOUR_D)  target = 3'd3;
      end
      2'd2 : begin
        if (code == NEIGHBOUR_U)  target = 3'd0;
        if (code == NEIGHBOUR_UR) target = 3'd1;
        if (code == NEIGHBOUR_R)  target = 3'd3;
      end
      default : begin
        if (code == NEIGHBOUR_UL) target = 3'd0;
        if (code == NEIGHBOUR_U)  target = 3'd1;
        if (code == NEIGHBOUR_L)  target = 3'd2;
      end
    endcase
    return target;
  endfunction

  // Label source of a target in an earlier quad, one-hot, zero for a later quad
  function automatic logic [SOURCES-1:0] outer_source(input logic [1:0] position, input logic [2:0] code);
    logic [SOURCES-1:0] source;
    source = '0;
    case (position)
      2'd0 : begin
        if (code == NEIGHBOUR_UL) source[SOURCE_LINE_0]      = 1'b1;
        if (code == NEIGHBOUR_U)  source[SOURCE_LINE_1]      = 1'b1;
        if (code == NEIGHBOUR_UR) source[SOURCE_LINE_2]      = 1'b1;
        if (code == NEIGHBOUR_L)  source[SOURCE_LEFT_TOP]    = 1'b1;
        if (code == NEIGHBOUR_DL) source[SOURCE_LEFT_BOTTOM] = 1'b1;
      end
      2'd1 : begin
        if (code == NEIGHBOUR_UL) source[SOURCE_LINE_1]      = 1'b1;
        if (code == NEIGHBOUR_U)  source[SOURCE_LINE_2]      = 1'b1;
        if (code == NEIGHBOUR_UR) source[SOURCE_LINE_3]      = 1'b1;
      end
      2'd2 : begin
        if (code == NEIGHBOUR_UL) source[SOURCE_LEFT_TOP]    = 1'b1;
        if (code == NEIGHBOUR_L)  source[SOURCE_LEFT_BOTTOM] = 1'b1;
      end
      default : begin
        source = '0;
      end
    endcase
    return source;
  endfunction

  // Chain ends
  logic [BANKS-1:0][15:0]         record;
  logic [BANKS-1:0]               pointer;
  logic [BANKS-1:0][2:0]          inner;
  logic [BANKS-1:0][1:0]          link;
  logic [BANKS-1:0][SOURCES-1:0]  outer;
  logic [BANKS-1:0][11:0]         own;
  logic [BANKS-1:0][SOURCES-1:0]  end_source;
  logic [BANKS-1:0][11:0]         end_label;

  assign record = bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_link
    assign pointer[b] = (record[b][FLAGS_MSB:FLAGS_LSB] == FLAGS_POINTER);
    assign inner[b]   = inner_target(2'(b), record[b][DIR_MSB:DIR_LSB]);
    assign link[b]    = (pointer[b] & ~inner[b][2]) ? inner[b][1:0] : 2'(b);
    assign outer[b]   = pointer[b] ? outer_source(2'(b), record[b][DIR_MSB:DIR_LSB]) : '0;
    assign own[b]     = pointer[b] ? 12'd0 : {1'b1, record[b][LABEL_MSB:LABEL_LSB]};
  end

  // A chain end that still points inside the quad would be a cycle, which
  // no descent produces. It selects no source and stays unknown.
  for (genvar b = 0; b < BANKS; b++) begin : g_chain
    logic [1:0] step_1;
    logic [1:0] step_2;
    logic       settled;

    assign step_1        = link[link[b]];
    assign step_2        = link[step_1];
    assign settled       = (link[step_2] == step_2);
    assign end_source[b] = settled ? outer[step_2] : '0;
    assign end_label[b]  = settled ? own[step_2] : 12'd0;
  end

  // Source registers
  logic [BANKS-1:0][15:0]         record_q;
  logic [BANKS-1:0][SOURCES-1:0]  source_q;
  logic [BANKS-1:0][11:0]         label_q;

  always_ff @(posedge clk) begin
    if (read_stage_2) begin
      record_q <= record;
      source_q <= end_source;
      label_q  <= end_label;
    end
  end

  // Labels
  logic [LINE_LENGTH-1:0][11:0] line;
  logic [11:0]                  left_top;
  logic [SOURCES-1:0][11:0]     source_label;
  logic [BANKS-1:0][11:0]       resolved;
  logic [QUAD_WIDTH-1:0]        quad_out;

  assign source_label[SOURCE_LINE_0]      = line[0];
  assign source_label[SOURCE_LINE_1]      = line[1];
  assign source_label[SOURCE_LINE_2]      = line[2];
  assign source_label[SOURCE_LINE_3]      = line[3];
  assign source_label[SOURCE_LEFT_TOP]    = left_top;
  assign source_label[SOURCE_LEFT_BOTTOM] = line[LINE_LENGTH-1];

  for (genvar b = 0; b < BANKS; b++) begin : g_resolve
    logic [SOURCES-1:0] select;

    assign select = source_q[b];

    always_comb begin
      resolved[b] = label_q[b];
      for (int i = 0; i < SOURCES; i++) begin
        resolved[b] = resolved[b] | ({12{select[i]}} & source_label[i]);
      end
    end
  end

  // A plateau without exit is one regional minimum carrying its candidate
  for (genvar b = 0; b < BANKS; b++) begin : g_record
    logic [1:0]  flags;
    logic [2:0]  dir;
    logic [11:0] label;

    assign flags = record_q[b][FLAGS_MSB:FLAGS_LSB];
    assign dir   = record_q[b][DIR_MSB:DIR_LSB];
    assign label = resolved[b];

    always_comb begin
      quad_out[RECORD_WIDTH*b +: RECORD_WIDTH] = record_q[b];
      if (flags == FLAGS_PENDING) begin
        quad_out[RECORD_WIDTH*b +: RECORD_WIDTH] = {3'b000, FLAGS_MINIMUM, label[10:0]};
      end else if ((flags == FLAGS_POINTER) & label[11]) begin
        quad_out[RECORD_WIDTH*b +: RECORD_WIDTH] = {dir, FLAGS_LABELED, label[10:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_3) begin
      line     <= {resolved[3], resolved[2], line[LINE_LENGTH-1:2]};
      left_top <= resolved[1];
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic                                    output_load;
  logic                                    from_buffer;
  logic                                    bypass;
  logic [BUFFER_DEPTH-1:0][QUAD_WIDTH-1:0] buffer;
  logic [1:0]                              write_pointer;
  logic [1:0]                              read_pointer;

  // tready drives the load enable of the output register slice
  assign output_load = m_axis_tready | ~m_axis_tvalid;
  assign from_buffer = (buffer_count != 0);
  assign bypass      = output_load & ~from_buffer;

  always_comb begin
    buffer_count_next = buffer_count;
    if (output_load & from_buffer) begin
      buffer_count_next = buffer_count_next - 1'b1;
    end
    if (read_stage_3 & ~bypass) begin
      buffer_count_next = buffer_count_next + 1'b1;
    end
  end

  // Every arriving quad is written at the write pointer, which is always a
  // free entry, and only the pointer waits for tready. This keeps tready off
  // the enables of the buffer's 256 flip-flops.
  always_ff @(posedge clk) begin
    if (read_stage_3) begin
      buffer[write_pointer] <= quad_out;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count  <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      buffer_count  <= buffer_count_next;
      write_pointer <= write_pointer + 2'(read_stage_3 & ~bypass);
      read_pointer  <= read_pointer + 2'(output_load & from_buffer);
    end
  end

  // ==========================================================================
  // Output register slice
  // ==========================================================================

  logic [QUAD_ADDRESS_WIDTH-1:0] beat;
  logic                          beat_valid;
  logic                          last_accepted;

  assign beat_valid    = from_buffer | read_stage_3;
  assign last_accepted = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  always_ff @(posedge clk) begin
    if (output_load & beat_valid) begin
      m_axis_tdata <= from_buffer ? buffer[read_pointer] : quad_out;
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
