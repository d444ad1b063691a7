// ============================================================================
// dormer_tb_pkg.sv
// Register map, revision constants and case files
// ============================================================================

`timescale 1ns/1ps

package dormer_tb_pkg;

  // --------------------------------------------------------------------------
  // Revision
  // --------------------------------------------------------------------------

  // Revision B reads 0x5457_0042, keeps CONTROL.DELTA (mask 0x0000_0F01) and
  // takes its functional region from the delta-15 case. Revision A runs the
  // same region from the delta-0 case with DELTA written as 15.
  localparam logic [31:0] ID_VALUE          = 32'h5457_0041;
  localparam logic [31:0] CONTROL_MASK      = 32'h0000_0001;
  localparam string       REVISION_CASE     = "revb_d0";
  localparam int          REVISION_REGION   = 0;

  localparam bit          DELTA_IMPLEMENTED = (CONTROL_MASK[11:8] != 4'h0);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_REGIONS     = 12'h014;
  localparam logic [11:0] ADDR_LAST_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_ERRORS      = 12'h01C;

  localparam logic [31:0] CONTROL_ENABLE   = 32'h0000_0001;

  localparam logic [31:0] STATUS_BUSY       = 32'h0000_0001;
  localparam logic [31:0] STATUS_INPUT_FULL = 32'h0000_0002;
  localparam logic [31:0] STATUS_CORE_READY = 32'h0000_0004;

  localparam logic [31:0] IRQ_REGION_DONE  = 32'h0000_0001;
  localparam logic [31:0] IRQ_WALK_ERROR   = 32'h0000_0002;
  localparam logic [31:0] IRQ_PASS_LIMIT   = 32'h0000_0004;
  localparam logic [31:0] IRQ_TLAST_ERROR  = 32'h0000_0008;
  localparam logic [31:0] IRQ_ALL          = 32'h0000_000F;

  localparam logic [2:0]  SIZE_BYTE        = 3'b000;
  localparam logic [2:0]  SIZE_HALF        = 3'b001;
  localparam logic [2:0]  SIZE_WORD        = 3'b010;
  localparam logic [2:0]  SIZE_DOUBLE      = 3'b011;

  // --------------------------------------------------------------------------
  // Region and timing
  // --------------------------------------------------------------------------

  localparam int     GRAD_BEATS     = 256;
  localparam int     LABEL_BEATS    = 512;
  localparam int     MAX_REGIONS    = 128;
  localparam int     FIGURE_REGIONS = 16;

  localparam real    HCLK_PERIOD_NS = 10.0;
  localparam real    RESET_NS       = 40.0;
  localparam longint STALL_CYCLES   = 40000;

  // Crossing bound and crossing release, in hclk cycles
  localparam int     CROSSING_HCLK  = 24;
  localparam int     RELEASE_HCLK   = 2;

  // A handshake word is captured on the third edge of the receiving clock,
  // after the two synchronizer stages
  localparam int     HANDSHAKE_EDGES = 3;

  // Each half of the crossings enters its reset at the second or third
  // rising edge of its own clock after either reset falls
  localparam int     CROSSING_ENTRY_EDGES = 3;

  // Output budget of the AHB-Lite port after the rising hclk edge
  localparam real    AHB_OUTPUT_NS  = 4.5;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  // The short region is the flat one, which ends after pass 0. The idle
  // wake run takes short regions without walks (flat, ramp_left, ramp_up)
  // and regions with walks (merging_chains, and r1_plateau and
  // closed_pairs, whose walks run beside their second pass) in turn.
  localparam string CASE_DIRECTORY  = "tests/cases/";
  localparam string SHORT_CASE      = "directed";
  localparam int    SHORT_REGION    = 2;
  localparam int    SHORT_TURNS [3] = '{2, 6, 8};
  localparam int    WALK_TURNS  [3] = '{14, 0, 13};

  localparam int    WORKLOAD_CASES = 1;
  localparam int    DIRECTED_CASES = 4;
  localparam int    PLATEAU_CASES  = 2;

  function automatic string workload_case(input int index);
    case (index)
      0:       return "workload";
      default: return "";
    endcase
  endfunction

  function automatic string directed_case(input int index);
    case (index)
      0:       return "directed";
      1:       return "revb_d0";
      2:       return "revb_d3";
      3:       return "revb_d15";
      default: return "";
    endcase
  endfunction

  function automatic string plateau_case(input int index);
    case (index)
      0:       return "serpentine";
      1:       return "low_noise";
      default: return "";
    endcase
  endfunction

endpackage
