// ============================================================================
// xbar.sv
// Label bank arbiters and crossbar
// ============================================================================

module xbar
  import dormer_pkg::*;
#(
  parameter int WALKERS = 4
)
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             descent_request,
  input  logic                             descent_write,
  input  logic [BANKS-1:0]                 descent_write_enable,
  input  logic [QUAD_ADDRESS_WIDTH-1:0]    descent_address,
  input  logic [QUAD_WIDTH-1:0]            descent_write_data,
  output logic                             descent_grant,

  input  logic                             scan_request,
  input  logic [QUAD_ADDRESS_WIDTH-1:0]    scan_address,
  output logic                             scan_grant,

  input  logic                             readout_request,
  input  logic [QUAD_ADDRESS_WIDTH-1:0]    readout_address,
  output logic                             readout_grant,

  output logic [QUAD_WIDTH-1:0]            quad_read_data,

  input  logic [WALKERS-1:0]               walker_request,
  input  logic [WALKERS-1:0]               walker_write,
  input  logic [WALKERS-1:0][10:0]         walker_address,
  input  logic [WALKERS-1:0][15:0]         walker_write_data,
  input  logic [WALKERS-1:0][15:0]         walker_write_mask,
  output logic [WALKERS-1:0]               walker_grant,
  output logic [WALKERS-1:0][15:0]         walker_read_data,

  output logic [BANKS-1:0]                 bank_select,
  output logic [BANKS-1:0]                 bank_write,
  output logic [BANKS-1:0][8:0]            bank_address,
  output logic [BANKS-1:0][15:0]           bank_write_data,
  output logic [BANKS-1:0][15:0]           bank_write_mask,
  input  logic [BANKS-1:0][15:0]           bank_read_data
);

  localparam int POINTER_WIDTH = (WALKERS > 1) ? $clog2(WALKERS) : 1;

  // ==========================================================================
  // Quad requesters
  // ==========================================================================

  // The descent, the scan and the readout are served in that order of
  // priority. A descent write takes only the banks it writes, every other
  // quad access all four, and the walkers share the banks left over. All of
  // these requests come straight from flip-flops, so the bank use is settled
  // early and each walker grant stays one gate level away from it.
  logic             quad_active;
  logic [BANKS-1:0] quad_banks;

  assign quad_active   = descent_request | scan_request | readout_request;
  assign descent_grant = descent_request;
  assign scan_grant    = scan_request & ~descent_request;
  assign readout_grant = readout_request & ~descent_request & ~scan_request;

  // ==========================================================================
  // Walker arbiters, one per bank
  // ==========================================================================

  logic [WALKERS-1:0][1:0]                  walker_bank;
  logic [WALKERS-1:0][8:0]                  walker_quad;
  logic [BANKS-1:0][WALKERS-1:0]            bank_request;
  logic [BANKS-1:0][WALKERS-1:0]            bank_grant;
  logic [BANKS-1:0][POINTER_WIDTH-1:0]      bank_pointer;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker_decode
    assign walker_bank[w] = pixel_bank(walker_address[w]);
    assign walker_quad[w] = pixel_quad(walker_address[w]);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_arbiter
    logic [WALKERS-1:0] upper;
    logic [WALKERS-1:0] upper_request;
    logic [WALKERS-1:0] winner;

    for (genvar w = 0; w < WALKERS; w++) begin : g_request
      assign bank_request[b][w] = walker_request[w] & (walker_bank[w] == 2'(b));
      assign upper[w]           = (w >= bank_pointer[b]);
    end

    assign upper_request = bank_request[b] & upper;

    // Lowest requester at or above the pointer, else the lowest below it
    always_comb begin
      winner = '0;
      if (|upper_request) begin
        winner = upper_request & (~upper_request + 1'b1);
      end else begin
        winner = bank_request[b] & (~bank_request[b] + 1'b1);
      end
    end

    assign bank_grant[b] = quad_banks[b] ? '0 : winner;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_pointer[b] <= '0;
      end else begin
        for (int w = 0; w < WALKERS; w++) begin
          if (bank_grant[b][w]) begin
            bank_pointer[b] <= (w == WALKERS - 1) ? '0 : POINTER_WIDTH'(w + 1);
          end
        end
      end
    end
  end

  logic [WALKERS-1:0][BANKS-1:0] grant_by_walker;

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker_grant
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign grant_by_walker[w][b] = bank_grant[b][w];
    end
    assign walker_grant[w] = |grant_by_walker[w];
  end

  // ==========================================================================
  // Crossbar to the bank pins
  // ==========================================================================

  logic [QUAD_ADDRESS_WIDTH-1:0] quad_address;
  logic                          quad_write;
  logic [BANKS-1:0]              quad_select;

  assign quad_address = descent_request ? descent_address
                      : scan_request    ? scan_address
                      :                   readout_address;

  assign quad_write = descent_request & descent_write;

  // A descent write leaves the banks whose record did not change to the walkers
  assign quad_select = quad_write ? descent_write_enable : '1;
  assign quad_banks  = quad_active ? quad_select : '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_pins
    logic [WALKERS-1:0] grant;
    logic               write;
    logic [8:0]         address;
    logic [15:0]        write_data;
    logic [15:0]        write_mask;

    assign grant = bank_grant[b];

    // AND-OR selection, since at most one walker holds the bank
    always_comb begin
      write      = 1'b0;
      address    = '0;
      write_data = '0;
      write_mask = '0;
      for (int w = 0; w < WALKERS; w++) begin
        write      = write      | (grant[w] & walker_write[w]);
        address    = address    | ({9{grant[w]}}  & walker_quad[w]);
        write_data = write_data | ({16{grant[w]}} & walker_write_data[w]);
        write_mask = write_mask | ({16{grant[w]}} & walker_write_mask[w]);
      end
    end

    assign bank_select[b]     = quad_banks[b] | (|grant);
    assign bank_write[b]      = quad_banks[b] ? quad_write : write;
    assign bank_address[b]    = quad_banks[b] ? quad_address : address;
    assign bank_write_data[b] = quad_banks[b] ? descent_write_data[16*b +: 16] : write_data;
    assign bank_write_mask[b] = quad_banks[b] ? 16'hFFFF : write_mask;
  end

  // ==========================================================================
  // Read data return
  // ==========================================================================

  // Each walker's read comes back from the bank it was granted two cycles
  // earlier, selected by a one-hot tag. The tag is held twice so that no tag
  // bit drives more than eleven gates. The copy for the flag and direction
  // bits, which the walker decodes in its one-cycle step, follows the bank of
  // every cycle. The copy for the label bits is cleared when no read was
  // granted, which also keeps synthesis from merging the two.
  logic [WALKERS-1:0][1:0]       tag_bank;
  logic [WALKERS-1:0]            tag_read;
  logic [WALKERS-1:0][BANKS-1:0] tag_decode;
  logic [WALKERS-1:0][BANKS-1:0] tag_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_bank   <= '0;
      tag_read   <= '0;
      tag_decode <= '0;
      tag_label  <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        tag_bank[w]   <= walker_bank[w];
        tag_read[w]   <= walker_grant[w] & ~walker_write[w];
        tag_decode[w] <= BANKS'(1) << tag_bank[w];
        tag_label[w]  <= tag_read[w] ? BANKS'(1) << tag_bank[w] : '0;
      end
    end
  end

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker_read
    logic [BANKS-1:0][15:0] term;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign term[b] = {{5{tag_decode[w][b]}}, {11{tag_label[w][b]}}} & bank_read_data[b];
    end

    assign walker_read_data[w] = term[0] | term[1] | term[2] | term[3];
  end

  assign quad_read_data = bank_read_data;

endmodule
