// Slot sequencing of select_l12: feed and stored-read streams, credits, busy and decided rows.
module ffe_l12_control (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       l12_start,
  input  logic       pass_set,
  input  logic [3:0] pass_frame,
  input  logic       pass_first,
  input  logic       pass_last,
  output logic       busy,
  output logic [4:0] rows_done,
  output logic       lane_enable,
  output logic       frame_set,
  output logic [3:0] frame_index,
  output logic       frame_first,
  output logic       frame_last,
  output logic       init,

  // feed stream
  input  logic       g1_valid,
  input  logic       v_next_ready,
  output logic       feed_issue,
  output logic       feed_level,
  output logic [3:0] feed_col,
  output logic       feed_pop,
  output logic       v_transfer,
  output logic       next_l2_feed,
  output logic [2:0] next_row,

  // feed pipeline controls
  output logic       shift_coef,
  output logic       square_level,
  output logic       square_top,
  output logic       square_bottom,
  output logic       shift_column,
  output logic       energy_left,
  output logic       energy_right,

  // stored-read stream
  output logic       read_issue,
  output logic [8:0] read_addr,
  output logic       slot_decide,
  output logic       slot_level,
  output logic       slot_top,
  output logic       slot_bottom,
  output logic       slot_left,
  output logic       slot_right,
  output logic [8:0] slot_write_addr,
  output logic       slot_first_entry,
  output logic       slot_row_end,
  output logic       slot_frame_end,

  input  logic       final_pop,
  input  logic       row_decided,
  input  logic       frame_done
);

  localparam int CREDITS = 12;  // entries of the final FIFO

  // FRAME STATE
  logic       busy_q;
  logic       init_q;
  logic       set_q;
  logic [3:0] frame_q;
  logic       first_q;
  logic       last_q;
  logic [4:0] rows_done_q;
  logic [3:0] reserved_q;

  // FEED COUNTERS
  logic       f_active_q;
  logic       f_level_q;
  logic [4:0] f_row_q;
  logic [3:0] f_col_q;
  logic       f_pair_q;  // second slot of a pair, issues unconditionally

  logic [4:0] f_size;
  logic [3:0] f_col_last;
  logic       f_feed;
  logic       f_level_end;
  logic       f_link;
  logic       f_decide;
  logic       f_pair_head;
  logic       f_transfer_slot;
  logic [1:0] f_need;
  logic       g1_ok;
  logic       v_ok;
  logic       link_ok;
  logic       credit_ok;
  logic       f_issue;
  logic [1:0] front_take;

  logic       f_next_active;
  logic       f_next_level;
  logic [4:0] f_next_row;
  logic [3:0] f_next_col;

  // FEED PIPELINE CONTROL
  logic [5:1] p_valid;
  logic [3:1] p_level;
  logic [3:1] p_top;
  logic [3:1] p_bottom;
  logic [6:1] p_left;
  logic [6:1] p_right;
  logic [4:1] p_link;

  // READ COUNTERS
  logic       b_active_q;
  logic       b_level_q;
  logic [4:0] b_row_q;
  logic [3:0] b_col_q;

  logic [4:0] b_size;
  logic [3:0] b_col_last;
  logic       b_tail;
  logic       b_level_end;
  logic       linked;
  logic       tail_issue;
  logic       tail_take;
  logic [4:0] b_read_row;
  logic [3:0] b_read_col;
  logic [4:0] d_row;
  logic [3:0] d_col;

  // FEED SLOT
  assign f_size = f_level_q ? 5'd16 : 5'd8;
  assign f_col_last = f_level_q ? 4'd15 : 4'd7;
  assign f_feed = f_row_q < f_size;
  assign f_level_end = f_row_q == f_size + 5'd1;
  assign f_link = f_row_q >= 5'd2 || (f_row_q == 5'd1 && f_col_q != 4'd0);
  assign f_decide = f_row_q >= 5'd3 || (f_row_q == 5'd2 && f_col_q >= 4'd2);
  assign f_pair_head = f_col_q == 4'd0 && !f_level_end;
  assign f_transfer_slot = (f_col_q == f_col_last && f_row_q < f_size - 5'd1) || (!f_level_q && f_level_end);

  // Slots at columns 0 and 1 issue back to back. The stored read of column 0 closes the window of the
  // right-edge decision taken in the column 1 slot, so a stall between them would stretch that
  // read-modify-write beyond 6 cycles.
  always_comb begin
    f_need = 2'd0;
    if (last_q && !f_pair_q) begin
      if (f_pair_head) begin
        f_need = f_row_q >= 5'd3 ? 2'd2 : 2'd0;
      end else begin
        f_need = f_decide ? 2'd1 : 2'd0;
      end
    end
  end

  assign g1_ok = !(f_level_q && f_feed) || g1_valid;
  assign v_ok = !f_transfer_slot || v_next_ready;
  assign link_ok = !(f_level_q && (f_link || (f_pair_head && f_row_q != 5'd0))) || b_level_q;
  assign credit_ok = {1'b0, reserved_q} + {3'b000, f_need} <= 5'(CREDITS);
  assign f_issue = f_active_q && (f_pair_q || (g1_ok && v_ok && link_ok && credit_ok));
  assign front_take = f_issue ? f_need : 2'd0;

  // FEED NEXT STATE
  always_comb begin
    f_next_active = f_active_q;
    f_next_level = f_level_q;
    f_next_row = f_row_q;
    f_next_col = f_col_q;
    if (init_q) begin
      f_next_active = 1'b1;
    end
    if (f_issue) begin
      if (f_level_end) begin
        f_next_row = 5'd0;
        f_next_col = 4'd0;
        if (f_level_q) begin
          f_next_active = 1'b0;
        end else begin
          f_next_level = 1'b1;
        end
      end else if (f_col_q == f_col_last) begin
        f_next_col = 4'd0;
        f_next_row = f_row_q + 5'd1;
      end else begin
        f_next_col = f_col_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_active_q <= 1'b0;
      f_level_q <= 1'b0;
      f_row_q <= 5'd0;
      f_col_q <= 4'd0;
      f_pair_q <= 1'b0;
    end else if (l12_start && !busy_q) begin
      f_active_q <= 1'b0;
      f_level_q <= 1'b0;
      f_row_q <= 5'd0;
      f_col_q <= 4'd0;
      f_pair_q <= 1'b0;
    end else begin
      f_active_q <= f_next_active;
      f_level_q <= f_next_level;
      f_row_q <= f_next_row;
      f_col_q <= f_next_col;
      f_pair_q <= f_issue && f_pair_head;
    end
  end

  assign feed_issue = f_issue;
  assign feed_level = f_level_q;
  assign feed_col = f_col_q;
  assign feed_pop = f_issue && f_level_q && f_feed && f_col_q[0];
  assign v_transfer = f_issue && f_transfer_slot;
  assign next_l2_feed = f_next_active && !f_next_level && f_next_row < 5'd8;
  assign next_row = f_next_row[2:0];

  // FEED PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= '0;
      p_level <= '0;
      p_top <= '0;
      p_bottom <= '0;
      p_left <= '0;
      p_right <= '0;
      p_link <= '0;
    end else begin
      p_valid <= {p_valid[4:1], f_issue};
      p_level <= {p_level[2:1], f_level_q};
      p_top <= {p_top[2:1], f_row_q == 5'd1};
      p_bottom <= {p_bottom[2:1], f_row_q == f_size};
      p_left <= {p_left[5:1], f_col_q == 4'd1};
      p_right <= {p_right[5:1], f_col_q == 4'd0};
      p_link <= {p_link[3:1], f_link};
    end
  end

  assign shift_coef = p_valid[2];
  assign square_level = p_level[3];
  assign square_top = p_top[3];
  assign square_bottom = p_bottom[3];
  assign shift_column = p_valid[5];
  assign energy_left = p_left[6];
  assign energy_right = p_right[6];

  // READ SLOT
  assign b_size = b_level_q ? 5'd16 : 5'd8;
  assign b_col_last = b_level_q ? 4'd15 : 4'd7;
  assign b_tail = b_row_q >= b_size;
  assign b_level_end = b_row_q == b_size + 5'd1;
  assign linked = p_valid[4] && p_link[4];
  assign tail_take = last_q;
  assign tail_issue = b_active_q && b_tail && !linked
                      && (!tail_take || {1'b0, reserved_q} + {3'b000, front_take} + 5'd1 <= 5'(CREDITS));
  assign read_issue = linked || tail_issue;

  // Tail slots re-read the last entry of their window in the bottom row.
  assign b_read_row = b_tail ? b_size - 5'd1 : b_row_q;
  assign b_read_col = (b_tail && b_col_q == 4'd0) ? b_col_last : b_col_q;
  assign d_row = b_col_q == 4'd0 ? b_row_q - 5'd2 : b_row_q - 5'd1;
  assign d_col = b_col_q == 4'd0 ? b_col_last : b_col_q - 4'd1;

  assign read_addr = b_level_q ? {1'b0, b_read_row[3:0], b_read_col} : {3'b100, b_read_row[2:0], b_read_col[2:0]};
  assign slot_decide = b_row_q >= 5'd2 || (b_row_q == 5'd1 && b_col_q != 4'd0);
  assign slot_level = b_level_q;
  assign slot_top = d_row == 5'd0;
  assign slot_bottom = d_row == b_size - 5'd1;
  assign slot_left = d_col == 4'd0;
  assign slot_right = d_col == b_col_last;
  assign slot_write_addr = b_level_q ? {1'b0, d_row[3:0], d_col} : {3'b100, d_row[2:0], d_col[2:0]};
  assign slot_first_entry = d_row == 5'd0 && d_col == 4'd0;
  assign slot_row_end = b_level_q && d_col == b_col_last;
  assign slot_frame_end = b_level_q && b_level_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_active_q <= 1'b0;
      b_level_q <= 1'b0;
      b_row_q <= 5'd0;
      b_col_q <= 4'd0;
    end else if (l12_start && !busy_q) begin
      b_active_q <= 1'b1;
      b_level_q <= 1'b0;
      b_row_q <= 5'd0;
      b_col_q <= 4'd0;
    end else if (read_issue) begin
      if (b_level_end) begin
        b_row_q <= 5'd0;
        b_col_q <= 4'd0;
        if (b_level_q) begin
          b_active_q <= 1'b0;
        end else begin
          b_level_q <= 1'b1;
        end
      end else if (b_col_q == b_col_last) begin
        b_col_q <= 4'd0;
        b_row_q <= b_row_q + 5'd1;
      end else begin
        b_col_q <= b_col_q + 4'd1;
      end
    end
  end

  // FRAME, CREDITS AND ROWS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      init_q <= 1'b0;
      set_q <= 1'b0;
      frame_q <= 4'd0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      rows_done_q <= 5'd0;
      reserved_q <= 4'd0;
    end else begin
      init_q <= l12_start && !busy_q;
      if (l12_start && !busy_q) begin
        busy_q <= 1'b1;
        set_q <= pass_set;
        frame_q <= pass_frame;
        first_q <= pass_first;
        last_q <= pass_last;
      end else if (frame_done) begin
        busy_q <= 1'b0;
      end
      if (l12_start && !busy_q) begin
        rows_done_q <= 5'd0;
      end else if (row_decided) begin
        rows_done_q <= rows_done_q + 5'd1;
      end
      reserved_q <= reserved_q + 4'(front_take) + 4'(tail_issue && tail_take) - 4'(final_pop);
    end
  end

  assign busy = busy_q;
  assign rows_done = rows_done_q;
  assign lane_enable = busy_q || l12_start;
  assign frame_set = set_q;
  assign frame_index = frame_q;
  assign frame_first = first_q;
  assign frame_last = last_q;
  assign init = init_q;

  // CHECKS
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !(l12_start && busy_q));
  linked_read_fresh: assert property (@(posedge clk) disable iff (!rst_n) !(linked && (!b_active_q || b_tail)));
  pair_ready: assert property (@(posedge clk) disable iff (!rst_n) !(f_pair_q && !(g1_ok && v_ok && link_ok)));
  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n) reserved_q <= 4'(CREDITS));

endmodule
