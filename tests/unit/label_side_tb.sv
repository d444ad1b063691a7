// ============================================================================
// label_side_tb.sv
// Unit bench of banks, crossbar, scan, walkers, readout, sequencer
// ============================================================================

`timescale 1ns/1ps

module label_side_tb;

  import dormer_pkg::*;

  localparam int  WALKERS    = 4;
  localparam real PERIOD     = 8.333;
  localparam int  MAX_CASES  = 32;

  // ==========================================================================
  // Clock, reset and root gates
  // ==========================================================================

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  logic               descent_gate_enable;
  logic               scan_gate_enable;
  logic [WALKERS-1:0] walker_gate_enable;
  logic               readout_gate_enable;
  logic               loader_gate_enable;

  logic               descent_clk;
  logic               scan_clk;
  logic [WALKERS-1:0] walker_clk;
  logic               readout_clk;

  // Latch gates as the library cell behaves
  logic               descent_enable_latched;
  logic               scan_enable_latched;
  logic [WALKERS-1:0] walker_enable_latched;
  logic               readout_enable_latched;

  always_latch begin
    if (!clk) begin
      descent_enable_latched = descent_gate_enable;
      scan_enable_latched    = scan_gate_enable;
      walker_enable_latched  = walker_gate_enable;
      readout_enable_latched = readout_gate_enable;
    end
  end

  assign descent_clk = clk & descent_enable_latched;
  assign scan_clk    = clk & scan_enable_latched;
  assign walker_clk  = {WALKERS{clk}} & walker_enable_latched;
  assign readout_clk = clk & readout_enable_latched;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic                          descent_start;
  logic                          descent_first;
  logic                          descent_forward;
  logic                          descent_buffer;
  logic                          descent_done;
  logic                          descent_again;
  logic                          descent_request;
  logic                          descent_write;
  logic [3:0]                    descent_write_enable;
  logic [8:0]                    descent_address;
  logic [63:0]                   descent_write_data;
  logic                          descent_grant;
  logic                          pending_set;
  logic [8:0]                    pending_quad;

  logic                          passes_running;
  logic                          scan_clear;
  logic                          scan_start;
  logic                          scan_idle;
  logic                          scan_dispatch_available;
  logic                          scan_request;
  logic [8:0]                    scan_address;
  logic                          scan_grant;

  logic                          readout_start;
  logic                          readout_busy;
  logic                          readout_done;
  logic                          readout_request;
  logic [8:0]                    readout_address;
  logic                          readout_grant;

  logic [63:0]                   quad_read_data;

  logic [WALKERS-1:0]            walker_ready;
  logic [WALKERS-1:0]            walker_busy;
  logic [WALKERS-1:0]            walker_start;
  logic [10:0]                   start_address;
  logic [2:0]                    start_dir;
  logic [WALKERS-1:0]            walker_abandon;
  logic [WALKERS-1:0][8:0]       walker_abandon_quad;
  logic [WALKERS-1:0]            abandon_accept;
  logic [WALKERS-1:0]            walker_request;
  logic [WALKERS-1:0]            walker_write;
  logic [WALKERS-1:0][10:0]      walker_address;
  logic [WALKERS-1:0][15:0]      walker_write_data;
  logic [WALKERS-1:0][15:0]      walker_write_mask;
  logic [WALKERS-1:0]            walker_grant;
  logic [WALKERS-1:0][15:0]      walker_read_data;
  logic [WALKERS-1:0]            walk_error;

  logic [3:0]                    bank_select;
  logic [3:0]                    bank_write;
  logic [3:0][8:0]               bank_address;
  logic [3:0][15:0]              bank_write_data;
  logic [3:0][15:0]              bank_write_mask;
  logic [3:0][15:0]              bank_read_data;

  logic [63:0]                   tdata;
  logic                          tvalid;
  logic                          tlast;
  logic                          tready;

  logic                          buffer_loaded;
  logic                          buffer_loaded_id;
  logic                          buffer_free;
  logic                          buffer_free_id;
  logic                          busy;
  logic                          input_full;
  logic                          region_done;
  logic                          pass_limit;
  logic [15:0]                   last_cycles;

  label_banks u_label_banks (
    .clk             (clk),
    .bank_select     (bank_select),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_write_mask (bank_write_mask),
    .bank_read_data  (bank_read_data)
  );

  xbar #(.WALKERS(WALKERS)) u_xbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .descent_request    (descent_request),
    .descent_write        (descent_write),
    .descent_write_enable (descent_write_enable),
    .descent_address    (descent_address),
    .descent_write_data (descent_write_data),
    .descent_grant      (descent_grant),
    .scan_request       (scan_request),
    .scan_address       (scan_address),
    .scan_grant         (scan_grant),
    .readout_request    (readout_request),
    .readout_address    (readout_address),
    .readout_grant      (readout_grant),
    .quad_read_data     (quad_read_data),
    .walker_request     (walker_request),
    .walker_write       (walker_write),
    .walker_address     (walker_address),
    .walker_write_data  (walker_write_data),
    .walker_write_mask  (walker_write_mask),
    .walker_grant       (walker_grant),
    .walker_read_data   (walker_read_data),
    .bank_select        (bank_select),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask),
    .bank_read_data     (bank_read_data)
  );

  scan #(.WALKERS(WALKERS)) u_scan (
    .clk                (scan_clk),
    .rst_n              (rst_n),
    .gate_enable        (scan_gate_enable),
    .passes_running     (passes_running),
    .clear              (scan_clear),
    .pending_set        (pending_set),
    .pending_quad       (pending_quad),
    .start              (scan_start),
    .idle               (scan_idle),
    .dispatch_available (scan_dispatch_available),
    .bank_request       (scan_request),
    .bank_address       (scan_address),
    .bank_grant         (scan_grant),
    .bank_read_data     (quad_read_data),
    .walker_ready       (walker_ready),
    .walker_start       (walker_start),
    .start_address      (start_address),
    .start_dir          (start_dir),
    .walker_abandon     (walker_abandon),
    .walker_abandon_quad(walker_abandon_quad),
    .abandon_accept     (abandon_accept),
    .walker_request     (walker_request),
    .walker_write       (walker_write),
    .walker_grant       (walker_grant),
    .walker_address     (walker_address)
  );

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    walker u_walker (
      .clk             (walker_clk[w]),
      .rst_n           (rst_n),
      .gate_enable     (walker_gate_enable[w]),
      .passes_running  (passes_running),
      .ready           (walker_ready[w]),
      .busy            (walker_busy[w]),
      .start           (walker_start[w]),
      .start_address   (start_address),
      .start_dir       (start_dir),
      .abandon         (walker_abandon[w]),
      .abandon_quad    (walker_abandon_quad[w]),
      .abandon_accept  (abandon_accept[w]),
      .bank_request    (walker_request[w]),
      .bank_write      (walker_write[w]),
      .bank_address    (walker_address[w]),
      .bank_write_data (walker_write_data[w]),
      .bank_write_mask (walker_write_mask[w]),
      .bank_grant      (walker_grant[w]),
      .bank_read_data  (walker_read_data[w]),
      .walk_error      (walk_error[w])
    );

  end

  readout u_readout (
    .clk            (readout_clk),
    .rst_n          (rst_n),
    .start          (readout_start),
    .busy           (readout_busy),
    .done           (readout_done),
    .bank_request   (readout_request),
    .bank_address   (readout_address),
    .bank_grant     (readout_grant),
    .bank_read_data (quad_read_data),
    .m_axis_tdata   (tdata),
    .m_axis_tvalid  (tvalid),
    .m_axis_tlast   (tlast),
    .m_axis_tready  (tready)
  );

  sequencer #(.WALKERS(WALKERS)) u_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .buffer_loaded           (buffer_loaded),
    .buffer_loaded_id        (buffer_loaded_id),
    .buffer_free             (buffer_free),
    .buffer_free_id          (buffer_free_id),
    .loader_busy             (1'b0),
    .input_valid             (1'b0),
    .descent_start           (descent_start),
    .descent_first           (descent_first),
    .descent_forward         (descent_forward),
    .descent_buffer          (descent_buffer),
    .descent_done            (descent_done),
    .descent_again           (descent_again),
    .passes_running          (passes_running),
    .scan_clear              (scan_clear),
    .scan_start              (scan_start),
    .scan_idle               (scan_idle),
    .scan_dispatch_available (scan_dispatch_available),
    .walker_busy             (walker_busy),
    .readout_start           (readout_start),
    .readout_done            (readout_done),
    .loader_gate_enable      (loader_gate_enable),
    .descent_gate_enable     (descent_gate_enable),
    .scan_gate_enable        (scan_gate_enable),
    .walker_gate_enable      (walker_gate_enable),
    .readout_gate_enable     (readout_gate_enable),
    .busy                    (busy),
    .input_full              (input_full),
    .region_done             (region_done),
    .pass_limit              (pass_limit),
    .last_cycles             (last_cycles)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam int PIXELS_TOTAL = 2048;

  logic [15:0] records        [MAX_CASES][PIXELS_TOTAL];
  logic [63:0] expected       [MAX_CASES][QUADS];
  logic [7:0]  summary        [2 * MAX_CASES + 1];
  logic [15:0] case_records   [PIXELS_TOTAL];
  logic [63:0] case_expected  [QUADS];
  int          cases;
  string       directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/cases.hex"}, summary);
    cases = int'(summary[0]);
    for (int c = 0; c < cases; c++) begin
      $readmemh($sformatf("%s/case_%02d_records.hex", directory, c), case_records);
      $readmemh($sformatf("%s/case_%02d_expected.hex", directory, c), case_expected);
      records[c]  = case_records;
      expected[c] = case_expected;
    end
  end

  // ==========================================================================
  // Loader stand-in
  // ==========================================================================

  // Stand-ins drive 1 ns after the edge and look at DUT outputs through
  // registered copies, so nothing races the clock edge.
  int   buffer_case [2];
  int   next_case;
  logic buffer_free_seen;
  logic buffer_free_id_seen;
  logic descent_start_seen;
  logic descent_grant_seen;

  always_ff @(posedge clk) begin
    buffer_free_seen    <= buffer_free;
    buffer_free_id_seen <= buffer_free_id;
    descent_start_seen  <= descent_start & descent_enable_latched;
    descent_grant_seen  <= descent_grant & descent_request;
  end

  initial begin
    buffer_loaded    = 1'b0;
    buffer_loaded_id = 1'b0;
    next_case        = 0;
    @(posedge rst_n);
    repeat (3) @(posedge clk);
    for (int b = 0; b < 2; b++) begin
      if (next_case < cases) begin
        #1;
        buffer_case[b]   = next_case;
        next_case        = next_case + 1;
        buffer_loaded    = 1'b1;
        buffer_loaded_id = 1'(b);
        @(posedge clk);
        #1;
        buffer_loaded    = 1'b0;
        repeat (5) @(posedge clk);
      end
    end
    forever begin
      @(posedge clk);
      if (buffer_free_seen && next_case < cases) begin
        automatic logic id = buffer_free_id_seen;
        repeat (40) @(posedge clk);
        #1;
        buffer_case[id]  = next_case;
        next_case        = next_case + 1;
        buffer_loaded    = 1'b1;
        buffer_loaded_id = id;
        @(posedge clk);
        #1;
        buffer_loaded    = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Descent stand-in: pass 0 writes every quad, later passes replay the
  // model's bank slots
  // ==========================================================================

  localparam int SLOT_LIMIT = 8192;
  localparam int SLOT_IDLE  = 0;
  localparam int SLOT_READ  = 1;
  localparam int SLOT_WRITE = 2;
  localparam int SLOT_END   = 3;

  logic [87:0] slot_words [SLOT_LIMIT];
  int          slot_index;
  int          pass_number;
  int          passes_seen;
  int          pass_case;

  function automatic logic [63:0] quad_records(int c, int quad);
    int q;
    int k;
    int top_left;
    q        = quad / 32;
    k        = quad % 32;
    top_left = 128 * q + 2 * k;
    return {records[c][top_left + 65], records[c][top_left + 64],
            records[c][top_left + 1], records[c][top_left]};
  endfunction

  // Pending: the quad holds a pointer into a later quad
  function automatic logic quad_has_start(logic [63:0] quad);
    logic found;
    found = 1'b0;
    for (int b = 0; b < 4; b++) begin
      found = found | ((quad[16*b+12 -: 2] == FLAGS_POINTER) & target_in_later_quad(2'(b), quad[16*b+15 -: 3]));
    end
    return found;
  endfunction

  // One bank access, held until granted. Its pending mark follows one cycle
  // after the grant, as the descent's does.
  task automatic bank_access(input logic write, input logic [3:0] enable, input logic [8:0] quad,
                             input logic [63:0] data, input logic mark);
    descent_request      = 1'b1;
    descent_write        = write;
    descent_write_enable = enable;
    descent_address      = quad;
    descent_write_data   = data;
    do begin
      @(posedge clk);
      #1;
      pending_set = 1'b0;
    end while (!descent_grant_seen);
    descent_request = 1'b0;
    pending_set     = mark;
    pending_quad    = quad;
  endtask

  initial begin
    descent_request      = 1'b0;
    descent_write        = 1'b0;
    descent_write_enable = '0;
    descent_address      = '0;
    descent_write_data   = '0;
    descent_done         = 1'b0;
    descent_again        = 1'b0;
    pending_set          = 1'b0;
    pending_quad         = '0;
    forever begin
      @(posedge clk);
      #1;
      pending_set  = 1'b0;
      descent_done = 1'b0;
      if (descent_start_seen) begin
        if (descent_first) begin
          pass_case   = buffer_case[descent_buffer];
          pass_number = 0;
          slot_index  = 0;
          $readmemh($sformatf("%s/case_%02d_slots.hex", directory, pass_case), slot_words);
          if (!descent_forward) begin
            $error("pass 0 started backward");
          end
          for (int quad = 0; quad < QUADS; quad++) begin
            bank_access(1'b1, 4'b1111, 9'(quad), quad_records(pass_case, quad),
                        quad_has_start(quad_records(pass_case, quad)));
          end
        end else begin
          pass_number = pass_number + 1;
          if (descent_forward != (pass_number % 2 == 0)) begin
            $error("pass %0d started in the wrong direction", pass_number);
          end
          while (int'(slot_words[slot_index][87:84]) != SLOT_END) begin
            case (int'(slot_words[slot_index][87:84]))
              SLOT_READ  : bank_access(1'b0, 4'b1111, slot_words[slot_index][72:64], '0, 1'b0);
              SLOT_WRITE : bank_access(1'b1, slot_words[slot_index][83:80], slot_words[slot_index][72:64],
                                       slot_words[slot_index][63:0], slot_words[slot_index][76]);
              default    : begin
                @(posedge clk);
                #1;
                pending_set = 1'b0;
              end
            endcase
            slot_index = slot_index + 1;
          end
          slot_index = slot_index + 1;
        end
        descent_again = (pass_number + 1 < int'(summary[2 * pass_case + 2]));
        descent_done  = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Label stream sink
  // ==========================================================================

  int unsigned seed;
  int          ready_percent;
  int          region;
  int          beat;
  int          failures;
  int          checks;
  int          walk_errors_seen;
  int          region_walk_errors;
  longint      cycle;
  longint      last_region_end;
  longint      walk_cycles;
  longint      walks_started;
  longint      abandoned;
  longint      walk_total;
  longint      region_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 70;
    void'($urandom(seed));
  end

  always_ff @(posedge clk) begin
    tready <= ($urandom_range(99) < ready_percent);
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      region           <= 0;
      beat             <= 0;
      walk_errors_seen <= 0;
      passes_seen      <= 0;
    end else begin
      walk_errors_seen <= walk_errors_seen + $countones(walk_error);

      if (descent_start_seen && !region_done) begin
        passes_seen <= passes_seen + 1;
      end

      if (u_sequencer.walking) begin
        walk_cycles <= walk_cycles + 1;
      end
      walks_started <= walks_started + $countones(walker_start & walker_ready);
      abandoned     <= abandoned + $countones(abandon_accept);

      if (tvalid && tready) begin
        checks <= checks + 1;
        if (tdata !== expected[region][beat]) begin
          failures <= failures + 1;
          if (failures < 20) begin
            $display("MISMATCH region %0d quad %0d: got %016x expected %016x",
                     region, beat, tdata, expected[region][beat]);
          end
        end
        if (tlast !== (beat == QUADS - 1)) begin
          failures <= failures + 1;
          $display("TLAST wrong in region %0d at beat %0d", region, beat);
        end
        beat <= (beat == QUADS - 1) ? 0 : beat + 1;
      end

      if (region_done) begin
        automatic int expected_errors = int'(summary[2 * region + 1]);
        if (walk_errors_seen - region_walk_errors != expected_errors) begin
          failures <= failures + 1;
          $display("WALK ERRORS region %0d: got %0d expected %0d",
                   region, walk_errors_seen - region_walk_errors, expected_errors);
        end
        if (passes_seen != int'(summary[2 * region + 2])) begin
          failures <= failures + 1;
          $display("PASSES region %0d: got %0d expected %0d", region, passes_seen,
                   int'(summary[2 * region + 2]));
        end
        $display("region %0d done at cycle %0d: %0d cycles, %0d passes, walk phase %0d cycles, walks %0d, abandoned walks %0d, walk errors %0d",
                 region, cycle, cycle - last_region_end, passes_seen, walk_cycles, walks_started,
                 abandoned, walk_errors_seen - region_walk_errors);
        region_walk_errors <= walk_errors_seen;
        last_region_end    <= cycle;
        walk_total         <= walk_total + walk_cycles;
        walk_cycles        <= 0;
        walks_started      <= 0;
        abandoned          <= 0;
        passes_seen        <= descent_start_seen ? 1 : 0;
        region             <= region + 1;
      end
    end
  end

  // ==========================================================================
  // Property checks
  // ==========================================================================

  int idle_selects;
  int last_cycles_checks;
  longint previous_end;
  longint previous_interval;

  always_ff @(posedge clk) begin
    if (rst_n && !busy && (bank_select != 0)) begin
      idle_selects <= idle_selects + 1;
    end
    if (!rst_n && tvalid) begin
      failures <= failures + 1;
      $display("TVALID high in reset");
    end
  end

  // LAST_CYCLES is checked one cycle after each region end, once it has moved
  logic region_done_delayed;
  always_ff @(posedge clk) begin
    region_done_delayed <= region_done;
    if (region_done) begin
      previous_interval <= (previous_end == 0) ? 0 : cycle - previous_end;
      previous_end      <= cycle;
    end
    if (region_done_delayed && previous_interval != 0) begin
      last_cycles_checks <= last_cycles_checks + 1;
      if (longint'(last_cycles) != previous_interval) begin
        failures <= failures + 1;
        $display("LAST_CYCLES %0d, bench measured %0d", last_cycles, previous_interval);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n    = 1'b0;
    failures = 0;
    checks   = 0;
    cycle    = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (cases > 0 && region == cases);
    repeat (10) @(posedge clk);
    if (idle_selects != 0) begin
      $display("banks selected in %0d idle cycles", idle_selects);
      failures = failures + 1;
    end
    $display("beats checked %0d, LAST_CYCLES checks %0d, walk phase %0d cycles in all",
             checks, last_cycles_checks, walk_total);
    $display("%0d passed, %0d failed", (failures == 0) ? cases : 0, failures);
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("TIMEOUT in region %0d, phase %0d", region, u_sequencer.phase);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
