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
  input  logic                                       passes_running,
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

  input  logic [WALKERS-1:0]                         walker_abandon,
  input  logic [WALKERS-1:0][QUAD_ADDRESS_WIDTH-1:0] walker_abandon_quad,
  output logic [WALKERS-1:0]                         abandon_accept,

  input  logic [WALKERS-1:0]                         walker_request,
  input  logic [WALKERS-1:0]                         walker_write,
  input  logic [WALKERS-1:0]                         walker_grant,
  input  logic [WALKERS-1:0][PIXEL_ADDRESS_WIDTH-1:0] walker_address
);

  localparam int COUNT_WIDTH   = $clog2(DISPATCH_DEPTH) + 1;
  localparam int POINTER_WIDTH = $clog2(DISPATCH_DEPTH);

  // ==========================================================================
  // Pending bitmap and sweep
  // ==========================================================================

  // The sweep loads one quad row a cycle into row_bits, taking those quads
  // out of the bitmap, reads them, and moves to the next row, wrapping round
  // while the passes run or the bitmap holds a quad. A quad marked again, by
  // a later pass, a walk abandoned on a PENDING record or a read whose starts
  // did not fit the queue, is read on a later lap. A mark that arrives in the
  // cycle its row is loaded stays in the bitmap too, and the quad is read
  // twice.
  logic [QUADS-1:0]              pending;
  logic                          sweeping;
  logic [3:0]                    row;
  logic [3:0]                    next_row;
  logic [QUAD_COLUMNS-1:0]       row_bits;
  logic                          row_load;
  logic [4:0]                    first_column;
  logic                          take;
  logic                          mark;
  logic [QUAD_ADDRESS_WIDTH-1:0] mark_quad;
  logic                          retry;
  logic                          retry_mark;
  logic [QUAD_ADDRESS_WIDTH-1:0] retry_quad;

  assign next_row = row + 1'b1;
  assign row_load = sweeping & (row_bits == 0) & (passes_running | (pending != 0));

  always_comb begin
    first_column = '0;
    for (int k = QUAD_COLUMNS - 1; k >= 0; k--) begin
      if (row_bits[k]) begin
        first_column = 5'(k);
      end
    end
  end

  // One mark port serves the read retry and, when that is free, the lowest
  // abandoning walker. The other walkers wait. The retry is marked a cycle
  // after its read returns, so that the accept to a walker comes from
  // flip-flops.
  always_comb begin
    abandon_accept = '0;
    mark           = retry_mark;
    mark_quad      = retry_quad;
    if (!retry_mark) begin
      for (int w = WALKERS - 1; w >= 0; w--) begin
        if (walker_abandon[w]) begin
          abandon_accept    = '0;
          abandon_accept[w] = 1'b1;
          mark              = 1'b1;
          mark_quad         = walker_abandon_quad[w];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear) begin
      pending <= '0;
    end else begin
      if (row_load) begin
        pending[QUAD_COLUMNS*next_row +: QUAD_COLUMNS] <= '0;
      end
      if (mark) begin
        pending[mark_quad] <= 1'b1;
      end
      if (pending_set) begin
        pending[pending_quad] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      row      <= '0;
      row_bits <= '0;
    end else if (clear) begin
      sweeping <= 1'b0;
      row      <= '0;
      row_bits <= '0;
    end else begin
      if (start) begin
        sweeping <= 1'b1;
        row      <= 4'(QUAD_ROWS - 1);
      end else if (row_load) begin
        row      <= next_row;
        row_bits <= pending[QUAD_COLUMNS*next_row +: QUAD_COLUMNS];
      end else if (take) begin
        row_bits[first_column] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Quad reads
  // ==========================================================================

  // A read is issued while the queue has four entries free and at most one
  // other read is outstanding. A quad whose starts do not all fit when its
  // records arrive is marked again and read later, which costs one bank
  // cycle but lets reads follow one another without reserving entries. The
  // request comes from a flip-flop, because the walker grants wait on it.
  logic [COUNT_WIDTH-1:0]        queue_count;
  logic [1:0]                    reads_in_flight;
  logic                          read_granted;
  logic                          queue_room;
  logic                          read_stage_1;
  logic                          read_stage_2;
  logic [QUAD_ADDRESS_WIDTH-1:0] read_address_1;
  logic [QUAD_ADDRESS_WIDTH-1:0] read_address_2;

  assign read_granted = bank_request & bank_grant;

  assign queue_room = (queue_count <= COUNT_WIDTH'(DISPATCH_DEPTH - 4))
                    & ((2'(reads_in_flight) - 2'(read_stage_2) + 2'(read_granted)) <= 2'd1);

  assign take = (row_bits != 0) & (~bank_request | bank_grant) & queue_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request <= 1'b0;
      bank_address <= '0;
    end else if (clear) begin
      bank_request <= 1'b0;
    end else begin
      if (take) begin
        bank_request <= 1'b1;
        bank_address <= {row, first_column};
      end else if (bank_grant) begin
        bank_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_1    <= 1'b0;
      read_stage_2    <= 1'b0;
      reads_in_flight <= '0;
      read_address_1  <= '0;
      read_address_2  <= '0;
    end else begin
      read_stage_1    <= read_granted & ~clear;
      read_stage_2    <= read_stage_1 & ~clear;
      reads_in_flight <= reads_in_flight + 2'(read_granted) - 2'(read_stage_2);
      read_address_1  <= bank_address;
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

  // Only pointers into a later quad start walks, since the readout resolves
  // the others. A walker write granted in the cycle after the quad read is
  // not in the returned records, so it is compared here on its way into the
  // queue.
  logic [BANKS-1:0]                          record_start;
  logic [BANKS-1:0]                          record_take;
  logic [2:0]                                start_count;
  logic                                      records_fit;
  logic [BANKS-1:0][PIXEL_ADDRESS_WIDTH-1:0] record_address;
  logic [BANKS-1:0][2:0]                     record_dir;

  for (genvar b = 0; b < BANKS; b++) begin : g_record
    logic [RECORD_WIDTH-1:0] record;

    assign record            = bank_read_data[RECORD_WIDTH*b +: RECORD_WIDTH];
    assign record_address[b] = {read_address_2[8:5], 1'(b >> 1), read_address_2[4:0], 1'(b & 1)};
    assign record_dir[b]     = record[DIR_MSB:DIR_LSB];
    assign record_start[b]   = read_stage_2
                             & (record[FLAGS_MSB:FLAGS_LSB] == FLAGS_POINTER)
                             & target_in_later_quad(2'(b), record[DIR_MSB:DIR_LSB])
                             & ~labeled_now(labeled, labeled_address, record_address[b]);
  end

  always_comb begin
    start_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      start_count = start_count + 3'(record_start[b]);
    end
  end

  assign records_fit = (COUNT_WIDTH'(start_count) + queue_count) <= COUNT_WIDTH'(DISPATCH_DEPTH);
  assign record_take = records_fit ? record_start : '0;
  assign retry       = (start_count != 0) & ~records_fit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_mark <= 1'b0;
      retry_quad <= '0;
    end else begin
      retry_mark <= retry & ~clear;
      retry_quad <= read_address_2;
    end
  end

  // ==========================================================================
  // Dispatch queue
  // ==========================================================================

  // Entries that a walker labels while queued die in place. The first live
  // entry from the head moves to the offer register whenever that is free or
  // being taken, and the head moves past the dead ones in the same cycle.
  logic [DISPATCH_DEPTH-1:0]                          entry_valid;
  logic [DISPATCH_DEPTH-1:0][PIXEL_ADDRESS_WIDTH-1:0] entry_address;
  logic [DISPATCH_DEPTH-1:0][2:0]                     entry_dir;
  logic [DISPATCH_DEPTH-1:0]                          entry_hit;
  logic [DISPATCH_DEPTH-1:0]                          entry_live;
  logic [2*DISPATCH_DEPTH-1:0]                        live_twice;
  logic [DISPATCH_DEPTH-1:0]                          live_from_head;
  logic [POINTER_WIDTH-1:0]                           head;
  logic [POINTER_WIDTH-1:0]                           tail;
  logic [POINTER_WIDTH-1:0]                           live_offset;
  logic                                               live_found;
  logic [POINTER_WIDTH-1:0]                           chosen;
  logic                                               offer_load;
  logic [POINTER_WIDTH-1:0]                           head_next;
  logic [COUNT_WIDTH-1:0]                             consumed;
  logic [2:0]                                         take_count;
  logic [BANKS-1:0][POINTER_WIDTH-1:0]                record_slot;

  for (genvar e = 0; e < DISPATCH_DEPTH; e++) begin : g_entry_hit
    assign entry_hit[e] = labeled_now(labeled, labeled_address, entry_address[e]);
  end

  assign entry_live     = entry_valid & ~entry_hit;
  assign live_twice     = {entry_live, entry_live} >> head;
  assign live_from_head = live_twice[DISPATCH_DEPTH-1:0];

  always_comb begin
    live_offset = '0;
    live_found  = 1'b0;
    for (int e = DISPATCH_DEPTH - 1; e >= 0; e--) begin
      if (live_from_head[e]) begin
        live_offset = POINTER_WIDTH'(e);
        live_found  = 1'b1;
      end
    end
  end

  assign chosen = head + live_offset;

  // Entries that the head leaves behind, dead ones included
  always_comb begin
    if (!live_found) begin
      consumed = queue_count;
    end else begin
      consumed = COUNT_WIDTH'(live_offset) + COUNT_WIDTH'(offer_load);
    end
  end

  always_comb begin
    if (!live_found) begin
      head_next = tail;
    end else if (offer_load) begin
      head_next = chosen + 1'b1;
    end else begin
      head_next = chosen;
    end
  end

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
      entry_valid <= entry_live;
      if (offer_load) begin
        entry_valid[chosen] <= 1'b0;
      end
      head        <= head_next;
      tail        <= tail + POINTER_WIDTH'(take_count);
      queue_count <= queue_count + COUNT_WIDTH'(take_count) - consumed;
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
  // Offer register
  // ==========================================================================

  // A walker takes its start from flip-flops, so the label compare and the
  // queue selection stay off its capture path. The compare therefore only
  // drops a waiting offer, one cycle after the label write was registered,
  // and a walker started on that pixel before then writes the same label
  // again.
  logic                           offer_valid;
  logic [PIXEL_ADDRESS_WIDTH-1:0] offer_address;
  logic [2:0]                     offer_dir;
  logic                           offer_hit;
  logic                           offer_taken;
  logic [WALKERS-1:0]             chosen_walker;

  always_comb begin
    chosen_walker = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (walker_ready[w]) begin
        chosen_walker    = '0;
        chosen_walker[w] = 1'b1;
      end
    end
  end

  assign offer_hit   = labeled_now(labeled, labeled_address, offer_address);
  assign offer_taken = offer_valid & (|walker_ready);
  assign offer_load  = live_found & (~offer_valid | offer_taken | offer_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else if (clear) begin
      offer_valid <= 1'b0;
    end else if (offer_load) begin
      offer_valid <= 1'b1;
    end else if (offer_taken | offer_hit) begin
      offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_address <= entry_address[chosen];
      offer_dir     <= entry_dir[chosen];
    end
  end

  assign walker_start  = offer_valid ? chosen_walker : '0;
  assign start_address = offer_address;
  assign start_dir     = offer_dir;

  // ==========================================================================
  // Status
  // ==========================================================================

  assign dispatch_available = offer_valid;
  assign idle               = gate_enable
                            & (pending == 0)
                            & (row_bits == 0)
                            & ~bank_request
                            & (reads_in_flight == 0)
                            & (queue_count == 0)
                            & ~offer_valid
                            & ~retry_mark;

endmodule
