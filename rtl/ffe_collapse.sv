// Collapses the fused pyramid of each stack into its output tile.
module ffe_collapse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // L2 and L1 finals
  input  logic         l12_final_valid,
  output logic         l12_final_ready,
  input  logic         l12_final_level,
  input  logic         l12_final_first,
  input  logic [13:0]  l12_final_coef,

  // L0 finals
  input  logic         l0_final_valid,
  output logic         l0_final_ready,
  input  logic         l0_final_first,
  input  logic [55:0]  l0_final_coef,

  // residual mean
  input  logic         mean_valid,
  input  logic [191:0] mean_data,
  output logic         mean_take,

  // output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [47:0]  out_data,
  output logic         out_tile_start
);

  localparam int CREDITS = 5;          // quads between the L0 accept and the skid register
  localparam int L12_ENTRIES = 320;
  localparam int L2_ENTRIES = 64;

  // STATE
  logic [8:0]  l12_index;              // 0 to 63 L2, 64 to 319 L1
  logic        l12_parity;             // stack count of the L12 stream, modulo 2
  logic        l12_s0_valid;
  logic        l12_s1_valid;
  logic        l12_s2_valid;
  logic        l12_s3_valid;
  logic [7:0]  l0_count;               // 16R + C of the next quad
  logic        l0_parity;
  logic        l0_s1_valid;
  logic        l0_s2_valid;
  logic        l0_s3_valid;
  logic        l0_s4_valid;
  logic [2:0]  credit_used;
  logic [4:0]  rows_formed;            // complete G1' rows of the stack in formed_parity
  logic        formed_parity;

  // STORES
  logic [11:0] g3 [4][4];
  logic [11:0] g2 [8][8];
  logic [11:0] g1 [4][16];             // G1' row r in slot r mod 4

  // CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = l12_final_valid | l0_final_valid | l12_s0_valid | l12_s1_valid | l12_s2_valid | l12_s3_valid
                     | l0_s1_valid | l0_s2_valid | l0_s3_valid | l0_s4_valid | (credit_used != 3'd0);

  ffe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ACCEPTS AND NEXT STATE
  logic       l12_accept;
  logic [8:0] l12_index_next;
  logic       l12_parity_next;
  logic       l0_accept;
  logic [7:0] l0_count_next;
  logic       l0_parity_next;
  logic       queue_pop;
  logic       row_done;
  logic [4:0] rows_formed_next;
  logic       formed_parity_next;

  assign l12_accept = l12_final_valid & l12_final_ready;
  assign l12_index_next = ~l12_accept ? l12_index : (l12_index == 9'(L12_ENTRIES - 1)) ? 9'd0 : l12_index + 9'd1;
  assign l12_parity_next = l12_parity ^ (l12_accept & (l12_index == 9'(L12_ENTRIES - 1)));

  assign l0_accept = l0_final_valid & l0_final_ready;
  assign l0_count_next = l0_count + 8'(l0_accept);
  assign l0_parity_next = l0_parity ^ (l0_accept & (l0_count == 8'd255));

  // L12 READY
  // L1 position (r, x) goes to the slot of row r - 4, whose column x is read for
  // the last time by output quad (r - 3, x) at the latest. The position waits
  // until the L0 stream of the same stack has taken that quad, so the ring
  // frees column by column. Rows 0 to 3 wait until the previous stack has left
  // the L0 stream.
  logic [7:0] l1_position_next;
  logic [8:0] l0_reach;
  logic       l12_pipe_empty;
  logic       l12_ready_next;

  assign l1_position_next = 8'(l12_index_next - 9'(L2_ENTRIES));
  assign l0_reach = 9'(l0_count_next) + 9'd47;
  assign l12_pipe_empty = ~l12_s0_valid & ~l12_s1_valid & ~l12_s2_valid & ~l12_s3_valid;

  always_comb begin
    if (l12_index_next == 9'd0) begin
      l12_ready_next = mean_valid & ~l12_accept & l12_pipe_empty;
    end else if (l12_index_next < 9'(L2_ENTRIES)) begin
      l12_ready_next = 1'b1;
    end else begin
      l12_ready_next = (l0_parity_next == l12_parity_next) & ((l1_position_next < 8'd64) | (l0_reach >= 9'(l1_position_next)));
    end
  end

  // L0 READY
  // Quad row R reads G1' rows up to R + 1, and an accept needs a free place in
  // the output queue, counting the quad that leaves it in this cycle. The queue
  // hands its quads on from registers, so out_ready stays out of this count.
  logic [3:0] l0_row_next;
  logic [4:0] rows_needed;
  logic       l0_ready_next;

  assign l0_row_next = l0_count_next[7:4];
  assign rows_needed = (l0_row_next == 4'd15) ? 5'd16 : 5'(l0_row_next) + 5'd2;
  assign l0_ready_next = (formed_parity_next == l0_parity_next) & (rows_formed_next >= rows_needed)
                       & (credit_used + 3'(l0_accept) - 3'(queue_pop) < 3'(CREDITS));

  // CONTROL REGISTERS
  logic [9:0] l12_s3_tag;

  assign row_done = l12_s3_valid & l12_s3_tag[8] & (l12_s3_tag[3:0] == 4'd15);
  assign rows_formed_next = row_done ? 5'(l12_s3_tag[7:4]) + 5'd1 : rows_formed;
  assign formed_parity_next = row_done ? l12_s3_tag[9] : formed_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l12_index <= 9'd0;
      l12_parity <= 1'b0;
      l12_final_ready <= 1'b0;
      mean_take <= 1'b0;
      l12_s0_valid <= 1'b0;
      l12_s1_valid <= 1'b0;
      l12_s2_valid <= 1'b0;
      l12_s3_valid <= 1'b0;
      l0_count <= 8'd0;
      l0_parity <= 1'b0;
      l0_final_ready <= 1'b0;
      l0_s1_valid <= 1'b0;
      l0_s2_valid <= 1'b0;
      l0_s3_valid <= 1'b0;
      l0_s4_valid <= 1'b0;
      credit_used <= 3'd0;
      rows_formed <= 5'd0;
      formed_parity <= 1'b0;
    end else begin
      l12_index <= l12_index_next;
      l12_parity <= l12_parity_next;
      l12_final_ready <= l12_ready_next;
      mean_take <= l12_accept & (l12_index == 9'd0);
      l12_s0_valid <= l12_accept;
      l12_s1_valid <= l12_s0_valid;
      l12_s2_valid <= l12_s1_valid;
      l12_s3_valid <= l12_s2_valid;
      l0_count <= l0_count_next;
      l0_parity <= l0_parity_next;
      l0_final_ready <= l0_ready_next;
      l0_s1_valid <= l0_accept;
      l0_s2_valid <= l0_s1_valid;
      l0_s3_valid <= l0_s2_valid;
      l0_s4_valid <= l0_s3_valid;
      credit_used <= credit_used + 3'(l0_accept) - 3'(queue_pop);
      rows_formed <= rows_formed_next;
      formed_parity <= formed_parity_next;
    end
  end

  // STREAM ORDER CHECKS
  always_ff @(posedge clk) begin
    if (l12_accept) begin
      assert (l12_final_level == (l12_index >= 9'(L2_ENTRIES)));
      assert (l12_final_first == ((l12_index == 9'd0) | (l12_index == 9'(L2_ENTRIES))));
    end
    if (l0_accept) begin
      assert (l0_final_first == (l0_count == 8'd0));
    end
  end

  // RESIDUAL MEAN
  // G3' follows the held mean while the stack's first L2 entry is awaited, so
  // the copy is complete at its accept and mean_take can leave a register.
  always_ff @(posedge gated_clk) begin
    if (mean_valid & (l12_index == 9'd0)) begin
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          g3[y][x] <= mean_data[12*(4*y+x) +: 12];
        end
      end
    end
  end

  // L12 POSITION
  // An L2 position reads G3', an L1 position G2'. The window centre is
  // (y >> 1, x >> 1) and moves one column at each even x. The rows and the
  // fetched column are decoded ahead of the input register.
  logic       l12_level;
  logic [7:0] l12_position;
  logic [3:0] l12_y;
  logic [3:0] l12_x;
  logic [2:0] l12_h;
  logic [2:0] l12_k;
  logic [2:0] l12_last;
  logic [2:0] l12_rows [3];
  logic [2:0] l12_column;

  assign l12_level = l12_index >= 9'(L2_ENTRIES);
  assign l12_position = l12_level ? 8'(l12_index - 9'(L2_ENTRIES)) : 8'(l12_index);
  assign l12_y = l12_level ? l12_position[7:4] : {1'b0, l12_position[5:3]};
  assign l12_x = l12_level ? l12_position[3:0] : {1'b0, l12_position[2:0]};
  assign l12_h = l12_y[3:1];
  assign l12_k = l12_x[3:1];
  assign l12_last = l12_level ? 3'd7 : 3'd3;
  assign l12_rows[0] = (l12_h == 3'd0) ? 3'd0 : l12_h - 3'd1;
  assign l12_rows[1] = l12_h;
  assign l12_rows[2] = (l12_h == l12_last) ? l12_h : l12_h + 3'd1;
  assign l12_column = (l12_k == l12_last) ? l12_k : l12_k + 3'd1;

  // L12 INPUT REGISTER
  logic        l12_s0_parity;
  logic        l12_s0_level;
  logic [3:0]  l12_s0_y;
  logic [3:0]  l12_s0_x;
  logic [2:0]  l12_s0_rows [3];
  logic [2:0]  l12_s0_column;
  logic [13:0] l12_s0_coef;

  always_ff @(posedge gated_clk) begin
    if (l12_accept) begin
      l12_s0_parity <= l12_parity;
      l12_s0_level <= l12_level;
      l12_s0_y <= l12_y;
      l12_s0_x <= l12_x;
      l12_s0_rows <= l12_rows;
      l12_s0_column <= l12_column;
      l12_s0_coef <= l12_final_coef;
    end
  end

  // L12 WINDOW
  logic [11:0] g2_column [8];
  logic [11:0] g3_column [4];
  logic [11:0] l12_new [3];
  logic [11:0] l12_first [3];
  logic [11:0] l12_window [3][3];
  logic [9:0]  l12_s1_tag;             // parity, level, y, x
  logic [13:0] l12_s1_coef;

  for (genvar r = 0; r < 8; r++) begin : g_g2_column
    assign g2_column[r] = g2[r][l12_s0_column];
  end

  for (genvar r = 0; r < 4; r++) begin : g_g3_column
    assign g3_column[r] = g3[r][l12_s0_column[1:0]];
  end

  for (genvar i = 0; i < 3; i++) begin : g_l12_row
    assign l12_new[i] = l12_s0_level ? g2_column[l12_s0_rows[i]] : g3_column[l12_s0_rows[i][1:0]];
    assign l12_first[i] = l12_s0_level ? g2[l12_s0_rows[i]][0] : g3[l12_s0_rows[i][1:0]][0];

    always_ff @(posedge gated_clk) begin
      if (l12_s0_valid) begin
        if (l12_s0_x == 4'd0) begin
          l12_window[i][0] <= l12_first[i];
          l12_window[i][1] <= l12_first[i];
          l12_window[i][2] <= l12_new[i];
        end else if (!l12_s0_x[0]) begin
          l12_window[i][0] <= l12_window[i][1];
          l12_window[i][1] <= l12_window[i][2];
          l12_window[i][2] <= l12_new[i];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (l12_s0_valid) begin
      l12_s1_tag <= {l12_s0_parity, l12_s0_level, l12_s0_y, l12_s0_x};
      l12_s1_coef <= l12_s0_coef;
    end
  end

  // L12 EXPAND
  logic [107:0] l12_window_bits;
  logic [9:0]   l12_s2_tag;
  logic [11:0]  l12_pixel;

  for (genvar i = 0; i < 3; i++) begin : g_l12_pack_row
    for (genvar j = 0; j < 3; j++) begin : g_l12_pack_column
      assign l12_window_bits[12*(3*i+j) +: 12] = l12_window[i][j];
    end
  end

  ffe_collapse_point u_point (
    .clk        (gated_clk),
    .window     (l12_window_bits),
    .row_odd    (l12_s1_tag[4]),
    .column_odd (l12_s1_tag[0]),
    .coef       (l12_s1_coef),
    .pixel      (l12_pixel)
  );

  always_ff @(posedge gated_clk) begin
    l12_s2_tag <= l12_s1_tag;
    l12_s3_tag <= l12_s2_tag;
  end

  // G2' AND G1' WRITES
  always_ff @(posedge gated_clk) begin
    if (l12_s3_valid) begin
      if (l12_s3_tag[8]) begin
        g1[l12_s3_tag[5:4]][l12_s3_tag[3:0]] <= l12_pixel;
      end else begin
        g2[l12_s3_tag[6:4]][l12_s3_tag[2:0]] <= l12_pixel;
      end
    end
  end

  // L0 WINDOW
  // Quad (R, C) reads G1' rows R - 1 to R + 1 and columns C - 1 to C + 1, clamped.
  logic [3:0]  l0_row;
  logic [3:0]  l0_column;
  logic [1:0]  l0_slots [3];
  logic [3:0]  l0_column_fetch;
  logic [11:0] g1_column [4];
  logic [11:0] l0_new [3];
  logic [11:0] l0_first [3];
  logic [11:0] l0_window [3][3];
  logic [55:0] l0_s1_coef;
  logic        l0_s1_first;
  logic        l0_s2_first;
  logic        l0_s3_first;
  logic        l0_s4_first;

  assign l0_row = l0_count[7:4];
  assign l0_column = l0_count[3:0];
  assign l0_slots[0] = (l0_row == 4'd0) ? 2'd0 : 2'(l0_row - 4'd1);
  assign l0_slots[1] = l0_row[1:0];
  assign l0_slots[2] = (l0_row == 4'd15) ? 2'd3 : 2'(l0_row + 4'd1);
  assign l0_column_fetch = (l0_column == 4'd15) ? 4'd15 : l0_column + 4'd1;

  for (genvar s = 0; s < 4; s++) begin : g_g1_column
    assign g1_column[s] = g1[s][l0_column_fetch];
  end

  for (genvar i = 0; i < 3; i++) begin : g_l0_row
    assign l0_new[i] = g1_column[l0_slots[i]];
    assign l0_first[i] = g1[l0_slots[i]][0];

    always_ff @(posedge gated_clk) begin
      if (l0_accept) begin
        if (l0_column == 4'd0) begin
          l0_window[i][0] <= l0_first[i];
          l0_window[i][1] <= l0_first[i];
        end else begin
          l0_window[i][0] <= l0_window[i][1];
          l0_window[i][1] <= l0_window[i][2];
        end
        l0_window[i][2] <= l0_new[i];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (l0_accept) begin
      l0_s1_coef <= l0_final_coef;
      l0_s1_first <= l0_count == 8'd0;
    end
    l0_s2_first <= l0_s1_first;
    l0_s3_first <= l0_s2_first;
    l0_s4_first <= l0_s3_first;
  end

  // L0 EXPAND
  logic [107:0] l0_window_bits;
  logic [47:0]  l0_pixels;

  for (genvar i = 0; i < 3; i++) begin : g_l0_pack_row
    for (genvar j = 0; j < 3; j++) begin : g_l0_pack_column
      assign l0_window_bits[12*(3*i+j) +: 12] = l0_window[i][j];
    end
  end

  ffe_collapse_quad u_quad (
    .clk    (gated_clk),
    .window (l0_window_bits),
    .coef   (l0_s1_coef),
    .pixels (l0_pixels)
  );

  // OUTPUT QUEUE
  ffe_collapse_output u_output (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .rst_n          (rst_n),
    .write_valid    (l0_s4_valid),
    .write_data     ({l0_s4_first, l0_pixels}),
    .queue_pop      (queue_pop),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_tile_start (out_tile_start)
  );

endmodule
