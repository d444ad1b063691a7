// ============================================================================
// descent_prepare.sv
// Loop inputs that do not depend on the previous quad
// ============================================================================

module descent_prepare (
  input  logic                   clk,
  input  logic                   advance,
  input  logic                   first,
  input  logic                   reload,
  input  logic [8:0]             address,
  input  logic [3:0]             descending,
  input  logic [3:0]             plateau,
  input  logic [3:0][2:0]        target,
  input  logic [3:0][7:0]        equal,
  input  logic [3:0][15:0]       record,
  input  logic [3:0][12:0]       above,
  output logic [3:0][10:0]       value,
  output logic [3:0]             fixed,
  output logic [3:0]             fixed_labeled,
  output logic [3:0]             dynamic,
  output logic [3:0][4:0]        copy,
  output logic [3:0][4:0]        link,
  output logic [3:0]             through_top,
  output logic [3:0]             through_bottom,
  output logic [8:0]             carry_address,
  output logic [3:0]             carry_descending,
  output logic [3:0]             carry_plateau,
  output logic [3:0][2:0]        carry_target,
  output logic [3:0][7:0]        carry_equal,
  output logic [3:0]             carry_active,
  output logic [3:0][10:0]       carry_value,
  output logic                   carry_reload
);

  // State word: pending, labeled, value
  localparam int STATE_PENDING = 12;
  localparam int STATE_LABELED = 11;

  localparam logic [1:0] FLAGS_PENDING = 2'b01;

  // Sources of a copied state: previous quad TR and BR, then TL, TR, BL
  localparam int FROM_TOP    = 0;
  localparam int FROM_BOTTOM = 1;
  localparam int FROM_TL     = 2;
  localparam int FROM_TR     = 3;
  localparam int FROM_BL     = 4;

  // ==========================================================================
  // Stage 1: start values, members and their order
  // ==========================================================================

  // Candidate sources 0 to 3 are the start values of TL, TR, BL, BR and
  // 4 to 7 the values above, columns 2k-1 to 2k+2.
  logic [7:0][10:0] source_next;
  logic [3:0]       active_next;
  logic [3:0][7:0]  member_next;
  logic [3:0]       top_next;
  logic [3:0]       bottom_next;
  logic [7:0][7:0]  order_next;

  // A reloaded quad of the row above is active where its record is pending,
  // which gives its line buffer state at the finish.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      source_next[p]     = first ? {address[8:5], 1'(p / 2), address[4:0], 1'(p % 2)} : record[p][10:0];
      source_next[4 + p] = above[p][10:0];
      active_next[p]     = (reload | plateau[p]) & (first | (record[p][12:11] == FLAGS_PENDING));
    end

    // Pixels that a pending pixel must have merged with
    member_next[0] = 8'b0000_0001 | {1'b0, equal[0][2:0], 4'b0};
    member_next[1] = 8'b0000_0010 | {equal[1][2:0], 5'b0} | (equal[1][3] ? member_next[0] : 8'b0);
    member_next[2] = 8'b0000_0100 | (equal[2][1] ? member_next[0] : 8'b0) | (equal[2][2] ? member_next[1] : 8'b0);
    member_next[3] = 8'b0000_1000 | (equal[3][0] ? member_next[0] : 8'b0) | (equal[3][1] ? member_next[1] : 8'b0)
                   | (equal[3][3] ? member_next[2] : 8'b0);

    // Members that reach the previous quad's TR (top) and BR (bottom)
    top_next[0]    = equal[0][3];
    top_next[1]    = equal[1][3] & top_next[0];
    top_next[2]    = equal[2][0] | (equal[2][1] & top_next[0]) | (equal[2][2] & top_next[1]);
    top_next[3]    = (equal[3][0] & top_next[0]) | (equal[3][1] & top_next[1]) | (equal[3][3] & top_next[2]);
    bottom_next[0] = equal[0][5];
    bottom_next[1] = equal[1][3] & bottom_next[0];
    bottom_next[2] = equal[2][3] | (equal[2][1] & bottom_next[0]) | (equal[2][2] & bottom_next[1]);
    bottom_next[3] = (equal[3][0] & bottom_next[0]) | (equal[3][1] & bottom_next[1]) | (equal[3][3] & bottom_next[2]);

    // order[i][j], i < j: source i is at most source j
    order_next = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        order_next[i][j] = source_next[i] <= source_next[j];
      end
    end
  end

  logic [8:0]       stage_address;
  logic [3:0]       stage_descending;
  logic [3:0]       stage_plateau;
  logic [3:0][2:0]  stage_target;
  logic [3:0][7:0]  stage_equal;
  logic [3:0][12:0] stage_above;
  logic [7:0][10:0] stage_source;
  logic [3:0]       stage_active;
  logic [3:0][7:0]  stage_member;
  logic [3:0]       stage_top;
  logic [3:0]       stage_bottom;
  logic [7:0][7:0]  stage_order;
  logic             stage_reload;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_address    <= address;
      stage_descending <= descending;
      stage_plateau    <= plateau;
      stage_target     <= target;
      stage_equal      <= equal;
      stage_above      <= above;
      stage_source     <= source_next;
      stage_active     <= active_next;
      stage_member     <= member_next;
      stage_top        <= top_next;
      stage_bottom     <= bottom_next;
      stage_order      <= order_next;
      stage_reload     <= reload;
    end
  end

  // ==========================================================================
  // Stage 2: lowest member and fixed outcomes
  // ==========================================================================

  logic [3:0][10:0] lowest;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lowest[p] = '0;
      for (int i = 0; i < 8; i++) begin
        logic pick;

        pick = stage_member[p][i];
        for (int j = 0; j < 8; j++) begin
          if (j < i) begin
            pick = pick & (~stage_member[p][j] | ~stage_order[j][i]);
          end else if (j > i) begin
            pick = pick & (~stage_member[p][j] | stage_order[i][j]);
          end
        end
        lowest[p] = lowest[p] | ({11{pick}} & stage_source[i]);
      end
    end
  end

  logic [3:0][10:0] value_next;
  logic [3:0]       fixed_next;
  logic [3:0]       labeled_next;
  logic [3:0]       dynamic_next;
  logic [3:0][4:0]  copy_next;
  logic [3:0][4:0]  link_next;

  always_comb begin
    value_next   = lowest;
    fixed_next   = '0;
    labeled_next = '0;
    dynamic_next = '0;
    copy_next    = '0;

    link_next                   = '0;
    link_next[0][FROM_TOP]      = stage_equal[0][3];
    link_next[0][FROM_BOTTOM]   = stage_equal[0][5];
    link_next[1][FROM_TL]       = stage_equal[1][3];
    link_next[2][FROM_TOP]      = stage_equal[2][0];
    link_next[2][FROM_TL]       = stage_equal[2][1];
    link_next[2][FROM_TR]       = stage_equal[2][2];
    link_next[2][FROM_BOTTOM]   = stage_equal[2][3];
    link_next[3][FROM_TL]       = stage_equal[3][0];
    link_next[3][FROM_TR]       = stage_equal[3][1];
    link_next[3][FROM_BL]       = stage_equal[3][3];

    for (int p = 0; p < 4; p++) begin
      logic       minimum;
      logic [2:0] open;
      int         base;

      minimum = ~stage_descending[p] & ~stage_plateau[p];
      open    = '0;
      base    = (p == 0) ? 0 : 1;

      // Drains to the row above are known here, only TL and TR have them
      if (p < 2) begin
        for (int c = 0; c < 3; c++) begin
          open[c] = stage_equal[p][c] & ~stage_above[base + c][STATE_PENDING];
        end
      end

      if (stage_active[p]) begin
        if (|open) begin
          int chosen;

          chosen = open[0] ? 0 : (open[1] ? 1 : 2);
          fixed_next[p]   = 1'b1;
          labeled_next[p] = first & stage_above[base + chosen][STATE_LABELED];
          value_next[p]   = stage_above[base + chosen][10:0];
        end else begin
          dynamic_next[p] = 1'b1;
        end
      end else if (first & minimum) begin
        fixed_next[p]   = 1'b1;
        labeled_next[p] = 1'b1;
        value_next[p]   = stage_source[p];
      end else if (first & stage_descending[p]) begin
        int code;

        code = int'(stage_target[p]);
        fixed_next[p] = 1'b1;
        if ((p < 2) && (code <= 2)) begin
          labeled_next[p] = stage_above[base + code][STATE_LABELED];
          value_next[p]   = stage_above[base + code][10:0];
        end else begin
          case (p)
            0: begin
              copy_next[p][FROM_TOP]    = (code == 3);
              copy_next[p][FROM_BOTTOM] = (code == 5);
            end
            1: begin
              copy_next[p][FROM_TL]     = (code == 3);
            end
            2: begin
              copy_next[p][FROM_TOP]    = (code == 0);
              copy_next[p][FROM_TL]     = (code == 1);
              copy_next[p][FROM_TR]     = (code == 2);
              copy_next[p][FROM_BOTTOM] = (code == 3);
            end
            default: begin
              copy_next[p][FROM_TL]     = (code == 0);
              copy_next[p][FROM_TR]     = (code == 1);
              copy_next[p][FROM_BL]     = (code == 3);
            end
          endcase
          fixed_next[p] = ~(|copy_next[p]);
        end
      end else begin
        fixed_next[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      value            <= value_next;
      fixed            <= fixed_next;
      fixed_labeled    <= labeled_next;
      dynamic          <= dynamic_next;
      copy             <= copy_next;
      link             <= link_next;
      through_top      <= stage_top;
      through_bottom   <= stage_bottom;
      carry_address    <= stage_address;
      carry_descending <= stage_descending;
      carry_plateau    <= stage_plateau;
      carry_target     <= stage_target;
      carry_equal      <= stage_equal;
      carry_active     <= stage_active;
      carry_value      <= stage_source[3:0];
      carry_reload     <= stage_reload;
    end
  end

endmodule
