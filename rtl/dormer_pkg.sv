// ============================================================================
// dormer_pkg.sv
// Common sizes, record fields and neighbour codes
// ============================================================================

package dormer_pkg;

  // ==========================================================================
  // Region and memory sizes
  // ==========================================================================

  localparam int REGION_COLUMNS       = 64;
  localparam int REGION_ROWS          = 32;
  localparam int PIXEL_ADDRESS_WIDTH  = 11;
  localparam int QUAD_ADDRESS_WIDTH   = 9;
  localparam int QUADS                = 512;
  localparam int QUAD_ROWS            = 16;
  localparam int QUAD_COLUMNS         = 32;
  localparam int BANKS                = 4;
  localparam int RECORD_WIDTH         = 16;
  localparam int QUAD_WIDTH           = BANKS * RECORD_WIDTH;
  localparam int STACK_DEPTH          = 256;
  localparam int STACK_ADDRESS_WIDTH  = 8;
  localparam int DISPATCH_DEPTH       = 8;
  // A plateau never needs more passes than this, so the limit is a guard
  // that no region reaches
  localparam int MAX_PASSES           = 1024;
  localparam int PASS_COUNT_WIDTH     = $clog2(MAX_PASSES);
  localparam int WALK_READ_LIMIT      = 2047;

  // ==========================================================================
  // Record fields
  // ==========================================================================

  localparam int DIR_MSB    = 15;
  localparam int DIR_LSB    = 13;
  localparam int FLAGS_MSB  = 12;
  localparam int FLAGS_LSB  = 11;
  localparam int LABEL_MSB  = 10;
  localparam int LABEL_LSB  = 0;

  localparam logic [1:0] FLAGS_POINTER  = 2'b00;
  localparam logic [1:0] FLAGS_PENDING  = 2'b01;
  localparam logic [1:0] FLAGS_LABELED  = 2'b10;
  localparam logic [1:0] FLAGS_MINIMUM  = 2'b11;

  // A walker rewrites flags and label and leaves the direction alone
  localparam logic [15:0] LABEL_WRITE_MASK = 16'h1FFF;

  // ==========================================================================
  // Neighbour codes, in raster order of the neighbour
  // ==========================================================================

  localparam logic [2:0] NEIGHBOUR_UL  = 3'd0;
  localparam logic [2:0] NEIGHBOUR_U   = 3'd1;
  localparam logic [2:0] NEIGHBOUR_UR  = 3'd2;
  localparam logic [2:0] NEIGHBOUR_L   = 3'd3;
  localparam logic [2:0] NEIGHBOUR_R   = 3'd4;
  localparam logic [2:0] NEIGHBOUR_DL  = 3'd5;
  localparam logic [2:0] NEIGHBOUR_D   = 3'd6;
  localparam logic [2:0] NEIGHBOUR_DR  = 3'd7;

  // Row step: -1 for codes 0 to 2, 0 for 3 and 4, +1 for 5 to 7
  function automatic logic neighbour_up(input logic [2:0] code);
    return code <= NEIGHBOUR_UR;
  endfunction

  function automatic logic neighbour_down(input logic [2:0] code);
    return code >= NEIGHBOUR_DL;
  endfunction

  // Column step: -1 for codes 0, 3, 5, 0 for 1 and 6, +1 for 2, 4, 7
  function automatic logic neighbour_left(input logic [2:0] code);
    return (code == NEIGHBOUR_UL) | (code == NEIGHBOUR_L) | (code == NEIGHBOUR_DL);
  endfunction

  function automatic logic neighbour_right(input logic [2:0] code);
    return (code == NEIGHBOUR_UR) | (code == NEIGHBOUR_R) | (code == NEIGHBOUR_DR);
  endfunction

  // Pixel address offset, 64 * dy + dx
  function automatic logic [PIXEL_ADDRESS_WIDTH-1:0] neighbour_offset(input logic [2:0] code);
    case (code)
      NEIGHBOUR_UL : return -11'sd65;
      NEIGHBOUR_U  : return -11'sd64;
      NEIGHBOUR_UR : return -11'sd63;
      NEIGHBOUR_L  : return -11'sd1;
      NEIGHBOUR_R  : return  11'sd1;
      NEIGHBOUR_DL : return  11'sd63;
      NEIGHBOUR_D  : return  11'sd64;
      default      : return  11'sd65;
    endcase
  endfunction

  // ==========================================================================
  // Pointer direction against forward quad order
  // ==========================================================================

  // Whether the target of a pixel at quad position TL, TR, BL or BR lies in
  // a later quad in forward quad order. A pixel at TL never points there.
  function automatic logic target_in_later_quad(input logic [1:0] position, input logic [2:0] code);
    case (position)
      2'd1    : return (code == NEIGHBOUR_R) | (code == NEIGHBOUR_DR);
      2'd2    : return code >= NEIGHBOUR_DL;
      2'd3    : return (code >= NEIGHBOUR_R) | (code == NEIGHBOUR_UR);
      default : return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Pixel address to bank and quad address
  // ==========================================================================

  function automatic logic [1:0] pixel_bank(input logic [PIXEL_ADDRESS_WIDTH-1:0] address);
    return {address[6], address[0]};
  endfunction

  function automatic logic [QUAD_ADDRESS_WIDTH-1:0] pixel_quad(input logic [PIXEL_ADDRESS_WIDTH-1:0] address);
    return {address[10:7], address[5:1]};
  endfunction

endpackage
