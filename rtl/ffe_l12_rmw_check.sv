// Bound from the last stored read of a window to the write-back of its entry, for simulation only.
module ffe_l12_rmw_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       check,
  input  logic       read_en,
  input  logic [8:0] read_addr,
  input  logic       write_en,
  input  logic [8:0] write_addr
);

  localparam int BOUND = 6;

  // Reads of the last BOUND cycles, newest first.
  logic       history_valid_q [BOUND];
  logic [8:0] history_addr_q [BOUND];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < BOUND; k++) begin
        history_valid_q[k] <= 1'b0;
        history_addr_q[k] <= 9'd0;
      end
    end else begin
      history_valid_q[0] <= read_en;
      history_addr_q[0] <= read_addr;
      for (int k = 1; k < BOUND; k++) begin
        history_valid_q[k] <= history_valid_q[k - 1];
        history_addr_q[k] <= history_addr_q[k - 1];
      end
    end
  end

  // WINDOW OF THE WRITTEN ENTRY
  logic       write_level;
  logic [3:0] write_row;
  logic [3:0] write_col;
  logic [3:0] last_index;
  logic [3:0] row_low;
  logic [3:0] row_high;
  logic [3:0] col_low;
  logic [3:0] col_high;
  logic       seen;

  assign write_level = !write_addr[8];
  assign write_row = write_level ? write_addr[7:4] : {1'b0, write_addr[5:3]};
  assign write_col = write_level ? write_addr[3:0] : {1'b0, write_addr[2:0]};
  assign last_index = write_level ? 4'd15 : 4'd7;
  assign row_low = write_row == 4'd0 ? 4'd0 : write_row - 4'd1;
  assign row_high = write_row == last_index ? last_index : write_row + 4'd1;
  assign col_low = write_col == 4'd0 ? 4'd0 : write_col - 4'd1;
  assign col_high = write_col == last_index ? last_index : write_col + 4'd1;

  always_comb begin
    seen = 1'b0;
    for (int k = 0; k < BOUND; k++) begin
      logic       level;
      logic [3:0] row;
      logic [3:0] col;
      level = !history_addr_q[k][8];
      row = level ? history_addr_q[k][7:4] : {1'b0, history_addr_q[k][5:3]};
      col = level ? history_addr_q[k][3:0] : {1'b0, history_addr_q[k][2:0]};
      if (history_valid_q[k] && level == write_level && row >= row_low && row <= row_high
          && col >= col_low && col <= col_high) begin
        seen = 1'b1;
      end
    end
  end

  window_read_within_bound: assert property (@(posedge clk) disable iff (!rst_n) !(check && write_en && !seen));

endmodule
