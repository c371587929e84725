// Reduce of the quad stream to G1, one column update per cycle.
module ffe_pyramid_g1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        quad_valid,
  input  logic [47:0] quad_data,
  input  logic [7:0]  quad_index,
  input  logic        quad_set,

  output logic        main_valid,   // G1 (main_row, column)
  output logic [11:0] main_value,
  output logic [3:0]  main_row,
  output logic [3:0]  column,
  output logic        level_set,
  output logic        edge_valid,   // G1 (15, column)
  output logic [11:0] edge_value
);

  logic [3:0]  quad_row;
  logic [3:0]  quad_column;

  logic [15:0] top_pending;     // pixel row 2R
  logic [14:0] top_early;
  logic [15:0] bottom_pending;  // pixel row 2R+1
  logic [14:0] bottom_early;
  logic [15:0] top_pending_next;
  logic [14:0] top_early_next;
  logic [15:0] bottom_pending_next;
  logic [14:0] bottom_early_next;
  logic [15:0] top_complete;
  logic [15:0] top_edge;
  logic [15:0] bottom_complete;
  logic [15:0] bottom_edge;

  logic        spill_valid;
  logic [15:0] spill_top;
  logic [15:0] spill_bottom;
  logic [3:0]  spill_row;
  logic        spill_set;

  logic        row_valid;
  logic [15:0] row_top;         // horizontal sum of pixel row 2R at column x
  logic [15:0] row_bottom;
  logic [3:0]  row_index;
  logic [3:0]  row_column;
  logic        row_set;
  logic        row_load;

  logic [19:0] column_pending [16];
  logic [18:0] column_early [16];
  logic [19:0] vertical_pending_next;
  logic [18:0] vertical_early_next;
  logic [19:0] vertical_complete;
  logic [19:0] vertical_edge;

  logic        horizontal_clk;
  logic        row_clk;
  logic        vertical_clk;

  assign quad_row = quad_index[7:4];
  assign quad_column = quad_index[3:0];

  // HORIZONTAL FILTER
  ffe_reduce_step #(
    .IN_BITS      (12),
    .PENDING_BITS (16),
    .EARLY_BITS   (15),
    .ROUND        (0)
  ) u_top_step (
    .even_valid   (1'b1),
    .even_value   (quad_data[11:0]),
    .odd_valid    (1'b1),
    .odd_value    (quad_data[23:12]),
    .first        (quad_column == 4'd0),
    .pending_sum  (top_pending),
    .early_sum    (top_early),
    .pending_next (top_pending_next),
    .early_next   (top_early_next),
    .complete_sum (top_complete),
    .edge_sum     (top_edge)
  );

  ffe_reduce_step #(
    .IN_BITS      (12),
    .PENDING_BITS (16),
    .EARLY_BITS   (15),
    .ROUND        (0)
  ) u_bottom_step (
    .even_valid   (1'b1),
    .even_value   (quad_data[35:24]),
    .odd_valid    (1'b1),
    .odd_value    (quad_data[47:36]),
    .first        (quad_column == 4'd0),
    .pending_sum  (bottom_pending),
    .early_sum    (bottom_early),
    .pending_next (bottom_pending_next),
    .early_next   (bottom_early_next),
    .complete_sum (bottom_complete),
    .edge_sum     (bottom_edge)
  );

  ffe_clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (quad_valid),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    top_pending <= top_pending_next;
    top_early <= top_early_next;
    bottom_pending <= bottom_pending_next;
    bottom_early <= bottom_early_next;
    spill_top <= top_edge;
    spill_bottom <= bottom_edge;
    spill_row <= quad_row;
    spill_set <= quad_set;
  end

  // COLUMN SUMS
  // Quad column 15 completes columns 14 and 15 together, and column 15 waits one cycle in
  // the spill register. The next quad is column 0, which completes nothing.
  assign row_load = quad_valid && quad_column != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      spill_valid <= quad_valid && quad_column == 4'd15;
      row_valid <= row_load || spill_valid;
    end
  end

  ffe_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load || spill_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (spill_valid) begin
      row_top <= spill_top;
      row_bottom <= spill_bottom;
      row_index <= spill_row;
      row_column <= 4'd15;
      row_set <= spill_set;
    end else begin
      row_top <= top_complete;
      row_bottom <= bottom_complete;
      row_index <= quad_row;
      row_column <= quad_column - 4'd1;
      row_set <= quad_set;
    end
  end

  spill_free: assert property (@(posedge clk) disable iff (!rst_n) !(spill_valid && row_load));

  // VERTICAL FILTER
  // The column sums rotate through a shift register, one column per update, so the head
  // always holds the column being updated.
  ffe_reduce_step #(
    .IN_BITS      (16),
    .PENDING_BITS (20),
    .EARLY_BITS   (19),
    .ROUND        (128)
  ) u_vertical_step (
    .even_valid   (1'b1),
    .even_value   (row_top),
    .odd_valid    (1'b1),
    .odd_value    (row_bottom),
    .first        (row_index == 4'd0),
    .pending_sum  (column_pending[0]),
    .early_sum    (column_early[0]),
    .pending_next (vertical_pending_next),
    .early_next   (vertical_early_next),
    .complete_sum (vertical_complete),
    .edge_sum     (vertical_edge)
  );

  ffe_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    for (int i = 0; i < 15; i++) begin
      column_pending[i] <= column_pending[i + 1];
      column_early[i] <= column_early[i + 1];
    end
    column_pending[15] <= vertical_pending_next;
    column_early[15] <= vertical_early_next;
    main_value <= vertical_complete[19:8];
    edge_value <= vertical_edge[19:8];
    main_row <= row_index - 4'd1;
    column <= row_column;
    level_set <= row_set;
  end

  // OUTPUT VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      edge_valid <= 1'b0;
    end else begin
      main_valid <= row_valid && row_index != 4'd0;
      edge_valid <= row_valid && row_index == 4'd15;
    end
  end

endmodule
