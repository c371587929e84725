// Pass 1 pyramid: G1 into u_gauss_buf, G2 and G3 into flop banks for both sets.
module ffe_pyramid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // QUAD STREAM
  input  logic         quad_valid,
  input  logic [47:0]  quad_data,
  input  logic [7:0]   quad_index,
  input  logic         quad_set,

  // U_GAUSS_BUF PORT 0
  output logic         gauss_wr_en,
  output logic [7:0]   gauss_wr_addr,
  output logic [31:0]  gauss_wr_data,

  // PASS 1 STATUS
  output logic         pass1_done,
  output logic         pass1_set,

  // BANKS
  input  logic         g2_rd_set,
  input  logic [2:0]   g2_rd_row,
  output logic [95:0]  g2_rd_data,
  output logic [191:0] g3_bank0,
  output logic [191:0] g3_bank1
);

  logic         g1_main_valid;
  logic [11:0]  g1_main_value;
  logic [3:0]   g1_main_row;
  logic [3:0]   g1_column;
  logic         g1_set;
  logic         g1_edge_valid;
  logic [11:0]  g1_edge_value;

  logic [11:0]  main_even_value;  // G1 (main_row, column - 1)
  logic [11:0]  edge_even_value;  // G1 (15, column - 1)
  logic         spill_valid;
  logic [23:0]  spill_data;
  logic [23:0]  word_data;
  logic [7:0]   spill_addr;
  logic         even_clk;
  logic         word_clk;

  logic         g2_main_valid;
  logic [11:0]  g2_main_value;
  logic [2:0]   g2_main_row;
  logic [2:0]   g2_column;
  logic         g2_set;
  logic         g2_edge_valid;
  logic [11:0]  g2_edge_value;
  logic [767:0] g2_bank0;
  logic [767:0] g2_bank1;
  logic [767:0] g2_bank_read;

  logic         g3_main_valid;
  logic [11:0]  g3_main_value;
  logic [1:0]   g3_main_row;
  logic [1:0]   g3_column;
  logic         g3_set;
  logic         g3_edge_valid;
  logic [11:0]  g3_edge_value;

  // G1
  ffe_pyramid_g1 u_g1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_index (quad_index),
    .quad_set   (quad_set),
    .main_valid (g1_main_valid),
    .main_value (g1_main_value),
    .main_row   (g1_main_row),
    .column     (g1_column),
    .level_set  (g1_set),
    .edge_valid (g1_edge_valid),
    .edge_value (g1_edge_value)
  );

  // G1 WORDS
  // An odd column completes a word. In the last quad row it completes one word of row 14
  // and one of row 15, and the second is written in the next cycle, which the even column
  // leaves free.
  ffe_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (g1_main_valid && !g1_column[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    main_even_value <= g1_main_value;
    edge_even_value <= g1_edge_value;
  end

  ffe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (g1_main_valid && g1_column[0] || spill_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (spill_valid) begin
      word_data <= spill_data;
      gauss_wr_addr <= spill_addr;
    end else begin
      word_data <= {g1_main_value, main_even_value};
      gauss_wr_addr <= {g1_set, g1_main_row, g1_column[3:1]};
    end
    spill_data <= {g1_edge_value, edge_even_value};
    spill_addr <= {g1_set, 4'd15, g1_column[3:1]};
  end

  assign gauss_wr_data = {8'd0, word_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gauss_wr_en <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      gauss_wr_en <= g1_main_valid && g1_column[0] || spill_valid;
      spill_valid <= g1_edge_valid && g1_column[0];
    end
  end

  word_spill_free: assert property (@(posedge clk) disable iff (!rst_n) !(spill_valid && g1_main_valid && g1_column[0]));

  // G2
  ffe_pyramid_reduce #(
    .COLUMNS    (16),
    .INDEX_BITS (4)
  ) u_g2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .even_valid    (g1_main_valid && !g1_main_row[0]),
    .even_value    (g1_main_value),
    .odd_valid     (g1_main_valid && g1_main_row[0] || g1_edge_valid),
    .odd_value     (g1_edge_valid ? g1_edge_value : g1_main_value),
    .pair          (g1_main_row[3:1]),
    .sample_column (g1_column),
    .sample_set    (g1_set),
    .main_valid    (g2_main_valid),
    .main_value    (g2_main_value),
    .main_row      (g2_main_row),
    .column        (g2_column),
    .level_set     (g2_set),
    .edge_valid    (g2_edge_valid),
    .edge_value    (g2_edge_value)
  );

  ffe_pyramid_bank #(
    .SIZE     (8),
    .ROW_BITS (3)
  ) u_g2_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .main_valid (g2_main_valid),
    .main_value (g2_main_value),
    .main_row   (g2_main_row),
    .edge_valid (g2_edge_valid),
    .edge_value (g2_edge_value),
    .level_set  (g2_set),
    .bank0      (g2_bank0),
    .bank1      (g2_bank1)
  );

  assign g2_bank_read = g2_rd_set ? g2_bank1 : g2_bank0;
  assign g2_rd_data = g2_bank_read[g2_rd_row*96 +: 96];

  // G3
  ffe_pyramid_reduce #(
    .COLUMNS    (8),
    .INDEX_BITS (3)
  ) u_g3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .even_valid    (g2_main_valid && !g2_main_row[0]),
    .even_value    (g2_main_value),
    .odd_valid     (g2_main_valid && g2_main_row[0] || g2_edge_valid),
    .odd_value     (g2_edge_valid ? g2_edge_value : g2_main_value),
    .pair          (g2_main_row[2:1]),
    .sample_column (g2_column),
    .sample_set    (g2_set),
    .main_valid    (g3_main_valid),
    .main_value    (g3_main_value),
    .main_row      (g3_main_row),
    .column        (g3_column),
    .level_set     (g3_set),
    .edge_valid    (g3_edge_valid),
    .edge_value    (g3_edge_value)
  );

  ffe_pyramid_bank #(
    .SIZE     (4),
    .ROW_BITS (2)
  ) u_g3_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .main_valid (g3_main_valid),
    .main_value (g3_main_value),
    .main_row   (g3_main_row),
    .edge_valid (g3_edge_valid),
    .edge_value (g3_edge_value),
    .level_set  (g3_set),
    .bank0      (g3_bank0),
    .bank1      (g3_bank1)
  );

  // PASS 1 DONE
  // The last G3 value is in its bank at the edge that raises pass1_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass1_done <= 1'b0;
      pass1_set <= 1'b0;
    end else begin
      pass1_done <= g3_edge_valid && g3_column == 2'd3;
      pass1_set <= g3_set;
    end
  end

endmodule
