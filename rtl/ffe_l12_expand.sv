// Expand of the next level up and subtraction, one L2 or L1 coefficient per feed slot.
module ffe_l12_expand (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic               init,
  input  logic               set,

  // feed slot
  input  logic               issue,
  input  logic               level,
  input  logic [3:0]         col,
  input  logic               v_transfer,
  input  logic               next_l2_feed,
  input  logic [2:0]         next_row,
  output logic               v_next_ready,
  input  logic [23:0]        g1_word,

  // pyramid banks
  output logic               g2_rd_set,
  output logic [2:0]         g2_rd_row,
  input  logic [95:0]        g2_rd_data,
  input  logic [191:0]       g3_bank0,
  input  logic [191:0]       g3_bank1,

  output logic signed [12:0] coef
);

  // BUILDER STATE
  logic        target_valid_q;
  logic        target_level_q;
  logic [3:0]  target_row_q;
  logic        ready_q;
  logic [1:0]  fetched_q;      // G2 rows of the target put on the port so far
  logic        port_step_q;    // a builder row is on the port
  logic [1:0]  port_index_q;
  logic        add_step_q;     // the row register holds a builder row
  logic [1:0]  add_index_q;
  logic [2:0]  g2_row_q;

  logic        fetch;
  logic [2:0]  fetch_row;
  logic [2:0]  add_weight;
  logic        l2_build;
  logic        capture_row;
  logic [2:0]  half;
  logic [2:0]  half_up;
  logic [2:0]  half_down;
  logic [1:0]  g3_half;
  logic [1:0]  g3_up;
  logic [1:0]  g3_down;
  logic [191:0] g3_bank;
  logic [14:0] g3_sum [4];

  // DATA REGISTERS
  logic [95:0] g2_line_q;
  logic [14:0] v_cur_q [8];
  logic [14:0] v_next_q [8];

  // ROW FOR A TARGET AND STEP
  // An even row takes rows h-1, h, h+1 with weights 1, 6, 1; an odd row takes h, h+1 with 4, 4 and
  // a third step of weight 0.
  assign half = target_row_q[3:1];
  assign half_up = half == 3'd0 ? 3'd0 : half - 3'd1;
  assign half_down = half == 3'd7 ? 3'd7 : half + 3'd1;

  always_comb begin
    if (!target_row_q[0]) begin
      case (fetched_q)
        2'd0: fetch_row = half_up;
        2'd1: fetch_row = half;
        default: fetch_row = half_down;
      endcase
    end else begin
      case (fetched_q)
        2'd0: fetch_row = half;
        2'd1: fetch_row = half_down;
        default: fetch_row = half;
      endcase
    end
  end

  always_comb begin
    if (!target_row_q[0]) begin
      add_weight = add_index_q == 2'd1 ? 3'd6 : 3'd1;
    end else begin
      add_weight = add_index_q == 2'd2 ? 3'd0 : 3'd4;
    end
  end

  // L1 rows need the G2 port, which the L2 feed holds until its last row.
  assign fetch = target_valid_q && target_level_q && !ready_q && !v_transfer && fetched_q != 2'd3 && !next_l2_feed;
  assign l2_build = target_valid_q && !target_level_q && !ready_q && !v_transfer && !init;
  assign capture_row = init || port_step_q || (issue && !level && col == 4'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid_q <= 1'b0;
      target_level_q <= 1'b0;
      target_row_q <= 4'd0;
      ready_q <= 1'b0;
      fetched_q <= 2'd0;
      port_step_q <= 1'b0;
      port_index_q <= 2'd0;
      add_step_q <= 1'b0;
      add_index_q <= 2'd0;
      g2_row_q <= 3'd0;
    end else begin
      port_step_q <= fetch;
      port_index_q <= fetched_q;
      add_step_q <= port_step_q;
      add_index_q <= port_index_q;
      if (start) begin
        g2_row_q <= 3'd0;
      end else if (fetch) begin
        g2_row_q <= fetch_row;
      end else begin
        g2_row_q <= next_row + 3'd1;
      end
      if (start) begin
        target_valid_q <= 1'b1;
        target_level_q <= 1'b0;
        target_row_q <= 4'd1;
        ready_q <= 1'b0;
        fetched_q <= 2'd0;
      end else if (v_transfer) begin
        ready_q <= 1'b0;
        fetched_q <= 2'd0;
        if (!target_level_q && target_row_q == 4'd7) begin
          target_level_q <= 1'b1;
          target_row_q <= 4'd0;
        end else if (target_level_q && target_row_q == 4'd15) begin
          target_valid_q <= 1'b0;
        end else begin
          target_row_q <= target_row_q + 4'd1;
        end
      end else begin
        if (fetch) begin
          fetched_q <= fetched_q + 2'd1;
        end
        if (l2_build || (add_step_q && add_index_q == 2'd2)) begin
          ready_q <= 1'b1;
        end
      end
    end
  end

  assign v_next_ready = ready_q;
  assign g2_rd_set = set;
  assign g2_rd_row = g2_row_q;

  // G3 VERTICAL SUMS
  assign g3_bank = set ? g3_bank1 : g3_bank0;
  assign g3_half = init ? 2'd0 : target_row_q[2:1];
  assign g3_up = g3_half == 2'd0 ? 2'd0 : g3_half - 2'd1;
  assign g3_down = g3_half == 2'd3 ? 2'd3 : g3_half + 2'd1;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      logic [14:0] above;
      logic [14:0] centre;
      logic [14:0] below;
      above = 15'(g3_bank[48 * g3_up + 12 * x +: 12]);
      centre = 15'(g3_bank[48 * g3_half + 12 * x +: 12]);
      below = 15'(g3_bank[48 * g3_down + 12 * x +: 12]);
      if (init || !target_row_q[0]) begin
        g3_sum[x] = above + below + (centre << 2) + (centre << 1);
      end else begin
        g3_sum[x] = (centre << 2) + (below << 2);
      end
    end
  end

  // VERTICAL SUM ROWS
  always_ff @(posedge gated_clk) begin
    if (capture_row) begin
      g2_line_q <= g2_rd_data;
    end
    if (init) begin
      for (int x = 0; x < 4; x++) begin
        v_cur_q[x] <= g3_sum[x];
      end
    end else if (v_transfer) begin
      for (int x = 0; x < 8; x++) begin
        v_cur_q[x] <= v_next_q[x];
      end
    end
    if (l2_build) begin
      for (int x = 0; x < 4; x++) begin
        v_next_q[x] <= g3_sum[x];
      end
    end else if (add_step_q) begin
      for (int x = 0; x < 8; x++) begin
        logic [14:0] pixel;
        logic [14:0] base;
        pixel = 15'(g2_line_q[12 * x +: 12]);
        base = add_index_q == 2'd0 ? 15'd0 : v_next_q[x];
        case (add_weight)
          3'd6: v_next_q[x] <= base + (pixel << 2) + (pixel << 1);
          3'd4: v_next_q[x] <= base + (pixel << 2);
          3'd1: v_next_q[x] <= base + pixel;
          default: v_next_q[x] <= base;
        endcase
      end
    end
  end

  // FEED STAGE: TAPS AND PIXEL
  logic [2:0]  tap_half;
  logic [2:0]  tap_last;
  logic [2:0]  tap_left;
  logic [2:0]  tap_right;
  logic [14:0] tap_a_q;
  logic [14:0] tap_b_q;
  logic [14:0] tap_c_q;
  logic [11:0] pixel_q;
  logic        odd_q;
  logic [17:0] sum_q;
  logic [11:0] pixel2_q;

  assign tap_half = col[3:1];
  assign tap_last = level ? 3'd7 : 3'd3;
  assign tap_left = tap_half == 3'd0 ? 3'd0 : tap_half - 3'd1;
  assign tap_right = tap_half == tap_last ? tap_last : tap_half + 3'd1;

  always_ff @(posedge gated_clk) begin
    tap_a_q <= v_cur_q[tap_left];
    tap_b_q <= v_cur_q[tap_half];
    tap_c_q <= v_cur_q[tap_right];
    pixel_q <= level ? (col[0] ? g1_word[23:12] : g1_word[11:0]) : g2_line_q[12 * col[2:0] +: 12];
    odd_q <= col[0];
  end

  // HORIZONTAL SUM
  always_ff @(posedge gated_clk) begin
    if (odd_q) begin
      sum_q <= (18'(tap_b_q) << 2) + (18'(tap_c_q) << 2);
    end else begin
      sum_q <= 18'(tap_a_q) + 18'(tap_c_q) + (18'(tap_b_q) << 2) + (18'(tap_b_q) << 1);
    end
    pixel2_q <= pixel_q;
  end

  // SUBTRACTION
  // G - ((S + 32) >> 6) equals (64 G + 31 - S) >> 6, which needs a single carry chain.
  logic signed [19:0] difference;

  assign difference = $signed({2'b00, pixel2_q, 6'd31}) - $signed({2'b00, sum_q});
  assign coef = difference[18:6];

endmodule
