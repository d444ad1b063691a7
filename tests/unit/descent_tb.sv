// ============================================================================
// descent_tb.sv
// Unit bench of the descent passes against the model
// ============================================================================

`timescale 1ns/1ps

module descent_tb;

  // Expected words of one region: passes, again mask, the model's cycles of
  // each pass, 512 walker-start bits, then the 2048 records after the last
  // pass in pixel address order
  localparam int PASS_SLOTS   = 16;
  localparam int START_WORD   = 2 + PASS_SLOTS;
  localparam int RECORD_WORD  = START_WORD + 512;
  localparam int REGION_WORDS = RECORD_WORD + 2048;
  localparam int MAX_REGIONS  = 64;
  localparam int PASS_TIMEOUT = 20000;

  localparam logic [1:0] FLAGS_POINTER = 2'b00;
  localparam logic [1:0] FLAGS_LABELED = 2'b10;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;

  always #4.1665 clk = ~clk;

  logic        start;
  logic        first;
  logic        forward;
  logic        busy;
  logic        done;
  logic        again;
  logic        store_read;
  logic [7:0]  store_address;
  logic [63:0] store_data;
  logic        bank_request;
  logic        bank_write;
  logic [3:0]  bank_write_enable;
  logic [8:0]  bank_address;
  logic [63:0] bank_write_data;
  logic        bank_grant;
  logic [63:0] bank_read_data;
  logic        pending_set;
  logic [8:0]  pending_quad;

  descent dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .first             (first),
    .forward           (forward),
    .busy              (busy),
    .done              (done),
    .again             (again),
    .store_read        (store_read),
    .store_address     (store_address),
    .store_data        (store_data),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_grant        (bank_grant),
    .bank_read_data    (bank_read_data),
    .pending_set       (pending_set),
    .pending_quad      (pending_quad)
  );

  // ==========================================================================
  // Store and bank models
  // ==========================================================================

  // Data that was not read is driven as a marker, so a use of it shows up
  logic [63:0] store_memory [256];
  logic [63:0] store_stage;
  logic [63:0] bank_memory [512];
  logic [63:0] bank_stage;
  int          grant_percent;
  logic        grant_roll;

  always @(posedge clk) begin
    store_stage <= store_read ? store_memory[store_address] : 64'hA5A5_5A5A_A5A5_5A5A;
    store_data  <= store_stage;
  end

  assign bank_grant = bank_request & grant_roll;

  always @(posedge clk) begin
    grant_roll <= ($urandom_range(99) < grant_percent);
    bank_stage <= 64'h5A5A_A5A5_5A5A_A5A5;
    if (bank_grant & bank_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (bank_write_enable[lane]) begin
          bank_memory[bank_address][16 * lane +: 16] <= bank_write_data[16 * lane +: 16];
        end
      end
    end else if (bank_grant) begin
      bank_stage <= bank_memory[bank_address];
    end
    bank_read_data <= bank_stage;
  end

  logic pending_bit [512];

  always @(posedge clk) begin
    if (pending_set) begin
      pending_bit[pending_quad] <= 1'b1;
    end
  end

  // ==========================================================================
  // Walker writes during later passes
  // ==========================================================================

  // With +walkers, a POINTER record of a random quad is labeled now and then
  // while a later pass runs, as a walker would. The pass must keep it.
  logic       walkers;
  logic       later_pass;
  logic       walked [512][4];
  int         walked_count;

  always @(posedge clk) begin
    if (walkers & later_pass & ($urandom_range(7) == 0)) begin
      automatic int          quad = $urandom_range(511);
      automatic int          lane = $urandom_range(3);
      automatic logic [15:0] word = bank_memory[quad][16 * lane +: 16];
      automatic logic        taken = bank_grant & bank_write & (bank_address == 9'(quad)) & bank_write_enable[lane];
      if ((word[12:11] == FLAGS_POINTER) && !taken) begin
        bank_memory[quad][16 * lane +: 16] <= {word[15:13], FLAGS_LABELED, 11'($urandom_range(2047))};
        walked[quad][lane] <= 1'b1;
        walked_count++;
      end
    end
  end

  // ==========================================================================
  // Checks of the handshake and the writes
  // ==========================================================================

  int done_count;
  int errors;

  always @(posedge clk) begin
    if (rst_n) begin
      if (done) begin
        done_count <= done_count + 1;
      end
      if (bank_write & ~bank_request) begin
        $display("ERROR: bank_write without bank_request");
        errors++;
      end
      if (done & ~busy) begin
        $display("ERROR: done while not busy");
        errors++;
      end
      if (bank_grant & bank_write & first & (bank_write_enable != 4'b1111)) begin
        $display("ERROR: pass 0 write of quad %0d with enables %b", bank_address, bank_write_enable);
        errors++;
      end
      if (bank_grant & bank_write & ~first) begin
        if (bank_write_enable == 4'b0000) begin
          $display("ERROR: later pass write of quad %0d without enables", bank_address);
          errors++;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (bank_write_enable[lane] && (bank_write_data[16 * lane +: 16] == bank_memory[bank_address][16 * lane +: 16])) begin
            $display("ERROR: later pass rewrites the unchanged record of quad %0d lane %0d", bank_address, lane);
            errors++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Regions
  // ==========================================================================

  logic [63:0] gradient [256 * MAX_REGIONS];
  logic [15:0] expected [REGION_WORDS * MAX_REGIONS];
  int          passes_run;
  int          total_cycles [PASS_SLOTS];
  int          model_cycles [PASS_SLOTS];

  function automatic int pixel_of(int quad, int lane);
    return 128 * (quad / 32) + 2 * (quad % 32) + 64 * (lane / 2) + lane % 2;
  endfunction

  task automatic run_region(input int region);
    int    base;
    int    passes;
    int    again_mask;
    int    cycles;
    int    mismatches;
    int    pass_cycles [PASS_SLOTS];
    string text;

    base = REGION_WORDS * region;
    for (int n = 0; n < 256; n++) begin
      store_memory[n] = gradient[256 * region + n];
    end
    for (int q = 0; q < 512; q++) begin
      bank_memory[q] = 64'hDEAD_DEAD_DEAD_DEAD;
      pending_bit[q] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        walked[q][lane] = 1'b0;
      end
    end

    passes     = 0;
    again_mask = 0;
    do begin
      @(negedge clk);
      start      = 1'b1;
      first      = (passes == 0);
      forward    = (passes % 2 == 0);
      later_pass = (passes != 0);
      @(negedge clk);
      start  = 1'b0;
      cycles = 1;
      while (!done && cycles < PASS_TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        $display("ERROR: region %0d pass %0d: no done after %0d cycles", region, passes, cycles);
        errors++;
        later_pass = 1'b0;
        return;
      end
      pass_cycles[passes] = cycles;
      total_cycles[passes] += cycles;
      model_cycles[passes] += int'(expected[base + 2 + passes]);
      passes_run++;
      if (again) begin
        again_mask |= 1 << passes;
      end
      passes++;
      @(negedge clk);
      later_pass = 1'b0;
    end while (again && passes < PASS_SLOTS);

    mismatches = 0;
    if (passes != int'(expected[base]) || again_mask != int'(expected[base + 1])) begin
      $display("ERROR: region %0d: %0d passes, again %b, model %0d passes, again %b",
             region, passes, again_mask, expected[base], expected[base + 1]);
      mismatches++;
    end
    for (int q = 0; q < 512; q++) begin
      if (pending_bit[q] != expected[base + START_WORD + q][0]) begin
        if (mismatches < 8) begin
          $display("ERROR: region %0d quad %0d: pending %0d, model %0d", region, q, pending_bit[q], expected[base + START_WORD + q][0]);
        end
        mismatches++;
      end
      for (int lane = 0; lane < 4; lane++) begin
        automatic int          pixel = pixel_of(q, lane);
        automatic logic [15:0] seen  = bank_memory[q][16 * lane +: 16];
        automatic logic [15:0] model = expected[base + RECORD_WORD + pixel];
        automatic logic        kept  = walked[q][lane] & (seen[12:11] == FLAGS_LABELED) & (seen[15:13] == model[15:13])
                                     & (model[12:11] == FLAGS_POINTER);
        if ((seen !== model) && !kept) begin
          if (mismatches < 8) begin
            $display("ERROR: region %0d pixel %0d (y %0d, x %0d): record %04h, model %04h",
                   region, pixel, pixel / 64, pixel % 64, seen, model);
          end
          mismatches++;
        end
      end
    end

    text = "";
    for (int p = 0; p < passes; p++) begin
      text = {text, $sformatf(" %0d", pass_cycles[p])};
    end
    $display("region %2d: %0d passes, cycles%s, %0d mismatches", region, passes, text, mismatches);
    errors += mismatches;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string gradient_file;
    string expected_file;
    int    regions;
    int    later_total;
    int    later_model;

    if (!$value$plusargs("gradient=%s", gradient_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("regions=%d", regions)) begin
      $fatal(1, "usage: +gradient=FILE +expected=FILE +regions=N [+grant=PERCENT] [+walkers]");
    end
    if (!$value$plusargs("grant=%d", grant_percent)) begin
      grant_percent = 100;
    end
    walkers = $test$plusargs("walkers");
    $readmemh(gradient_file, gradient);
    $readmemh(expected_file, expected);

    errors       = 0;
    done_count   = 0;
    passes_run   = 0;
    walked_count = 0;
    later_pass   = 1'b0;
    start        = 1'b0;
    first        = 1'b0;
    forward      = 1'b1;
    for (int p = 0; p < PASS_SLOTS; p++) begin
      total_cycles[p] = 0;
      model_cycles[p] = 0;
    end
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int region = 0; region < regions; region++) begin
      run_region(region);
    end

    @(negedge clk);
    if (done_count != passes_run) begin
      $display("ERROR: %0d done pulses for %0d passes", done_count, passes_run);
      errors++;
    end

    later_total = 0;
    later_model = 0;
    for (int p = 1; p < PASS_SLOTS; p++) begin
      later_total += total_cycles[p];
      later_model += model_cycles[p];
    end
    $display("FIGURE pass0_cycles %0.1f (model %0.1f)", real'(total_cycles[0]) / regions, real'(model_cycles[0]) / regions);
    $display("FIGURE later_pass_cycles %0.1f a region (model %0.1f)", real'(later_total) / regions, real'(later_model) / regions);
    if (walkers) begin
      $display("walker writes during later passes: %0d", walked_count);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL descent_tb: %0d errors", errors);
    end
    $display("PASS descent_tb: %0d regions, %0d passes, grant %0d%%", regions, passes_run, grant_percent);
    $finish;
  end

endmodule
