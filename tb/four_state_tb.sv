// ============================================================================
// four_state_tb.sv
// Control outputs known after reset, from an unknown start
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD  = 8.333;
  localparam real HCLK_PERIOD  = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam real HOLD         = 1.0;
  localparam int  FREE_CYCLES  = 6;
  localparam int  CHECK_CYCLES = 200;

  localparam logic [31:0] ID_REVISION_A = 32'h5457_0041;
  localparam logic [31:0] ID_REVISION_B = 32'h5457_0042;

  logic        clk_core   = 1'b0;
  logic        hclk       = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hresetn    = 1'b1;

  // Bus and stream inputs are unknown until the resets assert
  logic        hsel         = 1'bx;
  logic [11:0] haddr        = 'x;
  logic [1:0]  htrans       = 'x;
  logic        hwrite       = 1'bx;
  logic [31:0] hwdata       = 'x;
  logic        hready       = 1'bx;
  logic [63:0] grad_tdata   = 'x;
  logic        grad_tvalid  = 1'bx;
  logic        grad_tlast   = 1'bx;
  logic        label_tready = 1'bx;

  logic        s_axis_grad_tready;
  logic [63:0] m_axis_label_tdata;
  logic        m_axis_label_tvalid;
  logic        m_axis_label_tlast;
  logic [31:0] s_ahb_hrdata;
  logic        s_ahb_hreadyout;
  logic        s_ahb_hresp;
  logic        irq;
  logic [7:0]  scan_out;

  dormer dut (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out),
    .s_axis_grad_tdata   (grad_tdata),
    .s_axis_grad_tvalid  (grad_tvalid),
    .s_axis_grad_tlast   (grad_tlast),
    .s_axis_grad_tready  (s_axis_grad_tready),
    .m_axis_label_tdata  (m_axis_label_tdata),
    .m_axis_label_tvalid (m_axis_label_tvalid),
    .m_axis_label_tlast  (m_axis_label_tlast),
    .m_axis_label_tready (label_tready),
    .s_ahb_hsel          (hsel),
    .s_ahb_haddr         (haddr),
    .s_ahb_htrans        (htrans),
    .s_ahb_hwrite        (hwrite),
    .s_ahb_hsize         (3'b010),
    .s_ahb_hwdata        (hwdata),
    .s_ahb_hready        (hready),
    .s_ahb_hrdata        (s_ahb_hrdata),
    .s_ahb_hreadyout     (s_ahb_hreadyout),
    .s_ahb_hresp         (s_ahb_hresp),
    .irq                 (irq)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Control outputs are sampled at the falling edge of their own clock.
  // Bits 0 to 7 are scan_out, then tready, tvalid and tlast on clk_core.
  // On hclk, bit 0 is hreadyout, bit 1 hresp and bit 2 irq.
  localparam int CORE_OUTPUTS = 11;
  localparam int HCLK_OUTPUTS = 3;

  string core_names [CORE_OUTPUTS] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                                       "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
                                       "s_axis_grad_tready", "m_axis_label_tvalid", "m_axis_label_tlast"};
  string hclk_names [HCLK_OUTPUTS] = '{"s_ahb_hreadyout", "s_ahb_hresp", "irq"};

  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [HCLK_OUTPUTS-1:0] hclk_outputs;
  assign core_outputs = {m_axis_label_tlast, m_axis_label_tvalid, s_axis_grad_tready, scan_out};
  assign hclk_outputs = {irq, s_ahb_hresp, s_ahb_hreadyout};

  // Values that the interface specification gives while each reset is low
  logic [CORE_OUTPUTS-1:0] core_reset_mask  = {1'b0, 1'b1, 1'b1, 8'h00};
  logic [CORE_OUTPUTS-1:0] core_reset_value = '0;
  logic [HCLK_OUTPUTS-1:0] hclk_reset_mask  = 3'b111;
  logic [HCLK_OUTPUTS-1:0] hclk_reset_value = 3'b001;

  bit  in_reset;
  bit  checking;
  int  core_checked;
  int  hclk_checked;
  int  core_unknown [CORE_OUTPUTS];
  int  hclk_unknown [HCLK_OUTPUTS];
  real core_first   [CORE_OUTPUTS];
  real hclk_first   [HCLK_OUTPUTS];
  int  reset_wrong;
  int  misses;

  initial begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknown[index] = 0;
      core_first[index]   = -1.0;
    end
    for (int index = 0; index < HCLK_OUTPUTS; index++) begin
      hclk_unknown[index] = 0;
      hclk_first[index]   = -1.0;
    end
    core_checked = 0;
    hclk_checked = 0;
    reset_wrong  = 0;
  end

  always @(negedge clk_core) begin
    if (in_reset && ((core_outputs & core_reset_mask) !== (core_reset_value & core_reset_mask))) begin
      reset_wrong++;
      $display("%t  in reset: tready %b tvalid %b", $realtime, s_axis_grad_tready, m_axis_label_tvalid);
    end
    if (checking) begin
      core_checked++;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(core_outputs[index])) begin
          core_unknown[index]++;
          if (core_first[index] < 0.0) begin
            core_first[index] = $realtime;
          end
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (in_reset && ((hclk_outputs & hclk_reset_mask) !== (hclk_reset_value & hclk_reset_mask))) begin
      reset_wrong++;
      $display("%t  in reset: hreadyout %b hresp %b irq %b", $realtime, s_ahb_hreadyout, s_ahb_hresp, irq);
    end
    if (checking) begin
      hclk_checked++;
      for (int index = 0; index < HCLK_OUTPUTS; index++) begin
        if ($isunknown(hclk_outputs[index])) begin
          hclk_unknown[index]++;
          if (hclk_first[index] < 0.0) begin
            hclk_first[index] = $realtime;
          end
        end
      end
    end
  end

  // ==========================================================================
  // ID read
  // ==========================================================================

  int id_misses;

  task automatic read_id(input string when);
    logic [31:0] data;
    logic        ready;
    logic        response;
    hsel   = 1'b1;
    haddr  = 12'h000;
    htrans = 2'b10;
    @(posedge hclk);
    #HOLD;
    hsel   = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    data     = s_ahb_hrdata;
    ready    = s_ahb_hreadyout;
    response = s_ahb_hresp;
    @(posedge hclk);
    #HOLD;
    if (ready === 1'b1 && response === 1'b0 && (data === ID_REVISION_A || data === ID_REVISION_B)) begin
      $display("ID read %s: 0x%08h OKAY", when, data);
    end else begin
      id_misses++;
      $display("ID read %s: FAIL hrdata %h hreadyout %b hresp %b", when, data, ready, response);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets go low together for the specification's minimum length,
  // after the clocks have run from the unknown start. hresetn rises just
  // after an hclk edge, as the fabric releases it.
  initial begin
    in_reset  = 1'b0;
    checking  = 1'b0;
    id_misses = 0;
    repeat (FREE_CYCLES) @(posedge hclk);
    #HOLD;
    core_rst_n   = 1'b0;
    hresetn      = 1'b0;
    hsel         = 1'b0;
    haddr        = '0;
    htrans       = 2'b00;
    hwrite       = 1'b0;
    hwdata       = '0;
    hready       = 1'b1;
    grad_tdata   = '0;
    grad_tvalid  = 1'b0;
    grad_tlast   = 1'b0;
    label_tready = 1'b1;
    #HOLD;
    in_reset = 1'b1;
    #(RESET_LENGTH - HOLD);
    in_reset   = 1'b0;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    checking   = 1'b1;
    $display("%t  both resets released after %.1f ns", $realtime, RESET_LENGTH);

    // First hclk cycle after the release
    read_id("in the first cycle");
    repeat (CHECK_CYCLES) @(posedge hclk);
    #HOLD;
    read_id("after the check window");
    checking = 1'b0;

    misses = id_misses + (reset_wrong > 0);
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (core_unknown[index] > 0) begin
        misses++;
        $display("%-20s unknown in %0d of %0d clk_core cycles, first at %.3f ns",
                 core_names[index], core_unknown[index], core_checked, core_first[index]);
      end
    end
    for (int index = 0; index < HCLK_OUTPUTS; index++) begin
      if (hclk_unknown[index] > 0) begin
        misses++;
        $display("%-20s unknown in %0d of %0d hclk cycles, first at %.3f ns",
                 hclk_names[index], hclk_unknown[index], hclk_checked, hclk_first[index]);
      end
    end
    $display("checked %0d control outputs over %0d clk_core and %0d hclk cycles after the release, %0d values wrong in reset",
             CORE_OUTPUTS + HCLK_OUTPUTS, core_checked, hclk_checked, reset_wrong);
    if (misses == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL %0d", misses);
    end
    $finish;
  end

endmodule
