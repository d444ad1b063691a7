// ============================================================================
// scan.sv
// Pending-quad sweep and walker dispatch queue
// ============================================================================

module scan
  import dormer_pkg::*;
#(
  parameter int WALKERS = 4
)
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic                                       gate_enable,
  input  logic                                       clear,
  input  logic                                       pending_set,
  input  logic [QUAD_ADDRESS_WIDTH-1:0]              pending_quad,
  input  logic                                       start,
  output logic                                       idle,
  output logic                                       dispatch_available,

  output logic                                       bank_request,
  output logic [QUAD_ADDRESS_WIDTH-1:0]              bank_address,
  input  logic                                       bank_grant,
  input  logic [QUAD_WIDTH-1:0]                      bank_read_data,

  input  logic [WALKERS-1:0]                         walker_ready,
  output logic [WALKERS-1:0]                         walker_start,
  output logic [PIXEL_ADDRESS_WIDTH-1:0]             start_address,
  output logic [2:0]                                 start_dir,

  input  logic [WALKERS-1:0]                         walker_request,
  input  logic [WALKERS-1:0]                         walker_write,
  input  logic [WALKERS-1:0]                         walker_grant,
  input  logic [WALKERS-1:0][PIXEL_ADDRESS_WIDTH-1:0] walker_address
);

  // ==========================================================================
  // Pending bitmap
  // ==========================================================================

  logic [QUADS-1:0] pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear) begin
      pending <= '0;
    end else if (pending_set) begin
      pending[pending_quad] <= 1'b1;
    end
  end

  // ==========================================================================
  // Sweep over quad rows
  // ==========================================================================

  logic                       sweeping;
  logic [3:0]                 row;
  logic [QUAD_COLUMNS-1:0]    row_bits;
  logic                       row_loaded;
  logic [4:0]                 first_column;
  logic                       candidate_valid;
  logic [QUAD_ADDRESS_WIDTH-1:0] candidate_address;
  logic                       candidate_taken;

  always_comb begin
    first_column = '0;
    for (int k = QUAD_COLUMNS - 1; k >= 0; k--) begin
      if (row_bits[k]) begin
        first_column = 5'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping          <= 1'b0;
      row               <= '0;
      row_bits          <= '0;
      row_loaded        <= 1'b0;
      candidate_valid   <= 1'b0;
      candidate_address <= '0;
    end else if (clear) begin
      sweeping          <= 1'b0;
      row_loaded        <= 1'b0;
      candidate_valid   <= 1'b0;
    end else begin
      if (start) begin
        sweeping   <= 1'b1;
        row        <= '0;
        row_bits   <= pending[QUAD_COLUMNS-1:0];
        row_loaded <= 1'b1;
      end else if (row_loaded) begin
        if (row_bits == 0) begin
          if (row == 4'(QUAD_ROWS - 1)) begin
            sweeping   <= 1'b0;
            row_loaded <= 1'b0;
          end else begin
            row      <= row + 1'b1;
            row_bits <= pending[{row + 4'd1, 5'd0} +: QUAD_COLUMNS];
          end
        end else if (!candidate_valid | candidate_taken) begin
          row_bits[first_column] <= 1'b0;
          candidate_valid        <= 1'b1;
          candidate_address      <= {row, first_column};
        end
      end

      if (candidate_taken & ~(row_loaded & (row_bits != 0))) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Quad reads
  // ==========================================================================

  localparam int COUNT_WIDTH = $clog2(DISPATCH_DEPTH) + 1;

  logic [COUNT_WIDTH-1:0]        queue_count;
  logic [1:0]                    reads_in_flight;
  logic                          read_stage_1;
  logic                          read_stage_2;
  logic [QUAD_ADDRESS_WIDTH-1:0] read_address_1;
  logic [QUAD_ADDRESS_WIDTH-1:0] read_address_2;
  logic                          queue_room;

  // Every read reserves four entries, whatever the quad turns out to hold
  always_comb begin
    case (reads_in_flight)
      2'd0    : queue_room = (queue_count <= COUNT_WIDTH'(DISPATCH_DEPTH - 4));
      2'd1    : queue_room = (queue_count == 0);
      default : queue_room = 1'b0;
    endcase
  end

  assign bank_request    = candidate_valid & queue_room;
  assign bank_address    = candidate_address;
  assign candidate_taken = bank_request & bank_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_1    <= 1'b0;
      read_stage_2    <= 1'b0;
      reads_in_flight <= '0;
      read_address_1  <= '0;
      read_address_2  <= '0;
    end else begin
      read_stage_1    <= candidate_taken & ~clear;
      read_stage_2    <= read_stage_1 & ~clear;
      reads_in_flight <= reads_in_flight + 2'(candidate_taken) - 2'(read_stage_2);
      read_address_1  <= candidate_address;
      read_address_2  <= read_address_1;
      if (clear) begin
        reads_in_flight <= '0;
      end
    end
  end

  // ==========================================================================
  // Label writes of the walkers
  // ==========================================================================

  // Registered, so the compare stays off the walker loop. An entry that a
  // walker labels in the same cycle as its dispatch is walked once more and
  // given the same label.
  logic [WALKERS-1:0]                          labeled;
  logic [WALKERS-1:0][PIXEL_ADDRESS_WIDTH-1:0] labeled_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labeled         <= '0;
      labeled_address <= '0;
    end else begin
      labeled         <= walker_request & walker_write & walker_grant;
      labeled_address <= walker_address;
    end
  end

  function automatic logic labeled_now(
    input logic [WALKERS-1:0]                          hit_valid,
    input logic [WALKERS-1:0][PIXEL_ADDRESS_WIDTH-1:0] hit_address,
    input logic [PIXEL_ADDRESS_WIDTH-1:0]              address
  );
    logic hit;
    hit = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      hit = hit | (hit_valid[w] & (hit_address[w] == address));
    end
    return hit;
  endfunction

  // ==========================================================================
  // Quad records to queue entries
  // ==========================================================================

  // Only pointers to a later pixel start walks, since the readout resolves
  // the others. A walker write granted in the cycle after the quad read is
  // not in the returned records, so it is compared here on its way into the
  // queue.

  logic [BANKS-1:0]                          record_take;
  logic [BANKS-1:0][PIXEL_ADDRESS_WIDTH-1:0] record_address;
  logic [BANKS-1:0][2:0]                     record_dir;

  for (genvar b = 0; b < BANKS; b++) begin : g_record
    logic [RECORD_WIDTH-1:0] record;

    assign record            = bank_read_data[RECORD_WIDTH*b +: RECORD_WIDTH];
    assign record_address[b] = {read_address_2[8:5], 1'(b >> 1), read_address_2[4:0], 1'(b & 1)};
    assign record_dir[b]     = record[DIR_MSB:DIR_LSB];
    assign record_take[b]    = read_stage_2
                             & (record[FLAGS_MSB:FLAGS_LSB] == FLAGS_POINTER)
                             & target_follows(2'(b), record[DIR_MSB:DIR_LSB])
                             & ~labeled_now(labeled, labeled_address, record_address[b]);
  end

  // ==========================================================================
  // Dispatch queue
  // ==========================================================================

  localparam int POINTER_WIDTH = $clog2(DISPATCH_DEPTH);

  logic [DISPATCH_DEPTH-1:0]                          entry_valid;
  logic [DISPATCH_DEPTH-1:0][PIXEL_ADDRESS_WIDTH-1:0] entry_address;
  logic [DISPATCH_DEPTH-1:0][2:0]                     entry_dir;
  logic [DISPATCH_DEPTH-1:0]                          entry_hit;
  logic [POINTER_WIDTH-1:0]                           head;
  logic [POINTER_WIDTH-1:0]                           tail;
  logic                                               head_live;
  logic [WALKERS-1:0]                                 chosen_walker;
  logic                                               head_advance;
  logic [2:0]                                         take_count;
  logic [BANKS-1:0][POINTER_WIDTH-1:0]                record_slot;

  for (genvar e = 0; e < DISPATCH_DEPTH; e++) begin : g_entry_hit
    assign entry_hit[e] = labeled_now(labeled, labeled_address, entry_address[e]);
  end

  assign head_live = entry_valid[head] & ~entry_hit[head];

  always_comb begin
    chosen_walker = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (walker_ready[w]) begin
        chosen_walker = '0;
        chosen_walker[w] = 1'b1;
      end
    end
  end

  assign walker_start  = (queue_count != 0) & head_live ? chosen_walker : '0;
  assign start_address = entry_address[head];
  assign start_dir     = entry_dir[head];

  // A dead head entry is skipped without a dispatch
  assign head_advance = (queue_count != 0) & (~head_live | (|walker_ready));

  // Taken records fill consecutive slots from the tail
  always_comb begin
    take_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      record_slot[b] = tail + POINTER_WIDTH'(take_count);
      take_count     = take_count + 3'(record_take[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
    end else begin
      entry_valid <= entry_valid & ~entry_hit;
      if (head_advance) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 1'b1;
      end
      tail        <= tail + POINTER_WIDTH'(take_count);
      queue_count <= queue_count + COUNT_WIDTH'(take_count) - COUNT_WIDTH'(head_advance);
      for (int b = 0; b < BANKS; b++) begin
        if (record_take[b]) begin
          entry_valid[record_slot[b]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (record_take[b]) begin
        entry_address[record_slot[b]] <= record_address[b];
        entry_dir[record_slot[b]]     <= record_dir[b];
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign dispatch_available = (queue_count != 0);
  assign idle               = gate_enable
                            & ~sweeping
                            & ~candidate_valid
                            & (reads_in_flight == 0)
                            & (queue_count == 0);

endmodule
