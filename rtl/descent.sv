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
  input  logic        buffer,
  output logic        busy,
  output logic        done,
  output logic        again,
  output logic        store_read,
  output logic [7:0]  store_address,
  input  logic [63:0] store_data,
  output logic        bank_request,
  output logic        bank_write,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_write_data,
  input  logic        bank_grant,
  input  logic [63:0] bank_read_data,
  output logic        pending_set,
  output logic [8:0]  pending_quad
);

  // A pass reads 512 store words, one per slot. Slot u fetches canonical
  // row 2q-1+r, word j of quad row q (u = 32q + 4j + r), and the window of
  // quad u-5 is formed when slot u arrives. The last five slots read nothing.
  localparam int LEAD_SLOTS   = 5;
  localparam int LAST_SLOT    = 516;
  localparam int LAST_QUAD    = 511;

  // A quad is popped at the earliest seven cycles after its slot is issued,
  // so seven entries keep the front end at one quad per cycle.
  localparam int QUAD_DEPTH   = 7;
  localparam int STATIC_WIDTH = 45;

  localparam int WRITE_DEPTH  = 2;
  localparam int WRITE_WIDTH  = 74;

  // ==========================================================================
  // Pass control
  // ==========================================================================

  // The store takes its buffer select from the sequencer directly, so buffer
  // is not used inside this unit.
  logic first_pass;
  logic forward_pass;
  logic finished;
  logic again_seen;
  logic write_empty;

  assign done  = busy & finished & write_empty;
  assign again = again_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      first_pass   <= 1'b0;
      forward_pass <= 1'b1;
    end else if (start & ~busy) begin
      busy         <= 1'b1;
      first_pass   <= first;
      forward_pass <= forward;
    end else if (done) begin
      busy         <= 1'b0;
    end
  end

  // ==========================================================================
  // Store reads
  // ==========================================================================

  logic [9:0] slot;
  logic [3:0] outstanding;
  logic       issue;
  logic       issue_quad;
  logic       pop;

  assign issue_quad = (slot >= 10'(LEAD_SLOTS));
  assign issue      = busy & (slot <= 10'(LAST_SLOT)) & (~issue_quad | (outstanding < 4'(QUAD_DEPTH)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '0;
      outstanding <= '0;
    end else begin
      if (start & ~busy) begin
        slot <= '0;
      end else if (issue) begin
        slot <= slot + 1'b1;
      end
      outstanding <= outstanding + 4'(issue & issue_quad) - 4'(pop);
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
  logic [1:0][9:0] flight_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_slot <= {flight_slot[0], slot};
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
    .arrive         (flight[1]),
    .arrive_row     (arrive_slot[1:0]),
    .arrive_column  (arrive_slot[1:0] - 2'd1),
    .arrive_shift   ((arrive_slot[1:0] == 2'd0) & (arrive_slot[9:2] != 8'd0)),
    .arrive_quad    (arrive_slot >= 10'(LEAD_SLOTS)),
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
    .push      (quad_valid),
    .push_data (quad_static),
    .pop       (pop),
    .head      (head_static),
    .empty     (quad_empty),
    .count     ()
  );

  // ==========================================================================
  // Bank port
  // ==========================================================================

  // Writes go first and a quad that needs its records waits, so a write in a
  // later pass costs one cycle. The pipeline advances while the write queue
  // has room, which keeps the grant off every stage enable.
  logic [8:0]             head_address;
  logic                   head_read;
  logic                   write_pending;
  logic                   read_request;
  logic                   advance;
  logic [WRITE_WIDTH-1:0] write_head;
  logic [1:0]             write_count;

  assign head_address  = head_static[STATIC_WIDTH-1 -: 9];
  assign head_read     = ~first_pass & (|head_static[31:28]);
  assign write_pending = ~write_empty;
  assign read_request  = ~quad_empty & head_read & ~write_pending;
  assign advance       = (write_count < 2'(WRITE_DEPTH));
  assign pop           = ~quad_empty & advance & (~head_read | (read_request & bank_grant));

  assign bank_request    = write_pending | read_request;
  assign bank_write      = write_pending;
  assign bank_address    = write_pending ? write_head[72:64] : (forward_pass ? head_address : ~head_address);
  assign bank_write_data = write_head[63:0];

  // ==========================================================================
  // Record wait
  // ==========================================================================

  logic [2:1]                   wait_valid;
  logic [2:1]                   wait_read;
  logic [2:1][STATIC_WIDTH-1:0] wait_static;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
    end else if (advance) begin
      wait_valid <= {wait_valid[1], pop};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      wait_read   <= {wait_read[1], head_read};
      wait_static <= {wait_static[1], head_static};
    end
  end

  // Read data returns two cycles after the grant whether or not the
  // pipeline advanced, so it is queued until its quad moves on.
  logic [1:0]  returning;
  logic        take_record;
  logic        record_empty;
  logic [63:0] record_head;
  logic [63:0] record_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= '0;
    end else begin
      returning <= {returning[0], read_request & bank_grant};
    end
  end

  assign take_record = advance & wait_valid[2] & wait_read[2];
  assign record_word = record_empty ? bank_read_data : record_head;

  descent_fifo #(
    .WIDTH     (64),
    .DEPTH     (2)
  ) u_record_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (returning[1] & ~(take_record & record_empty)),
    .push_data (bank_read_data),
    .pop       (take_record & ~record_empty),
    .head      (record_head),
    .empty     (record_empty),
    .count     ()
  );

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
  logic [3:0][12:0] state;
  logic [1:0][12:0] previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[1:0], wait_valid[2]};
    end
  end

  descent_line u_line (
    .clk         (clk),
    .shift       (advance & stage_valid[2]),
    .shift_state ({state[3], state[2]}),
    .ahead       (2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2])),
    .above       (above)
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
  logic [3:0][15:0] carry_record;
  logic [3:0][12:0] carry_above;

  descent_prepare u_prepare (
    .clk              (clk),
    .advance          (advance),
    .first            (first_pass),
    .address          (wait_static[2][STATIC_WIDTH-1 -: 9]),
    .descending       (wait_static[2][35:32]),
    .plateau          (wait_static[2][31:28]),
    .target           (wait_static[2][27:16]),
    .equal            (unpack_equal(wait_static[2][15:0])),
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
    .carry_record     (carry_record),
    .carry_above      (carry_above)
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

  logic [8:0]       finish_address;
  logic [3:0]       finish_descending;
  logic [3:0]       finish_plateau;
  logic [3:0][2:0]  finish_target;
  logic [3:0][7:0]  finish_equal;
  logic [3:0]       finish_active;
  logic [3:0][15:0] finish_record;
  logic [3:0][12:0] finish_above;

  always_ff @(posedge clk) begin
    if (advance) begin
      finish_address    <= carry_address;
      finish_descending <= carry_descending;
      finish_plateau    <= carry_plateau;
      finish_target     <= carry_target;
      finish_equal      <= carry_equal;
      finish_active     <= carry_active;
      finish_record     <= carry_record;
      finish_above      <= carry_above;
    end
  end

  logic        finish_write;
  logic [8:0]  finish_quad;
  logic [63:0] finish_data;
  logic        finish_pointer;
  logic        finish_again;
  logic        finish_take;

  descent_finish u_finish (
    .first      (first_pass),
    .forward    (forward_pass),
    .address    (finish_address),
    .descending (finish_descending),
    .plateau    (finish_plateau),
    .target     (finish_target),
    .equal      (finish_equal),
    .active     (finish_active),
    .record     (finish_record),
    .above      (finish_above),
    .previous   (previous),
    .state      (state),
    .write      (finish_write),
    .quad       (finish_quad),
    .data       (finish_data),
    .pointer    (finish_pointer),
    .again      (finish_again)
  );

  assign finish_take = advance & stage_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished   <= 1'b0;
      again_seen <= 1'b0;
    end else if (start & ~busy) begin
      finished   <= 1'b0;
      again_seen <= 1'b0;
    end else if (finish_take) begin
      finished   <= finished | (finish_address == 9'(LAST_QUAD));
      again_seen <= again_seen | finish_again;
    end
  end

  // ==========================================================================
  // Writes and pending quads
  // ==========================================================================

  descent_fifo #(
    .WIDTH     (WRITE_WIDTH),
    .DEPTH     (WRITE_DEPTH)
  ) u_write_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (finish_take & finish_write),
    .push_data ({finish_pointer, finish_quad, finish_data}),
    .pop       (write_pending & bank_grant),
    .head      (write_head),
    .empty     (write_empty),
    .count     (write_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_set  <= 1'b0;
      pending_quad <= '0;
    end else begin
      pending_set  <= write_pending & bank_grant & write_head[73];
      pending_quad <= write_head[72:64];
    end
  end

endmodule
