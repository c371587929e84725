// Frame and stack sequencer: framing flags, set ownership, pass-2 starts and status.
module ffe_sequencer #(
  parameter int LANES = 4               // level 0 lanes, 2 or 4
) (
  input  logic            clk,
  input  logic            rst_n,

  // INPUT UNIT
  input  logic            quad_set,
  input  logic            tile_begin,
  input  logic            tile_last,
  input  logic            tile_done,
  input  logic            tile_truncated,
  input  logic            beat_dropped,
  output logic            stack_open,
  output logic            stack_accept,
  output logic [1:0][4:0] row_limit,

  // PYRAMID
  input  logic            pass1_done,
  input  logic            pass1_set,

  // PASS 2
  output logic            l12_start,
  output logic            l0_start,
  output logic            pass_set,
  output logic [3:0]      pass_frame,
  output logic            pass_first,
  output logic            pass_last,
  input  logic            l12_busy,
  input  logic [4:0]      l12_rows_done,
  input  logic            l0_busy,
  input  logic [4:0]      l0_fed_rows,
  output logic [4:0]      l0_row_allow,

  // RESIDUAL
  output logic            res_add,
  output logic            res_set,
  output logic            res_first,
  output logic            res_last,
  output logic [4:0]      res_count,
  input  logic            res_ready,
  input  logic            mean_valid,

  // RING BRIDGE
  input  logic            cfg_valid,
  input  logic            cfg_enable,
  input  logic [3:0]      cfg_depth,
  output logic            status_valid,
  output logic [3:0]      status_flags,
  output logic [4:0]      status_depth
);

  localparam int FLAG_DEPTH_MISMATCH = 0;
  localparam int FLAG_TRUNCATED = 1;
  localparam int FLAG_DROPPED = 2;
  localparam int FLAG_LONG_STACK = 3;

  localparam logic [1:0] SET_FREE = 2'd0;
  localparam logic [1:0] SET_WAITING = 2'd1;
  localparam logic [1:0] SET_READING = 2'd2;

  // The input starts on a set that select_l0 still reads only once select_l0 has fetched this many
  // of its quad rows. The input then takes port 0 of that buffer in every cycle, and with four lanes
  // port 1 alone cannot feed select_l0 at the tile rate, so a longer overlap would carry its lag into
  // every later frame. Two lanes need less than a word a cycle and keep the row-by-row limit.
  localparam logic [4:0] OVERLAP_FETCHED_ROWS = (LANES == 4) ? 5'd13 : 5'd0;

  // Input side
  logic       stack_active;
  logic       stack_closing;
  logic [3:0] next_frame;
  logic [3:0] tile_frame;
  logic       tile_set;
  logic [3:0] depth_taken;
  logic       stack_dropped;
  logic       stack_long;
  logic [3:0] begin_frame;
  logic       begin_closing;
  logic       done_last;
  logic [3:0] end_flags;

  // Per set
  logic [3:0] set_frame [2];
  logic [1:0] set_first;
  logic [1:0] set_last;
  logic [1:0] set_pass1_done;
  logic [1:0] set_res_done;
  logic [1:0] set_l12_started;
  logic [1:0] set_state [2];

  // Pass 2
  logic       res_pointer;
  logic       l12_pointer;
  logic       l0_pointer;
  logic       res_issue;
  logic       res_accept;
  logic       l12_ready;
  logic       l0_ready;
  logic       l12_go;
  logic       l0_go;
  logic       start_pointer;
  logic       l12_started;
  logic       l12_seen;
  logic       l12_finished;
  logic       l12_working;
  logic       l0_started;
  logic       l0_seen;
  logic       l0_finished;
  logic       l0_working;
  logic       l0_set;
  logic [1:0] l12_sequence;
  logic [1:0] l0_sequence;
  logic [1:0] l0_target;
  logic       same_frame;
  logic [4:0] reading_limit;

  // STACK FRAMING
  assign begin_frame = stack_active ? next_frame : 4'd0;
  assign begin_closing = tile_last || begin_frame == 4'd15;
  assign done_last = stack_closing || tile_truncated;

  always_comb begin
    end_flags[FLAG_DEPTH_MISMATCH] = tile_frame != depth_taken;
    end_flags[FLAG_TRUNCATED] = tile_truncated;
    end_flags[FLAG_DROPPED] = stack_dropped;
    end_flags[FLAG_LONG_STACK] = stack_long;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_active <= 1'b0;
      stack_closing <= 1'b0;
      next_frame <= 4'd0;
      tile_frame <= 4'd0;
      tile_set <= 1'b0;
      depth_taken <= 4'd0;
      stack_dropped <= 1'b0;
      stack_long <= 1'b0;
      status_valid <= 1'b0;
      status_flags <= 4'd0;
      status_depth <= 5'd0;
    end else begin
      status_valid <= 1'b0;

      if (tile_begin) begin
        stack_active <= 1'b1;
        stack_closing <= begin_closing;
        next_frame <= begin_frame + 4'd1;
        tile_frame <= begin_frame;
        tile_set <= quad_set;
        if (!stack_active) begin
          depth_taken <= cfg_depth;
          stack_dropped <= 1'b0;
        end
        stack_long <= begin_frame == 4'd15 && !tile_last;
      end

      if (tile_done && done_last) begin
        stack_active <= 1'b0;
        stack_closing <= 1'b0;
        status_valid <= 1'b1;
        status_flags <= end_flags;
        status_depth <= {1'b0, tile_frame} + 5'd1;
      end

      // A beat dropped between stacks is reported at once, with no frame count
      if (beat_dropped) begin
        if (stack_active) begin
          stack_dropped <= 1'b1;
        end else begin
          status_valid <= 1'b1;
          status_flags <= 4'd1 << FLAG_DROPPED;
          status_depth <= 5'd0;
        end
      end
    end
  end

  assign stack_open = stack_active && !stack_closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_accept <= 1'b0;
    end else begin
      stack_accept <= cfg_valid && cfg_enable;
    end
  end

  // PASS-2 READINESS
  assign res_accept = res_add && res_ready;
  assign res_issue = !res_add && set_pass1_done[res_pointer] && !set_res_done[res_pointer];

  assign l12_finished = l12_started && l12_seen && !l12_busy;
  assign l12_working = l12_started && !l12_finished;
  assign l0_finished = l0_started && l0_seen && !l0_busy;
  assign l0_working = l0_started && !l0_finished;

  // select_l0 goes first when both could start, because the two starts share the pass fields
  assign l12_ready = set_pass1_done[l12_pointer] && set_res_done[l12_pointer] && !l12_working && !l12_busy
                     && (!set_last[l12_pointer] || mean_valid);
  assign l0_ready = set_l12_started[l0_pointer] && !l0_working && !l0_busy;
  assign l0_go = l0_ready;
  assign l12_go = l12_ready && !l0_ready;
  assign start_pointer = l0_go ? l0_pointer : l12_pointer;

  // PER-SET STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        set_frame[s] <= 4'd0;
        set_state[s] <= SET_FREE;
      end
      set_first <= 2'b00;
      set_last <= 2'b00;
      set_pass1_done <= 2'b00;
      set_res_done <= 2'b00;
      set_l12_started <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_begin && quad_set == s[0]) begin
          set_frame[s] <= begin_frame;
          set_first[s] <= begin_frame == 4'd0;
          set_last[s] <= begin_closing;
        end
        if (tile_done && tile_set == s[0] && tile_truncated) begin
          set_last[s] <= 1'b1;
        end

        if (pass1_done && pass1_set == s[0]) begin
          set_pass1_done[s] <= 1'b1;
        end else if (l12_go && l12_pointer == s[0]) begin
          set_pass1_done[s] <= 1'b0;
        end

        if (res_accept && res_set == s[0]) begin
          set_res_done[s] <= 1'b1;
        end else if (l12_go && l12_pointer == s[0]) begin
          set_res_done[s] <= 1'b0;
        end

        if (l12_go && l12_pointer == s[0]) begin
          set_l12_started[s] <= 1'b1;
        end else if (l0_go && l0_pointer == s[0]) begin
          set_l12_started[s] <= 1'b0;
        end

        // A set waits from its tile's last quad until select_l0 starts it, and is free again once
        // select_l0 has finished it. The next tile may already be done by then (WAITING stays).
        if (tile_done && tile_set == s[0]) begin
          set_state[s] <= SET_WAITING;
        end else if (l0_go && l0_pointer == s[0]) begin
          set_state[s] <= SET_READING;
        end else if (l0_finished && l0_set == s[0] && set_state[s] == SET_READING) begin
          set_state[s] <= SET_FREE;
        end
      end
    end
  end

  // RESIDUAL ADDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_pointer <= 1'b0;
      res_add <= 1'b0;
      res_set <= 1'b0;
      res_first <= 1'b0;
      res_last <= 1'b0;
      res_count <= 5'd0;
    end else begin
      if (res_accept) begin
        res_add <= 1'b0;
        res_pointer <= !res_pointer;
      end else if (res_issue) begin
        res_add <= 1'b1;
        res_set <= res_pointer;
        res_first <= set_first[res_pointer];
        res_last <= set_last[res_pointer];
        res_count <= {1'b0, set_frame[res_pointer]} + 5'd1;
      end
    end
  end

  // PASS-2 STARTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l12_start <= 1'b0;
      l0_start <= 1'b0;
      pass_set <= 1'b0;
      pass_frame <= 4'd0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
      l12_pointer <= 1'b0;
      l0_pointer <= 1'b0;
      l12_started <= 1'b0;
      l12_seen <= 1'b0;
      l0_started <= 1'b0;
      l0_seen <= 1'b0;
      l0_set <= 1'b0;
      l12_sequence <= 2'd0;
      l0_sequence <= 2'd0;
    end else begin
      l12_start <= l12_go;
      l0_start <= l0_go;
      if (l12_go || l0_go) begin
        pass_set <= start_pointer;
        pass_frame <= set_frame[start_pointer];
        pass_first <= set_first[start_pointer];
        pass_last <= set_last[start_pointer];
      end

      // A unit is taken as finished when its busy level falls after having been seen high
      if (l12_go) begin
        l12_pointer <= !l12_pointer;
        l12_started <= 1'b1;
        l12_seen <= 1'b0;
        l12_sequence <= l12_sequence + 2'd1;
      end else if (l12_finished) begin
        l12_started <= 1'b0;
        l12_seen <= 1'b0;
      end else if (l12_started && l12_busy) begin
        l12_seen <= 1'b1;
      end

      if (l0_go) begin
        l0_pointer <= !l0_pointer;
        l0_started <= 1'b1;
        l0_seen <= 1'b0;
        l0_set <= l0_pointer;
        l0_sequence <= l0_sequence + 2'd1;
      end else if (l0_finished) begin
        l0_started <= 1'b0;
        l0_seen <= 1'b0;
      end else if (l0_started && l0_busy) begin
        l0_seen <= 1'b1;
      end
    end
  end

  // INTERLOCK LIMITS
  // select_l0 is checked against the frame it works on, or the one it starts next, so the limit is
  // already right in the cycle after l0_start. Row counts are used only while the unit is busy,
  // because they may still hold the previous frame's value just after a start.
  assign l0_target = l0_working ? l0_sequence : l0_sequence + 2'd1;

  always_comb begin
    if (l0_finished) begin
      reading_limit = 5'd16;
    end else if (l0_busy && l0_fed_rows >= OVERLAP_FETCHED_ROWS) begin
      reading_limit = l0_fed_rows;
    end else begin
      reading_limit = 5'd0;
    end
  end
  assign same_frame = l12_working && l12_sequence == l0_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l0_row_allow <= 5'd0;
      row_limit <= '0;
    end else begin
      if (!same_frame) begin
        l0_row_allow <= 5'd16;
      end else if (l12_busy && l12_rows_done != 5'd0) begin
        l0_row_allow <= l12_rows_done - 5'd1;
      end else begin
        l0_row_allow <= 5'd0;
      end

      // A set that select_l0 has just finished is free in the same cycle, which keeps the input
      // from losing a cycle at the end of every frame
      for (int s = 0; s < 2; s++) begin
        case (set_state[s])
          SET_FREE: row_limit[s] <= 5'd16;
          SET_READING: row_limit[s] <= reading_limit;
          default: row_limit[s] <= 5'd0;
        endcase
      end
    end
  end

endmodule
