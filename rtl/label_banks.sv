// ============================================================================
// label_banks.sv
// Four label bank macros with output registers
// ============================================================================

module label_banks
  import dormer_pkg::*;
(
  input  logic                         clk,

  input  logic [BANKS-1:0]             bank_select,
  input  logic [BANKS-1:0]             bank_write,
  input  logic [BANKS-1:0][8:0]        bank_address,
  input  logic [BANKS-1:0][15:0]       bank_write_data,
  input  logic [BANKS-1:0][15:0]       bank_write_mask,
  output logic [BANKS-1:0][15:0]       bank_read_data
);

  logic [BANKS-1:0][15:0] macro_read_data;

  // ==========================================================================
  // Macros
  // ==========================================================================

  sram_bank u_bank_0 (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0]),
    .read_data  (macro_read_data[0])
  );

  sram_bank u_bank_1 (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1]),
    .read_data  (macro_read_data[1])
  );

  sram_bank u_bank_2 (
    .clk        (clk),
    .select     (bank_select[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .write_mask (bank_write_mask[2]),
    .read_data  (macro_read_data[2])
  );

  sram_bank u_bank_3 (
    .clk        (clk),
    .select     (bank_select[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .write_mask (bank_write_mask[3]),
    .read_data  (macro_read_data[3])
  );

  // ==========================================================================
  // Output registers at the macro edge
  // ==========================================================================

  // Nothing stands between a macro output and its register. The macro holds
  // its output from one read to the next, so the register needs no enable.
  always_ff @(posedge clk) begin
    bank_read_data <= macro_read_data;
  end

endmodule
