// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the gate netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS         = 8;
  localparam real SHIFT_PERIOD   = 20.0;
  localparam int  ALTERNATING    = 64;
  localparam int  WALKING_FRAMES = 4;
  localparam int  FRAME          = 32;
  localparam int  RANDOM         = 64;
  localparam int  COMPARED       = ALTERNATING + WALKING_FRAMES * FRAME + RANDOM;
  localparam int  MAX_LENGTH     = 4096;

  logic        clk_core = 1'b0;
  logic [7:0]  scan_in  = '0;
  logic [7:0]  scan_out;

  logic        irq;
  logic        s_axis_grad_tready;
  logic [63:0] m_axis_label_tdata;
  logic        m_axis_label_tvalid;
  logic        m_axis_label_tlast;
  logic [31:0] s_ahb_hrdata;
  logic        s_ahb_hreadyout;
  logic        s_ahb_hresp;

  // Test mode puts the hclk domain on clk_core, so hclk stays low and a
  // flip-flop left on hclk does not shift
  dormer dut (
    .clk_core            (clk_core),
    .core_rst_n          (1'b1),
    .hclk                (1'b0),
    .hresetn             (1'b1),
    .test_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .s_axis_grad_tdata   (64'd0),
    .s_axis_grad_tvalid  (1'b0),
    .s_axis_grad_tlast   (1'b0),
    .s_axis_grad_tready  (s_axis_grad_tready),
    .m_axis_label_tdata  (m_axis_label_tdata),
    .m_axis_label_tvalid (m_axis_label_tvalid),
    .m_axis_label_tlast  (m_axis_label_tlast),
    .m_axis_label_tready (1'b1),
    .s_ahb_hsel          (1'b0),
    .s_ahb_haddr         (12'd0),
    .s_ahb_htrans        (2'b00),
    .s_ahb_hwrite        (1'b0),
    .s_ahb_hsize         (3'b010),
    .s_ahb_hwdata        (32'd0),
    .s_ahb_hready        (1'b1),
    .s_ahb_hrdata        (s_ahb_hrdata),
    .s_ahb_hreadyout     (s_ahb_hreadyout),
    .s_ahb_hresp         (s_ahb_hresp),
    .irq                 (irq)
  );

  // ==========================================================================
  // Chain lengths from the netlist
  // ==========================================================================

  int     length [CHAINS];
  bit     invert [CHAINS];
  int     longest;
  int     cycles;
  int     value;
  string  name;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift_tb: +length%0d missing", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      invert[chain] = bit'(value);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + COMPARED;
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // Alternating bits, then a one walking through 32-bit frames, then an
  // LFSR sequence, each offset per chain so that no two chains agree
  bit          pattern [CHAINS][MAX_LENGTH + COMPARED];
  logic [15:0] lfsr;

  function automatic bit pattern_bit(int chain, int index, logic [15:0] random_state);
    int frame_index;
    if (index < ALTERNATING) begin
      return bit'((index + chain) % 2);
    end
    if (index < ALTERNATING + WALKING_FRAMES * FRAME) begin
      frame_index = index - ALTERNATING;
      return bit'((frame_index % FRAME) == ((frame_index / FRAME + 3 * chain) % FRAME));
    end
    return random_state[chain];
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int     wrong    [CHAINS];
  int     unknown  [CHAINS];
  int     compared [CHAINS];
  int     first    [CHAINS];
  int     failed_chains;
  logic   expected;

  initial begin
    #1;
    lfsr = 16'hACE1;
    for (int index = 0; index < MAX_LENGTH + COMPARED; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][index] = pattern_bit(chain, index, lfsr);
      end
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    if (longest > MAX_LENGTH) begin
      $display("scan_shift_tb: chain of %0d flip-flops is longer than %0d", longest, MAX_LENGTH);
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain]    = 0;
      unknown[chain]  = 0;
      compared[chain] = 0;
      first[chain]    = -1;
    end

    // Bit n enters before rising edge n and leaves before edge n + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if ($isunknown(scan_out[chain])) begin
              unknown[chain]++;
            end
            if (first[chain] < 0) begin
              first[chain] = cycle;
            end
          end
        end
      end
      #1.0;
      clk_core = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk_core = 1'b0;
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] >= COMPARED) begin
        $display("chain %0d  length %4d  pass  %0d bits compared", chain, length[chain], compared[chain]);
      end else begin
        failed_chains++;
        $display("chain %0d  length %4d  FAIL  %0d of %0d bits wrong, %0d unknown, first at cycle %0d",
                 chain, length[chain], wrong[chain], compared[chain], unknown[chain], first[chain]);
      end
    end
    $display("shifted %0d cycles at %.1f ns", cycles, SHIFT_PERIOD);
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d chains", failed_chains);
    end
    $finish;
  end

endmodule
