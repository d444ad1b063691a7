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

  // Descent, scan and readout take all four banks together, so they share one
  // round-robin arbiter. A quad request always wins over the walkers, which
  // keeps dispatch from starving and keeps the walker requests out of the
  // quad decision.

  logic [2:0] quad_request;
  logic [2:0] quad_priority;
  logic [2:0] quad_winner;
  logic       quad_active;

  assign quad_request = {readout_request, scan_request, descent_request};

  always_comb begin
    quad_winner = '0;
    case (quad_priority)
      3'b010 : begin
        if      (quad_request[1]) quad_winner = 3'b010;
        else if (quad_request[2]) quad_winner = 3'b100;
        else if (quad_request[0]) quad_winner = 3'b001;
      end
      3'b100 : begin
        if      (quad_request[2]) quad_winner = 3'b100;
        else if (quad_request[0]) quad_winner = 3'b001;
        else if (quad_request[1]) quad_winner = 3'b010;
      end
      default : begin
        if      (quad_request[0]) quad_winner = 3'b001;
        else if (quad_request[1]) quad_winner = 3'b010;
        else if (quad_request[2]) quad_winner = 3'b100;
      end
    endcase
  end

  assign quad_active   = |quad_request;
  assign descent_grant = quad_winner[0];
  assign scan_grant    = quad_winner[1];
  assign readout_grant = quad_winner[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_priority <= 3'b001;
    end else begin
      if (quad_active) begin
        quad_priority <= {quad_winner[1:0], quad_winner[2]};
      end
    end
  end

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

    assign bank_grant[b] = quad_active ? '0 : winner;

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

  assign quad_address = ({QUAD_ADDRESS_WIDTH{quad_winner[0]}} & descent_address)
                      | ({QUAD_ADDRESS_WIDTH{quad_winner[1]}} & scan_address)
                      | ({QUAD_ADDRESS_WIDTH{quad_winner[2]}} & readout_address);

  assign quad_write = quad_winner[0] & descent_write;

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

    assign bank_select[b]     = quad_active | (|grant);
    assign bank_write[b]      = quad_active ? quad_write : write;
    assign bank_address[b]    = quad_active ? quad_address : address;
    assign bank_write_data[b] = quad_active ? descent_write_data[16*b +: 16] : write_data;
    assign bank_write_mask[b] = quad_active ? 16'hFFFF : write_mask;
  end

  // ==========================================================================
  // Read data return
  // ==========================================================================

  // Each walker's read comes back from the bank it was granted two cycles
  // earlier. The bank index is registered every cycle, since only the cycles
  // that follow a grant are used.
  logic [WALKERS-1:0][1:0] walker_bank_delay_1;
  logic [WALKERS-1:0][1:0] walker_bank_delay_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walker_bank_delay_1 <= '0;
      walker_bank_delay_2 <= '0;
    end else begin
      walker_bank_delay_1 <= walker_bank;
      walker_bank_delay_2 <= walker_bank_delay_1;
    end
  end

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker_read
    assign walker_read_data[w] = bank_read_data[walker_bank_delay_2[w]];
  end

  assign quad_read_data = bank_read_data;

endmodule
