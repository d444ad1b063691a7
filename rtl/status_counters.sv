// ============================================================================
// status_counters.sv
// Region and error counters on the core side
// ============================================================================

module status_counters #(
  parameter int WALKERS = 4
)
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               region_done,
  input  logic               pass_limit,
  input  logic [WALKERS-1:0] walk_error,
  input  logic               tlast_error,

  output logic [31:0]        regions,
  output logic [7:0]         tlast_errors,
  output logic [7:0]         pass_limits,
  output logic [7:0]         walk_errors
);

  logic [2:0] walk_error_count;
  logic [8:0] walk_errors_sum;

  // ==========================================================================
  // Regions
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regions <= 32'd0;
    end else if (region_done) begin
      regions <= regions + 32'd1;
    end
  end

  // ==========================================================================
  // Error counts, saturating
  // ==========================================================================

  // Walkers can fail in the same cycle, so their errors are added up
  always_comb begin
    walk_error_count = 3'd0;
    for (int i = 0; i < WALKERS; i++) begin
      walk_error_count = walk_error_count + {2'b00, walk_error[i]};
    end
  end

  assign walk_errors_sum = {1'b0, walk_errors} + {6'd0, walk_error_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tlast_errors <= 8'd0;
      pass_limits  <= 8'd0;
      walk_errors  <= 8'd0;
    end else begin
      if (tlast_error & (tlast_errors != 8'hFF)) begin
        tlast_errors <= tlast_errors + 8'd1;
      end
      if (pass_limit & (pass_limits != 8'hFF)) begin
        pass_limits <= pass_limits + 8'd1;
      end
      if (walk_errors_sum[8]) begin
        walk_errors <= 8'hFF;
      end else begin
        walk_errors <= walk_errors_sum[7:0];
      end
    end
  end

endmodule
