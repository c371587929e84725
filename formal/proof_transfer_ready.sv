// Proof that the feed takes a transfer slot only while the builder is ready.
module proof_transfer_ready (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       l12_start,
  input  logic       pass_set,
  input  logic [3:0] pass_frame,
  input  logic       pass_first,
  input  logic       pass_last,
  input  logic       g1_valid,
  input  logic       v_next_ready,
  input  logic       final_pop,
  input  logic       row_decided,
  input  logic       frame_done
);

  logic rst_n;
  logic v_transfer;

  // POWER-ON RESET
  // The unit starts in reset, so only states reachable from it count. Later resets are free.
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign rst_n = reset_done && reset_n;

  // UNIT
  ffe_l12_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .l12_start        (l12_start),
    .pass_set         (pass_set),
    .pass_frame       (pass_frame),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .busy             (),
    .rows_done        (),
    .lane_enable      (),
    .frame_set        (),
    .frame_index      (),
    .frame_first      (),
    .frame_last       (),
    .init             (),
    .g1_valid         (g1_valid),
    .v_next_ready     (v_next_ready),
    .feed_issue       (),
    .feed_level       (),
    .feed_col         (),
    .feed_pop         (),
    .v_transfer       (v_transfer),
    .next_l2_feed     (),
    .next_row         (),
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

  // PROPERTY
  // The second slot of a pair issues without looking at the builder, and it is never a transfer slot.
  transfer_ready: assert property (@(posedge clk) disable iff (!rst_n) !v_transfer || v_next_ready);

endmodule
