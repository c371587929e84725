// Proof that a start of select_l12 never meets its busy level.
module proof_start_idle (
  input  logic       clk,
  input  logic       reset_n,

  // sequencer inputs
  input  logic       quad_set,
  input  logic       tile_begin,
  input  logic       tile_last,
  input  logic       tile_done,
  input  logic       tile_truncated,
  input  logic       beat_dropped,
  input  logic       pass1_done,
  input  logic       pass1_set,
  input  logic       l0_busy,
  input  logic [4:0] l0_fed_rows,
  input  logic       res_ready,
  input  logic       mean_valid,
  input  logic       cfg_valid,
  input  logic       cfg_enable,
  input  logic [3:0] cfg_depth,

  // control inputs
  input  logic       g1_valid,
  input  logic       v_next_ready,
  input  logic       final_pop,
  input  logic       row_decided,
  input  logic       frame_done
);

  logic       rst_n;
  logic       l12_start;
  logic       l12_busy;
  logic [4:0] l12_rows_done;
  logic       pass_set;
  logic [3:0] pass_frame;
  logic       pass_first;
  logic       pass_last;

  // POWER-ON RESET
  // The units start in reset, so only states reachable from it count. Later resets are free.
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign rst_n = reset_done && reset_n;

  // UNITS
  ffe_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .quad_set       (quad_set),
    .tile_begin     (tile_begin),
    .tile_last      (tile_last),
    .tile_done      (tile_done),
    .tile_truncated (tile_truncated),
    .beat_dropped   (beat_dropped),
    .stack_open     (),
    .stack_accept   (),
    .row_limit      (),
    .pass1_done     (pass1_done),
    .pass1_set      (pass1_set),
    .l12_start      (l12_start),
    .l0_start       (),
    .pass_set       (pass_set),
    .pass_frame     (pass_frame),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .l12_busy       (l12_busy),
    .l12_rows_done  (l12_rows_done),
    .l0_busy        (l0_busy),
    .l0_fed_rows    (l0_fed_rows),
    .l0_row_allow   (),
    .res_add        (),
    .res_set        (),
    .res_first      (),
    .res_last       (),
    .res_count      (),
    .res_ready      (res_ready),
    .mean_valid     (mean_valid),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .cfg_depth      (cfg_depth),
    .status_valid   (),
    .status_flags   (),
    .status_depth   ()
  );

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
    .v_transfer       (),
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
  // A start is registered from a go that needs select_l12 idle, and busy rises only with a start.
  start_idle: assert property (@(posedge clk) disable iff (!rst_n) !(l12_start && l12_busy));

endmodule
