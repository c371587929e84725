// Level 0 generation and selection in four lanes, or in two at half the rate.
module ffe_select_l0
  import ffe_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         l0_start,
  input  logic         pass_set,
  input  logic [3:0]   pass_frame,
  input  logic         pass_first,
  input  logic         pass_last,
  input  logic [4:0]   l0_row_allow,
  output logic         l0_busy,
  output logic [4:0]   l0_fed_rows,
  output logic         l0_set,
  output logic         ib_rd1_en,
  output logic [8:0]   ib_rd1_addr,
  input  logic [31:0]  ib_rd1_data,
  output logic         ib_rd0_en,
  output logic [8:0]   ib_rd0_addr,
  input  logic [31:0]  ib_rd0_data,
  input  logic         ib_wr_busy,
  input  logic         gauss_phase,
  output logic         gauss_rd_en,
  output logic [7:0]   gauss_rd_addr,
  input  logic [31:0]  gauss_rd_data,
  output logic [3:0]   bank_rd_en,
  output logic [31:0]  bank_rd_addr,
  input  logic [127:0] bank_rd_data,
  output logic [3:0]   bank_wr_en,
  output logic [31:0]  bank_wr_addr,
  output logic [127:0] bank_wr_data,
  output logic         final_valid,
  input  logic         final_ready,
  output logic         final_first,
  output logic [55:0]  final_coef
);

  localparam int LAST_SLOT = 272;
  localparam int PRIME_SLOTS = 17;
  localparam int OUT_DEPTH = 13;
  localparam int LINE = 17;
  localparam int STAGES = 11;

  // Four lanes take one quad phase each and two lanes one quad column each. Any other value
  // stops elaboration on the missing module below.
  if (LANES != 4 && LANES != 2) begin : g_lanes_unsupported
    ffe_select_l0_builds_two_or_four_lanes u_stop ();
  end

  localparam int FOUR_LANES = (LANES == 4) ? 4 : 0;

  // FRAME STATE
  logic       frame_active;
  logic       frame_set;
  logic [3:0] frame_index;
  logic       frame_first;
  logic       frame_last;
  logic [3:0] preload_words;            // G1 row 0 words in the lower line
  logic       preload_done;
  logic [8:0] slot;
  logic       forced;                   // second slot of a right-edge pair
  logic [4:0] out_reserved;

  // SLOT ISSUE
  logic [4:0]  g0_count;
  logic [2:0]  g1_count;
  logic        feed;
  logic        decide;
  logic [3:0]  decision_row;
  logic        pair;
  logic        g1_pop;
  logic        g0_ok;
  logic        g1_ok;
  logic        allow_ok;
  logic        out_ok;
  logic [1:0]  out_need;
  logic        issue;
  logic        rate_hold;               // two lanes issue every other cycle
  logic        stage_issue;             // slot entering the stored-entry pipeline
  logic [8:0]  stage_issue_slot;
  logic        preload_step;
  logic        out_pop;

  // Slot k feeds quad k and decides quad k - 17. A right-edge decision reads the first quad of
  // the row after next, so its window ends with the read of the slot before. Those two slots are
  // issued back to back, which keeps that write-back six cycles after the window's last read.
  assign feed = (slot < 9'd256);
  assign decide = (slot >= 9'(PRIME_SLOTS));
  assign decision_row = 4'((slot - 9'(PRIME_SLOTS)) >> 4);
  assign pair = (slot[3:0] == 4'd15) & (slot >= 9'd31) & (slot <= 9'd239);
  assign g1_pop = feed & (slot < 9'd240) & ((slot[3:0] == 4'd0) | (slot[0] & (slot[3:0] != 4'd15)));
  assign g0_ok = ~feed | (g0_count >= (pair ? 5'd4 : 5'd2));
  assign g1_ok = pair ? ((slot == 9'd239) | (g1_count != 3'd0)) : (~g1_pop | (g1_count != 3'd0));
  assign allow_ok = ~decide | (5'(decision_row) < l0_row_allow);
  assign out_need = (frame_last & decide & ~forced) ? (pair ? 2'd2 : 2'd1) : 2'd0;
  assign out_ok = (out_reserved + 5'(out_need) <= 5'(OUT_DEPTH));
  assign issue = frame_active & preload_done & ~rate_hold & (forced | (g0_ok & g1_ok & allow_ok & out_ok));
  assign preload_step = frame_active & ~preload_done & (g1_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_set <= 1'b0;
      frame_index <= '0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      preload_words <= '0;
      preload_done <= 1'b0;
      slot <= '0;
      forced <= 1'b0;
    end else begin
      if (l0_start & ~l0_busy) begin
        frame_active <= 1'b1;
        frame_set <= pass_set;
        frame_index <= pass_frame;
        frame_first <= pass_first;
        frame_last <= pass_last;
        preload_words <= '0;
        preload_done <= 1'b0;
        slot <= '0;
        forced <= 1'b0;
      end else begin
        if (preload_step) begin
          preload_words <= preload_words + 4'd1;
          if (preload_words == 4'd7) begin
            preload_done <= 1'b1;
          end
        end
        if (issue) begin
          slot <= slot + 9'd1;
          forced <= pair;
          if (slot == 9'(LAST_SLOT)) begin
            frame_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_reserved <= '0;
    end else begin
      out_reserved <= out_reserved + (issue ? 5'(out_need) : 5'd0) - 5'(out_pop);
    end
  end

  // G0 PREFETCH
  logic [31:0] g0_head0;
  logic [31:0] g0_head1;
  logic [1:0]  g0_pop;
  logic [47:0] quad;
  logic        frame_start;

  assign frame_start = l0_start & ~l0_busy;
  assign g0_pop = (issue & feed) ? (slot[0] ? 2'd2 : 2'd1) : 2'd0;
  assign quad = slot[0] ? {g0_head1, g0_head0[31:16]} : {g0_head1[15:0], g0_head0};

  ffe_l0_prefetch u_prefetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (frame_start),
    .pop         (g0_pop),
    .head0       (g0_head0),
    .head1       (g0_head1),
    .count       (g0_count),
    .fed_rows    (l0_fed_rows),
    .ib_rd1_en   (ib_rd1_en),
    .ib_rd1_addr (ib_rd1_addr),
    .ib_rd1_data (ib_rd1_data),
    .ib_rd0_en   (ib_rd0_en),
    .ib_rd0_addr (ib_rd0_addr),
    .ib_rd0_data (ib_rd0_data),
    .ib_wr_busy  (ib_wr_busy)
  );

  // G1 WINDOW
  logic [107:0] window;

  ffe_l0_gauss u_gauss (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (frame_start),
    .set           (pass_set),
    .preload_step  (preload_step),
    .slot_step     (issue & feed),
    .slot_row      (slot[7:4]),
    .slot_col      (slot[3:0]),
    .count         (g1_count),
    .window        (window),
    .gauss_phase   (gauss_phase),
    .gauss_rd_en   (gauss_rd_en),
    .gauss_rd_addr (gauss_rd_addr),
    .gauss_rd_data (gauss_rd_data)
  );

  // STAGE VALIDS AND SLOTS
  logic [STAGES:1] stage_valid;
  logic [8:0]      stage_slot [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int s = 1; s <= STAGES; s++) begin
        stage_slot[s] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], stage_issue};
      stage_slot[1] <= stage_issue_slot;
      for (int s = 2; s <= STAGES; s++) begin
        stage_slot[s] <= stage_slot[s-1];
      end
    end
  end

  // LANE CLOCKS
  logic       lane_enable;
  logic [3:0] lane_clk;

  assign lane_enable = frame_active | (|stage_valid);

  for (genvar p = 0; p < LANES; p++) begin : g_gate
    ffe_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[p])
    );
  end

  // LANES
  // Lane p computes phase p of the fed quad and position (2R+1+p/2, 2C+1+p%2) of decision (R, C),
  // and owns bank p. Every pipeline register loads in every enabled cycle and the valid bits say
  // which hold a slot. The lines shift only when their stage holds a slot.
  logic [23:0] square      [4][2];      // stage 6, new quad and quad above
  logic [25:0] column_sum  [4];         // stage 7
  logic [25:0] column_prev [4];
  logic [13:0] stored_for  [4];         // stored code of phase p, delayed for lane 3-p
  logic [13:0] new_for     [4];         // new code of lane p, delayed for bank 3-p
  logic [3:0]  greater;                 // stage 10
  logic [3:0]  greater_prev;            // greater bits 1, 16 and 17 slots back
  logic [3:0]  greater_up;
  logic [3:0]  greater_corner;
  logic [13:0] write_coef  [4];         // stage 10
  logic [13:0] kept_coef   [4];

  // Edge flags, decoded a stage ahead of their use
  logic top_row;                        // stage 6
  logic bottom_row;                     // stage 6
  logic right_edge;                     // stage 7

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_row <= 1'b0;
      bottom_row <= 1'b0;
      right_edge <= 1'b0;
    end else begin
      top_row <= (stage_slot[5] < 9'd16);
      bottom_row <= (stage_slot[5] >= 9'd256);
      right_edge <= (stage_slot[6][3:0] == 4'd0);
    end
  end

  for (genvar p = 0; p < FOUR_LANES; p++) begin : g_lane
    localparam int ROW = p / 2;
    localparam int COL = p % 2;
    localparam int DELAY = (p == 0) ? 0 : ((p == 1) ? 1 : 14 + p);

    logic [11:0] pixel       [3];       // stages 1 to 3
    logic [14:0] vertical    [3];       // stage 2
    logic [11:0] expand;                // stage 3
    logic [13:0] coef;                  // stage 4
    logic [13:0] coef_line   [LINE];
    logic [13:0] coef_pipe   [6];       // stages 5 to 10
    logic [17:0] part_low    [2];       // stage 5
    logic [17:0] part_high   [2];
    logic [12:0] part_sign   [2];
    logic [23:0] square_q    [2];
    logic [25:0] column_q;
    logic [25:0] column_prev_q;
    logic [27:0] energy;                // stage 8
    logic [13:0] code_q;
    logic [27:0] read_data;             // stored read beside the macro
    logic [27:0] read_hold;             // second register, no logic
    logic [13:0] stored_coef [LINE];
    logic        greater_q;
    logic [LINE-1:0] greater_line;
    logic [13:0] write_code;
    logic [31:0] write_data;
    logic [13:0] kept_coef_q;

    logic [11:0] tap [3][3];
    logic [17:0] horizontal;
    logic [11:0] magnitude [2];
    logic [13:0] square_in [2];
    logic [23:0] above_top;
    logic [23:0] above_bottom;
    logic [23:0] new_top;
    logic [23:0] new_bottom;
    logic [25:0] left;
    logic [25:0] middle;
    logic [25:0] right;
    logic [27:0] gathered;

    always_comb begin
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 3; c++) begin
          tap[r][c] = window[(3*r+c)*12 +: 12];
        end
      end
    end

    // Expand: rows 1, 6, 1 for even rows and 4, 4 for odd rows, then columns alike
    assign horizontal = (COL == 0) ?
        (18'(vertical[0]) + 18'(vertical[1]) * 18'd6 + 18'(vertical[2])) :
        ((18'(vertical[1]) + 18'(vertical[2])) << 2);

    // Squares from the ones' complement magnitude: x*x = m*m + s*(2m + 1)
    assign square_in[0] = coef;
    assign square_in[1] = coef_line[15];
    assign magnitude[0] = square_in[0][11:0] ^ {12{square_in[0][13]}};
    assign magnitude[1] = square_in[1][11:0] ^ {12{square_in[1][13]}};

    // Column sums of three squares, clamped at the top and bottom rows
    assign above_top = square[COL][1];
    assign above_bottom = square[2+COL][1];
    assign new_top = square[COL][0];
    assign new_bottom = square[2+COL][0];

    // Row sums of three column sums, clamped at the left and right columns
    assign left = (COL == 0) ? column_prev[2*ROW] : (right_edge ? column_sum[2*ROW] : column_prev[2*ROW+1]);
    assign middle = (COL == 0) ? column_prev[2*ROW+1] : column_sum[2*ROW];
    assign right = (COL == 0) ? (right_edge ? column_prev[2*ROW+1] : column_sum[2*ROW]) : column_sum[2*ROW+1];
    assign gathered = 28'(left) + 28'(middle) + 28'(right);

    always_ff @(posedge lane_clk[p]) begin
      // Stages 1 to 3: expand and G0
      pixel[0] <= quad[12*p +: 12];
      pixel[1] <= pixel[0];
      pixel[2] <= pixel[1];
      for (int c = 0; c < 3; c++) begin
        if (ROW == 0) begin
          vertical[c] <= 15'(tap[0][c]) + 15'(tap[1][c]) * 15'd6 + 15'(tap[2][c]);
        end else begin
          vertical[c] <= (15'(tap[1][c]) + 15'(tap[2][c])) << 2;
        end
      end
      expand <= 12'((horizontal + 18'd32) >> 6);

      // Stage 4: coefficient
      coef <= 14'(pixel[2]) - 14'(expand);

      // Stages 5 and 6: squares of the new quad and the quad above
      for (int q = 0; q < 2; q++) begin
        part_low[q] <= 18'(magnitude[q]) * 18'(magnitude[q][5:0]);
        part_high[q] <= 18'(magnitude[q]) * 18'(magnitude[q][11:6]);
        part_sign[q] <= square_in[q][13] ? {magnitude[q], 1'b1} : 13'd0;
        square_q[q] <= 24'(part_low[q]) + (24'(part_high[q]) << 6) + 24'(part_sign[q]);
      end

      // Stage 7: column sum of lane p's row half and column
      if (ROW == 0) begin
        column_q <= 26'(above_top) + 26'(above_bottom) + 26'(bottom_row ? above_bottom : new_top);
      end else begin
        column_q <= 26'(top_row ? new_top : above_bottom) + 26'(new_top) + 26'(new_bottom);
      end

      // Stages 8 and 9: energy and code
      energy <= gathered;
      code_q <= energy_code(energy);

      // Stored entry
      read_data <= {bank_rd_data[32*p+14 +: 14], bank_rd_data[32*p +: 14]};
      read_hold <= read_data;

      // Stage 10: comparison, write code and coefficients
      greater_q <= (code_q > stored_for[3-p]);
      write_code <= new_for[3-p];
      kept_coef_q <= stored_coef[16];
      coef_pipe[0] <= coef_line[16];
      for (int s = 1; s < 6; s++) begin
        coef_pipe[s] <= coef_pipe[s-1];
      end

      // Lines
      if (stage_valid[4]) begin
        coef_line[0] <= coef;
        for (int i = 1; i < LINE; i++) begin
          coef_line[i] <= coef_line[i-1];
        end
      end
      if (stage_valid[7]) begin
        column_prev_q <= column_q;
      end
      if (stage_valid[9]) begin
        stored_coef[0] <= read_hold[13:0];
        for (int i = 1; i < LINE; i++) begin
          stored_coef[i] <= stored_coef[i-1];
        end
      end
      if (stage_valid[10]) begin
        greater_line <= {greater_line[LINE-2:0], greater_q};
      end

      // Write data beside the bank
      write_data <= {frame_index, write_code, coef_pipe[5]};
    end

    // Delayed stored and new codes
    if (DELAY == 0) begin : g_direct
      assign stored_for[p] = read_hold[27:14];
      assign new_for[p] = code_q;
    end else begin : g_delayed
      logic [13:0] stored_delay [DELAY];
      logic [13:0] new_delay [DELAY];

      always_ff @(posedge lane_clk[p]) begin
        if (stage_valid[9]) begin
          stored_delay[0] <= read_hold[27:14];
          new_delay[0] <= code_q;
          for (int i = 1; i < DELAY; i++) begin
            stored_delay[i] <= stored_delay[i-1];
            new_delay[i] <= new_delay[i-1];
          end
        end
      end

      assign stored_for[p] = stored_delay[DELAY-1];
      assign new_for[p] = new_delay[DELAY-1];
    end

    assign square[p][0] = square_q[0];
    assign square[p][1] = square_q[1];
    assign column_sum[p] = column_q;
    assign column_prev[p] = column_prev_q;
    assign greater[p] = greater_q;
    assign greater_prev[p] = greater_line[0];
    assign greater_up[p] = greater_line[15];
    assign greater_corner[p] = greater_line[16];
    assign write_coef[p] = coef_pipe[5];
    assign bank_wr_data[32*p +: 32] = write_data;
    assign kept_coef[p] = kept_coef_q;
  end

  if (LANES == 4) begin : g_four_issue
    assign rate_hold = 1'b0;
    assign stage_issue = issue;
    assign stage_issue_slot = slot;
  end

  // TWO LANES
  // Lane c computes column c of the quad, the top row in the cycle after the slot's issue and the
  // bottom row in the cycle after that. From the column sums on, the stored-entry pipeline is the
  // four-lane one, one cycle behind the issue. The first slot of a right-edge pair enters it one
  // cycle later still, so that the pair's decisions stay back to back and the right-edge write-back
  // stays six cycles after the window's last read. Every register that hands a slot over to that
  // pipeline holds for two cycles, which covers both delays.
  if (LANES == 2) begin : g_two
    logic [8:1]  issued;                // issue delayed by 1 to 8 cycles
    logic [2:1]  issued_pair;
    logic [8:0]  issued_slot [1:2];
    logic [7:1]  top_line;              // slot feeds quad row 0
    logic [7:1]  bottom_line;           // slot feeds nothing
    logic [13:0] decided [4];           // coefficient of the decided quad, by phase

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issued <= '0;
        issued_pair <= '0;
        issued_slot[1] <= '0;
        issued_slot[2] <= '0;
        top_line <= '0;
        bottom_line <= '0;
      end else begin
        issued <= {issued[7:1], issue};
        issued_pair <= {issued_pair[1], issue & pair};
        issued_slot[1] <= slot;
        issued_slot[2] <= issued_slot[1];
        top_line <= {top_line[6:1], (slot < 9'd16)};
        bottom_line <= {bottom_line[6:1], (slot >= 9'd256)};
      end
    end

    assign rate_hold = issued[1];
    assign stage_issue = (issued[1] & ~issued_pair[1]) | (issued[2] & issued_pair[2]);
    assign stage_issue_slot = issued_pair[2] ? issued_slot[2] : issued_slot[1];

    for (genvar c = 0; c < 2; c++) begin : g_column
      logic [11:0] pixel_bottom;        // bottom row pixel of the issued quad
      logic [11:0] pixel     [3];       // stages 1 to 3
      logic [14:0] vertical  [3];       // stage 2
      logic [11:0] expand;              // stage 3
      logic [13:0] coef;                // stage 4
      logic [13:0] coef_line [2][LINE]; // top and bottom row
      logic [17:0] part_low  [2];       // stage 5
      logic [17:0] part_high [2];
      logic [12:0] part_sign [2];
      logic [23:0] square_q  [2];       // stage 6, new quad and quad above
      logic [23:0] square_top [2];      // top row squares, held for the bottom row
      logic [25:0] column_q  [2];       // stage 7, held two cycles
      logic [25:0] column_prev_q [2];
      logic [13:0] decided_q [2];       // held two cycles

      logic        bottom_half;
      logic [11:0] tap [3][3];
      logic [11:0] outer [3];
      logic [14:0] centre [3];
      logic [14:0] lower [3];
      logic [17:0] horizontal;
      logic [11:0] magnitude [2];
      logic [13:0] square_in [2];
      logic [23:0] above_top;
      logic [23:0] above_bottom;
      logic [23:0] new_top;
      logic [23:0] new_bottom;

      always_comb begin
        for (int r = 0; r < 3; r++) begin
          for (int k = 0; k < 3; k++) begin
            tap[r][k] = window[(3*r+k)*12 +: 12];
          end
        end
      end

      // Expand: rows 1, 6, 1 for the top row and 4, 4 for the bottom row, on one adder
      assign bottom_half = issued[2];
      always_comb begin
        for (int k = 0; k < 3; k++) begin
          outer[k] = bottom_half ? 12'd0 : tap[0][k];
          centre[k] = bottom_half ? (15'(tap[1][k]) << 2) : (15'(tap[1][k]) * 15'd6);
          lower[k] = bottom_half ? (15'(tap[2][k]) << 2) : 15'(tap[2][k]);
        end
      end
      assign horizontal = (c == 0) ?
          (18'(vertical[0]) + 18'(vertical[1]) * 18'd6 + 18'(vertical[2])) :
          ((18'(vertical[1]) + 18'(vertical[2])) << 2);

      // Squares of the row's new coefficient and of the same phase a quad row above
      assign square_in[0] = coef;
      assign square_in[1] = issued[4] ? coef_line[0][15] : coef_line[1][15];
      assign magnitude[0] = square_in[0][11:0] ^ {12{square_in[0][13]}};
      assign magnitude[1] = square_in[1][11:0] ^ {12{square_in[1][13]}};

      assign new_top = square_top[0];
      assign above_top = square_top[1];
      assign new_bottom = square_q[0];
      assign above_bottom = square_q[1];

      always_ff @(posedge lane_clk[c]) begin
        // Stages 1 to 3: expand and G0, top row first
        pixel_bottom <= quad[12*(2+c) +: 12];
        pixel[0] <= issued[1] ? pixel_bottom : quad[12*c +: 12];
        pixel[1] <= pixel[0];
        pixel[2] <= pixel[1];
        for (int k = 0; k < 3; k++) begin
          vertical[k] <= 15'(outer[k]) + centre[k] + lower[k];
        end
        expand <= 12'((horizontal + 18'd32) >> 6);

        // Stage 4: coefficient
        coef <= 14'(pixel[2]) - 14'(expand);

        // Stages 5 and 6: squares
        for (int q = 0; q < 2; q++) begin
          part_low[q] <= 18'(magnitude[q]) * 18'(magnitude[q][5:0]);
          part_high[q] <= 18'(magnitude[q]) * 18'(magnitude[q][11:6]);
          part_sign[q] <= square_in[q][13] ? {magnitude[q], 1'b1} : 13'd0;
          square_q[q] <= 24'(part_low[q]) + (24'(part_high[q]) << 6) + 24'(part_sign[q]);
        end
        if (issued[6]) begin
          square_top <= square_q;
        end

        // Stage 7: column sums of both rows, clamped at the top and bottom rows
        if (issued[7]) begin
          column_q[0] <= 26'(above_top) + 26'(above_bottom) + 26'(bottom_line[7] ? above_bottom : new_top);
          column_q[1] <= 26'(top_line[7] ? new_top : above_bottom) + 26'(new_top) + 26'(new_bottom);
          column_prev_q <= column_q;
        end

        // Lines, and the decided quad's coefficients
        if (issued[4]) begin
          decided_q[0] <= coef_line[0][16];
          decided_q[1] <= coef_line[1][16];
          coef_line[0][0] <= coef;
          for (int i = 1; i < LINE; i++) begin
            coef_line[0][i] <= coef_line[0][i-1];
          end
        end
        if (issued[5]) begin
          coef_line[1][0] <= coef;
          for (int i = 1; i < LINE; i++) begin
            coef_line[1][i] <= coef_line[1][i-1];
          end
        end
      end

      assign decided[c] = decided_q[0];
      assign decided[2+c] = decided_q[1];
      assign column_sum[c] = column_q[0];
      assign column_sum[2+c] = column_q[1];
      assign column_prev[c] = column_prev_q[0];
      assign column_prev[2+c] = column_prev_q[1];
    end

    for (genvar p = 0; p < 4; p++) begin : g_phase
      localparam int ROW = p / 2;
      localparam int COL = p % 2;
      localparam int DELAY = (p == 0) ? 0 : ((p == 1) ? 1 : 14 + p);

      logic [13:0] coef_pipe   [6];     // stages 5 to 10
      logic [27:0] energy;              // stage 8
      logic [13:0] code_q;
      logic [27:0] read_data;           // stored read beside the macro
      logic [27:0] read_hold;           // second register, no logic
      logic [13:0] stored_coef [LINE];
      logic        greater_q;
      logic [LINE-1:0] greater_line;
      logic [13:0] write_code;
      logic [31:0] write_data;
      logic [13:0] kept_coef_q;

      logic [25:0] left;
      logic [25:0] middle;
      logic [25:0] right;
      logic [27:0] gathered;

      // Row sums of three column sums, clamped at the left and right columns
      assign left = (COL == 0) ? column_prev[2*ROW] : (right_edge ? column_sum[2*ROW] : column_prev[2*ROW+1]);
      assign middle = (COL == 0) ? column_prev[2*ROW+1] : column_sum[2*ROW];
      assign right = (COL == 0) ? (right_edge ? column_prev[2*ROW+1] : column_sum[2*ROW]) : column_sum[2*ROW+1];
      assign gathered = 28'(left) + 28'(middle) + 28'(right);

      always_ff @(posedge lane_clk[COL]) begin
        // Stages 8 and 9: energy and code
        energy <= gathered;
        code_q <= energy_code(energy);

        // Stored entry
        read_data <= {bank_rd_data[32*p+14 +: 14], bank_rd_data[32*p +: 14]};
        read_hold <= read_data;

        // Stage 10: comparison, write code and coefficients
        greater_q <= (code_q > stored_for[3-p]);
        write_code <= new_for[3-p];
        kept_coef_q <= stored_coef[16];
        coef_pipe[0] <= decided[p];
        for (int s = 1; s < 6; s++) begin
          coef_pipe[s] <= coef_pipe[s-1];
        end

        // Lines
        if (stage_valid[9]) begin
          stored_coef[0] <= read_hold[13:0];
          for (int i = 1; i < LINE; i++) begin
            stored_coef[i] <= stored_coef[i-1];
          end
        end
        if (stage_valid[10]) begin
          greater_line <= {greater_line[LINE-2:0], greater_q};
        end

        // Write data beside the bank
        write_data <= {frame_index, write_code, coef_pipe[5]};
      end

      // Delayed stored and new codes
      if (DELAY == 0) begin : g_direct
        assign stored_for[p] = read_hold[27:14];
        assign new_for[p] = code_q;
      end else begin : g_delayed
        logic [13:0] stored_delay [DELAY];
        logic [13:0] new_delay [DELAY];

        always_ff @(posedge lane_clk[COL]) begin
          if (stage_valid[9]) begin
            stored_delay[0] <= read_hold[27:14];
            new_delay[0] <= code_q;
            for (int i = 1; i < DELAY; i++) begin
              stored_delay[i] <= stored_delay[i-1];
              new_delay[i] <= new_delay[i-1];
            end
          end
        end

        assign stored_for[p] = stored_delay[DELAY-1];
        assign new_for[p] = new_delay[DELAY-1];
      end

      assign greater[p] = greater_q;
      assign greater_prev[p] = greater_line[0];
      assign greater_up[p] = greater_line[15];
      assign greater_corner[p] = greater_line[16];
      assign write_coef[p] = coef_pipe[5];
      assign bank_wr_data[32*p +: 32] = write_data;
      assign kept_coef[p] = kept_coef_q;
    end
  end

  // VOTE
  logic [3:0] window_bits [4];                 // greater bits of decision rows 2R-1 to 2R+2
  logic [3:0] clamped [4];
  logic [3:0] vote;
  logic [7:0] vote_index;
  logic [3:0] vote_row;
  logic [3:0] vote_col;
  logic       vote_decide;

  assign vote_decide = (stage_slot[10] >= 9'(PRIME_SLOTS));
  assign vote_index = 8'(stage_slot[10] - 9'(PRIME_SLOTS));
  assign vote_row = vote_index[7:4];
  assign vote_col = vote_index[3:0];

  assign window_bits[0] = {greater_up[1], greater_up[0], greater_corner[1], greater_corner[0]};
  assign window_bits[1] = {greater_up[3], greater_up[2], greater_corner[3], greater_corner[2]};
  assign window_bits[2] = {greater[1], greater[0], greater_prev[1], greater_prev[0]};
  assign window_bits[3] = {greater[3], greater[2], greater_prev[3], greater_prev[2]};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      clamped[r] = window_bits[r];
    end
    if (vote_row == 4'd0) begin
      clamped[0] = window_bits[1];
    end
    if (vote_row == 4'd15) begin
      clamped[3] = window_bits[2];
    end
    for (int r = 0; r < 4; r++) begin
      if (vote_col == 4'd0) begin
        clamped[r][0] = clamped[r][1];
      end
      if (vote_col == 4'd15) begin
        clamped[r][3] = clamped[r][2];
      end
    end
    for (int p = 0; p < 4; p++) begin
      vote[p] = (4'(clamped[p/2][p%2]) + 4'(clamped[p/2][p%2+1]) + 4'(clamped[p/2][p%2+2]) +
                 4'(clamped[p/2+1][p%2]) + 4'(clamped[p/2+1][p%2+1]) + 4'(clamped[p/2+1][p%2+2]) +
                 4'(clamped[p/2+2][p%2]) + 4'(clamped[p/2+2][p%2+1]) + 4'(clamped[p/2+2][p%2+2])) >= 4'd5;
    end
  end

  // WRITE-BACK
  logic [3:0] replace;
  logic       write_slot;

  assign replace = frame_first ? 4'b1111 : vote;
  assign write_slot = stage_valid[10] & vote_decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= '0;
      bank_wr_addr <= '0;
    end else begin
      bank_wr_en <= write_slot ? replace : 4'b0000;
      bank_wr_addr <= {4{vote_index}};
    end
  end

  // STORED READ
  // The bottom slots read again the last entry of their window, which this frame has not written.
  logic [8:0] read_slot;
  logic [7:0] read_quad;

  assign read_slot = stage_slot[5];

  always_comb begin
    if (read_slot < 9'd256) begin
      read_quad = read_slot[7:0];
    end else if (read_slot == 9'd256 || read_slot == 9'd272) begin
      read_quad = 8'd255;
    end else begin
      read_quad = 8'd240 + 8'(read_slot - 9'd256);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_en <= '0;
      bank_rd_addr <= '0;
    end else begin
      bank_rd_en <= {4{stage_valid[5] & ~frame_first}};
      bank_rd_addr <= {4{read_quad}};
    end
  end

  // FINAL QUADS
  logic [56:0] out_queue [OUT_DEPTH];
  logic [3:0]  out_count;
  logic        out_push;
  logic [56:0] out_entry;
  logic [55:0] final_value;

  for (genvar p = 0; p < 4; p++) begin : g_final
    assign final_value[14*p +: 14] = replace[p] ? write_coef[p] : kept_coef[p];
  end

  assign out_push = write_slot & frame_last;
  assign out_entry = {(vote_index == 8'd0), final_value};
  assign out_pop = final_valid & final_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + 4'(out_push) - 4'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (out_pop) begin
        if (4'(i + 1) < out_count) begin
          out_queue[i] <= out_queue[(i + 1) % OUT_DEPTH];
        end else if (4'(i + 1) == out_count && out_push) begin
          out_queue[i] <= out_entry;
        end
      end else if (4'(i) == out_count && out_push) begin
        out_queue[i] <= out_entry;
      end
    end
  end

  assign final_valid = (out_count != 4'd0);
  assign final_first = final_valid & out_queue[0][56];
  assign final_coef = out_queue[0][55:0];

  // STATUS
  assign l0_busy = frame_active | (|stage_valid) | final_valid;
  assign l0_set = frame_set;

  // READ-MODIFY-WRITE BOUND
  // Each decision records the cycle of the last stored read of its window, and its write-back
  // must follow within six cycles.
  logic [7:0] check_cycle;
  logic [7:0] check_last_read;
  logic [7:0] check_last_quad;
  logic [7:0] check_stamp [6];
  logic [4:0] check_valid;
  logic [7:0] check_decision;
  logic       check_current;
  logic       check_previous;

  assign check_decision = 8'(stage_slot[6] - 9'(PRIME_SLOTS));

  function automatic logic in_window(input logic [7:0] centre, input logic [7:0] quad_index);
    logic [4:0] row_low;
    logic [4:0] row_high;
    logic [4:0] col_low;
    logic [4:0] col_high;
    row_low = (centre[7:4] == 4'd0) ? 5'd0 : 5'(centre[7:4]) - 5'd1;
    row_high = (centre[7:4] == 4'd15) ? 5'd15 : 5'(centre[7:4]) + 5'd1;
    col_low = (centre[3:0] == 4'd0) ? 5'd0 : 5'(centre[3:0]) - 5'd1;
    col_high = (centre[3:0] == 4'd15) ? 5'd15 : 5'(centre[3:0]) + 5'd1;
    in_window = (5'(quad_index[7:4]) >= row_low) & (5'(quad_index[7:4]) <= row_high) &
                (5'(quad_index[3:0]) >= col_low) & (5'(quad_index[3:0]) <= col_high);
  endfunction

  assign check_current = in_window(check_decision, bank_rd_addr[7:0]);
  assign check_previous = in_window(check_decision, check_last_quad);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_cycle <= '0;
      check_last_read <= '0;
      check_last_quad <= '0;
      check_valid <= '0;
      for (int i = 0; i < 6; i++) begin
        check_stamp[i] <= '0;
      end
    end else begin
      check_cycle <= check_cycle + 8'd1;
      if (bank_rd_en[0]) begin
        check_last_read <= check_cycle;
        check_last_quad <= bank_rd_addr[7:0];
      end
      check_valid <= {check_valid[3:0], stage_valid[6] & (stage_slot[6] >= 9'(PRIME_SLOTS)) & bank_rd_en[0]};
      check_stamp[0] <= check_current ? check_cycle : check_last_read;
      for (int i = 1; i < 6; i++) begin
        check_stamp[i] <= check_stamp[i-1];
      end
      if (stage_valid[6] & (stage_slot[6] >= 9'(PRIME_SLOTS)) & bank_rd_en[0]) begin
        assert (check_current | check_previous);
      end
      if (check_valid[4]) begin
        assert (8'(check_cycle - check_stamp[4]) <= 8'd6);
      end
    end
  end

endmodule
