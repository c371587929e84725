// Proof that the row builder of select_l12 is ready whenever the feed stands at a transfer slot.
module proof_builder_ready (
  input  logic         clk,
  input  logic         reset_n,

  // control inputs
  input  logic         l12_start,
  input  logic         pass_set,
  input  logic [3:0]   pass_frame,
  input  logic         pass_first,
  input  logic         pass_last,
  input  logic         g1_valid,
  input  logic         final_pop,
  input  logic         row_decided,
  input  logic         frame_done,

  // expand data
  input  logic [23:0]  g1_word,
  input  logic [95:0]  g2_rd_data,
  input  logic [191:0] g3_bank0,
  input  logic [191:0] g3_bank1
);

  logic       rst_n;
  logic       l12_busy;
  logic       start;
  logic       init;
  logic       frame_set;
  logic       v_next_ready;
  logic       feed_issue;
  logic       feed_level;
  logic [3:0] feed_col;
  logic       v_transfer;
  logic       next_l2_feed;
  logic [2:0] next_row;

  // POWER-ON RESET
  // The units start in reset, so only states reachable from it count. Later resets are free.
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign rst_n = reset_done && reset_n;

  // UNITS
  // Connected as in select_l12. The lane clock gate is left out, because the gated registers hold
  // data only.
  assign start = l12_start && !l12_busy;

  ffe_l12_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .l12_start        (l12_start),
    .pass_set         (pass_set),
    .pass_frame       (pass_frame),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .busy             (l12_busy),
    .rows_done        (),
    .lane_enable      (),
    .frame_set        (frame_set),
    .frame_index      (),
    .frame_first      (),
    .frame_last       (),
    .init             (init),
    .g1_valid         (g1_valid),
    .v_next_ready     (v_next_ready),
    .feed_issue       (feed_issue),
    .feed_level       (feed_level),
    .feed_col         (feed_col),
    .feed_pop         (),
    .v_transfer       (v_transfer),
    .next_l2_feed     (next_l2_feed),
    .next_row         (next_row),
    .shift_coef       (),
    .square_level     (),
    .square_top       (),
    .square_bottom    (),
    .shift_column     (),
    .energy_left      (),
    .energy_right     (),
    .read_issue       (),
    .read_addr        (),
    .slot_decide      (),
    .slot_level       (),
    .slot_top         (),
    .slot_bottom      (),
    .slot_left        (),
    .slot_right       (),
    .slot_write_addr  (),
    .slot_first_entry (),
    .slot_row_end     (),
    .slot_frame_end   (),
    .final_pop        (final_pop),
    .row_decided      (row_decided),
    .frame_done       (frame_done)
  );

  ffe_l12_expand u_expand (
    .clk          (clk),
    .gated_clk    (clk),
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
    .g2_rd_set    (),
    .g2_rd_row    (),
    .g2_rd_data   (g2_rd_data),
    .g3_bank0     (g3_bank0),
    .g3_bank1     (g3_bank1),
    .coef         ()
  );

  // PROPERTY
  // An L2 row is built in the cycle after a transfer and an L1 row within five, well before the
  // feed reaches the next transfer slot. The first L1 row waits for the G2 port until the feed
  // leaves L2 row 7, nine slots before the level ends.
  builder_ready: assert property (@(posedge clk) disable iff (!rst_n)
                                  !(u_control.f_active_q && u_control.f_transfer_slot) || v_next_ready);

endmodule
