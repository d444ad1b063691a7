// ============================================================================
// regs.sv
// AHB-Lite register slave on hclk
// ============================================================================

module regs (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        control_enable,

  input  logic        core_ready,
  input  logic        status_busy,
  input  logic        status_input_full,
  input  logic [31:0] status_regions,
  input  logic [15:0] status_last_cycles,
  input  logic [23:0] status_errors,

  input  logic [3:0]  interrupt_event,
  output logic        irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [2:0]  OFFSET_ID          = 3'd0;
  localparam logic [2:0]  OFFSET_CONTROL     = 3'd1;
  localparam logic [2:0]  OFFSET_STATUS      = 3'd2;
  localparam logic [2:0]  OFFSET_IRQ_STATUS  = 3'd3;
  localparam logic [2:0]  OFFSET_IRQ_ENABLE  = 3'd4;
  localparam logic [2:0]  OFFSET_REGIONS     = 3'd5;
  localparam logic [2:0]  OFFSET_LAST_CYCLES = 3'd6;
  localparam logic [2:0]  OFFSET_ERRORS      = 3'd7;

  localparam logic [31:0] ID_VALUE           = 32'h5457_0041;
  localparam logic [2:0]  SIZE_WORD          = 3'b010;

  logic       transfer;
  logic       mapped;
  logic       word_access;
  logic       core_side;
  logic       access_error;

  logic       access_read;
  logic       access_write;
  logic [2:0] access_offset;
  logic       response_wait;
  logic       response_error;

  logic       write_control;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  // Every check is made on the address phase, so an ERROR response can start
  // with hreadyout low in the first data phase cycle.

  assign transfer     = hsel & hready & htrans[1];
  assign mapped       = haddr[11:5] == 7'd0;
  assign word_access  = (hsize == SIZE_WORD) & (haddr[1:0] == 2'b00);
  assign core_side    = haddr[4:2] >= OFFSET_REGIONS;
  assign access_error = ~mapped | ~word_access | (core_side & ~core_ready);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      access_read   <= 1'b0;
      access_write  <= 1'b0;
      access_offset <= 3'd0;
    end else if (hready) begin
      access_read   <= transfer & ~hwrite & ~access_error;
      access_write  <= transfer &  hwrite & ~access_error;
      access_offset <= haddr[4:2];
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      response_wait  <= 1'b0;
      response_error <= 1'b0;
    end else if (response_wait) begin
      response_wait  <= 1'b0;
      response_error <= 1'b1;
    end else begin
      response_wait  <= transfer & access_error;
      response_error <= transfer & access_error;
    end
  end

  assign hreadyout = ~response_wait;
  assign hresp     = response_error;

  // ==========================================================================
  // Writes
  // ==========================================================================

  assign write_control    = access_write & (access_offset == OFFSET_CONTROL);
  assign write_irq_status = access_write & (access_offset == OFFSET_IRQ_STATUS);
  assign write_irq_enable = access_write & (access_offset == OFFSET_IRQ_ENABLE);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      control_enable <= 1'b0;
      irq_enable     <= 4'd0;
    end else begin
      if (write_control) begin
        control_enable <= hwdata[0];
      end
      if (write_irq_enable) begin
        irq_enable <= hwdata[3:0];
      end
    end
  end

  // An event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 4'd0;
    end else if (write_irq_status) begin
      irq_status <= (irq_status & ~hwdata[3:0]) | interrupt_event;
    end else begin
      irq_status <= irq_status | interrupt_event;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    hrdata = 32'd0;
    if (access_read) begin
      case (access_offset)
        OFFSET_ID          : hrdata = ID_VALUE;
        OFFSET_CONTROL     : hrdata = {31'd0, control_enable};
        OFFSET_STATUS      : hrdata = {29'd0, core_ready, core_ready & status_input_full, core_ready & status_busy};
        OFFSET_IRQ_STATUS  : hrdata = {28'd0, irq_status};
        OFFSET_IRQ_ENABLE  : hrdata = {28'd0, irq_enable};
        OFFSET_REGIONS     : hrdata = status_regions;
        OFFSET_LAST_CYCLES : hrdata = {16'd0, status_last_cycles};
        OFFSET_ERRORS      : hrdata = {8'd0, status_errors};
      endcase
    end
  end

endmodule
