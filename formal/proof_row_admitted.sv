// Proof that an even quad accepted at the input lies in a row that the row limit admits.
module proof_row_admitted (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // pixel stream
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic        in_tile_start,
  input  logic        in_last_frame,

  // sequencer inputs
  input  logic        pass1_done,
  input  logic        pass1_set,
  input  logic        l12_busy,
  input  logic [4:0]  l12_rows_done,
  input  logic        l0_busy,
  input  logic [4:0]  l0_fed_rows,
  input  logic        res_ready,
  input  logic        mean_valid,
  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_depth
);

  logic            rst_n;
  logic            in_ready;
  logic            quad_set;
  logic            tile_begin;
  logic            tile_last;
  logic            tile_done;
  logic            tile_truncated;
  logic            beat_dropped;
  logic            stack_open;
  logic            stack_accept;
  logic [1:0][4:0] row_limit;

  // POWER-ON RESET
  // The units start in reset, so only states reachable from it count. Later resets are free.
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end

  assign rst_n = reset_done && reset_n;

  // UNITS
  ffe_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_tile_start  (in_tile_start),
    .in_last_frame  (in_last_frame),
    .quad_valid     (),
    .quad_data      (),
    .quad_index     (),
    .quad_set       (quad_set),
    .tile_begin     (tile_begin),
    .tile_last      (tile_last),
    .tile_done      (tile_done),
    .tile_truncated (tile_truncated),
    .beat_dropped   (beat_dropped),
    .stack_open     (stack_open),
    .stack_accept   (stack_accept),
    .row_limit      (row_limit),
    .ib_wr_en       (),
    .ib_wr_addr     (),
    .ib_wr_data     ()
  );

  ffe_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .quad_set       (quad_set),
    .tile_begin     (tile_begin),
    .tile_last      (tile_last),
    .tile_done      (tile_done),
    .tile_truncated (tile_truncated),
    .beat_dropped   (beat_dropped),
    .stack_open     (stack_open),
    .stack_accept   (stack_accept),
    .row_limit      (row_limit),
    .pass1_done     (pass1_done),
    .pass1_set      (pass1_set),
    .l12_start      (),
    .l0_start       (),
    .pass_set       (),
    .pass_frame     (),
    .pass_first     (),
    .pass_last      (),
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

  // SELECT_L0 ROW COUNT
  // select_l0 clears its fed-row count only at a start, which needs l0_busy low, so the count does
  // not fall while l0_busy stays high.
  logic       l0_busy_q;
  logic [4:0] l0_fed_rows_q;

  always_ff @(posedge clk) begin
    l0_busy_q <= l0_busy;
    l0_fed_rows_q <= l0_fed_rows;
  end

  fed_rows_hold: assume property (@(posedge clk) disable iff (!rst_n)
                                  !(l0_busy && l0_busy_q) || l0_fed_rows >= l0_fed_rows_q);

  // PASS 1 REPORTS
  // The pyramid reports pass 1 of a set once for each tile of it, after the tile's last quad. It
  // shares the core reset, so a tile cut by a reset is never reported.
  logic [1:0] pass1_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass1_owed <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_done && quad_set == s[0]) begin
          pass1_owed[s] <= 1'b1;
        end else if (pass1_done && pass1_set == s[0]) begin
          pass1_owed[s] <= 1'b0;
        end
      end
    end
  end

  pass1_after_tile: assume property (@(posedge clk) disable iff (!rst_n) !pass1_done || pass1_owed[pass1_set]);

  // PROPERTY
  // The row term of ready_if_quad is used after an even quad, whose odd partner lies in the same
  // row. The limit of the set being written falls only after its tile_done, so it still admits
  // the row that it admitted a cycle earlier.
  row_admitted: assert property (@(posedge clk) disable iff (!rst_n)
                                 !(u_input.accept && !u_input.accept_q && u_input.port_issue && !u_input.issue_index[0])
                                 || {1'b0, u_input.issue_index[7:4]} < row_limit[u_input.issue_set]);

endmodule
