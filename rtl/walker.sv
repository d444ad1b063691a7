// ============================================================================
// walker.sv
// Chain walker with its stack and relabel pass
// ============================================================================

module walker
  import dormer_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            gate_enable,
  input  logic                            passes_running,
  output logic                            ready,
  output logic                            busy,

  input  logic                            start,
  input  logic [PIXEL_ADDRESS_WIDTH-1:0]  start_address,
  input  logic [2:0]                      start_dir,

  output logic                            abandon,
  output logic [QUAD_ADDRESS_WIDTH-1:0]   abandon_quad,
  input  logic                            abandon_accept,

  output logic                            bank_request,
  output logic                            bank_write,
  output logic [PIXEL_ADDRESS_WIDTH-1:0]  bank_address,
  output logic [RECORD_WIDTH-1:0]         bank_write_data,
  output logic [RECORD_WIDTH-1:0]         bank_write_mask,
  input  logic                            bank_grant,
  input  logic [RECORD_WIDTH-1:0]         bank_read_data,

  output logic                            walk_error
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    DECODE,
    ABANDON,
    RELABEL,
    WRITE
  } state_t;

  state_t state;
  logic   forward;

  // ==========================================================================
  // Neighbour step
  // ==========================================================================

  function automatic logic [PIXEL_ADDRESS_WIDTH-1:0] step(
    input logic [PIXEL_ADDRESS_WIDTH-1:0] address,
    input logic [2:0]                     dir
  );
    logic [4:0] row;
    logic [5:0] column;
    row    = address[10:6];
    column = address[5:0];
    if (neighbour_up(dir)) begin
      row = row - 1'b1;
    end else if (neighbour_down(dir)) begin
      row = row + 1'b1;
    end
    if (neighbour_left(dir)) begin
      column = column - 1'b1;
    end else if (neighbour_right(dir)) begin
      column = column + 1'b1;
    end
    return {row, column};
  endfunction

  // ==========================================================================
  // Record decode
  // ==========================================================================

  logic [PIXEL_ADDRESS_WIDTH-1:0] current_address;
  logic [PIXEL_ADDRESS_WIDTH-1:0] next_address;
  logic [PIXEL_ADDRESS_WIDTH-1:0] forward_address;
  logic [PIXEL_ADDRESS_WIDTH-1:0] overflow_address;
  logic [1:0]                     record_flags;
  logic [2:0]                     record_dir;
  logic [10:0]                    record_label;
  logic                           record_pointer;
  logic                           record_pending;
  logic [10:0]                    read_count;
  logic                           read_limit;
  logic                           read_in_passes;
  logic                           decode;
  logic                           walk_on;
  logic                           stale_pending;
  logic                           label_found;

  assign record_flags   = bank_read_data[FLAGS_MSB:FLAGS_LSB];
  assign record_dir     = bank_read_data[DIR_MSB:DIR_LSB];
  assign record_label   = bank_read_data[LABEL_MSB:LABEL_LSB];
  assign record_pointer = (record_flags == FLAGS_POINTER);
  assign record_pending = (record_flags == FLAGS_PENDING);
  assign next_address   = step(current_address, record_dir);
  assign read_limit     = (read_count == 11'(WALK_READ_LIMIT));

  // A PENDING record read while passes run may still drain into a pointer,
  // even when the data return after the passes have ended. The walk is then
  // abandoned and its start's quad marked for the scan again.
  assign decode        = (state == DECODE) & ~forward;
  assign walk_on       = decode & record_pointer & ~read_limit;
  assign stale_pending = decode & record_pending & read_in_passes;
  assign label_found   = decode & ~record_pointer & ~stale_pending;

  // ==========================================================================
  // Stack
  // ==========================================================================

  // The top of the stack is held in top_address and the macro holds the
  // entries below it, 256 in all. A push moves the old top into the macro.
  // The entry below the top is read ahead in WAIT, and the next one in
  // DECODE when the label is found, so the relabel writes follow one another
  // without a gap.
  logic [STACK_ADDRESS_WIDTH-1:0] stack_count;
  logic                           stack_full;
  logic                           overflow;
  logic                           push;
  logic                           read_ahead;
  logic                           pop_second;
  logic                           pop_issue;
  logic                           stack_select;
  logic                           stack_write;
  logic [STACK_ADDRESS_WIDTH-1:0] stack_address;
  logic [RECORD_WIDTH-1:0]        stack_write_data;
  logic [RECORD_WIDTH-1:0]        stack_read_data;
  logic [PIXEL_ADDRESS_WIDTH-1:0] top_address;
  logic [1:0]                     pop_outstanding;

  assign stack_full = (stack_count == STACK_ADDRESS_WIDTH'(STACK_DEPTH - 1));
  assign push       = walk_on & ~stack_full;
  assign read_ahead = (state == WAIT) & (stack_count != 0);
  assign pop_second = label_found & (stack_count > 8'd1);
  assign pop_issue  = (state == RELABEL) & (stack_count != 0) & (pop_outstanding != 2'd3);

  always_comb begin
    stack_select     = read_ahead | push | pop_second | pop_issue;
    stack_write      = push;
    stack_write_data = RECORD_WIDTH'(top_address);
    if (push) begin
      stack_address = stack_count;
    end else if (pop_second) begin
      stack_address = stack_count - 8'd2;
    end else begin
      stack_address = stack_count - 8'd1;
    end
  end

  sram_stack u_stack (
    .clk        (clk),
    .select     (stack_select),
    .write      (stack_write),
    .address    (stack_address),
    .write_data (stack_write_data),
    .read_data  (stack_read_data)
  );

  // ==========================================================================
  // Relabel queue
  // ==========================================================================

  // Popped addresses pass through the register at the macro edge into a
  // four-entry ring, which holds every pop that can be outstanding. An
  // arriving address is always stored and a label write only moves the head,
  // so the bank grant reaches no data register.
  logic                                pop_in_flight;
  logic                                read_ahead_in_flight;
  logic                                pop_data_valid;
  logic [PIXEL_ADDRESS_WIDTH-1:0]      pop_data;
  logic [3:0][PIXEL_ADDRESS_WIDTH-1:0] pop_queue;
  logic [1:0]                          pop_head_index;
  logic [1:0]                          pop_tail_index;
  logic [1:0]                          pop_queue_count;
  logic                                pop_head_valid;
  logic [PIXEL_ADDRESS_WIDTH-1:0]      pop_head;
  logic [1:0]                          pop_commit;
  logic                                pop_write;
  logic                                top_pending;
  logic                                top_write;
  logic                                last_write;

  assign pop_head_valid = (pop_queue_count != 0) | pop_data_valid;
  assign pop_head       = (pop_queue_count != 0) ? pop_queue[pop_head_index] : pop_data;
  assign top_write      = (state == RELABEL) & top_pending & bank_grant;
  assign pop_write      = (state == RELABEL) & ~top_pending & pop_head_valid & bank_grant;
  assign pop_commit     = 2'(label_found & (stack_count != 0)) + 2'(pop_second) + 2'(pop_issue);

  // The walker is idle in the cycle after its last label write
  assign last_write = (stack_count == 0)
                    & (((state == RELABEL) & top_write & (pop_outstanding == 0))
                     | ((state == RELABEL) & pop_write & (pop_outstanding == 2'd1)));

  always_ff @(posedge clk) begin
    pop_data <= stack_read_data[PIXEL_ADDRESS_WIDTH-1:0];
    if (pop_data_valid) begin
      pop_queue[pop_tail_index] <= pop_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_in_flight        <= 1'b0;
      read_ahead_in_flight <= 1'b0;
      pop_data_valid       <= 1'b0;
      pop_head_index       <= '0;
      pop_tail_index       <= '0;
      pop_queue_count      <= '0;
      pop_outstanding      <= '0;
    end else begin
      pop_in_flight        <= pop_second | pop_issue;
      read_ahead_in_flight <= read_ahead;
      pop_data_valid       <= pop_in_flight | (read_ahead_in_flight & label_found);
      pop_tail_index       <= pop_tail_index + 2'(pop_data_valid);
      pop_head_index       <= pop_head_index + 2'(pop_write);
      pop_queue_count      <= pop_queue_count + 2'(pop_data_valid) - 2'(pop_write);
      pop_outstanding      <= pop_outstanding + pop_commit - 2'(pop_write);
    end
  end

  // ==========================================================================
  // Bank request
  // ==========================================================================

  // The label is written to the top in the cycle that finds it
  logic [10:0] label;

  always_comb begin
    bank_request = 1'b0;
    bank_write   = 1'b0;
    bank_address = current_address;
    case (state)
      READ : begin
        bank_request = 1'b1;
      end
      DECODE : begin
        bank_request = walk_on | label_found;
        bank_write   = ~record_pointer;
        bank_address = record_pointer ? next_address : top_address;
      end
      RELABEL : begin
        bank_request = top_pending | pop_head_valid;
        bank_write   = 1'b1;
        bank_address = top_pending ? top_address : pop_head;
      end
      WRITE : begin
        bank_request = 1'b1;
        bank_write   = 1'b1;
      end
      default : begin
        bank_request = 1'b0;
      end
    endcase
  end

  assign bank_write_data = {3'b000, FLAGS_LABELED, (state == DECODE) ? record_label : label};
  assign bank_write_mask = LABEL_WRITE_MASK;

  // ==========================================================================
  // Walk control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      forward          <= 1'b0;
      overflow         <= 1'b0;
      stack_count      <= '0;
      read_count       <= '0;
      read_in_passes   <= 1'b0;
      current_address  <= '0;
      forward_address  <= '0;
      overflow_address <= '0;
      top_address      <= '0;
      abandon_quad     <= '0;
      top_pending      <= 1'b0;
      label            <= '0;
      walk_error       <= 1'b0;
    end else begin
      walk_error <= 1'b0;

      case (state)
        IDLE : begin
          if (start) begin
            state           <= READ;
            forward         <= 1'b0;
            overflow        <= 1'b0;
            stack_count     <= '0;
            read_count      <= '0;
            top_address     <= start_address;
            abandon_quad    <= pixel_quad(start_address);
            current_address <= step(start_address, start_dir);
          end
        end

        READ : begin
          if (bank_grant) begin
            state          <= WAIT;
            read_count     <= read_count + 1'b1;
            read_in_passes <= passes_running;
          end
        end

        WAIT : begin
          state <= DECODE;
        end

        DECODE : begin
          if (forward) begin
            if (!record_pointer) begin
              state <= IDLE;
            end else if (read_limit) begin
              state      <= IDLE;
              walk_error <= 1'b1;
            end else begin
              state           <= WRITE;
              forward_address <= next_address;
            end
          end else if (stale_pending) begin
            state <= ABANDON;
          end else if (label_found) begin
            label       <= record_label;
            top_pending <= ~bank_grant;
            stack_count <= stack_count - 8'(stack_count != 0) - 8'(pop_second);
            if (bank_grant & (stack_count == 0) & !overflow) begin
              state <= IDLE;
            end else begin
              state <= RELABEL;
            end
          end else if (read_limit) begin
            state       <= IDLE;
            stack_count <= '0;
            walk_error  <= 1'b1;
          end else begin
            current_address <= next_address;
            if (!stack_full) begin
              stack_count <= stack_count + 1'b1;
              top_address <= current_address;
            end else if (!overflow) begin
              overflow         <= 1'b1;
              overflow_address <= current_address;
            end
            if (bank_grant) begin
              state          <= WAIT;
              read_count     <= read_count + 1'b1;
              read_in_passes <= passes_running;
            end else begin
              state <= READ;
            end
          end
        end

        ABANDON : begin
          if (abandon_accept) begin
            state <= IDLE;
          end
        end

        RELABEL : begin
          if (pop_issue) begin
            stack_count <= stack_count - 1'b1;
          end
          if (top_write) begin
            top_pending <= 1'b0;
          end
          if (last_write) begin
            if (overflow) begin
              state           <= READ;
              forward         <= 1'b1;
              read_count      <= '0;
              current_address <= overflow_address;
            end else begin
              state <= IDLE;
            end
          end
        end

        WRITE : begin
          if (bank_grant) begin
            state           <= READ;
            current_address <= forward_address;
          end
        end

        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign abandon = (state == ABANDON);

  // The error pulse keeps the gate open for the edge that clears it
  assign busy  = (state != IDLE) | walk_error;
  assign ready = (state == IDLE) & gate_enable;

endmodule
