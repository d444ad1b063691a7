// ============================================================================
// top_smoke_tb.sv
// One region through the top level
// ============================================================================

`timescale 1ns/1ps

module top_smoke_tb;

  localparam real    CORE_PERIOD    = 8.333;
  localparam real    HCLK_PERIOD    = 10.0;
  localparam int     GRAD_BEATS     = 256;
  localparam int     LABEL_BEATS    = 512;
  localparam int     TIMEOUT_CYCLES = 200000;
  localparam int     FILE_REGIONS   = 30;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_REGIONS = 12'h014;

  logic        clk_core = 1'b0;
  logic        hclk     = 1'b0;
  logic        core_rst_n;
  logic        hresetn;

  logic [63:0] grad_tdata;
  logic        grad_tvalid;
  logic        grad_tlast;
  logic        grad_tready;

  logic [63:0] label_tdata;
  logic        label_tvalid;
  logic        label_tlast;
  logic        label_tready;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  logic [7:0]  scan_out;

  logic [63:0] grad_beats  [FILE_REGIONS * GRAD_BEATS];
  logic [63:0] label_beats [FILE_REGIONS * LABEL_BEATS];

  int          regions;
  int          received;
  int          mismatches;
  int          tlast_faults;
  longint      core_cycle;
  longint      first_end;
  longint      last_end;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(HCLK_PERIOD / 2.0) hclk     = ~hclk;

  // ==========================================================================
  // Design
  // ==========================================================================

  dormer #(
    .WALKERS (4)
  ) u_dormer (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .s_axis_grad_tdata   (grad_tdata),
    .s_axis_grad_tvalid  (grad_tvalid),
    .s_axis_grad_tlast   (grad_tlast),
    .s_axis_grad_tready  (grad_tready),
    .m_axis_label_tdata  (label_tdata),
    .m_axis_label_tvalid (label_tvalid),
    .m_axis_label_tlast  (label_tlast),
    .m_axis_label_tready (label_tready),
    .s_ahb_hsel          (hsel),
    .s_ahb_haddr         (haddr),
    .s_ahb_htrans        (htrans),
    .s_ahb_hwrite        (hwrite),
    .s_ahb_hsize         (hsize),
    .s_ahb_hwdata        (hwdata),
    .s_ahb_hready        (hreadyout),
    .s_ahb_hrdata        (hrdata),
    .s_ahb_hreadyout     (hreadyout),
    .s_ahb_hresp         (hresp),
    .irq                 (irq),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic ahb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output logic error);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'b010;
    wait_ready();
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write_data;
    @(negedge hclk);
    while (!hreadyout) @(negedge hclk);
    read_data = hrdata;
    error     = hresp;
    @(posedge hclk);
  endtask

  // Signals are sampled on the falling edge, clear of the registers' updates
  task automatic wait_ready();
    logic ready;
    do begin
      @(negedge hclk);
      ready = hreadyout;
      @(posedge hclk);
    end while (!ready);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic        error;
    ahb_transfer(1'b1, address, data, unused_data, error);
    if (error) begin
      $display("ERROR: AHB write to 0x%03h answered ERROR", address);
      mismatches++;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_transfer(1'b0, address, 32'd0, data, error);
  endtask

  // ==========================================================================
  // Label stream sink
  // ==========================================================================

  always @(posedge clk_core) begin
    core_cycle++;
    if (label_tvalid && label_tready && label_tlast) begin
      if (received < LABEL_BEATS) begin
        first_end = core_cycle;
      end
      last_end = core_cycle;
    end
    if (label_tvalid && label_tready) begin
      if (received < regions * LABEL_BEATS && label_tdata !== label_beats[received]) begin
        if (mismatches < 10) begin
          $display("ERROR: label beat %0d is %016h, expected %016h", received, label_tdata, label_beats[received]);
        end
        mismatches++;
      end
      if (label_tlast !== (received % LABEL_BEATS == LABEL_BEATS - 1)) begin
        tlast_faults++;
      end
      received++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic        error;
    int          cycles;

    regions = 1;
    void'($value$plusargs("regions=%d", regions));
    $readmemh("tests/cases/workload_grad.hex", grad_beats);
    $readmemh("tests/cases/workload_label.hex", label_beats);

    received     = 0;
    core_cycle   = 0;
    first_end    = 0;
    last_end     = 0;
    mismatches   = 0;
    tlast_faults = 0;
    core_rst_n   = 1'b0;
    hresetn      = 1'b0;
    grad_tdata   = 64'd0;
    grad_tvalid  = 1'b0;
    grad_tlast   = 1'b0;
    label_tready = 1'b1;
    hsel         = 1'b0;
    haddr        = 12'd0;
    htrans       = 2'b00;
    hwrite       = 1'b0;
    hsize        = 3'b010;
    hwdata       = 32'd0;

    // Reset
    repeat (8) @(posedge hclk);
    #1;
    hresetn    = 1'b1;
    core_rst_n = 1'b1;

    // Identification and core ready
    ahb_read(ADDR_ID, data, error);
    if (error || data !== 32'h5457_0041) begin
      $display("ERROR: ID reads %08h, error %0d", data, error);
      mismatches++;
    end

    cycles = 0;
    do begin
      ahb_read(ADDR_STATUS, data, error);
      cycles++;
    end while (!data[2] && cycles < 100);
    if (!data[2]) begin
      $display("ERROR: STATUS.CORE_READY never rose");
      mismatches++;
    end

    ahb_write(ADDR_CONTROL, 32'd1);

    // Gradient beats, one region unless asked for more
    @(posedge clk_core);
    for (int n = 0; n < regions * GRAD_BEATS; n++) begin
      logic accepted;
      #1;
      grad_tdata  = grad_beats[n];
      grad_tvalid = 1'b1;
      grad_tlast  = (n % GRAD_BEATS == GRAD_BEATS - 1);
      do begin
        @(negedge clk_core);
        accepted = grad_tready;
        @(posedge clk_core);
      end while (!accepted);
    end
    #1;
    grad_tvalid = 1'b0;
    grad_tlast  = 1'b0;

    cycles = 0;
    while (received < regions * LABEL_BEATS && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end

    repeat (50) @(posedge hclk);
    ahb_read(ADDR_REGIONS, data, error);
    if (error || data !== regions) begin
      $display("ERROR: REGIONS reads %0d, error %0d", data, error);
      mismatches++;
    end

    if (received != regions * LABEL_BEATS || mismatches != 0 || tlast_faults != 0) begin
      $display("FAIL: %0d label beats, %0d mismatches, %0d tlast faults", received, mismatches, tlast_faults);
      $fatal(1);
    end
    if (regions > 1) begin
      $display("mean cycles between region ends: %0d", (last_end - first_end) / (regions - 1));
    end
    $display("PASS: %0d label beats match", received);
    $finish;
  end

endmodule
