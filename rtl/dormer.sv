// ============================================================================
// dormer.sv
// Toboggan watershed segmentation engine, top level
// ============================================================================

module dormer
  import dormer_pkg::*;
#(
  parameter int WALKERS = 4
)
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [63:0] s_axis_grad_tdata,
  input  logic        s_axis_grad_tvalid,
  input  logic        s_axis_grad_tlast,
  output logic        s_axis_grad_tready,

  output logic [63:0] m_axis_label_tdata,
  output logic        m_axis_label_tvalid,
  output logic        m_axis_label_tlast,
  input  logic        m_axis_label_tready,

  input  logic        s_ahb_hsel,
  input  logic [11:0] s_ahb_haddr,
  input  logic [1:0]  s_ahb_htrans,
  input  logic        s_ahb_hwrite,
  input  logic [2:0]  s_ahb_hsize,
  input  logic [31:0] s_ahb_hwdata,
  input  logic        s_ahb_hready,
  output logic [31:0] s_ahb_hrdata,
  output logic        s_ahb_hreadyout,
  output logic        s_ahb_hresp,

  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STATUS_WIDTH = 74;
  localparam int EVENTS       = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic hclk_domain;
  logic core_reset_n;
  logic crossing_reset_n;
  logic core_crossing_reset_n;
  logic hclk_crossing_reset_n;
  logic test_enable;
  logic control_clock;

  assign test_enable = test_mode | scan_en;

  // Test mode runs the hclk domain from clk_core for scan shift.
  clock_mux u_hclk_mux (
    .select    (test_mode),
    .clock_0   (hclk),
    .clock_1   (clk_core),
    .clock_out (hclk_domain)
  );

  // The control gate never closes. The sequencer, the status counters, the
  // core halves of the crossings and the core reset synchronizers pass it so
  // that every clk_core branch has one root gate and the tree balances
  // branches of one structure.
  clock_gate u_control_gate (
    .enable      (1'b1),
    .test_enable (test_enable),
    .clock_in    (clk_core),
    .clock_out   (control_clock)
  );

  reset_synchronizer u_core_reset (
    .clk       (control_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // Either reset clears both halves of every crossing. Each half enters and
  // leaves reset on its own clock, so no output of one domain changes between
  // the other domain's edges, and no toggle or handshake is left out of step.
  assign crossing_reset_n = core_rst_n & hresetn;

  crossing_reset u_core_crossing_reset (
    .clk       (control_clock),
    .rst_n_in  (crossing_reset_n),
    .test_mode (test_mode),
    .rst_n_out (core_crossing_reset_n)
  );

  crossing_reset u_hclk_crossing_reset (
    .clk       (hclk_domain),
    .rst_n_in  (crossing_reset_n),
    .test_mode (test_mode),
    .rst_n_out (hclk_crossing_reset_n)
  );

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  logic               loader_gate_enable;
  logic               descent_gate_enable;
  logic               scan_gate_enable;
  logic [WALKERS-1:0] walker_gate_enable;
  logic               readout_gate_enable;
  logic               store_gate_enable;
  logic               bank_gate_enable;

  logic               loader_clock;
  logic               descent_clock;
  logic               scan_clock;
  logic [WALKERS-1:0] walker_clock;
  logic               readout_clock;
  logic               store_clock;
  logic               bank_clock;

  clock_gate u_loader_gate (
    .enable      (loader_gate_enable),
    .test_enable (test_enable),
    .clock_in    (clk_core),
    .clock_out   (loader_clock)
  );

  clock_gate u_descent_gate (
    .enable      (descent_gate_enable),
    .test_enable (test_enable),
    .clock_in    (clk_core),
    .clock_out   (descent_clock)
  );

  clock_gate u_scan_gate (
    .enable      (scan_gate_enable),
    .test_enable (test_enable),
    .clock_in    (clk_core),
    .clock_out   (scan_clock)
  );

  clock_gate u_walker_gate [WALKERS-1:0] (
    .enable      (walker_gate_enable),
    .test_enable (test_enable),
    .clock_in    (clk_core),
    .clock_out   (walker_clock)
  );

  clock_gate u_readout_gate (
    .enable      (readout_gate_enable),
    .test_enable (test_enable),
    .clock_in    (clk_core),
    .clock_out   (readout_clock)
  );

  clock_gate u_store_gate (
    .enable      (store_gate_enable),
    .test_enable (test_enable),
    .clock_in    (clk_core),
    .clock_out   (store_clock)
  );

  clock_gate u_bank_gate (
    .enable      (bank_gate_enable),
    .test_enable (test_enable),
    .clock_in    (clk_core),
    .clock_out   (bank_clock)
  );

  // ==========================================================================
  // Loader and store
  // ==========================================================================

  logic        control_enable_core;
  logic        store_write;
  logic        store_write_buffer;
  logic [7:0]  store_write_address;
  logic [63:0] store_write_data;
  logic        store_read;
  logic        store_read_buffer;
  logic [7:0]  store_read_address;
  logic [63:0] store_read_data;
  logic        buffer_loaded;
  logic        buffer_loaded_id;
  logic        buffer_free;
  logic        buffer_free_id;
  logic        loader_busy;
  logic        tlast_error;

  loader u_loader (
    .clk              (loader_clock),
    .rst_n            (core_reset_n),
    .enable           (control_enable_core),
    .s_axis_tdata     (s_axis_grad_tdata),
    .s_axis_tvalid    (s_axis_grad_tvalid),
    .s_axis_tlast     (s_axis_grad_tlast),
    .s_axis_tready    (s_axis_grad_tready),
    .store_write      (store_write),
    .store_buffer     (store_write_buffer),
    .store_address    (store_write_address),
    .store_data       (store_write_data),
    .buffer_loaded    (buffer_loaded),
    .buffer_loaded_id (buffer_loaded_id),
    .buffer_free      (buffer_free),
    .buffer_free_id   (buffer_free_id),
    .busy             (loader_busy),
    .tlast_error      (tlast_error)
  );

  store u_store (
    .clk           (store_clock),
    .rst_n         (core_reset_n),
    .write         (store_write),
    .write_buffer  (store_write_buffer),
    .write_address (store_write_address),
    .write_data    (store_write_data),
    .read          (store_read),
    .read_buffer   (store_read_buffer),
    .read_address  (store_read_address),
    .read_data     (store_read_data)
  );

  // ==========================================================================
  // Descent
  // ==========================================================================

  logic                          descent_start;
  logic                          descent_first;
  logic                          descent_forward;
  logic                          descent_buffer;
  logic                          descent_done;
  logic                          descent_again;
  logic                          descent_request;
  logic                          descent_write;
  logic [BANKS-1:0]              descent_write_enable;
  logic [QUAD_ADDRESS_WIDTH-1:0] descent_address;
  logic [QUAD_WIDTH-1:0]         descent_write_data;
  logic                          descent_grant;
  logic [QUAD_WIDTH-1:0]         quad_read_data;
  logic                          pending_set;
  logic [QUAD_ADDRESS_WIDTH-1:0] pending_quad;

  descent u_descent (
    .clk               (descent_clock),
    .rst_n             (core_reset_n),
    .start             (descent_start),
    .first             (descent_first),
    .forward           (descent_forward),
    .busy              (),
    .done              (descent_done),
    .again             (descent_again),
    .store_read        (store_read),
    .store_address     (store_read_address),
    .store_data        (store_read_data),
    .bank_request      (descent_request),
    .bank_write        (descent_write),
    .bank_write_enable (descent_write_enable),
    .bank_address      (descent_address),
    .bank_write_data   (descent_write_data),
    .bank_grant        (descent_grant),
    .bank_read_data    (quad_read_data),
    .pending_set       (pending_set),
    .pending_quad      (pending_quad)
  );

  assign store_read_buffer = descent_buffer;

  // ==========================================================================
  // Label banks and crossbar
  // ==========================================================================

  logic [BANKS-1:0]                          bank_select;
  logic [BANKS-1:0]                          bank_write;
  logic [BANKS-1:0][QUAD_ADDRESS_WIDTH-1:0]  bank_address;
  logic [BANKS-1:0][RECORD_WIDTH-1:0]        bank_write_data;
  logic [BANKS-1:0][RECORD_WIDTH-1:0]        bank_write_mask;
  logic [BANKS-1:0][RECORD_WIDTH-1:0]        bank_read_data;

  logic                                      scan_request;
  logic [QUAD_ADDRESS_WIDTH-1:0]             scan_address;
  logic                                      scan_grant;
  logic                                      readout_request;
  logic [QUAD_ADDRESS_WIDTH-1:0]             readout_address;
  logic                                      readout_grant;

  logic [WALKERS-1:0]                        walker_request;
  logic [WALKERS-1:0]                        walker_write;
  logic [WALKERS-1:0][PIXEL_ADDRESS_WIDTH-1:0] walker_address;
  logic [WALKERS-1:0][RECORD_WIDTH-1:0]      walker_write_data;
  logic [WALKERS-1:0][RECORD_WIDTH-1:0]      walker_write_mask;
  logic [WALKERS-1:0]                        walker_grant;
  logic [WALKERS-1:0][RECORD_WIDTH-1:0]      walker_read_data;

  label_banks u_banks (
    .clk             (bank_clock),
    .bank_select     (bank_select),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_write_mask (bank_write_mask),
    .bank_read_data  (bank_read_data)
  );

  xbar #(
    .WALKERS (WALKERS)
  ) u_xbar (
    .clk                  (bank_clock),
    .rst_n                (core_reset_n),
    .descent_request      (descent_request),
    .descent_write        (descent_write),
    .descent_write_enable (descent_write_enable),
    .descent_address      (descent_address),
    .descent_write_data   (descent_write_data),
    .descent_grant        (descent_grant),
    .scan_request         (scan_request),
    .scan_address         (scan_address),
    .scan_grant           (scan_grant),
    .readout_request      (readout_request),
    .readout_address      (readout_address),
    .readout_grant        (readout_grant),
    .quad_read_data       (quad_read_data),
    .walker_request       (walker_request),
    .walker_write         (walker_write),
    .walker_address       (walker_address),
    .walker_write_data    (walker_write_data),
    .walker_write_mask    (walker_write_mask),
    .walker_grant         (walker_grant),
    .walker_read_data     (walker_read_data),
    .bank_select          (bank_select),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .bank_write_data      (bank_write_data),
    .bank_write_mask      (bank_write_mask),
    .bank_read_data       (bank_read_data)
  );

  // ==========================================================================
  // Scan and walkers
  // ==========================================================================

  logic                           scan_clear;
  logic                           scan_start;
  logic                           scan_idle;
  logic                           scan_dispatch_available;
  logic [WALKERS-1:0]             walker_ready;
  logic [WALKERS-1:0]             walker_busy;
  logic [WALKERS-1:0]             walker_start;
  logic [PIXEL_ADDRESS_WIDTH-1:0] start_address;
  logic [2:0]                     start_dir;
  logic [WALKERS-1:0]             walker_abandon;
  logic [WALKERS-1:0][QUAD_ADDRESS_WIDTH-1:0] walker_abandon_quad;
  logic [WALKERS-1:0]             abandon_accept;
  logic                           passes_running;
  logic [WALKERS-1:0]             walk_error;

  scan #(
    .WALKERS (WALKERS)
  ) u_scan (
    .clk                 (scan_clock),
    .rst_n               (core_reset_n),
    .gate_enable         (scan_gate_enable),
    .passes_running      (passes_running),
    .clear               (scan_clear),
    .pending_set         (pending_set),
    .pending_quad        (pending_quad),
    .start               (scan_start),
    .idle                (scan_idle),
    .dispatch_available  (scan_dispatch_available),
    .bank_request        (scan_request),
    .bank_address        (scan_address),
    .bank_grant          (scan_grant),
    .bank_read_data      (quad_read_data),
    .walker_ready        (walker_ready),
    .walker_start        (walker_start),
    .start_address       (start_address),
    .start_dir           (start_dir),
    .walker_abandon      (walker_abandon),
    .walker_abandon_quad (walker_abandon_quad),
    .abandon_accept      (abandon_accept),
    .walker_request      (walker_request),
    .walker_write        (walker_write),
    .walker_grant        (walker_grant),
    .walker_address      (walker_address)
  );

  walker u_walker [WALKERS-1:0] (
    .clk              (walker_clock),
    .rst_n            (core_reset_n),
    .gate_enable      (walker_gate_enable),
    .passes_running   (passes_running),
    .ready            (walker_ready),
    .busy             (walker_busy),
    .start            (walker_start),
    .start_address    (start_address),
    .start_dir        (start_dir),
    .abandon          (walker_abandon),
    .abandon_quad     (walker_abandon_quad),
    .abandon_accept   (abandon_accept),
    .bank_request     (walker_request),
    .bank_write       (walker_write),
    .bank_address     (walker_address),
    .bank_write_data  (walker_write_data),
    .bank_write_mask  (walker_write_mask),
    .bank_grant       (walker_grant),
    .bank_read_data   (walker_read_data),
    .walk_error       (walk_error)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  logic readout_start;
  logic readout_done;

  readout u_readout (
    .clk            (readout_clock),
    .rst_n          (core_reset_n),
    .start          (readout_start),
    .busy           (),
    .done           (readout_done),
    .bank_request   (readout_request),
    .bank_address   (readout_address),
    .bank_grant     (readout_grant),
    .bank_read_data (quad_read_data),
    .m_axis_tdata   (m_axis_label_tdata),
    .m_axis_tvalid  (m_axis_label_tvalid),
    .m_axis_tlast   (m_axis_label_tlast),
    .m_axis_tready  (m_axis_label_tready)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        status_busy_core;
  logic        status_input_full_core;
  logic        region_done;
  logic        pass_limit;
  logic [15:0] last_cycles_core;

  sequencer #(
    .WALKERS (WALKERS)
  ) u_sequencer (
    .clk                     (control_clock),
    .rst_n                   (core_reset_n),
    .buffer_loaded           (buffer_loaded),
    .buffer_loaded_id        (buffer_loaded_id),
    .buffer_free             (buffer_free),
    .buffer_free_id          (buffer_free_id),
    .loader_busy             (loader_busy),
    .input_valid             (s_axis_grad_tvalid),
    .descent_start           (descent_start),
    .descent_first           (descent_first),
    .descent_forward         (descent_forward),
    .descent_buffer          (descent_buffer),
    .descent_done            (descent_done),
    .descent_again           (descent_again),
    .passes_running          (passes_running),
    .scan_clear              (scan_clear),
    .scan_start              (scan_start),
    .scan_idle               (scan_idle),
    .scan_dispatch_available (scan_dispatch_available),
    .walker_busy             (walker_busy),
    .readout_start           (readout_start),
    .readout_done            (readout_done),
    .loader_gate_enable      (loader_gate_enable),
    .descent_gate_enable     (descent_gate_enable),
    .scan_gate_enable        (scan_gate_enable),
    .walker_gate_enable      (walker_gate_enable),
    .readout_gate_enable     (readout_gate_enable),
    .store_gate_enable       (store_gate_enable),
    .bank_gate_enable        (bank_gate_enable),
    .busy                    (status_busy_core),
    .input_full              (status_input_full_core),
    .region_done             (region_done),
    .pass_limit              (pass_limit),
    .last_cycles             (last_cycles_core)
  );

  // ==========================================================================
  // Status counters
  // ==========================================================================

  logic [31:0] regions_core;
  logic [7:0]  tlast_errors_core;
  logic [7:0]  pass_limits_core;
  logic [7:0]  walk_errors_core;

  status_counters #(
    .WALKERS (WALKERS)
  ) u_status_counters (
    .clk          (control_clock),
    .rst_n        (core_reset_n),
    .region_done  (region_done),
    .pass_limit   (pass_limit),
    .walk_error   (walk_error),
    .tlast_error  (tlast_error),
    .regions      (regions_core),
    .tlast_errors (tlast_errors_core),
    .pass_limits  (pass_limits_core),
    .walk_errors  (walk_errors_core)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic                    control_enable;
  logic [STATUS_WIDTH-1:0] status_core;
  logic [STATUS_WIDTH-1:0] status_hclk;
  logic                    core_ready;
  logic [EVENTS-1:0]       event_core;
  logic [EVENTS-1:0]       event_hclk;

  cdc_handshake #(
    .WIDTH (1)
  ) u_cdc_config (
    .source_clk        (hclk_domain),
    .source_rst_n      (hclk_crossing_reset_n),
    .source_data       (control_enable),
    .destination_clk   (control_clock),
    .destination_rst_n (core_crossing_reset_n),
    .destination_data  (control_enable_core),
    .destination_valid ()
  );

  assign status_core = {walk_errors_core,
                        pass_limits_core,
                        tlast_errors_core,
                        last_cycles_core,
                        regions_core,
                        status_input_full_core,
                        status_busy_core};

  cdc_handshake #(
    .WIDTH (STATUS_WIDTH)
  ) u_cdc_status (
    .source_clk        (control_clock),
    .source_rst_n      (core_crossing_reset_n),
    .source_data       (status_core),
    .destination_clk   (hclk_domain),
    .destination_rst_n (hclk_crossing_reset_n),
    .destination_data  (status_hclk),
    .destination_valid (core_ready)
  );

  assign event_core = {tlast_error, pass_limit, |walk_error, region_done};

  cdc_events #(
    .EVENTS (EVENTS)
  ) u_cdc_events (
    .source_clk        (control_clock),
    .source_rst_n      (core_crossing_reset_n),
    .source_event      (event_core),
    .destination_clk   (hclk_domain),
    .destination_rst_n (hclk_crossing_reset_n),
    .destination_event (event_hclk)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  regs u_regs (
    .hclk               (hclk_domain),
    .hresetn            (hresetn),
    .hsel               (s_ahb_hsel),
    .haddr              (s_ahb_haddr),
    .htrans             (s_ahb_htrans),
    .hwrite             (s_ahb_hwrite),
    .hsize              (s_ahb_hsize),
    .hwdata             (s_ahb_hwdata),
    .hready             (s_ahb_hready),
    .hrdata             (s_ahb_hrdata),
    .hreadyout          (s_ahb_hreadyout),
    .hresp              (s_ahb_hresp),
    .control_enable     (control_enable),
    .core_ready         (core_ready),
    .status_busy        (status_hclk[0]),
    .status_input_full  (status_hclk[1]),
    .status_regions     (status_hclk[33:2]),
    .status_last_cycles (status_hclk[49:34]),
    .status_errors      (status_hclk[73:50]),
    .interrupt_event    (event_hclk),
    .irq                (irq)
  );

  // ==========================================================================
  // Scan ports
  // ==========================================================================

  // Chains are stitched after synthesis, which then drives these outputs.
  assign scan_out = 8'd0;

endmodule
