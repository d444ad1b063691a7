// ============================================================================
// descent.sv
// Descent pass engine, one quad per cycle
// ============================================================================

module descent (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        first,
  input  logic        forward,
  output logic        busy,
  output logic        done,
  output logic        again,
  output logic        store_read,
  output logic [7:0]  store_address,
  input  logic [63:0] store_data,
  output logic        bank_request,
  output logic        bank_write,
  output logic [3:0]  bank_write_enable,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_write_data,
  input  logic        bank_grant,
  input  logic [63:0] bank_read_data,
  output logic        pending_set,
  output logic [8:0]  pending_quad
);

  // A pass reads 32 store words a quad row. Slot u fetches canonical row
  // 2q-1+r, word j of quad row q (u = 32q + 4j + r), and the window of quad
  // u-5 is formed when slot u arrives, so the first five slots of a row
  // finish the row fetched before it. Slots 512 to 516 read nothing.
  localparam int         LEAD_SLOTS   = 5;
  localparam logic [9:0] STOP_SLOT    = 10'd517;
  localparam logic [3:0] LAST_ROW     = 4'd15;
  localparam logic [4:0] LAST_COLUMN  = 5'd31;
  localparam logic [4:0] NO_ROW       = 5'd16;

  // A quad is popped at the earliest seven cycles after its slot is issued,
  // so seven entries keep the front end at one quad per cycle.
  localparam int QUAD_DEPTH   = 7;
  localparam int STATIC_WIDTH = 45;

  localparam int WRITE_DEPTH  = 2;
  localparam int WRITE_WIDTH  = 78;

  // Quad rows in pass order, row 0 first (its own inverse)
  function automatic logic [15:0] in_order(input logic [15:0] rows, input logic forward_order);
    for (int y = 0; y < 16; y++) begin
      in_order[y] = forward_order ? rows[y] : rows[15 - y];
    end
  endfunction

  // First row of rows at or after row from, NO_ROW when there is none
  function automatic logic [4:0] first_from(input logic [15:0] rows, input logic [4:0] from);
    first_from = NO_ROW;
    for (int y = 15; y >= 0; y--) begin
      if (rows[y] && (5'(y) >= from)) begin
        first_from = 5'(y);
      end
    end
  endfunction

  // ==========================================================================
  // Pass control
  // ==========================================================================

  logic        begin_pass;
  logic [15:0] start_rows;
  logic [4:0]  start_row;
  logic        first_pass;
  logic        forward_pass;
  logic [15:0] marked;
  logic [15:0] marking;
  logic [15:0] marked_order;
  logic        finished;
  logic        drained;
  logic        write_empty;

  assign begin_pass   = start & ~busy;
  assign start_rows   = first ? 16'hFFFF : marking;
  assign start_row    = first_from(in_order(start_rows, forward), 5'd0);
  assign marked_order = in_order(marked, forward_pass);

  assign done  = busy & finished & drained & write_empty & ~bank_request;
  assign again = |marking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      first_pass   <= 1'b0;
      forward_pass <= 1'b1;
      marked       <= '0;
    end else if (begin_pass) begin
      busy         <= 1'b1;
      first_pass   <= first;
      forward_pass <= forward;
      marked       <= start_rows;
    end else if (done) begin
      busy         <= 1'b0;
    end
  end

  // ==========================================================================
  // Row skipping
  // ==========================================================================

  // A row is decided when the last quad of the row before it finishes. The
  // front end meanwhile fetches the row, and the quads of a row that is
  // skipped are dropped at the finish and flushed from the front end.
  logic        finish_take;
  logic        finish_reload;
  logic [8:0]  finish_address;
  logic        finish_changed;
  logic        row_alive;
  logic        row_changed;
  logic        live;
  logic        row_end;
  logic        next_alive;
  logic        skip;
  logic        flush;
  logic [4:0]  flush_row;
  logic        flush_found;

  assign live       = row_alive & ~finish_reload;
  assign row_end    = finish_take & ~finish_reload & (finish_address[4:0] == LAST_COLUMN);
  assign next_alive = (finish_address[8:5] != LAST_ROW) & marked_order[4'(finish_address[8:5] + 4'd1)]
                    | row_changed | (live & finish_changed);
  assign skip       = row_end & ~next_alive & (finish_address[8:5] != LAST_ROW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_alive   <= 1'b1;
      row_changed <= 1'b0;
      finished    <= 1'b0;
      flush       <= 1'b0;
    end else begin
      flush <= skip;
      if (begin_pass) begin
        row_alive   <= 1'b1;
        row_changed <= 1'b0;
        finished    <= (start_row == NO_ROW);
      end else begin
        if (finish_take & finish_reload) begin
          row_alive <= 1'b1;
        end else if (row_end) begin
          row_alive   <= next_alive;
          row_changed <= 1'b0;
        end else if (finish_take) begin
          row_changed <= row_changed | (live & finish_changed);
        end
        if (row_end & (finish_address[8:5] == LAST_ROW)) begin
          finished <= 1'b1;
        end
        if (flush & ~flush_found) begin
          finished <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    flush_row   <= first_from(marked_order, 5'(finish_address[8:5]) + 5'd2);
  end

  assign flush_found = (flush_row != NO_ROW);

  // ==========================================================================
  // Store reads
  // ==========================================================================

  // A slot forms a window unless it is one of the first five of a row that
  // follows no fetched row.
  logic [9:0] slot;
  logic       fresh;
  logic [3:0] outstanding;
  logic       forms;
  logic       issue;
  logic       pop;

  assign forms = ~fresh | (slot[4:0] >= 5'(LEAD_SLOTS));
  assign issue = busy & ~flush & (slot < STOP_SLOT) & (~forms | (outstanding < 4'(QUAD_DEPTH)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= STOP_SLOT;
      fresh       <= 1'b1;
      outstanding <= '0;
    end else begin
      if (begin_pass) begin
        slot  <= (start_row == NO_ROW) ? STOP_SLOT : {1'b0, start_row[3:0], 5'd0};
        fresh <= 1'b1;
      end else if (flush) begin
        slot  <= flush_found ? {1'b0, flush_row[3:0], 5'd0} : STOP_SLOT;
        fresh <= 1'b1;
      end else if (issue) begin
        slot  <= slot + 1'b1;
        fresh <= fresh & (slot[4:0] != 5'(LEAD_SLOTS - 1));
      end
      outstanding <= flush ? '0 : outstanding + 4'(issue & forms) - 4'(pop);
    end
  end

  // The backward pass reads the region turned by half a turn: rows and
  // words in reverse, bytes reversed at arrival.
  logic [5:0] slot_row;
  logic       slot_row_exists;
  logic [4:0] region_row;
  logic [2:0] region_word;

  assign slot_row        = {1'b0, slot[8:5], 1'b0} + {4'b0, slot[1:0]} - 6'd1;
  assign slot_row_exists = ~slot[9] & ~slot_row[5] & (slot_row != 6'd32);
  assign region_row      = forward_pass ? slot_row[4:0] : ~slot_row[4:0];
  assign region_word     = forward_pass ? slot[4:2] : ~slot[4:2];

  assign store_read      = issue & slot_row_exists;
  assign store_address   = {region_word[2], region_row, region_word[1:0]};

  // ==========================================================================
  // Window and classes
  // ==========================================================================

  logic [1:0]      flight;
  logic [1:0]      flight_forms;
  logic [1:0][9:0] flight_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[0] & ~flush, issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_slot  <= {flight_slot[0], slot};
    flight_forms <= {flight_forms[0], forms};
  end

  logic [9:0]      arrive_slot;
  logic [7:0][7:0] arrive_data;

  assign arrive_slot = flight_slot[1];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      arrive_data[i] = forward_pass ? store_data[8 * i +: 8] : store_data[8 * (7 - i) +: 8];
    end
  end

  logic                 window_valid;
  logic [8:0]           window_address;
  logic [3:0][3:0][7:0] window;

  descent_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .arrive         (flight[1]),
    .arrive_row     (arrive_slot[1:0]),
    .arrive_column  (arrive_slot[1:0] - 2'd1),
    .arrive_shift   ((arrive_slot[1:0] == 2'd0) & (arrive_slot[9:2] != 8'd0)),
    .arrive_quad    (flight_forms[1]),
    .arrive_address (9'(arrive_slot - 10'(LEAD_SLOTS))),
    .arrive_data    (arrive_data),
    .window_valid   (window_valid),
    .window_address (window_address),
    .window         (window)
  );

  logic            quad_valid;
  logic [8:0]      quad_address;
  logic [3:0]      quad_descending;
  logic [3:0]      quad_plateau;
  logic [3:0][2:0] quad_target;
  logic [3:0][7:0] quad_equal;

  descent_classify u_classify (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .window_valid   (window_valid),
    .window_address (window_address),
    .window         (window),
    .quad_valid     (quad_valid),
    .quad_address   (quad_address),
    .descending     (quad_descending),
    .plateau        (quad_plateau),
    .target         (quad_target),
    .equal          (quad_equal)
  );

  // ==========================================================================
  // Quad FIFO
  // ==========================================================================

  // Only the equal bits of preceding neighbours are kept: TL codes 0 to 3
  // and 5, TR and BL codes 0 to 3, BR codes 0, 1 and 3.
  function automatic logic [15:0] pack_equal(input logic [3:0][7:0] equal);
    return {equal[3][3], equal[3][1:0], equal[2][3:0], equal[1][3:0], equal[0][5], equal[0][3:0]};
  endfunction

  function automatic logic [3:0][7:0] unpack_equal(input logic [15:0] packed_equal);
    logic [3:0][7:0] equal;
    equal       = '0;
    equal[0]    = {2'b0, packed_equal[4], 1'b0, packed_equal[3:0]};
    equal[1]    = {4'b0, packed_equal[8:5]};
    equal[2]    = {4'b0, packed_equal[12:9]};
    equal[3]    = {4'b0, packed_equal[15], 1'b0, packed_equal[14:13]};
    return equal;
  endfunction

  logic [STATIC_WIDTH-1:0] quad_static;
  logic [STATIC_WIDTH-1:0] head_static;
  logic                    quad_empty;

  assign quad_static = {quad_address, quad_descending, quad_plateau, quad_target, pack_equal(quad_equal)};

  descent_fifo #(
    .WIDTH     (STATIC_WIDTH),
    .DEPTH     (QUAD_DEPTH)
  ) u_quad_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush),
    .push      (quad_valid),
    .push_data (quad_static),
    .pop       (pop),
    .head      (head_static),
    .empty     (quad_empty),
    .count     ()
  );

  // ==========================================================================
  // Line buffer reload
  // ==========================================================================

  // Before a processed row whose row before it was skipped, the bank records
  // of that row are read in 32 quad reads and shifted into the line buffer.
  logic       reload_active;
  logic [3:0] reload_row;
  logic [4:0] reload_column;
  logic       enter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_active <= 1'b0;
      reload_row    <= '0;
      reload_column <= '0;
    end else if (begin_pass) begin
      reload_active <= (start_row != NO_ROW) & (start_row != 5'd0);
      reload_row    <= start_row[3:0] - 4'd1;
      reload_column <= '0;
    end else if (flush) begin
      reload_active <= flush_found;
      reload_row    <= flush_row[3:0] - 4'd1;
      reload_column <= '0;
    end else if (enter & reload_active) begin
      reload_active <= (reload_column != LAST_COLUMN);
      reload_column <= reload_column + 5'd1;
    end
  end

  // ==========================================================================
  // Bank port
  // ==========================================================================

  // Writes go first and a quad that needs its records waits, so a write in a
  // later pass costs one cycle. Requests pass through one register, so that
  // every bank output comes from a flip-flop. The pipeline advances while the
  // write queue has room and the quad at the end of the wait holds its
  // record, which keeps the grant off every stage enable.
  logic [8:0]             read_address;
  logic                   entry_ready;
  logic                   entry_read;
  logic                   write_pending;
  logic                   record_ready;
  logic                   read_request;
  logic                   advance;
  logic                   accept;
  logic [WRITE_WIDTH-1:0] write_head;
  logic [1:0]             write_count;
  logic [1:0]             returning;
  logic                   request_start;
  logic [3:1]             wait_valid;
  logic [3:1]             wait_read;

  assign read_address  = reload_active ? {reload_row, reload_column} : head_static[STATIC_WIDTH-1 -: 9];
  assign entry_ready   = reload_active | ~quad_empty;
  assign entry_read    = reload_active | (~first_pass & (|head_static[31:28]));
  assign write_pending = ~write_empty;
  assign advance       = (write_count < 2'(WRITE_DEPTH)) & record_ready;
  assign read_request  = entry_ready & entry_read & ~write_pending & advance;
  assign accept        = ~bank_request | bank_grant;
  assign enter         = entry_ready & advance & (~entry_read | (read_request & accept));
  assign pop           = enter & ~reload_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request <= 1'b0;
    end else if (accept) begin
      bank_request <= write_pending | read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      bank_write        <= write_pending;
      bank_write_enable <= write_head[67:64] & {4{write_pending}};
      bank_address      <= write_pending ? write_head[76:68] : (forward_pass ? read_address : ~read_address);
      bank_write_data   <= write_head[63:0];
      request_start     <= write_pending & write_head[77];
    end
  end

  // ==========================================================================
  // Record wait
  // ==========================================================================

  logic [3:1]                   wait_reload;
  logic [3:1][STATIC_WIDTH-1:0] wait_static;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
    end else if (advance) begin
      wait_valid <= {wait_valid[2:1], enter & ~first_pass};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      wait_read   <= {wait_read[2:1], entry_read};
      wait_reload <= {wait_reload[2:1], reload_active};
      wait_static <= {wait_static[2:1], head_static};
    end
  end

  // Read data returns two cycles after the grant whether or not the
  // pipeline advanced, so it is queued until its quad moves on.
  logic        take_record;
  logic        record_push;
  logic        record_pop;
  logic        record_empty;
  logic [1:0]  record_count;
  logic [63:0] record_head;
  logic [63:0] record_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= '0;
    end else begin
      returning <= {returning[0], bank_request & ~bank_write & bank_grant};
    end
  end

  assign take_record = advance & wait_valid[3] & wait_read[3];
  assign record_word = record_empty ? bank_read_data : record_head;

  descent_fifo #(
    .WIDTH     (64),
    .DEPTH     (2)
  ) u_record_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .push      (record_push),
    .push_data (bank_read_data),
    .pop       (record_pop),
    .head      (record_head),
    .empty     (record_empty),
    .count     (record_count)
  );

  // The quad at the end of the wait holds its record next cycle. This is
  // formed a cycle ahead, so that the stage enable stays one gate from
  // flip-flops.
  logic       last_valid_next;
  logic       last_read_next;
  logic [1:0] record_count_next;

  assign record_push       = returning[1] & ~(take_record & record_empty);
  assign record_pop        = take_record & ~record_empty;
  assign last_valid_next   = advance ? wait_valid[2] : wait_valid[3];
  assign last_read_next    = advance ? wait_read[2] : wait_read[3];
  assign record_count_next = record_count + 2'(record_push) - 2'(record_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ready <= 1'b1;
    end else begin
      record_ready <= ~(last_valid_next & last_read_next) | (record_count_next != 2'd0) | returning[0];
    end
  end

  // Pass 0 reads no records, so its quads skip the wait.
  logic                    prepare_valid;
  logic [STATIC_WIDTH-1:0] prepare_static;

  assign prepare_valid  = first_pass ? enter : wait_valid[3];
  assign prepare_static = first_pass ? head_static : wait_static[3];

  logic [3:0][15:0] record;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      record[p] = forward_pass ? record_word[16 * p +: 16] : record_word[16 * (3 - p) +: 16];
    end
  end

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  logic [2:0]       stage_valid;
  logic [3:0][12:0] above;
  logic [3:0][12:0] finish_above;
  logic [3:0][12:0] state;
  logic [1:0][12:0] previous;
  logic [3:0]       finish_active;
  logic [3:0][10:0] finish_value;
  logic [1:0][12:0] shift_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], prepare_valid};
    end
  end

  // A reloaded record enters as its state in a later pass: pending with its
  // candidate, or neither pending nor labeled.
  assign shift_state = finish_reload ? {{finish_active[3], 1'b0, finish_value[3]}, {finish_active[2], 1'b0, finish_value[2]}}
                                     : {state[3], state[2]};

  descent_line u_line (
    .clk          (clk),
    .shift        (finish_take),
    .shift_state  (shift_state),
    .ahead        (2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2])),
    .above        (above),
    .oldest_above (finish_above)
  );

  // ==========================================================================
  // Prepare and chain
  // ==========================================================================

  logic [3:0][10:0] chain_value;
  logic [3:0]       chain_fixed;
  logic [3:0]       chain_fixed_labeled;
  logic [3:0]       chain_dynamic;
  logic [3:0][4:0]  chain_copy;
  logic [3:0][4:0]  chain_link;
  logic [3:0]       chain_through_top;
  logic [3:0]       chain_through_bottom;
  logic [8:0]       carry_address;
  logic [3:0]       carry_descending;
  logic [3:0]       carry_plateau;
  logic [3:0][2:0]  carry_target;
  logic [3:0][7:0]  carry_equal;
  logic [3:0]       carry_active;
  logic [3:0][10:0] carry_value;
  logic             carry_reload;

  descent_prepare u_prepare (
    .clk              (clk),
    .advance          (advance),
    .first            (first_pass),
    .reload           (wait_reload[3]),
    .address          (prepare_static[STATIC_WIDTH-1 -: 9]),
    .descending       (prepare_static[35:32]),
    .plateau          (prepare_static[31:28]),
    .target           (prepare_static[27:16]),
    .equal            (unpack_equal(prepare_static[15:0])),
    .record           (record),
    .above            (above),
    .value            (chain_value),
    .fixed            (chain_fixed),
    .fixed_labeled    (chain_fixed_labeled),
    .dynamic          (chain_dynamic),
    .copy             (chain_copy),
    .link             (chain_link),
    .through_top      (chain_through_top),
    .through_bottom   (chain_through_bottom),
    .carry_address    (carry_address),
    .carry_descending (carry_descending),
    .carry_plateau    (carry_plateau),
    .carry_target     (carry_target),
    .carry_equal      (carry_equal),
    .carry_active     (carry_active),
    .carry_value      (carry_value),
    .carry_reload     (carry_reload)
  );

  descent_chain u_chain (
    .clk            (clk),
    .step           (advance & stage_valid[1]),
    .first          (first_pass),
    .value          (chain_value),
    .fixed          (chain_fixed),
    .fixed_labeled  (chain_fixed_labeled),
    .dynamic        (chain_dynamic),
    .copy           (chain_copy),
    .link           (chain_link),
    .through_top    (chain_through_top),
    .through_bottom (chain_through_bottom),
    .state          (state),
    .previous       (previous)
  );

  // ==========================================================================
  // Finish
  // ==========================================================================

  logic [3:0]      finish_descending;
  logic [3:0]      finish_plateau;
  logic [3:0][2:0] finish_target;
  logic [3:0][7:0] finish_equal;

  always_ff @(posedge clk) begin
    if (advance) begin
      finish_address    <= carry_address;
      finish_descending <= carry_descending;
      finish_plateau    <= carry_plateau;
      finish_target     <= carry_target;
      finish_equal      <= carry_equal;
      finish_active     <= carry_active;
      finish_value      <= carry_value;
      finish_reload     <= carry_reload;
    end
  end

  logic        finish_write;
  logic [3:0]  finish_enable;
  logic [8:0]  finish_quad;
  logic [63:0] finish_data;
  logic        finish_start;
  logic        finish_mark_row;
  logic        finish_mark_above;

  descent_finish u_finish (
    .first      (first_pass),
    .forward    (forward_pass),
    .address    (finish_address),
    .descending (finish_descending),
    .plateau    (finish_plateau),
    .target     (finish_target),
    .equal      (finish_equal),
    .active     (finish_active),
    .candidate  (finish_value),
    .above      (finish_above),
    .previous   (previous),
    .state      (state),
    .write      (finish_write),
    .changed    (finish_changed),
    .enable     (finish_enable),
    .quad       (finish_quad),
    .data       (finish_data),
    .start      (finish_start),
    .mark_row   (finish_mark_row),
    .mark_above (finish_mark_above)
  );

  assign finish_take = advance & stage_valid[2];

  // ==========================================================================
  // Marks for the next pass
  // ==========================================================================

  logic [16:0] mark_order;

  assign mark_order = ({16'b0, finish_mark_row} << finish_address[8:5])
                    | (({16'b0, finish_mark_above} << finish_address[8:5]) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marking <= '0;
    end else if (begin_pass) begin
      marking <= '0;
    end else if (finish_take & live) begin
      marking <= marking | in_order(mark_order[15:0], forward_pass);
    end
  end

  // ==========================================================================
  // Writes and walker starts
  // ==========================================================================

  assign drained = ~(|wait_valid) & ~(|stage_valid) & ~reload_active;

  descent_fifo #(
    .WIDTH     (WRITE_WIDTH),
    .DEPTH     (WRITE_DEPTH)
  ) u_write_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .push      (finish_take & live & finish_write),
    .push_data ({finish_start, finish_quad, finish_enable, finish_data}),
    .pop       (write_pending & accept),
    .head      (write_head),
    .empty     (write_empty),
    .count     (write_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_set  <= 1'b0;
      pending_quad <= '0;
    end else begin
      pending_set  <= bank_request & bank_grant & request_start;
      pending_quad <= bank_address;
    end
  end

endmodule
