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
  output logic                            ready,
  output logic                            busy,

  input  logic                            start,
  input  logic [PIXEL_ADDRESS_WIDTH-1:0]  start_address,
  input  logic [2:0]                      start_dir,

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
  logic                           record_pointer;
  logic [10:0]                    read_count;
  logic                           read_limit;
  logic                           walk_on;

  assign record_flags   = bank_read_data[FLAGS_MSB:FLAGS_LSB];
  assign record_dir     = bank_read_data[DIR_MSB:DIR_LSB];
  assign record_pointer = (record_flags == FLAGS_POINTER);
  assign next_address   = step(current_address, record_dir);
  assign read_limit     = (read_count == 11'(WALK_READ_LIMIT));
  assign walk_on        = (state == DECODE) & ~forward & record_pointer & ~read_limit;

  // ==========================================================================
  // Stack
  // ==========================================================================

  logic [8:0]                     stack_count;
  logic                           stack_full;
  logic                           overflow;
  logic                           stack_select;
  logic                           stack_write;
  logic [STACK_ADDRESS_WIDTH-1:0] stack_address;
  logic [RECORD_WIDTH-1:0]        stack_write_data;
  logic [RECORD_WIDTH-1:0]        stack_read_data;
  logic                           pop_issue;
  logic                           push;
  logic [PIXEL_ADDRESS_WIDTH-1:0] top_address;

  assign stack_full = stack_count[8];

  // The top of the stack is held in top_address, and the macro holds the
  // entries below it, so a walk that ends at its first target never uses the
  // macro. A push moves the old top into the macro.
  assign push = walk_on & ~stack_full;

  always_comb begin
    stack_select     = push | pop_issue;
    stack_write      = ~pop_issue;
    stack_address    = pop_issue ? 8'(stack_count - 1'b1) : stack_count[7:0];
    stack_write_data = RECORD_WIDTH'(top_address);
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

  // The top is written first, which hides the stack read latency. Popped
  // addresses pass through the register at the macro edge into a four-entry
  // ring, which holds every pop that can be outstanding. An arriving address
  // is always stored and a label write only moves the head, so the bank
  // grant reaches no data register.

  logic                                pop_in_flight;
  logic                                pop_data_valid;
  logic [PIXEL_ADDRESS_WIDTH-1:0]      pop_data;
  logic [3:0][PIXEL_ADDRESS_WIDTH-1:0] pop_queue;
  logic [1:0]                          pop_head_index;
  logic [1:0]                          pop_tail_index;
  logic [1:0]                          pop_queue_count;
  logic [1:0]                          pop_outstanding;
  logic                                pop_head_valid;
  logic [PIXEL_ADDRESS_WIDTH-1:0]      pop_head;
  logic                                pop_write;
  logic                                relabel_done;
  logic                                top_pending;
  logic                                top_write;

  assign pop_issue      = (state == RELABEL) & (stack_count != 0) & (pop_outstanding != 2'd3);
  assign pop_head_valid = (pop_queue_count != 0) | pop_data_valid;
  assign pop_head       = (pop_queue_count != 0) ? pop_queue[pop_head_index] : pop_data;
  assign top_write      = (state == RELABEL) & top_pending & bank_grant;
  assign pop_write      = (state == RELABEL) & ~top_pending & pop_head_valid & bank_grant;
  assign relabel_done   = (state == RELABEL) & ~top_pending & (stack_count == 0) & (pop_outstanding == 0);

  always_ff @(posedge clk) begin
    pop_data <= stack_read_data[PIXEL_ADDRESS_WIDTH-1:0];
    if (pop_data_valid) begin
      pop_queue[pop_tail_index] <= pop_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_in_flight   <= 1'b0;
      pop_data_valid  <= 1'b0;
      pop_head_index  <= '0;
      pop_tail_index  <= '0;
      pop_queue_count <= '0;
      pop_outstanding <= '0;
    end else begin
      pop_in_flight   <= pop_issue;
      pop_data_valid  <= pop_in_flight;
      pop_tail_index  <= pop_tail_index + 2'(pop_data_valid);
      pop_head_index  <= pop_head_index + 2'(pop_write);
      pop_queue_count <= pop_queue_count + 2'(pop_data_valid) - 2'(pop_write);
      pop_outstanding <= pop_outstanding + 2'(pop_issue) - 2'(pop_write);
    end
  end

  // ==========================================================================
  // Bank request
  // ==========================================================================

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
        bank_request = walk_on;
        bank_address = next_address;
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

  assign bank_write_data = {3'b000, FLAGS_LABELED, label};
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
      current_address  <= '0;
      forward_address  <= '0;
      overflow_address <= '0;
      top_address      <= '0;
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
            current_address <= step(start_address, start_dir);
          end
        end

        READ : begin
          if (bank_grant) begin
            state      <= WAIT;
            read_count <= read_count + 1'b1;
          end
        end

        WAIT : begin
          state <= DECODE;
        end

        DECODE : begin
          if (!record_pointer) begin
            if (forward) begin
              state <= IDLE;
            end else begin
              state       <= RELABEL;
              label       <= bank_read_data[LABEL_MSB:LABEL_LSB];
              top_pending <= 1'b1;
            end
          end else if (read_limit) begin
            state       <= IDLE;
            stack_count <= '0;
            walk_error  <= 1'b1;
          end else if (forward) begin
            state           <= WRITE;
            forward_address <= next_address;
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
              state      <= WAIT;
              read_count <= read_count + 1'b1;
            end else begin
              state <= READ;
            end
          end
        end

        RELABEL : begin
          if (pop_issue) begin
            stack_count <= stack_count - 1'b1;
          end
          if (top_write) begin
            top_pending <= 1'b0;
          end
          if (relabel_done) begin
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

  // The error pulse keeps the gate open for the edge that clears it
  assign busy  = (state != IDLE) | walk_error;
  assign ready = (state == IDLE) & gate_enable;

endmodule
