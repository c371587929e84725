// G1 reads, row lines and the 3x3 G1 window of the level 0 expand.
module ffe_l0_gauss (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         set,
  input  logic         preload_step,
  input  logic         slot_step,
  input  logic [3:0]   slot_row,
  input  logic [3:0]   slot_col,
  output logic [2:0]   count,
  output logic [107:0] window,           // row-major, 12 bits each, top left first
  input  logic         gauss_phase,
  output logic         gauss_rd_en,
  output logic [7:0]   gauss_rd_addr,
  input  logic [31:0]  gauss_rd_data
);

  localparam int DEPTH = 4;
  localparam int ROW_WORDS = 8;

  // REQUESTS
  logic        active;
  logic        fetch_set;
  logic [7:0]  next_word;               // bit 7 set once all 128 words are asked
  logic        done;
  logic        have;
  logic [23:0] data;
  logic [2:0]  pending;
  logic        want;

  assign pending = 3'(gauss_rd_en) + 3'(done) + 3'(have);
  assign want = active & ~next_word[7] & (3'(DEPTH) - count - pending != 3'd0) & ~gauss_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      fetch_set <= 1'b0;
      next_word <= '0;
      gauss_rd_en <= 1'b0;
      gauss_rd_addr <= '0;
      done <= 1'b0;
      have <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        fetch_set <= set;
        next_word <= '0;
      end else if (gauss_rd_en & gauss_phase) begin
        next_word <= next_word + 8'd1;
        if (next_word == 8'd127) begin
          active <= 1'b0;
        end
      end
      gauss_rd_en <= want & ~start;
      gauss_rd_addr <= {fetch_set, next_word[6:0]};
      done <= gauss_rd_en & gauss_phase;
      have <= done;
    end
  end

  always_ff @(posedge clk) begin
    data <= gauss_rd_data[23:0];
  end

  // QUEUE
  logic [23:0] queue [DEPTH];
  logic        pop;
  logic        line_step;

  assign line_step = preload_step | (slot_step & ((slot_col == 4'd0) | (slot_col[0] & (slot_col != 4'd15))));
  assign pop = line_step & (preload_step | (slot_row != 4'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= '0;
    end else begin
      count <= count - 3'(pop) + 3'(have);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (3'(i) + 3'(pop) < count) begin
        if (pop) begin
          queue[i] <= queue[(i + 1) % DEPTH];
        end
      end else if (3'(i) + 3'(pop) == count) begin
        queue[i] <= data;
      end
    end
  end

  // ROW LINES
  // The upper line holds the row above the window's centre row, the lower line the centre row.
  logic [23:0] upper_line [ROW_WORDS];
  logic [23:0] lower_line [ROW_WORDS];

  always_ff @(posedge clk) begin
    if (line_step) begin
      lower_line[0] <= queue[0];
      upper_line[0] <= lower_line[ROW_WORDS-1];
      for (int i = 1; i < ROW_WORDS; i++) begin
        lower_line[i] <= lower_line[i-1];
        upper_line[i] <= upper_line[i-1];
      end
    end
  end

  // WINDOW
  logic [23:0] row_word [3];
  logic [11:0] tap [3][3];
  logic [11:0] held [3];                 // odd column of the last word

  assign row_word[1] = lower_line[ROW_WORDS-1];
  assign row_word[0] = (slot_row == 4'd0) ? row_word[1] : upper_line[ROW_WORDS-1];
  assign row_word[2] = (slot_row == 4'd15) ? row_word[1] : queue[0];

  always_ff @(posedge clk) begin
    if (slot_step) begin
      for (int r = 0; r < 3; r++) begin
        if (slot_col == 4'd0) begin
          tap[r][0] <= row_word[r][11:0];
          tap[r][1] <= row_word[r][11:0];
          tap[r][2] <= row_word[r][23:12];
        end else begin
          tap[r][0] <= tap[r][1];
          tap[r][1] <= tap[r][2];
          if (slot_col == 4'd15) begin
            tap[r][2] <= tap[r][2];
          end else if (slot_col[0]) begin
            tap[r][2] <= row_word[r][11:0];
            held[r] <= row_word[r][23:12];
          end else begin
            tap[r][2] <= held[r];
          end
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        window[(3*r+c)*12 +: 12] = tap[r][c];
      end
    end
  end

endmodule
