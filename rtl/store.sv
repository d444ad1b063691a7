// ============================================================================
// store.sv
// Two region buffers with loader and descent ports
// ============================================================================

module store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic        write_buffer,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read,
  input  logic        read_buffer,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic [1:0]        macro_select;
  logic [1:0]        macro_write;
  logic [1:0][7:0]   macro_address;
  logic [1:0][63:0]  macro_read_data;
  logic              read_issued_buffer;
  logic [1:0][63:0]  captured_data;
  logic              captured_buffer;

  // ==========================================================================
  // Port steering
  // ==========================================================================

  // The loader fills only a free buffer and the descent reads only a loaded
  // one, so the two ports never meet on one macro.

  assign macro_write[0]   = write & ~write_buffer;
  assign macro_write[1]   = write &  write_buffer;
  assign macro_select[0]  = macro_write[0] | (read & ~read_buffer);
  assign macro_select[1]  = macro_write[1] | (read &  read_buffer);
  assign macro_address[0] = macro_write[0] ? write_address : read_address;
  assign macro_address[1] = macro_write[1] ? write_address : read_address;

  // ==========================================================================
  // Macros
  // ==========================================================================

  sram_store u_buffer_0 (
    .clk        (clk),
    .select     (macro_select[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (write_data),
    .read_data  (macro_read_data[0])
  );

  sram_store u_buffer_1 (
    .clk        (clk),
    .select     (macro_select[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (write_data),
    .read_data  (macro_read_data[1])
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================

  // Each macro has its own capture register at its pins, with nothing in
  // between, because the two buffers sit at opposite corners. A macro holds
  // its output between reads, so the registers need no enable.

  always_ff @(posedge clk) begin
    captured_data <= macro_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_buffer <= 1'b0;
      captured_buffer    <= 1'b0;
    end else begin
      read_issued_buffer <= read_buffer;
      captured_buffer    <= read_issued_buffer;
    end
  end

  assign read_data = captured_data[captured_buffer];

endmodule
