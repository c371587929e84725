// Pass 2 of levels 2 and 1 in one lane: generation, energies, votes and fused-store updates.
module ffe_select_l12
  import ffe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sequencer
  input  logic         l12_start,
  input  logic         pass_set,
  input  logic [3:0]   pass_frame,
  input  logic         pass_first,
  input  logic         pass_last,
  output logic         l12_busy,
  output logic [4:0]   l12_rows_done,

  // u_gauss_buf port 1, shared
  input  logic         gauss_phase,
  output logic         gauss_rd_en,
  output logic [7:0]   gauss_rd_addr,
  input  logic [31:0]  gauss_rd_data,

  // pyramid banks
  output logic         g2_rd_set,
  output logic [2:0]   g2_rd_row,
  input  logic [95:0]  g2_rd_data,
  input  logic [191:0] g3_bank0,
  input  logic [191:0] g3_bank1,

  // u_fused_l12
  output logic         fused_rd_en,
  output logic [8:0]   fused_rd_addr,
  input  logic [31:0]  fused_rd_data,
  output logic         fused_wr_en,
  output logic [8:0]   fused_wr_addr,
  output logic [31:0]  fused_wr_data,

  // collapse
  output logic         final_valid,
  input  logic         final_ready,
  output logic         final_level,
  output logic         final_first,
  output logic [13:0]  final_coef
);

  logic                 gated_clk;
  logic                 lane_enable;
  logic                 start;
  logic                 init;
  logic                 frame_set;
  logic [3:0]           frame_index;
  logic                 frame_first;
  logic                 frame_last;

  logic                 g1_valid;
  logic [23:0]          g1_word;
  logic                 v_next_ready;
  logic                 feed_issue;
  logic                 feed_level;
  logic [3:0]           feed_col;
  logic                 feed_pop;
  logic                 v_transfer;
  logic                 next_l2_feed;
  logic [2:0]           next_row;
  logic signed [12:0]   coef;

  logic                 shift_coef;
  logic                 square_level;
  logic                 square_top;
  logic                 square_bottom;
  logic                 shift_column;
  logic                 energy_left;
  logic                 energy_right;
  logic [CODE_BITS-1:0] code;
  logic signed [12:0]   code_coef;

  logic                 read_issue;
  logic [8:0]           read_addr;
  logic                 slot_decide;
  logic                 slot_level;
  logic                 slot_top;
  logic                 slot_bottom;
  logic                 slot_left;
  logic                 slot_right;
  logic [8:0]           slot_write_addr;
  logic                 slot_first_entry;
  logic                 slot_row_end;
  logic                 slot_frame_end;

  logic                 push;
  logic                 push_level;
  logic                 push_first;
  logic [13:0]          push_coef;
  logic                 final_pop;
  logic                 row_decided;
  logic                 frame_done;

  // LANE CLOCK GATE
  ffe_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign start = l12_start && !l12_busy;

  // SEQUENCING
  ffe_l12_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .l12_start        (l12_start),
    .pass_set         (pass_set),
    .pass_frame       (pass_frame),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .busy             (l12_busy),
    .rows_done        (l12_rows_done),
    .lane_enable      (lane_enable),
    .frame_set        (frame_set),
    .frame_index      (frame_index),
    .frame_first      (frame_first),
    .frame_last       (frame_last),
    .init             (init),
    .g1_valid         (g1_valid),
    .v_next_ready     (v_next_ready),
    .feed_issue       (feed_issue),
    .feed_level       (feed_level),
    .feed_col         (feed_col),
    .feed_pop         (feed_pop),
    .v_transfer       (v_transfer),
    .next_l2_feed     (next_l2_feed),
    .next_row         (next_row),
    .shift_coef       (shift_coef),
    .square_level     (square_level),
    .square_top       (square_top),
    .square_bottom    (square_bottom),
    .shift_column     (shift_column),
    .energy_left      (energy_left),
    .energy_right     (energy_right),
    .read_issue       (read_issue),
    .read_addr        (read_addr),
    .slot_decide      (slot_decide),
    .slot_level       (slot_level),
    .slot_top         (slot_top),
    .slot_bottom      (slot_bottom),
    .slot_left        (slot_left),
    .slot_right       (slot_right),
    .slot_write_addr  (slot_write_addr),
    .slot_first_entry (slot_first_entry),
    .slot_row_end     (slot_row_end),
    .slot_frame_end   (slot_frame_end),
    .final_pop        (final_pop),
    .row_decided      (row_decided),
    .frame_done       (frame_done)
  );

  // G1 WORDS
  ffe_l12_g1_fetch u_g1_fetch (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .start         (start),
    .set           (frame_set),
    .gauss_phase   (gauss_phase),
    .gauss_rd_en   (gauss_rd_en),
    .gauss_rd_addr (gauss_rd_addr),
    .gauss_rd_data (gauss_rd_data),
    .pop           (feed_pop),
    .word_valid    (g1_valid),
    .word          (g1_word)
  );

  // COEFFICIENTS
  ffe_l12_expand u_expand (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .start        (start),
    .init         (init),
    .set          (frame_set),
    .issue        (feed_issue),
    .level        (feed_level),
    .col          (feed_col),
    .v_transfer   (v_transfer),
    .next_l2_feed (next_l2_feed),
    .next_row     (next_row),
    .v_next_ready (v_next_ready),
    .g1_word      (g1_word),
    .g2_rd_set    (g2_rd_set),
    .g2_rd_row    (g2_rd_row),
    .g2_rd_data   (g2_rd_data),
    .g3_bank0     (g3_bank0),
    .g3_bank1     (g3_bank1),
    .coef         (coef)
  );

  // ENERGY CODES
  ffe_l12_energy u_energy (
    .gated_clk     (gated_clk),
    .shift_coef    (shift_coef),
    .coef          (coef),
    .square_level  (square_level),
    .square_top    (square_top),
    .square_bottom (square_bottom),
    .shift_column  (shift_column),
    .energy_left   (energy_left),
    .energy_right  (energy_right),
    .code          (code),
    .code_coef     (code_coef)
  );

  // READ-MODIFY-WRITE
  ffe_l12_vote u_vote (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .rst_n            (rst_n),
    .frame_first      (frame_first),
    .frame_last       (frame_last),
    .frame_index      (frame_index),
    .read_issue       (read_issue),
    .read_addr        (read_addr),
    .slot_decide      (slot_decide),
    .slot_level       (slot_level),
    .slot_top         (slot_top),
    .slot_bottom      (slot_bottom),
    .slot_left        (slot_left),
    .slot_right       (slot_right),
    .slot_write_addr  (slot_write_addr),
    .slot_first_entry (slot_first_entry),
    .slot_row_end     (slot_row_end),
    .slot_frame_end   (slot_frame_end),
    .code             (code),
    .code_coef        (code_coef),
    .fused_rd_en      (fused_rd_en),
    .fused_rd_addr    (fused_rd_addr),
    .fused_rd_data    (fused_rd_data),
    .fused_wr_en      (fused_wr_en),
    .fused_wr_addr    (fused_wr_addr),
    .fused_wr_data    (fused_wr_data),
    .push             (push),
    .push_level       (push_level),
    .push_first       (push_first),
    .push_coef        (push_coef),
    .row_decided      (row_decided),
    .frame_done       (frame_done)
  );

  // FINAL VALUES
  ffe_l12_final_fifo u_final_fifo (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .rst_n       (rst_n),
    .push        (push),
    .push_level  (push_level),
    .push_first  (push_first),
    .push_coef   (push_coef),
    .final_valid (final_valid),
    .final_ready (final_ready),
    .final_level (final_level),
    .final_first (final_first),
    .final_coef  (final_coef),
    .pop         (final_pop)
  );

  // READ-MODIFY-WRITE BOUND
  ffe_l12_rmw_check u_rmw_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .check      (!frame_first),
    .read_en    (fused_rd_en),
    .read_addr  (fused_rd_addr),
    .write_en   (fused_wr_en),
    .write_addr (fused_wr_addr)
  );

endmodule
