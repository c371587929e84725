// Stored reads, comparisons, the vote and the write-back of the L2 and L1 fused entries.
module ffe_l12_vote
  import ffe_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,

  input  logic                  frame_first,
  input  logic                  frame_last,
  input  logic [3:0]            frame_index,

  // stored-read slot
  input  logic                  read_issue,
  input  logic [8:0]            read_addr,
  input  logic                  slot_decide,
  input  logic                  slot_level,
  input  logic                  slot_top,
  input  logic                  slot_bottom,
  input  logic                  slot_left,
  input  logic                  slot_right,
  input  logic [8:0]            slot_write_addr,
  input  logic                  slot_first_entry,
  input  logic                  slot_row_end,
  input  logic                  slot_frame_end,

  // new code of the position read in this slot
  input  logic [CODE_BITS-1:0]  code,
  input  logic signed [12:0]    code_coef,

  output logic                  fused_rd_en,
  output logic [8:0]            fused_rd_addr,
  input  logic [31:0]           fused_rd_data,
  output logic                  fused_wr_en,
  output logic [8:0]            fused_wr_addr,
  output logic [31:0]           fused_wr_data,

  output logic                  push,
  output logic                  push_level,
  output logic                  push_first,
  output logic [13:0]           push_coef,
  output logic                  row_decided,
  output logic                  frame_done
);

  // SLOT PIPELINE
  // Stage k holds the slot whose stored read was presented k cycles ago.
  logic [4:0] s_valid;
  logic [4:0] s_decide;
  logic [4:0] s_level;
  logic [4:0] s_top;
  logic [4:0] s_bottom;
  logic [4:0] s_left;
  logic [4:0] s_right;
  logic [4:0] s_first_entry;
  logic [4:0] s_row_end;
  logic [4:0] s_frame_end;
  logic [8:0] s_write_addr [5];

  logic       read_en_q;
  logic [8:0] read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_q <= 1'b0;
      read_addr_q <= 9'd0;
      s_valid <= '0;
      s_decide <= '0;
      s_level <= '0;
      s_top <= '0;
      s_bottom <= '0;
      s_left <= '0;
      s_right <= '0;
      s_first_entry <= '0;
      s_row_end <= '0;
      s_frame_end <= '0;
      for (int k = 0; k < 5; k++) begin
        s_write_addr[k] <= 9'd0;
      end
    end else begin
      read_en_q <= read_issue && !frame_first;
      if (read_issue) begin
        read_addr_q <= read_addr;
      end
      s_valid <= {s_valid[3:0], read_issue};
      s_decide <= {s_decide[3:0], slot_decide};
      s_level <= {s_level[3:0], slot_level};
      s_top <= {s_top[3:0], slot_top};
      s_bottom <= {s_bottom[3:0], slot_bottom};
      s_left <= {s_left[3:0], slot_left};
      s_right <= {s_right[3:0], slot_right};
      s_first_entry <= {s_first_entry[3:0], slot_first_entry};
      s_row_end <= {s_row_end[3:0], slot_row_end};
      s_frame_end <= {s_frame_end[3:0], slot_frame_end};
      s_write_addr[0] <= slot_write_addr;
      for (int k = 1; k < 5; k++) begin
        s_write_addr[k] <= s_write_addr[k - 1];
      end
    end
  end

  assign fused_rd_en = read_en_q;
  assign fused_rd_addr = read_addr_q;

  // STORED ENTRY
  // The second register carries no logic in this revision and sits beside the comparator.
  logic [27:0] stored_q;
  logic [27:0] stored_near_q;

  always_ff @(posedge gated_clk) begin
    stored_q <= fused_rd_data[27:0];
    stored_near_q <= stored_q;
  end

  // COMPARISON AND WINDOW ROWS
  // One comparison per position, kept for the nine windows that contain it; the stored codes are
  // those of the previous frame because every entry is read before its own decision.
  logic [34:0]            wins_q;
  logic [CODE_BITS-1:0]   new_code_q [18];
  logic signed [12:0]     new_coef_q [18];
  logic [13:0]            old_coef_q [18];

  always_ff @(posedge gated_clk) begin
    if (s_valid[3]) begin
      wins_q <= {wins_q[33:0], code > stored_near_q[27:14]};
      new_code_q[0] <= code;
      new_coef_q[0] <= code_coef;
      old_coef_q[0] <= stored_near_q[13:0];
      for (int k = 1; k < 18; k++) begin
        new_code_q[k] <= new_code_q[k - 1];
        new_coef_q[k] <= new_coef_q[k - 1];
        old_coef_q[k] <= old_coef_q[k - 1];
      end
    end
  end

  // VOTE
  logic [3:0]           votes;
  logic                 replace;
  logic [CODE_BITS-1:0] decided_code;
  logic [13:0]          decided_coef;
  logic [13:0]          kept_coef;

  always_comb begin
    votes = 4'd0;
    for (int dy = -1; dy <= 1; dy++) begin
      for (int dx = -1; dx <= 1; dx++) begin
        int ey;
        int ex;
        ey = dy;
        ex = dx;
        if ((dy == -1 && s_top[4]) || (dy == 1 && s_bottom[4])) begin
          ey = 0;
        end
        if ((dx == -1 && s_left[4]) || (dx == 1 && s_right[4])) begin
          ex = 0;
        end
        if (s_level[4]) begin
          votes = votes + 4'(wins_q[17 - 16 * ey - ex]);
        end else begin
          votes = votes + 4'(wins_q[9 - 8 * ey - ex]);
        end
      end
    end
  end

  assign replace = frame_first || votes >= 4'd5;
  assign decided_code = s_level[4] ? new_code_q[17] : new_code_q[9];
  assign decided_coef = 14'(s_level[4] ? new_coef_q[17] : new_coef_q[9]);
  assign kept_coef = s_level[4] ? old_coef_q[17] : old_coef_q[9];

  // WRITE-BACK
  logic       write_en_q;
  logic [8:0] write_addr_q;
  logic       row_decided_q;
  logic       frame_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
      write_addr_q <= 9'd0;
      row_decided_q <= 1'b0;
      frame_done_q <= 1'b0;
    end else begin
      write_en_q <= s_valid[4] && s_decide[4] && replace;
      write_addr_q <= s_write_addr[4];
      row_decided_q <= s_valid[4] && s_decide[4] && s_row_end[4];
      frame_done_q <= s_valid[4] && s_frame_end[4];
    end
  end

  logic [31:0] write_data_q;

  always_ff @(posedge gated_clk) begin
    write_data_q <= {frame_index, decided_code, decided_coef};
  end

  assign fused_wr_en = write_en_q;
  assign fused_wr_addr = write_addr_q;
  assign fused_wr_data = write_data_q;
  // The final FIFO registers the final value in the same edge as the write data.
  assign push = s_valid[4] && s_decide[4] && frame_last;
  assign push_level = s_level[4];
  assign push_first = s_first_entry[4];
  assign push_coef = replace ? decided_coef : kept_coef;
  assign row_decided = row_decided_q;
  assign frame_done = frame_done_q;

endmodule
