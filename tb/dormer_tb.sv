// ============================================================================
// dormer_tb.sv
// Self-checking top-level testbench of Dormer-TWE
// ============================================================================

`timescale 1ns/1ps

module dormer_tb;

  import dormer_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn    = 1'b0;

  real     core_period_ns = 8.333;
  real     hclk_phase_ns  = 1.7;
  realtime core_rise_ns   = 0.0;
  realtime hclk_rise_ns   = 0.0;

  // Each clock process notes its own rising edges, so that the time is
  // current before any process that the edge wakes reads it.
  initial begin : core_clock
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ns = period_ns;
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
      if (clk_core)
        core_rise_ns = $realtime;
    end
  end

  // The test mode run leaves hclk stopped, since the hclk domain then runs
  // from clk_core. Every bus task and monitor follows bus_clock.
  initial begin : ahb_clock
    int unsigned phase_seed;
    string       run;
    if ($value$plusargs("test=%s", run) && run == "test_mode")
      disable ahb_clock;
    if ($value$plusargs("seed=%d", phase_seed))
      hclk_phase_ns = 0.3 + (phase_seed % 17) * 0.55;
    #(hclk_phase_ns);
    forever begin
      #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      if (hclk)
        hclk_rise_ns = $realtime;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [63:0] grad_tdata   = '0;
  logic        grad_tvalid  = 1'b0;
  logic        grad_tlast   = 1'b0;
  wire         grad_tready;

  wire  [63:0] label_tdata;
  wire         label_tvalid;
  wire         label_tlast;
  logic        label_tready = 1'b0;

  logic        hsel         = 1'b0;
  logic [11:0] haddr        = '0;
  logic [1:0]  htrans       = 2'b00;
  logic        hwrite       = 1'b0;
  logic [2:0]  hsize        = SIZE_WORD;
  logic [31:0] hwdata       = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = '0;
  wire  [7:0]  scan_out;

  wire         bus_clock    = test_mode ? clk_core : hclk;

  dormer dut (
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .s_axis_grad_tdata  (grad_tdata),
    .s_axis_grad_tvalid (grad_tvalid),
    .s_axis_grad_tlast  (grad_tlast),
    .s_axis_grad_tready (grad_tready),
    .m_axis_label_tdata (label_tdata),
    .m_axis_label_tvalid(label_tvalid),
    .m_axis_label_tlast (label_tlast),
    .m_axis_label_tready(label_tready),
    .s_ahb_hsel         (hsel),
    .s_ahb_haddr        (haddr),
    .s_ahb_htrans       (htrans),
    .s_ahb_hwrite       (hwrite),
    .s_ahb_hsize        (hsize),
    .s_ahb_hwdata       (hwdata),
    .s_ahb_hready       (hreadyout),
    .s_ahb_hrdata       (hrdata),
    .s_ahb_hreadyout    (hreadyout),
    .s_ahb_hresp        (hresp),
    .irq                (irq),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Verdict, watchdog and random numbers
  // ==========================================================================

  string       test_name  = "";
  int unsigned seed       = 1;
  int          failures   = 0;
  logic [31:0] rng_state  = 32'h1234_5678;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    if (failures >= 8)
      $finish;
  endtask

  task automatic fail_stop(input string reason);
    fail(reason);
    $finish;
  endtask

  task automatic arm_watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail_stop($sformatf("watchdog: run %s exceeded %0.0f us of simulated time", test_name, limit_us));
      end
    join_none
  endtask

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [63:0] grad_mem   [$];
  logic [63:0] label_mem  [$];
  logic [63:0] info_mem   [$];
  logic [63:0] cycles_mem [$];
  logic [63:0] hex_words  [$];
  int          region_count = 0;
  logic [3:0]  case_delta   = '0;
  string       case_name    = "";

  task automatic read_hex(input string path, input int expected, output bit ok);
    int          handle;
    string       line;
    logic [63:0] word;
    int          line_number;

    hex_words.delete();
    ok     = 1'b0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return;
    end

    line_number = 0;
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      line_number++;
      if (line.len() == 0 || line.substr(0, 0) == "\n" || line.substr(0, 0) == "\r")
        continue;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", word) != 1) begin
        fail($sformatf("case file %s line %0d is not hexadecimal", path, line_number));
        $fclose(handle);
        return;
      end
      hex_words.push_back(word);
    end
    $fclose(handle);

    if (expected >= 0 && hex_words.size() != expected) begin
      fail($sformatf("case file %s holds %0d words, %0d expected", path, hex_words.size(), expected));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic load_case(input string name, output bit ok);
    string prefix;
    prefix = {CASE_DIRECTORY, name};
    ok     = 1'b0;

    read_hex({prefix, "_info.hex"}, -1, ok);
    if (!ok)
      return;
    info_mem = hex_words;
    if (info_mem.size() < 2 || info_mem[0] < 1 || info_mem[0] > 64'(MAX_REGIONS)
        || 64'(info_mem.size()) != info_mem[0] + 2) begin
      fail($sformatf("case %s: info file does not match its region count", name));
      ok = 1'b0;
      return;
    end
    region_count = int'(info_mem[0]);
    case_delta   = info_mem[1][3:0];

    read_hex({prefix, "_grad.hex"}, region_count * GRAD_BEATS, ok);
    if (!ok)
      return;
    grad_mem = hex_words;

    read_hex({prefix, "_label.hex"}, region_count * LABEL_BEATS, ok);
    if (!ok)
      return;
    label_mem = hex_words;

    read_hex({prefix, "_cycles.hex"}, region_count, ok);
    if (!ok)
      return;
    cycles_mem = hex_words;

    case_name = name;
    $display("case %s: %0d regions, delta %0d", name, region_count, case_delta);
  endtask

  function automatic int info_passes(input int region);
    return int'(info_mem[region + 2][7:0]);
  endfunction

  function automatic int info_walk_errors(input int region);
    return int'(info_mem[region + 2][15:8]);
  endfunction

  function automatic int info_pass_limit(input int region);
    return int'(info_mem[region + 2][23:16]);
  endfunction

  // ==========================================================================
  // Gradient source
  // ==========================================================================

  typedef enum int {TLAST_NORMAL, TLAST_MISSING, TLAST_EARLY} tlast_mode_t;

  bit          source_abort = 1'b0;
  bit          source_busy  = 1'b0;
  int          source_beats = 0;
  int          gap_percent  = 0;
  tlast_mode_t tlast_mode   = TLAST_NORMAL;

  int unsigned sink_expect        [$];
  longint      region_first_cycle [$];

  function automatic logic tlast_of(input int beat);
    case (tlast_mode)
      TLAST_MISSING: return 1'b0;
      TLAST_EARLY:   return beat == 100 || beat == GRAD_BEATS - 1;
      default:       return beat == GRAD_BEATS - 1;
    endcase
  endfunction

  // One beat is offered at each falling edge. A beat counts as taken when
  // tvalid and the tready seen half a cycle earlier were both high.
  task automatic stream_regions(input int first, input int count);
    int region;
    int beat;
    int sent;
    bit ready_seen;

    region     = first % region_count;
    beat       = 0;
    sent       = 0;
    ready_seen = 1'b0;
    sink_expect.push_back(region);

    forever begin
      @(negedge clk_core);
      if (source_abort)
        break;

      if (grad_tvalid && ready_seen) begin
        grad_tvalid = 1'b0;
        if (beat == 0)
          region_first_cycle.push_back(cycle);
        source_beats++;
        beat++;
        if (beat == GRAD_BEATS) begin
          beat = 0;
          sent++;
          if (sent == count)
            break;
          region = (region + 1) % region_count;
          sink_expect.push_back(region);
        end
      end

      if (!grad_tvalid && random_below(100) >= gap_percent) begin
        grad_tdata  = grad_mem[region * GRAD_BEATS + beat];
        grad_tlast  = tlast_of(beat);
        grad_tvalid = 1'b1;
      end

      ready_seen = (grad_tready === 1'b1);
    end

    grad_tvalid = 1'b0;
    grad_tlast  = 1'b0;
    source_busy = 1'b0;
  endtask

  task automatic start_stream(input int first, input int count);
    wait (!source_busy);
    source_abort = 1'b0;
    source_busy  = 1'b1;
    fork
      stream_regions(first, count);
    join_none
  endtask

  // ==========================================================================
  // Label sink
  // ==========================================================================

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_011, READY_110, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode      = READY_ALWAYS;
  int          ready_phase     = 0;
  int          sink_beat       = 0;
  int          regions_out     = 0;
  int          beats_checked   = 0;
  longint      cycle           = 0;
  longint      last_beat_cycle = 0;
  longint      region_end_cycle [$];
  realtime     region_end_time  [$];
  bit          cycles_checked  = 1'b0;
  int          cycle_regions   = 0;
  int          cycle_misses    = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  function automatic logic next_label_ready();
    ready_phase = (ready_phase + 1) % 3;
    case (ready_mode)
      READY_NEVER:  return 1'b0;
      READY_011:    return ready_phase != 0;
      READY_110:    return ready_phase != 2;
      READY_RANDOM: return random_below(2) == 1;
      default:      return 1'b1;
    endcase
  endfunction

  function automatic string record_text(input logic [15:0] record);
    return $sformatf("dir %0d flags %b label %0d", record[15:13], record[12:11], record[10:0]);
  endfunction

  function automatic string beat_mismatch(input int region, input int beat,
                                          input logic [63:0] expected, input logic [63:0] actual);
    string names [4];
    string text;
    names = '{"TL", "TR", "BL", "BR"};
    text  = $sformatf("label mismatch, case %s region %0d beat %0d: expected %016h actual %016h",
                      case_name, region, beat, expected, actual);
    for (int record = 0; record < 4; record++)
      if (expected[16 * record +: 16] !== actual[16 * record +: 16]) begin
        text = {text, $sformatf(", %s {%s} read {%s}", names[record],
                                record_text(expected[16 * record +: 16]),
                                record_text(actual[16 * record +: 16]))};
        break;
      end
    return text;
  endfunction

  // A region's cycles run from its first accepted gradient beat to its last
  // accepted label beat. The case files record them for the workload run,
  // which streams its regions back to back, and for the directed and plateaus
  // runs, which stream one region at a time, all without gaps and with the
  // DMA always ready. The labels alone would not show a change in dispatch or
  // walker timing. After a deliberate change of the schedule the cycles are
  // recorded again with tests/cases/record_cycles.py.
  task automatic check_region_cycles(input int region, input longint end_cycle);
    longint cycles;

    if (region_first_cycle.size() == 0) begin
      fail($sformatf("case %s region %0d ended before its first gradient beat", case_name, region));
      return;
    end
    cycles = end_cycle - region_first_cycle.pop_front();
    if (!cycles_checked)
      return;

    $display("REGION_CYCLES %s %0d %0d", case_name, region, cycles);
    cycle_regions++;
    if (64'(cycles) != cycles_mem[region]) begin
      cycle_misses++;
      $display("case %s region %0d took %0d cycles, %0d recorded", case_name, region, cycles, cycles_mem[region]);
    end
  endtask

  // A region whose labels differ fails once, at its first differing beat.
  // Its end then gives the count and the minimum labels (flags 11) that only
  // one of the two streams holds, where a plateau labeled in parts shows as
  // extra minimum labels.
  int region_mismatches = 0;
  bit minima_read     [int];
  bit minima_expected [int];

  function automatic void note_minima(input logic [63:0] expected, input logic [63:0] actual);
    for (int record = 0; record < 4; record++) begin
      if (expected[16 * record + 11 +: 2] === 2'b11)
        minima_expected[int'(expected[16 * record +: 11])] = 1'b1;
      if (actual[16 * record + 11 +: 2] === 2'b11)
        minima_read[int'(actual[16 * record +: 11])] = 1'b1;
    end
  endfunction

  function automatic string minima_missing(ref bit present [int], ref bit absent [int]);
    string text;
    int    listed;
    text   = "";
    listed = 0;
    foreach (present[label])
      if (!absent.exists(label)) begin
        if (listed < 8)
          text = {text, $sformatf(" %0d", label)};
        listed++;
      end
    if (listed > 8)
      text = {text, $sformatf(" and %0d more", listed - 8)};
    return (listed == 0) ? " none" : text;
  endfunction

  task automatic close_region_labels(input int region);
    if (region_mismatches > 0)
      $display("case %s region %0d: %0d of %0d label beats differ, minimum labels read but not expected:%s, expected but not read:%s",
               case_name, region, region_mismatches, LABEL_BEATS,
               minima_missing(minima_read, minima_expected),
               minima_missing(minima_expected, minima_read));
    region_mismatches = 0;
    minima_read.delete();
    minima_expected.delete();
  endtask

  task automatic take_label_beat();
    int          region;
    logic [63:0] expected;

    last_beat_cycle = cycle + 1;
    if (sink_expect.size() == 0) begin
      fail($sformatf("label beat %016h with no region in flight", label_tdata));
      return;
    end

    region   = int'(sink_expect[0]);
    expected = label_mem[region * LABEL_BEATS + sink_beat];
    note_minima(expected, label_tdata);
    if (label_tdata !== expected) begin
      region_mismatches++;
      if (region_mismatches == 1)
        fail(beat_mismatch(region, sink_beat, expected, label_tdata));
    end
    if (label_tlast !== (sink_beat == LABEL_BEATS - 1))
      fail($sformatf("case %s region %0d beat %0d: tlast %b", case_name, region, sink_beat, label_tlast));

    beats_checked++;
    sink_beat++;
    if (sink_beat == LABEL_BEATS) begin
      sink_beat = 0;
      void'(sink_expect.pop_front());
      regions_out++;
      region_end_cycle.push_back(cycle + 1);
      region_end_time.push_back($realtime + core_period_ns / 2.0);
      close_region_labels(region);
      check_region_cycles(region, cycle + 1);
    end
  endtask

  initial begin : label_sink
    bit          stalled;
    logic [63:0] stalled_data;
    logic        stalled_last;

    stalled      = 1'b0;
    stalled_data = '0;
    stalled_last = 1'b0;
    forever begin
      @(negedge clk_core);
      if (stalled && core_rst_n
          && (label_tvalid !== 1'b1 || label_tdata !== stalled_data || label_tlast !== stalled_last))
        fail($sformatf("case %s beat %0d: label beat changed or withdrawn while tready was low",
                       case_name, sink_beat));

      label_tready = next_label_ready();
      if (core_rst_n && label_tvalid === 1'b1 && label_tready)
        take_label_beat();

      stalled      = core_rst_n && label_tvalid === 1'b1 && !label_tready;
      stalled_data = label_tdata;
      stalled_last = label_tlast;
    end
  end

  task automatic flush_streams();
    source_abort = 1'b1;
    sink_expect.delete();
    region_first_cycle.delete();
    sink_beat         = 0;
    region_mismatches = 0;
    minima_read.delete();
    minima_expected.delete();
  endtask

  // ==========================================================================
  // Reset and interrupt monitors
  // ==========================================================================

  bit monitors_on   = 1'b0;
  bit irq_quiet     = 1'b0;
  int hreset_cycles = 0;

  always @(negedge clk_core)
    if (monitors_on && !core_rst_n) begin
      if (grad_tready !== 1'b0)
        fail("s_axis_grad_tready high during core reset");
      if (label_tvalid !== 1'b0)
        fail("m_axis_label_tvalid high during core reset");
    end

  always @(negedge bus_clock)
    if (monitors_on) begin
      if (!hresetn) begin
        hreset_cycles++;
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b during hresetn", hreadyout, hresp));
        if (hreset_cycles > 1 && irq !== 1'b0)
          fail("irq high during hresetn");
      end else begin
        hreset_cycles = 0;
        if ($isunknown({hreadyout, hresp, irq}))
          fail("unknown value on the AHB response or irq");
      end
      if (irq_quiet && irq !== 1'b0)
        fail($sformatf("false interrupt after reset, %0d regions out", regions_out));
    end

  // Every flip-flop that a reset clears has an asynchronous clear, so both
  // stream handshakes must be low before any clk_core edge of a core reset.
  initial begin : core_reset_edge_monitor
    forever begin
      @(negedge core_rst_n);
      #0.05;
      if (monitors_on && !core_rst_n) begin
        if (grad_tready !== 1'b0)
          fail("s_axis_grad_tready still high just after core_rst_n fell");
        if (label_tvalid !== 1'b0)
          fail("m_axis_label_tvalid still high just after core_rst_n fell");
      end
    end
  end

  // hresetn alone clears the core's copy of CONTROL when the core half of
  // the crossings enters its reset, so the registered tready is low from the
  // clk_core edge after that one. An edge in the same time step as the
  // assertion is not counted.
  initial begin : ahb_reset_edge_monitor
    realtime asserted;
    forever begin
      @(negedge hresetn);
      asserted = $realtime;
      if (monitors_on && core_rst_n === 1'b1) begin
        @(posedge clk_core);
        if ($realtime == asserted)
          @(posedge clk_core);
        repeat (CROSSING_ENTRY_EDGES) @(posedge clk_core);
        @(negedge clk_core);
        while (hresetn === 1'b0 && core_rst_n === 1'b1) begin
          if (grad_tready !== 1'b0)
            fail($sformatf("s_axis_grad_tready high after clk_core edge %0d of hresetn", CROSSING_ENTRY_EDGES + 1));
          @(negedge clk_core);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output edges
  // --------------------------------------------------------------------------

  // While its own reset is high, an output of one domain may change only at
  // a rising edge of that domain's clock, whatever the other reset does. The
  // gate-level runs use cells without delay, so an output moves in the time
  // step of its edge there too and no settling time is allowed. A settling
  // time for delayed netlists would have to stay below the hclk period less
  // AHB_OUTPUT_NS.
  localparam real OUTPUT_SETTLE_NS = 0.0;

  bit          bus_edges_checked  = 1'b0;
  bit          core_edges_checked = 1'b0;
  logic [34:0] bus_outputs        = '0;
  logic        tready_before      = 1'b0;

  always @(hrdata, hreadyout, hresp, irq) begin
    if (bus_edges_checked && hresetn === 1'b1 && $realtime - hclk_rise_ns > OUTPUT_SETTLE_NS)
      fail($sformatf("AHB outputs changed %0.3f ns after the rising hclk edge: hrdata %08h to %08h, hreadyout %b to %b, hresp %b to %b, irq %b to %b",
                     $realtime - hclk_rise_ns, bus_outputs[34:3], hrdata, bus_outputs[2], hreadyout,
                     bus_outputs[1], hresp, bus_outputs[0], irq));
    bus_outputs = {hrdata, hreadyout, hresp, irq};
  end

  // The bench reads ports only, so the core's copy of CONTROL is judged at
  // s_axis_grad_tready, the register that it drives.
  always @(grad_tready) begin
    if (core_edges_checked && core_rst_n === 1'b1 && $realtime - core_rise_ns > OUTPUT_SETTLE_NS)
      fail($sformatf("s_axis_grad_tready changed from %b to %b %0.3f ns after the rising clk_core edge",
                     tready_before, grad_tready, $realtime - core_rise_ns));
    tready_before = grad_tready;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef enum int {AHB_IDLE, AHB_READ, AHB_WRITE, AHB_OTHER} ahb_kind_t;

  typedef struct {
    ahb_kind_t   kind;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          expect_error;
    bit          any_response;
    bit          check_data;
    logic [31:0] expect_data;
    logic [31:0] rdata;
    bit          error;
  } ahb_op_t;

  ahb_op_t ahb_ops  [$];
  ahb_op_t ahb_done [$];

  function automatic string register_name(input logic [11:0] addr);
    case (addr)
      ADDR_ID:          return "ID";
      ADDR_CONTROL:     return "CONTROL";
      ADDR_STATUS:      return "STATUS";
      ADDR_IRQ_STATUS:  return "IRQ_STATUS";
      ADDR_IRQ_ENABLE:  return "IRQ_ENABLE";
      ADDR_REGIONS:     return "REGIONS";
      ADDR_LAST_CYCLES: return "LAST_CYCLES";
      ADDR_ERRORS:      return "ERRORS";
      default:          return $sformatf("0x%03h", addr);
    endcase
  endfunction

  function automatic void ahb_queue(input ahb_kind_t kind, input logic [11:0] addr,
                                    input logic [31:0] data, input logic [2:0] size,
                                    input bit expect_error, input bit any_response,
                                    input bit check_data);
    ahb_op_t op;
    op.kind         = kind;
    op.addr         = addr;
    op.size         = size;
    op.wdata        = (kind == AHB_WRITE || kind == AHB_OTHER) ? data : 32'hDEAD_BEE0;
    op.expect_error = expect_error;
    op.any_response = any_response;
    op.check_data   = check_data;
    op.expect_data  = data;
    op.rdata        = '0;
    op.error        = 1'b0;
    ahb_ops.push_back(op);
  endfunction

  function automatic void queue_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_queue(AHB_WRITE, addr, data, SIZE_WORD, 1'b0, 1'b0, 1'b0);
  endfunction

  function automatic void queue_read(input logic [11:0] addr, input logic [31:0] expected);
    ahb_queue(AHB_READ, addr, expected, SIZE_WORD, 1'b0, 1'b0, 1'b1);
  endfunction

  function automatic void queue_error(input ahb_kind_t kind, input logic [11:0] addr,
                                      input logic [2:0] size);
    ahb_queue(kind, addr, 32'h0000_0001, size, 1'b1, 1'b0, 1'b0);
  endfunction

  function automatic void queue_idle(input logic [11:0] addr);
    ahb_queue(AHB_IDLE, addr, '0, SIZE_WORD, 1'b0, 1'b0, 1'b0);
  endfunction

  task automatic ahb_drive_address(input int index);
    if (index < 0) begin
      hsel   = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      haddr  = '0;
      hsize  = SIZE_WORD;
      return;
    end
    haddr = ahb_ops[index].addr;
    hsize = ahb_ops[index].size;
    case (ahb_ops[index].kind)
      AHB_IDLE: begin
        hsel   = 1'b1;
        htrans = 2'b00;
        hwrite = 1'b1;
      end
      AHB_OTHER: begin
        hsel   = 1'b0;
        htrans = 2'b10;
        hwrite = 1'b1;
      end
      default: begin
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = (ahb_ops[index].kind == AHB_WRITE);
      end
    endcase
  endtask

  task automatic ahb_complete(input int index, input int wait_cycles);
    ahb_op_t op;
    string   what;
    op       = ahb_ops[index];
    op.error = (hresp === 1'b1);
    op.rdata = hrdata;
    what     = $sformatf("%s size %0d", register_name(op.addr), op.size);
    if (op.kind == AHB_WRITE)
      what = {"write ", what};
    else
      what = {"read ", what};

    if (op.error && wait_cycles != 1)
      fail($sformatf("%s: ERROR response without its first cycle", what));
    else if (op.any_response)
      ;
    else if (op.expect_error && !op.error)
      fail($sformatf("%s: OKAY, ERROR expected", what));
    else if (!op.expect_error && op.error)
      fail($sformatf("%s: ERROR, OKAY expected", what));
    else if (!op.expect_error && op.kind == AHB_READ && op.check_data && op.rdata !== op.expect_data)
      fail($sformatf("%s: read %08h, expected %08h", what, op.rdata, op.expect_data));

    ahb_ops[index] = op;
  endtask

  // Address phases are driven at falling edges. The op on the address bus is
  // taken at the next rising edge when hreadyout was high at that edge, and
  // its write data follows at the next falling edge.
  task automatic ahb_execute(input bit aligned = 1'b0);
    int addr_index;
    int data_index;
    int next;
    int wait_cycles;
    bit ready_prev;

    addr_index  = -1;
    data_index  = -1;
    next        = 0;
    wait_cycles = 0;
    ready_prev  = 1'b1;
    if (!aligned)
      @(negedge bus_clock);

    forever begin
      if (ready_prev) begin
        data_index = -1;
        if (addr_index >= 0 && ahb_ops[addr_index].kind inside {AHB_READ, AHB_WRITE})
          data_index = addr_index;
        addr_index = -1;
        if (next < ahb_ops.size()) begin
          addr_index = next;
          next++;
        end
        ahb_drive_address(addr_index);
        hwdata      = (data_index >= 0) ? ahb_ops[data_index].wdata : 32'hDEAD_BEE0;
        wait_cycles = 0;
        if (addr_index < 0 && data_index < 0)
          break;
      end

      if (data_index >= 0) begin
        if (hreadyout !== 1'b1) begin
          wait_cycles++;
          if (hresp !== 1'b1)
            fail($sformatf("%s: wait state without ERROR", register_name(ahb_ops[data_index].addr)));
          if (wait_cycles > 1)
            fail_stop($sformatf("%s: hreadyout low for more than one cycle", register_name(ahb_ops[data_index].addr)));
        end else begin
          ahb_complete(data_index, wait_cycles);
        end
      end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b outside a transfer", hreadyout, hresp));
      end

      ready_prev = (hreadyout === 1'b1);
      @(negedge bus_clock);
    end

    hwdata   = '0;
    ahb_done = ahb_ops;
    ahb_ops.delete();
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    queue_write(addr, data);
    ahb_execute();
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected);
    queue_read(addr, expected);
    ahb_execute();
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_queue(AHB_READ, addr, '0, SIZE_WORD, 1'b0, 1'b0, 1'b0);
    ahb_execute();
    data = ahb_done[0].rdata;
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(negedge bus_clock);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic check_irq(input logic expected, input string when);
    hclk_cycles(2);
    if (irq !== expected)
      fail($sformatf("irq %b, expected %b %s", irq, expected, when));
  endtask

  task automatic wait_irq(input string when);
    for (int count = 0; count < 40 && irq !== 1'b1; count++)
      @(negedge bus_clock);
    if (irq !== 1'b1)
      fail($sformatf("irq did not rise within 40 hclk cycles %s", when));
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(ADDR_STATUS, value);
      if (value[2])
        return;
    end
    fail_stop("STATUS.CORE_READY did not rise within 100 reads");
  endtask

  task automatic wait_regions_register(input int target);
    logic [31:0] value;
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(ADDR_REGIONS, value);
      if (value == target)
        return;
    end
    fail($sformatf("REGIONS reads %0d, %0d expected", value, target));
  endtask

  function automatic logic [31:0] errors_word(input int tlast_errors, input int pass_limits,
                                              input int walk_errors);
    logic [7:0] tlast_field;
    logic [7:0] pass_field;
    logic [7:0] walk_field;
    tlast_field = (tlast_errors > 255) ? 8'd255 : 8'(tlast_errors);
    pass_field  = (pass_limits  > 255) ? 8'd255 : 8'(pass_limits);
    walk_field  = (walk_errors  > 255) ? 8'd255 : 8'(walk_errors);
    return {8'h00, walk_field, pass_field, tlast_field};
  endfunction

  // ==========================================================================
  // Stream waits
  // ==========================================================================

  task automatic wait_regions_out(input int target);
    longint start;
    start = cycle;
    while (regions_out < target) begin
      @(negedge clk_core);
      if (cycle - last_beat_cycle > STALL_CYCLES && cycle - start > STALL_CYCLES)
        fail_stop($sformatf("label stream stalled: case %s, %0d of %0d regions out, beat %0d, %0d gradient beats taken",
                            case_name, regions_out, target, sink_beat, source_beats));
    end
  endtask

  task automatic wait_source_beats(input int target);
    longint start;
    start = cycle;
    while (source_beats < target) begin
      @(negedge clk_core);
      if (cycle - start > STALL_CYCLES)
        fail_stop($sformatf("gradient stream stalled at %0d of %0d beats", source_beats, target));
    end
  endtask

  // The core's copy of CONTROL reaches tready one clk_core edge later
  task automatic expect_tready(input logic level, input int hclk_limit, input string when);
    realtime start;
    realtime limit;
    start = $realtime;
    limit = start + hclk_limit * HCLK_PERIOD_NS + 2.0 * core_period_ns;
    while (grad_tready !== level && $realtime < limit)
      @(negedge clk_core);
    if (grad_tready !== level)
      fail($sformatf("s_axis_grad_tready not %b within %0d hclk cycles after %s", level, hclk_limit, when));
    else
      $display("s_axis_grad_tready %b %0.1f ns after %s", level, $realtime - start, when);
  endtask

  task automatic hold_tready(input logic level, input int cycles, input string when);
    repeat (cycles) begin
      @(negedge clk_core);
      if (grad_tready !== level) begin
        fail($sformatf("s_axis_grad_tready %b, %b expected %s", grad_tready, level, when));
        break;
      end
    end
  endtask

  // The configuration crossing sends the CONTROL word that it holds at its
  // first hclk edge out of reset, and a word written after that edge waits
  // until that handshake is acknowledged. Until the acknowledge has crossed
  // back and the written word has crossed over, tready must stay low. The
  // floor leaves out the edge of the tready register itself.
  task automatic hold_tready_for_handshake(input string when);
    bit floor_reached;
    floor_reached = 1'b0;
    fork
      begin
        repeat (RELEASE_HCLK + 1) @(posedge bus_clock);
        repeat (HANDSHAKE_EDGES)  @(posedge clk_core);
        repeat (HANDSHAKE_EDGES)  @(posedge bus_clock);
        repeat (HANDSHAKE_EDGES)  @(posedge clk_core);
        floor_reached = 1'b1;
      end
    join_none
    while (!floor_reached) begin
      @(negedge clk_core);
      if (!floor_reached && grad_tready !== 1'b0) begin
        fail($sformatf("s_axis_grad_tready rose before the first CONTROL handshake after %s was acknowledged", when));
        break;
      end
    end
  endtask

  task automatic run_region(input int region);
    int target;
    target = regions_out + 1;
    start_stream(region, 1);
    wait_regions_out(target);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_both(input real length_ns);
    @(negedge bus_clock);
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    flush_streams();
    #(length_ns);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    flush_streams();
    #(RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic ahb_reset_pulse();
    @(negedge bus_clock);
    hresetn = 1'b0;
    hclk_cycles(4);
    hresetn = 1'b1;
  endtask

  task automatic power_on();
    hclk_cycles(2);
    monitors_on = 1'b1;
    hclk_cycles(8);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    wait_core_ready();
  endtask

  task automatic bring_up();
    power_on();
    reg_write(ADDR_CONTROL, CONTROL_ENABLE);
  endtask

  task automatic load_or_stop(input string name);
    bit ok;
    load_case(name, ok);
    if (!ok)
      fail_stop($sformatf("case %s could not be loaded", name));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    longint      interval_sum;
    int          intervals;
    int          total_regions;
    int          pass_limits;
    int          walk_errors;
    int          first_end;
    int          last;
    longint      last_interval;
    realtime     busy_start;
    realtime     busy_end;
    realtime     idle_start;
    logic [31:0] irq_expected;

    interval_sum  = 0;
    intervals     = 0;
    total_regions = 0;
    pass_limits   = 0;
    walk_errors   = 0;
    busy_start    = 0.0;

    bring_up();
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    cycles_checked = 1'b1;

    for (int index = 0; index < WORKLOAD_CASES; index++) begin
      load_or_stop(workload_case(index));
      first_end = region_end_cycle.size();
      start_stream(0, region_count);
      wait_regions_out(total_regions + region_count);
      wait (!source_busy);

      last          = region_end_cycle.size() - 1;
      interval_sum += region_end_cycle[last] - region_end_cycle[first_end];
      intervals    += region_count - 1;
      if (index == 0)
        busy_start = region_end_time[first_end];
      busy_end = region_end_time[last];

      total_regions += region_count;
      for (int region = 0; region < region_count; region++) begin
        pass_limits += info_pass_limit(region);
        walk_errors += info_walk_errors(region);
      end
    end

    if (total_regions < FIGURE_REGIONS || intervals < 1)
      fail($sformatf("workload holds %0d regions, at least %0d needed for the figure", total_regions, FIGURE_REGIONS));
    else
      $display("FIGURE region_cycles %0d", (interval_sum + longint'(intervals) / 2) / longint'(intervals));
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));

    // counters after the sustained run
    last          = region_end_cycle.size() - 1;
    last_interval = region_end_cycle[last] - region_end_cycle[last - 1];
    wait_regions_register(total_regions);
    queue_read(ADDR_LAST_CYCLES, (last_interval > 65535) ? 32'h0000_FFFF : 32'(last_interval));
    queue_read(ADDR_ERRORS, errors_word(0, pass_limits, walk_errors));
    irq_expected = IRQ_REGION_DONE
                 | ((walk_errors > 0) ? IRQ_WALK_ERROR : 32'h0)
                 | ((pass_limits > 0) ? IRQ_PASS_LIMIT : 32'h0);
    queue_read(ADDR_IRQ_STATUS, irq_expected);
    ahb_execute();
    check_irq(1'b1, "after the workload");

    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    check_irq(1'b0, "after IRQ_STATUS was cleared");

    // idle tail, input empty
    #1000.0;
    reg_check(ADDR_STATUS, STATUS_CORE_READY);
    #1000.0;
    idle_start = $realtime;
    #4000.0;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (regions_out != total_regions)
      fail($sformatf("%0d regions out, %0d sent", regions_out, total_regions));
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int pass_limits;
    int walk_errors;
    int sent;

    bring_up();
    load_or_stop(workload_case(0));
    pass_limits = 0;
    walk_errors = 0;
    sent        = 0;

    // tready 0-1-1 with a full input stream
    ready_mode  = READY_011;
    gap_percent = 0;
    start_stream(sent, 2);
    sent += 2;
    wait_regions_out(sent);

    // tready 1-1-0 with tvalid gaps
    ready_mode  = READY_110;
    gap_percent = 30;
    start_stream(sent, 2);
    sent += 2;
    wait_regions_out(sent);

    // random on both streams
    ready_mode  = READY_RANDOM;
    gap_percent = 50;
    start_stream(sent, 2);
    sent += 2;
    wait_regions_out(sent);

    // misplaced tlast, one region each
    ready_mode  = READY_ALWAYS;
    gap_percent = 10;
    wait (!source_busy);
    tlast_mode = TLAST_MISSING;
    run_region(sent);
    sent++;
    wait (!source_busy);
    tlast_mode = TLAST_EARLY;
    run_region(sent);
    sent++;
    wait (!source_busy);
    tlast_mode = TLAST_NORMAL;
    gap_percent = 0;

    for (int index = 0; index < sent; index++) begin
      pass_limits += info_pass_limit(index % region_count);
      walk_errors += info_walk_errors(index % region_count);
    end
    wait_regions_register(sent);
    reg_check(ADDR_ERRORS, errors_word(2, pass_limits, walk_errors));
    queue_read(ADDR_IRQ_STATUS, IRQ_REGION_DONE | IRQ_TLAST_ERROR
                                | ((walk_errors > 0) ? IRQ_WALK_ERROR : 32'h0)
                                | ((pass_limits > 0) ? IRQ_PASS_LIMIT : 32'h0));
    ahb_execute();
  endtask

  // ==========================================================================
  // Run: ahb
  // ==========================================================================

  task automatic run_ahb();
    int      pass_limits;
    logic [31:0] status;
    logic [31:0] enables [8];
    longint  interval;
    longint  end_cycle;

    // reset values
    hclk_cycles(2);
    monitors_on = 1'b1;
    hclk_cycles(8);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    queue_read(ADDR_ID, ID_VALUE);
    queue_read(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    queue_read(ADDR_IRQ_ENABLE, 32'h0);
    ahb_execute(1'b1);
    wait_core_ready();
    queue_read(ADDR_STATUS, STATUS_CORE_READY);
    queue_read(ADDR_REGIONS, 32'h0);
    queue_read(ADDR_LAST_CYCLES, 32'h0);
    queue_read(ADDR_ERRORS, 32'h0);
    ahb_execute();
    check_irq(1'b0, "after reset");

    // read and write
    queue_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    queue_read(ADDR_CONTROL, CONTROL_MASK);
    queue_write(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_CONTROL, 32'h0);
    queue_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    queue_read(ADDR_IRQ_ENABLE, IRQ_ALL);
    queue_write(ADDR_IRQ_ENABLE, 32'h5);
    queue_read(ADDR_IRQ_ENABLE, 32'h5);
    queue_write(ADDR_IRQ_ENABLE, 32'hA);
    queue_read(ADDR_IRQ_ENABLE, 32'hA);
    queue_write(ADDR_IRQ_ENABLE, 32'h0);
    queue_read(ADDR_IRQ_ENABLE, 32'h0);
    ahb_execute();

    // read-only registers and RW1C without a pending bit
    queue_write(ADDR_ID, 32'h0);
    queue_write(ADDR_STATUS, 32'hFFFF_FFFF);
    queue_write(ADDR_REGIONS, 32'hFFFF_FFFF);
    queue_write(ADDR_LAST_CYCLES, 32'hFFFF_FFFF);
    queue_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    queue_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    queue_read(ADDR_ID, ID_VALUE);
    queue_read(ADDR_STATUS, STATUS_CORE_READY);
    queue_read(ADDR_REGIONS, 32'h0);
    queue_read(ADDR_LAST_CYCLES, 32'h0);
    queue_read(ADDR_ERRORS, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute();

    // ERROR responses
    queue_error(AHB_READ, 12'h020, SIZE_WORD);
    queue_error(AHB_READ, 12'h024, SIZE_WORD);
    queue_error(AHB_READ, 12'h100, SIZE_WORD);
    queue_error(AHB_READ, 12'hFFC, SIZE_WORD);
    queue_error(AHB_READ, ADDR_CONTROL, SIZE_BYTE);
    queue_error(AHB_READ, ADDR_ID, SIZE_HALF);
    queue_error(AHB_READ, ADDR_STATUS, SIZE_DOUBLE);
    queue_error(AHB_WRITE, ADDR_CONTROL, SIZE_BYTE);
    queue_error(AHB_WRITE, ADDR_IRQ_ENABLE, SIZE_HALF);
    ahb_queue(AHB_WRITE, 12'h020, 32'hFFFF_FFFF, SIZE_WORD, 1'b1, 1'b0, 1'b0);
    ahb_queue(AHB_WRITE, 12'hFFC, 32'hFFFF_FFFF, SIZE_WORD, 1'b1, 1'b0, 1'b0);
    queue_read(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_IRQ_ENABLE, 32'h0);
    ahb_execute();

    // each address bit above the map, alone, over a writable register
    for (int bit_index = 5; bit_index < 12; bit_index++) begin
      logic [11:0] above;
      above = 12'(1 << bit_index);
      queue_error(AHB_READ, above | ADDR_ID, SIZE_WORD);
      queue_error(AHB_READ, above | ADDR_CONTROL, SIZE_WORD);
      queue_error(AHB_READ, above | ADDR_REGIONS, SIZE_WORD);
      ahb_queue(AHB_WRITE, above | ADDR_CONTROL, 32'hFFFF_FFFF, SIZE_WORD, 1'b1, 1'b0, 1'b0);
      ahb_queue(AHB_WRITE, above | ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, SIZE_WORD, 1'b1, 1'b0, 1'b0);
      queue_read(ADDR_CONTROL, 32'h0);
      queue_read(ADDR_IRQ_ENABLE, 32'h0);
    end
    ahb_execute();

    // back to back, IDLE with hsel high, another slave, read after write
    queue_write(ADDR_CONTROL, 32'h1);
    queue_write(ADDR_IRQ_ENABLE, 32'h3);
    queue_read(ADDR_CONTROL, 32'h1);
    queue_read(ADDR_IRQ_ENABLE, 32'h3);
    queue_write(ADDR_IRQ_ENABLE, 32'hC);
    queue_read(ADDR_IRQ_ENABLE, 32'hC);
    queue_idle(ADDR_CONTROL);
    queue_idle(ADDR_IRQ_ENABLE);
    queue_read(ADDR_ID, ID_VALUE);
    ahb_queue(AHB_OTHER, ADDR_CONTROL, 32'h0, SIZE_WORD, 1'b0, 1'b0, 1'b0);
    ahb_queue(AHB_OTHER, ADDR_IRQ_ENABLE, 32'h0, SIZE_WORD, 1'b0, 1'b0, 1'b0);
    queue_read(ADDR_CONTROL, 32'h1);
    queue_read(ADDR_IRQ_ENABLE, 32'hC);
    queue_error(AHB_READ, 12'h020, SIZE_WORD);
    queue_read(ADDR_ID, ID_VALUE);
    queue_error(AHB_READ, 12'h02C, SIZE_WORD);
    queue_write(ADDR_IRQ_ENABLE, 32'h0);
    queue_read(ADDR_IRQ_ENABLE, 32'h0);
    queue_write(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_CONTROL, 32'h0);
    ahb_execute();

    // STATUS with both buffers loaded and the label stream held
    load_or_stop(SHORT_CASE);
    reg_write(ADDR_CONTROL, CONTROL_ENABLE);
    ready_mode = READY_NEVER;
    start_stream(SHORT_REGION, 2);
    wait_source_beats(2 * GRAD_BEATS);
    core_cycles(200);
    reg_check(ADDR_STATUS, STATUS_BUSY | STATUS_INPUT_FULL | STATUS_CORE_READY);
    ready_mode = READY_ALWAYS;
    wait_regions_out(2);
    hclk_cycles(40);
    check_irq(1'b0, "with IRQ_ENABLE clear");
    wait_regions_register(2);
    reg_check(ADDR_IRQ_STATUS, IRQ_REGION_DONE | ((info_pass_limit(SHORT_REGION) > 0) ? IRQ_PASS_LIMIT : 32'h0));
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // engine idle: first write, a read, then the interrupt
    #2000.0;
    reg_check(ADDR_STATUS, STATUS_CORE_READY);
    #1000.0;
    queue_write(ADDR_IRQ_ENABLE, IRQ_REGION_DONE);
    queue_read(ADDR_IRQ_ENABLE, IRQ_REGION_DONE);
    ahb_execute();
    check_irq(1'b0, "with IRQ_STATUS clear");

    run_region(SHORT_REGION);
    end_cycle = cycle;
    wait_irq("of the last label beat");
    $display("irq rose %0d core cycles after the last label beat", cycle - end_cycle);

    // RW1C and the irq mask
    queue_write(ADDR_IRQ_STATUS, 32'h0);
    queue_read(ADDR_IRQ_STATUS, IRQ_REGION_DONE);
    queue_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
    queue_read(ADDR_IRQ_STATUS, IRQ_REGION_DONE);
    ahb_execute();
    check_irq(1'b1, "with REGION_DONE pending and enabled");
    queue_write(ADDR_IRQ_STATUS, IRQ_REGION_DONE);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute();
    check_irq(1'b0, "after REGION_DONE was cleared");

    // LAST_CYCLES and REGIONS after three regions
    interval = region_end_cycle[2] - region_end_cycle[1];
    wait_regions_register(3);
    reg_check(ADDR_LAST_CYCLES, (interval > 65535) ? 32'h0000_FFFF : 32'(interval));

    // TLAST_ERROR and REGION_DONE against every enable
    tlast_mode = TLAST_MISSING;
    run_region(SHORT_REGION);
    wait (!source_busy);
    tlast_mode = TLAST_NORMAL;
    wait_regions_register(4);
    pass_limits = 4 * info_pass_limit(SHORT_REGION);
    reg_check(ADDR_ERRORS, errors_word(1, pass_limits, 4 * info_walk_errors(SHORT_REGION)));
    reg_write(ADDR_IRQ_STATUS, IRQ_PASS_LIMIT | IRQ_WALK_ERROR);
    status  = IRQ_REGION_DONE | IRQ_TLAST_ERROR;
    enables = '{32'h0, 32'h1, 32'h2, 32'h4, 32'h8, 32'h6, 32'h9, 32'hF};
    reg_check(ADDR_IRQ_STATUS, status);
    foreach (enables[index]) begin
      reg_write(ADDR_IRQ_ENABLE, enables[index]);
      check_irq(|(status & enables[index]), $sformatf("with IRQ_ENABLE %h", enables[index]));
    end
    reg_write(ADDR_IRQ_STATUS, IRQ_TLAST_ERROR);
    reg_check(ADDR_IRQ_STATUS, IRQ_REGION_DONE);
    check_irq(1'b1, "with REGION_DONE pending");
    reg_write(ADDR_IRQ_ENABLE, IRQ_TLAST_ERROR);
    check_irq(1'b0, "with only TLAST_ERROR enabled");
    reg_write(ADDR_IRQ_STATUS, IRQ_REGION_DONE);
    reg_check(ADDR_IRQ_STATUS, 32'h0);

    check_revision();
  endtask

  // ==========================================================================
  // Run: directed
  // ==========================================================================

  // Each region of the loaded case alone, then REGIONS, and ERRORS and
  // IRQ_STATUS against the region's counts. ERRORS is expected to grow from
  // the value read after the region before, so that a miscounted region
  // fails alone.
  task automatic run_case_regions(ref int done, ref logic [31:0] errors_seen);
    logic [31:0] expected_irq;
    logic [31:0] expected_errors;
    logic [31:0] errors;
    logic [31:0] irq_status;

    reg_write(ADDR_CONTROL, CONTROL_ENABLE | (32'(case_delta) << 8));
    for (int region = 0; region < region_count; region++) begin
      run_region(region);
      done++;
      expected_errors = errors_word(int'(errors_seen[7:0]),
                                    int'(errors_seen[15:8]) + info_pass_limit(region),
                                    int'(errors_seen[23:16]) + info_walk_errors(region));
      expected_irq    = IRQ_REGION_DONE
                      | ((info_walk_errors(region) > 0) ? IRQ_WALK_ERROR : 32'h0)
                      | ((info_pass_limit(region)  > 0) ? IRQ_PASS_LIMIT : 32'h0);

      wait_irq($sformatf("after case %s region %0d", case_name, region));
      wait_regions_register(done);
      reg_read(ADDR_ERRORS, errors);
      reg_read(ADDR_IRQ_STATUS, irq_status);
      if (errors !== expected_errors || irq_status !== expected_irq)
        fail($sformatf("case %s region %0d: ERRORS %08h and IRQ_STATUS %08h read, %08h and %08h expected",
                       case_name, region, errors, irq_status, expected_errors, expected_irq));
      errors_seen = errors;
      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
      check_irq(1'b0, $sformatf("after case %s region %0d was acknowledged", case_name, region));
    end
  endtask

  task automatic run_directed();
    int          done;
    logic [31:0] errors_seen;

    done        = 0;
    errors_seen = 32'h0;
    bring_up();
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    cycles_checked = 1'b1;

    for (int index = 0; index < DIRECTED_CASES; index++) begin
      load_or_stop(directed_case(index));
      if (case_delta != 0 && !DELTA_IMPLEMENTED) begin
        $display("case %s needs delta %0d, which this revision does not implement", case_name, case_delta);
        continue;
      end
      run_case_regions(done, errors_seen);
    end
  endtask

  // ==========================================================================
  // Run: plateaus
  // ==========================================================================

  // Plateaus without exit that need more than eight passes: the serpentine
  // corridor and the winding gradient-0 plateaus of a low-noise image. Each
  // must come out as one minimum, so no region may raise PASS_LIMIT.
  task automatic run_plateaus();
    int          done;
    logic [31:0] errors_seen;

    done        = 0;
    errors_seen = 32'h0;
    bring_up();
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    cycles_checked = 1'b1;

    for (int index = 0; index < PLATEAU_CASES; index++) begin
      load_or_stop(plateau_case(index));
      for (int region = 0; region < region_count; region++)
        if (info_pass_limit(region) != 0)
          fail($sformatf("case %s region %0d expects the pass limit", case_name, region));
      run_case_regions(done, errors_seen);
    end
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  // Asserts core_rst_n just after a falling hclk edge so that its release
  // lines up with the address phase of the first access after it. The access
  // in the reset takes its address phase at the hclk edge after the one by
  // which the hclk half of the crossings has entered its reset, so it must
  // see ERROR. Its second response cycle would overlap a reset of the
  // minimum length, so this reset is held two hclk cycles longer.
  localparam real CORE_RESET_NS = RESET_NS + 2.0 * HCLK_PERIOD_NS;

  task automatic core_reset_with_access(input logic [11:0] during, input bit first_is_status);
    realtime release_time;

    @(negedge bus_clock);
    #0.1;
    core_rst_n   = 1'b0;
    release_time = $realtime + CORE_RESET_NS;
    flush_streams();
    irq_quiet = 1'b1;

    hclk_cycles(CROSSING_ENTRY_EDGES);
    queue_error(AHB_READ, during, SIZE_WORD);
    ahb_execute(1'b1);

    if (release_time > $realtime)
      #(release_time - $realtime);
    core_rst_n = 1'b1;
    if (first_is_status) begin
      queue_read(ADDR_STATUS, 32'h0);
      queue_write(ADDR_IRQ_ENABLE, IRQ_ALL);
      queue_read(ADDR_IRQ_ENABLE, IRQ_ALL);
    end else begin
      queue_error(AHB_READ, ADDR_ERRORS, SIZE_WORD);
      queue_read(ADDR_CONTROL, CONTROL_ENABLE);
    end
    ahb_execute(1'b1);
  endtask

  task automatic run_core_reset();
    int out;

    load_or_stop(workload_case(0));
    bring_up();
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);

    // odd: one region out, reset in the readout of the next
    start_stream(0, 3);
    wait_regions_out(1);
    wait_irq("after the first region");
    reg_check(ADDR_IRQ_STATUS, IRQ_REGION_DONE | ((info_pass_limit(0) > 0) ? IRQ_PASS_LIMIT : 32'h0));
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    check_irq(1'b0, "after the first region was acknowledged");
    wait (sink_beat >= 100 || regions_out > 1);
    if (regions_out > 1)
      fail("second region finished before the reset could be placed");
    core_reset_with_access(ADDR_REGIONS, 1'b0);

    out = regions_out;
    start_stream(1, 2);
    wait_core_ready();
    queue_read(ADDR_REGIONS, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute();
    wait_regions_out(out + 1);
    irq_quiet = 1'b0;
    wait_regions_out(out + 2);
    wait_regions_register(2);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // even: two regions out, reset while the next is processed and another loads
    out = regions_out;
    start_stream(3, 2);
    wait_source_beats(source_beats + GRAD_BEATS + 64);
    core_cycles(300);
    if (regions_out != out)
      fail("a region finished before the reset could be placed");
    core_reset_with_access(ADDR_LAST_CYCLES, 1'b1);

    out = regions_out;
    start_stream(3, 2);
    wait_core_ready();
    queue_read(ADDR_REGIONS, 32'h0);
    queue_read(ADDR_ERRORS, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute();
    wait_regions_out(out + 1);
    irq_quiet = 1'b0;
    wait_regions_out(out + 2);
    wait_regions_register(2);
  endtask

  // ==========================================================================
  // Run: ahb_reset
  // ==========================================================================

  task automatic run_ahb_reset();
    int taken;

    load_or_stop(workload_case(0));
    bring_up();
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);

    // region 0 inside, region 1 half loaded, a write first
    start_stream(0, 3);
    wait_source_beats(GRAD_BEATS + GRAD_BEATS / 2);
    if (regions_out != 0)
      fail("region 0 finished before the reset could be placed");
    irq_quiet = 1'b1;
    @(negedge bus_clock);
    hresetn = 1'b0;
    hclk_cycles(4);
    hresetn = 1'b1;
    queue_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    queue_read(ADDR_IRQ_ENABLE, IRQ_ALL);
    queue_read(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute(1'b1);

    // CONTROL is back to 0, so no beat may be taken once the crossing settles
    #500.0;
    taken = source_beats;
    #1000.0;
    if (source_beats != taken)
      fail($sformatf("%0d gradient beats taken with CONTROL.ENABLE clear", source_beats - taken));

    // the region inside finishes and its event arrives
    irq_quiet = 1'b0;
    wait_regions_out(1);
    wait_irq("for the region that was inside at hresetn");
    wait_regions_register(1);
    reg_check(ADDR_IRQ_STATUS, IRQ_REGION_DONE | ((info_pass_limit(0) > 0) ? IRQ_PASS_LIMIT : 32'h0));
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_CONTROL, CONTROL_ENABLE);

    // reset in the readout of region 2, a read first
    wait_regions_out(2);
    wait_irq("after region 1");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    check_irq(1'b0, "after region 1 was acknowledged");
    wait (sink_beat >= 100 || regions_out > 2);
    if (regions_out > 2)
      fail("region 2 finished before the reset could be placed");
    irq_quiet = 1'b1;
    @(negedge bus_clock);
    hresetn = 1'b0;
    hclk_cycles(4);
    hresetn = 1'b1;
    queue_read(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_ID, ID_VALUE);
    queue_read(ADDR_IRQ_ENABLE, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute(1'b1);
    irq_quiet = 1'b0;
    wait_regions_out(3);
    wait_regions_register(3);
    hclk_cycles(40);
    reg_check(ADDR_IRQ_STATUS, IRQ_REGION_DONE | ((info_pass_limit(2) > 0) ? IRQ_PASS_LIMIT : 32'h0));
    check_irq(1'b0, "with IRQ_ENABLE reset");
    reg_check(ADDR_STATUS, STATUS_CORE_READY);
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic check_reset_values();
    queue_read(ADDR_ID, ID_VALUE);
    queue_read(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    queue_read(ADDR_IRQ_ENABLE, 32'h0);
    ahb_execute();
    wait_core_ready();
    queue_read(ADDR_STATUS, STATUS_CORE_READY);
    queue_read(ADDR_REGIONS, 32'h0);
    queue_read(ADDR_LAST_CYCLES, 32'h0);
    queue_read(ADDR_ERRORS, 32'h0);
    ahb_execute();
    check_irq(1'b0, "after both resets");
  endtask

  task automatic run_resets();
    load_or_stop(SHORT_CASE);
    bring_up();

    // both resets from a random state
    for (int trial = 0; trial < 2; trial++) begin
      reg_write(ADDR_CONTROL, CONTROL_ENABLE);
      ready_mode  = READY_RANDOM;
      gap_percent = 30;
      start_stream(random_below(region_count), 3);
      for (int step = random_below(6) + 2; step > 0; step--) begin
        case (random_below(3))
          0:       reg_write(ADDR_IRQ_ENABLE, random_word() & IRQ_ALL);
          1:       reg_write(ADDR_IRQ_STATUS, random_word() & IRQ_ALL);
          default: reg_check(ADDR_CONTROL, CONTROL_ENABLE);
        endcase
        hclk_cycles(random_below(400));
      end
      @(negedge bus_clock);
      core_rst_n = 1'b0;
      hresetn    = 1'b0;
      flush_streams();
      hclk_cycles(4);
      core_rst_n  = 1'b1;
      hresetn     = 1'b1;
      ready_mode  = READY_ALWAYS;
      gap_percent = 0;
      queue_read(ADDR_ID, ID_VALUE);
      ahb_execute(1'b1);
      check_reset_values();
      reg_write(ADDR_CONTROL, CONTROL_ENABLE);
      run_region(SHORT_REGION);
      wait_regions_register(1);
    end

    // core reset across each cycle of the CONTROL crossing
    for (int offset = 0; offset < 12; offset++) begin
      reg_write(ADDR_CONTROL, 32'h0);
      hclk_cycles(20);
      @(negedge bus_clock);
      fork
        begin
          #(15.0 + 0.5 + offset * core_period_ns);
          core_reset_pulse();
        end
      join_none
      queue_write(ADDR_CONTROL, CONTROL_ENABLE);
      ahb_execute(1'b1);
      #(RESET_NS + offset * core_period_ns + 5.0);
      reg_check(ADDR_CONTROL, CONTROL_ENABLE);
      wait_core_ready();
      run_region(SHORT_REGION);
      wait_regions_register(1);
    end

    // hresetn across each cycle of the CONTROL crossing
    for (int offset = 0; offset < 8; offset++) begin
      reg_write(ADDR_CONTROL, 32'h0);
      hclk_cycles(20);
      @(negedge bus_clock);
      fork
        begin
          #(20.0 + offset * HCLK_PERIOD_NS);
          hresetn = 1'b0;
          hclk_cycles(4);
          hresetn = 1'b1;
        end
      join_none
      queue_write(ADDR_CONTROL, CONTROL_ENABLE);
      ahb_execute(1'b1);
      wait (hresetn == 1'b0);
      wait (hresetn == 1'b1);
      reg_check(ADDR_CONTROL, 32'h0);
      reg_write(ADDR_CONTROL, CONTROL_ENABLE);
      run_region(SHORT_REGION);
    end

    // CONTROL written in the first cycle after hresetn alone
    reg_write(ADDR_CONTROL, CONTROL_ENABLE);
    expect_tready(1'b1, CROSSING_HCLK, "ENABLE was written");
    @(negedge bus_clock);
    hresetn = 1'b0;
    hclk_cycles(4);
    hresetn = 1'b1;
    queue_write(ADDR_CONTROL, CONTROL_ENABLE);
    ahb_execute(1'b1);
    expect_tready(1'b1, RELEASE_HCLK + CROSSING_HCLK, "ENABLE was written in the first cycle after hresetn");
    hold_tready(1'b1, 40, "with ENABLE set and both buffers free");
    queue_write(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_CONTROL, 32'h0);
    ahb_execute();
    expect_tready(1'b0, CROSSING_HCLK, "ENABLE was cleared");

    // CONTROL written in the second cycle after hresetn alone, which lands
    // after the crossing has sent its first word
    @(negedge bus_clock);
    hresetn = 1'b0;
    hclk_cycles(4);
    hresetn = 1'b1;
    fork
      hold_tready_for_handshake("hresetn");
    join_none
    queue_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    queue_write(ADDR_CONTROL, CONTROL_ENABLE);
    queue_read(ADDR_IRQ_ENABLE, IRQ_ALL);
    ahb_execute(1'b1);
    expect_tready(1'b1, RELEASE_HCLK + CROSSING_HCLK, "ENABLE was written in the second cycle after hresetn");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // ENABLE kept through a core reset alone, then cleared and set at once
    @(negedge bus_clock);
    #0.1;
    core_reset_pulse();
    expect_tready(1'b1, RELEASE_HCLK + CROSSING_HCLK, "a core reset with ENABLE kept");

    @(negedge bus_clock);
    #0.1;
    core_reset_pulse();
    queue_write(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_CONTROL, 32'h0);
    ahb_execute(1'b1);
    hclk_cycles(RELEASE_HCLK + CROSSING_HCLK);
    core_cycles(2);
    hold_tready(1'b0, 60, "after ENABLE was cleared in the first cycle after a core reset");
    reg_write(ADDR_CONTROL, CONTROL_ENABLE);
    expect_tready(1'b1, CROSSING_HCLK, "ENABLE was set after a core reset");
    wait_core_ready();
    run_region(SHORT_REGION);
    wait_regions_register(1);
  endtask

  // ==========================================================================
  // Run: reset_edges
  // ==========================================================================

  localparam int CORE_RESET_TRIALS  = 12;
  localparam int AHB_RESET_TRIALS   = 8;
  localparam int RELEASE_READS      = 6;

  function automatic logic [11:0] edge_register(input int index);
    case (index % 3)
      0:       return ADDR_STATUS;
      1:       return ADDR_REGIONS;
      default: return ADDR_LAST_CYCLES;
    endcase
  endfunction

  // Three regions, so that REGIONS and LAST_CYCLES are not 0, and their
  // events acknowledged
  task automatic fill_status_counters();
    foreach (SHORT_TURNS[turn])
      run_region(SHORT_TURNS[turn]);
    wait_regions_register(3);
    hclk_cycles(CROSSING_HCLK);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    check_irq(1'b0, "before the core reset");
  endtask

  // core_rst_n falls offset_ns after the address phase of a read and is held
  // for the minimum length. The hclk half of the crossings enters its reset
  // at the third hclk edge after the fall at the latest, so the read returns
  // the value from before the reset, and a read at the fourth edge sees the
  // reset.
  task automatic core_reset_in_read(input logic [11:0] address, input real offset_ns);
    logic [31:0] held;

    reg_read(address, held);
    $display("core_rst_n falls %0.3f ns into the data phase of a read of %s, which holds %08h",
             offset_ns, register_name(address), held);
    irq_quiet = 1'b1;
    @(negedge bus_clock);
    fork
      begin
        @(posedge bus_clock);
        #(offset_ns);
        core_rst_n = 1'b0;
        flush_streams();
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
    join_none
    queue_read(address, held);
    ahb_execute(1'b1);

    hclk_cycles(CROSSING_ENTRY_EDGES - 1);
    if (address == ADDR_STATUS)
      queue_read(ADDR_STATUS, 32'h0);
    else
      queue_error(AHB_READ, address, SIZE_WORD);
    for (int step = 0; step < RELEASE_READS; step++)
      ahb_queue(AHB_READ, edge_register(step + 1), '0, SIZE_WORD, 1'b0, 1'b1, 1'b0);
    ahb_execute(1'b1);

    // no event, counters restarted
    wait_core_ready();
    queue_read(ADDR_REGIONS, 32'h0);
    queue_read(ADDR_LAST_CYCLES, 32'h0);
    queue_read(ADDR_ERRORS, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute();
    check_irq(1'b0, "after a core reset alone");
    irq_quiet = 1'b0;
  endtask

  task automatic run_reset_edges();
    real offset_ns;

    load_or_stop(SHORT_CASE);
    bring_up();
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    bus_edges_checked  = 1'b1;
    core_edges_checked = 1'b1;

    // core_rst_n alone in the data phase of a read, the first trial 1.962 ns
    // before the end of a read of STATUS, every second one in the last
    // AHB_OUTPUT_NS of the data phase
    for (int trial = 0; trial < CORE_RESET_TRIALS; trial++) begin
      fill_status_counters();
      if (trial == 0)
        offset_ns = HCLK_PERIOD_NS - 1.962;
      else if (trial % 2 == 0)
        offset_ns = HCLK_PERIOD_NS - AHB_OUTPUT_NS + real'(1 + random_below(4499)) / 1000.0;
      else
        offset_ns = real'(1 + random_below(9998)) / 1000.0;
      core_reset_in_read(edge_register(trial), offset_ns);
    end

    // hresetn alone at instants spread over the clk_core cycle, with ENABLE
    // set and both store buffers free, so that tready falls with the core's
    // copy of CONTROL
    for (int trial = 0; trial < AHB_RESET_TRIALS; trial++) begin
      reg_write(ADDR_CONTROL, CONTROL_ENABLE);
      expect_tready(1'b1, CROSSING_HCLK, "ENABLE was written");
      offset_ns = (real'(trial) + real'(1 + random_below(998)) / 1000.0) * core_period_ns / real'(AHB_RESET_TRIALS);
      @(posedge clk_core);
      #(offset_ns);
      hresetn = 1'b0;
      #(RESET_NS);
      if (grad_tready !== 1'b0)
        fail($sformatf("s_axis_grad_tready high at the end of an hresetn that fell %0.3f ns after a clk_core edge", offset_ns));
      hresetn = 1'b1;
      reg_check(ADDR_CONTROL, 32'h0);
      hold_tready(1'b0, 40, "after hresetn alone");
    end
  endtask

  // ==========================================================================
  // Run: idle_wake
  // ==========================================================================

  // The loader fills the two store buffers in turn. A region loaded into
  // the buffer that already holds it would hide a lost store write, so the
  // run takes its regions in turn from two disjoint lists of three, and no
  // region equals the one two before it.
  int wake_turn    = 0;
  int wake_history [$];

  task automatic start_wake_stream(input bit walks);
    int region;
    region = walks ? WALK_TURNS[wake_turn % 3] : SHORT_TURNS[wake_turn % 3];
    wake_turn++;
    if (wake_history.size() >= 2 && wake_history[wake_history.size() - 2] == region)
      fail_stop($sformatf("region %0d would be loaded into the store buffer that holds it", region));
    wake_history.push_back(region);
    start_stream(region, 1);
  endtask

  task automatic run_idle_wake();
    int out;
    int wake_gaps   [6];
    int load_delays [7];

    load_or_stop(SHORT_CASE);
    bring_up();

    // first beat a few cycles after the last label beat, then the next
    // region a few cycles after the loader finished the first
    for (int gap = 0; gap < 12; gap++) begin
      out = regions_out;
      core_cycles(gap);
      start_wake_stream(1'b0);
      if (gap < 6) begin
        wait (!source_busy);
        core_cycles(gap);
        start_wake_stream(1'b0);
        wait_regions_out(out + 2);
      end else begin
        wait_regions_out(out + 1);
      end
    end

    // a stream that starts while the loader's clock is stopped
    #3000.0;
    out = regions_out;
    start_wake_stream(1'b0);
    wait_regions_out(out + 1);

    // Regions with walks, the first beat in and past the last cycles in
    // which the bank and store clocks still run after a region. Their store
    // writes, bank accesses and readout beats are the first after those
    // clocks stopped.
    wake_gaps = '{0, 1, 2, 3, 5, 40};
    foreach (wake_gaps[index]) begin
      out = regions_out;
      core_cycles(wake_gaps[index]);
      start_wake_stream(1'b1);
      wait_regions_out(out + 1);
    end

    // The next region loaded at points from the loader's tail to the readout
    // of the region before, so that the store clock wakes for the loader
    // while the descent is idle and the banks are busy
    load_delays = '{0, 1, 2, 100, 600, 1500, 2600};
    foreach (load_delays[index]) begin
      out = regions_out;
      start_wake_stream(1'b1);
      wait (!source_busy);
      core_cycles(load_delays[index]);
      start_wake_stream(1'b1);
      wait_regions_out(out + 2);
    end

    // a sparse stream, so that the loader's and the store clock stop and
    // start between beats
    out         = regions_out;
    gap_percent = 95;
    start_wake_stream(1'b1);
    wait (!source_busy);
    gap_percent = 0;
    wait_regions_out(out + 1);

    // the first and the last label beat held by the DMA
    out        = regions_out;
    ready_mode = READY_NEVER;
    start_wake_stream(1'b1);
    wait (label_tvalid === 1'b1);
    core_cycles(100);
    ready_mode = READY_ALWAYS;
    wait (sink_beat == LABEL_BEATS - 1);
    ready_mode = READY_NEVER;
    core_cycles(100);
    ready_mode = READY_ALWAYS;
    wait_regions_out(out + 1);

    // a region with walks after an idle longer than LAST_CYCLES counts
    core_cycles(66000);
    out = regions_out;
    start_wake_stream(1'b1);
    wait_regions_out(out + 1);
    wait_regions_register(regions_out);
    reg_check(ADDR_LAST_CYCLES, 32'h0000_FFFF);
  endtask

  // ==========================================================================
  // Revision
  // ==========================================================================

  // Part of the ahb run
  task automatic check_revision();
    logic [3:0] delta;

    queue_read(ADDR_ID, ID_VALUE);
    queue_write(ADDR_CONTROL, 32'h0000_0F01);
    queue_read(ADDR_CONTROL, 32'h0000_0F01 & CONTROL_MASK);
    queue_write(ADDR_CONTROL, 32'h0000_0500);
    queue_read(ADDR_CONTROL, 32'h0000_0500 & CONTROL_MASK);
    queue_write(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_CONTROL, 32'h0);
    ahb_execute();

    // Revision A ignores DELTA, so a delta of 15 must leave a delta-0 result unchanged.
    load_or_stop(REVISION_CASE);
    if (!DELTA_IMPLEMENTED && case_delta != 0)
      fail($sformatf("case %s has delta %0d, revision A needs a delta-0 case", case_name, case_delta));
    delta = DELTA_IMPLEMENTED ? case_delta : 4'hF;
    reg_write(ADDR_CONTROL, CONTROL_ENABLE | (32'(delta) << 8));
    reg_check(ADDR_CONTROL, (CONTROL_ENABLE | (32'(delta) << 8)) & CONTROL_MASK);
    run_region(REVISION_REGION);
  endtask

  // ==========================================================================
  // Run: test_mode
  // ==========================================================================

  // test_mode = 1 with scan_en = 0 runs the hclk domain from clk_core with
  // the reset synchronizers bypassed and every clock gate open. hclk stays
  // stopped and the bus is driven on clk_core edges.
  task automatic run_test_mode();
    int          out;
    int          pass_limits;
    int          walk_errors;
    logic [31:0] expected_irq;

    test_mode = 1'b1;
    hclk_cycles(2);
    monitors_on = 1'b1;
    hclk_cycles(8);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    queue_read(ADDR_ID, ID_VALUE);
    queue_read(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    queue_read(ADDR_IRQ_ENABLE, 32'h0);
    ahb_execute(1'b1);
    wait_core_ready();

    // registers
    queue_read(ADDR_STATUS, STATUS_CORE_READY);
    queue_read(ADDR_REGIONS, 32'h0);
    queue_read(ADDR_LAST_CYCLES, 32'h0);
    queue_read(ADDR_ERRORS, 32'h0);
    queue_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    queue_read(ADDR_CONTROL, CONTROL_MASK);
    queue_write(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_CONTROL, 32'h0);
    queue_write(ADDR_IRQ_ENABLE, 32'h5);
    queue_read(ADDR_IRQ_ENABLE, 32'h5);
    queue_write(ADDR_IRQ_ENABLE, 32'hA);
    queue_read(ADDR_IRQ_ENABLE, 32'hA);
    queue_error(AHB_READ, 12'h020, SIZE_WORD);
    queue_error(AHB_READ, ADDR_CONTROL, SIZE_BYTE);
    ahb_execute();

    // two regions streamed
    load_or_stop(workload_case(0));
    queue_write(ADDR_IRQ_ENABLE, IRQ_REGION_DONE);
    queue_write(ADDR_CONTROL, CONTROL_ENABLE);
    ahb_execute();
    start_stream(0, 2);
    wait_regions_out(2);
    wait (!source_busy);
    wait_irq("after two regions in test mode");
    wait_regions_register(2);
    pass_limits  = info_pass_limit(0) + info_pass_limit(1);
    walk_errors  = info_walk_errors(0) + info_walk_errors(1);
    expected_irq = IRQ_REGION_DONE
                 | ((walk_errors > 0) ? IRQ_WALK_ERROR : 32'h0)
                 | ((pass_limits > 0) ? IRQ_PASS_LIMIT : 32'h0);
    queue_read(ADDR_ERRORS, errors_word(0, pass_limits, walk_errors));
    queue_read(ADDR_IRQ_STATUS, expected_irq);
    queue_write(ADDR_IRQ_STATUS, IRQ_ALL);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute();
    check_irq(1'b0, "after IRQ_STATUS was cleared in test mode");

    // core reset in the readout, pin straight to the core
    out = regions_out;
    start_stream(2, 2);
    wait (sink_beat >= 100 || regions_out > out);
    if (regions_out > out)
      fail("region finished before the test mode core reset could be placed");
    // Resets change just after a falling edge, since clk_core now also
    // clocks the bus and every monitor samples on its falling edge.
    @(negedge bus_clock);
    #0.1;
    core_rst_n = 1'b0;
    flush_streams();
    queue_read(ADDR_STATUS, 32'h0);
    queue_error(AHB_READ, ADDR_REGIONS, SIZE_WORD);
    queue_read(ADDR_CONTROL, CONTROL_ENABLE);
    ahb_execute(1'b1);
    hclk_cycles(2);
    #0.1;
    core_rst_n = 1'b1;
    queue_read(ADDR_STATUS, 32'h0);
    queue_read(ADDR_IRQ_ENABLE, IRQ_REGION_DONE);
    ahb_execute(1'b1);

    out = regions_out;
    start_stream(2, 1);
    wait_core_ready();
    queue_read(ADDR_REGIONS, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    ahb_execute();
    wait_regions_out(out + 1);
    wait (!source_busy);
    wait_irq("after a region that followed a test mode core reset");
    wait_regions_register(1);

    // hresetn alone, pin straight to the bus and the crossings
    @(negedge bus_clock);
    #0.1;
    hresetn = 1'b0;
    hclk_cycles(5);
    #0.1;
    hresetn = 1'b1;
    queue_read(ADDR_CONTROL, 32'h0);
    queue_read(ADDR_IRQ_ENABLE, 32'h0);
    queue_read(ADDR_IRQ_STATUS, 32'h0);
    queue_read(ADDR_ID, ID_VALUE);
    ahb_execute(1'b1);
    check_irq(1'b0, "after hresetn in test mode");
    wait_core_ready();
    queue_read(ADDR_REGIONS, 32'h1);
    queue_write(ADDR_CONTROL, CONTROL_ENABLE);
    ahb_execute();
    run_region(3);

    if (hclk !== 1'b0)
      fail("hclk moved during the test mode run");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h1);
    if (rng_state == 0)
      rng_state = 32'h1;
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload":     begin arm_watchdog(5000.0); run_workload();     end
      "backpressure": begin arm_watchdog(2000.0); run_backpressure(); end
      "ahb":          begin arm_watchdog(1000.0); run_ahb();          end
      "directed":     begin arm_watchdog(5000.0); run_directed();     end
      "plateaus":     begin arm_watchdog(3000.0); run_plateaus();     end
      "core_reset":   begin arm_watchdog(1000.0); run_core_reset();   end
      "ahb_reset":    begin arm_watchdog(1000.0); run_ahb_reset();    end
      "resets":       begin arm_watchdog(2000.0); run_resets();       end
      "reset_edges":  begin arm_watchdog(2000.0); run_reset_edges();  end
      "idle_wake":    begin arm_watchdog(3000.0); run_idle_wake();    end
      "test_mode":    begin arm_watchdog(1000.0); run_test_mode();    end
      default:        fail_stop($sformatf("unknown run '%s'", test_name));
    endcase

    core_cycles(20);
    $display("%0d regions and %0d label beats checked", regions_out, beats_checked);
    if (sink_expect.size() != 0 || sink_beat != 0)
      fail($sformatf("%0d regions still expected at the end, beat %0d", sink_expect.size(), sink_beat));
    if (cycle_misses > 0)
      fail($sformatf("region cycles differ from the case files in %0d of %0d regions", cycle_misses, cycle_regions));
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
