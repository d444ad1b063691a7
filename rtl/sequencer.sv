// ============================================================================
// sequencer.sv
// Region phases, pass control and root gate enables
// ============================================================================

module sequencer
  import dormer_pkg::*;
#(
  parameter int WALKERS = 4
)
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                buffer_loaded,
  input  logic                buffer_loaded_id,
  output logic                buffer_free,
  output logic                buffer_free_id,
  input  logic                loader_busy,
  input  logic                input_valid,

  output logic                descent_start,
  output logic                descent_first,
  output logic                descent_forward,
  output logic                descent_buffer,
  input  logic                descent_done,
  input  logic                descent_again,

  output logic                passes_running,

  output logic                scan_clear,
  output logic                scan_start,
  input  logic                scan_idle,
  input  logic                scan_dispatch_available,

  input  logic [WALKERS-1:0]  walker_busy,

  output logic                readout_start,
  input  logic                readout_done,

  output logic                loader_gate_enable,
  output logic                descent_gate_enable,
  output logic                scan_gate_enable,
  output logic [WALKERS-1:0]  walker_gate_enable,
  output logic                readout_gate_enable,
  output logic                store_gate_enable,
  output logic                bank_gate_enable,

  output logic                busy,
  output logic                input_full,
  output logic                region_done,
  output logic                pass_limit,
  output logic [15:0]         last_cycles
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    PASS_START,
    PASS,
    WALK,
    READOUT_START,
    READOUT,
    FREE
  } phase_t;

  phase_t                      phase;
  logic [1:0]                  loaded;
  logic [PASS_COUNT_WIDTH-1:0] pass_count;
  logic                        walking;
  logic                        walk_finished;
  logic                        pass_finished;

  // ==========================================================================
  // Region phases
  // ==========================================================================

  // The loader fills the buffers alternately, so the region to process next
  // is in the buffer after the one last freed.
  //
  // The walk phase begins when pass 0 ends and runs beside the later passes.
  // WALK is what remains of it once the passes have ended. The descent's last
  // pending mark comes with its done pulse, so it is in the scan's bitmap by
  // the first cycle of WALK, when the walk's end is first judged.
  assign pass_finished = (phase == PASS) & descent_done;
  assign walk_finished = (phase == WALK) & scan_idle & ~(|walker_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= IDLE;
      loaded         <= '0;
      pass_count     <= '0;
      walking        <= 1'b0;
      passes_running <= 1'b0;
      scan_start     <= 1'b0;
      descent_buffer <= 1'b0;
      pass_limit     <= 1'b0;
      region_done    <= 1'b0;
    end else begin
      pass_limit  <= 1'b0;
      region_done <= 1'b0;
      scan_start  <= 1'b0;

      if (buffer_loaded) begin
        loaded[buffer_loaded_id] <= 1'b1;
      end

      case (phase)
        IDLE : begin
          if (loaded[descent_buffer]) begin
            phase <= CLEAR;
          end
        end

        CLEAR : begin
          phase          <= PASS_START;
          pass_count     <= '0;
          passes_running <= 1'b1;
        end

        PASS_START : begin
          phase <= PASS;
        end

        PASS : begin
          if (pass_finished) begin
            if (pass_count == 0) begin
              walking    <= 1'b1;
              scan_start <= 1'b1;
            end
            if (!descent_again) begin
              phase          <= WALK;
              passes_running <= 1'b0;
            end else if (pass_count == PASS_COUNT_WIDTH'(MAX_PASSES - 1)) begin
              phase          <= WALK;
              passes_running <= 1'b0;
              pass_limit     <= 1'b1;
            end else begin
              phase      <= PASS_START;
              pass_count <= pass_count + 1'b1;
            end
          end
        end

        WALK : begin
          if (walk_finished) begin
            phase   <= READOUT_START;
            walking <= 1'b0;
          end
        end

        READOUT_START : begin
          phase <= READOUT;
        end

        READOUT : begin
          if (readout_done) begin
            phase <= FREE;
          end
        end

        FREE : begin
          phase                  <= IDLE;
          loaded[descent_buffer] <= 1'b0;
          descent_buffer         <= ~descent_buffer;
          region_done            <= 1'b1;
        end

        default : begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign scan_clear      = (phase == CLEAR);
  assign descent_start   = (phase == PASS_START);
  assign descent_first   = (pass_count == 0);
  assign descent_forward = ~pass_count[0];
  assign readout_start   = (phase == READOUT_START);
  assign buffer_free     = (phase == FREE);
  assign buffer_free_id  = descent_buffer;

  // ==========================================================================
  // Root clock-gate enables
  // ==========================================================================

  // The descent's done output is a register that holds once its clock stops,
  // so it is used only in PASS, while the descent clock runs.
  assign loader_gate_enable  = input_valid | loader_busy;
  assign descent_gate_enable = (phase == PASS_START) | (phase == PASS);
  assign scan_gate_enable    = (phase == CLEAR)
                             | (phase == PASS_START)
                             | (phase == PASS)
                             | (phase == WALK);
  assign readout_gate_enable = (phase == READOUT_START) | (phase == READOUT);

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker_gate
    assign walker_gate_enable[w] = walking & (walker_busy[w] | scan_dispatch_available);
  end

  // A store or bank access that a unit issues in its last enabled cycle is
  // taken by the macro one edge later and captured at its output one edge
  // after that, so both gates stay open for two cycles after their users.
  logic       store_use;
  logic       bank_use;
  logic [1:0] store_tail;
  logic [1:0] bank_tail;

  assign store_use = loader_gate_enable | descent_gate_enable;
  assign bank_use  = descent_gate_enable
                   | scan_gate_enable
                   | readout_gate_enable
                   | (|walker_gate_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_tail <= '0;
      bank_tail  <= '0;
    end else begin
      store_tail <= {store_tail[0], store_use};
      bank_tail  <= {bank_tail[0], bank_use};
    end
  end

  assign store_gate_enable = store_use | (|store_tail);
  assign bank_gate_enable  = bank_use | (|bank_tail);

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [15:0] region_cycles;
  logic        region_seen;

  assign busy       = (phase != IDLE);
  assign input_full = &loaded;

  // LAST_CYCLES reads 0 until two regions have ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_cycles <= '0;
      region_seen   <= 1'b0;
      last_cycles   <= '0;
    end else if (region_done) begin
      region_cycles <= 16'd1;
      region_seen   <= 1'b1;
      if (region_seen) begin
        last_cycles <= region_cycles;
      end
    end else if (region_cycles != 16'hFFFF) begin
      region_cycles <= region_cycles + 1'b1;
    end
  end

endmodule
